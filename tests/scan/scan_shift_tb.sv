`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic [31:0] east_data;
  logic [31:0] north_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  ladysmith_lin dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .south_data  (32'd0),
    .south_burst (1'b0),
    .west_data   (32'd0),
    .east_data   (east_data),
    .north_data  (north_data),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // both clocks at the shift rate, in phase
  always #5 begin
    clk = !clk;
    pclk = !pclk;
  end

  int          length [CHAINS];
  bit          invert [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  logic [7:0]  sent [MAX_CYCLES];
  logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;
  int          longest = 0;
  int          cycles;
  int          value;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
        $display("scan_shift_tb: no length for chain %0d", i);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", i), value)) begin
        $display("scan_shift_tb: no inversion for chain %0d", i);
        $fatal(1);
      end
      invert[i] = value != 0;
      if (length[i] > longest) begin
        longest = length[i];
      end
    end

    // every chain is filled twice over, so each flop passes a full chain of random bits
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: chain of %0d flops is longer than the bench allows", longest);
      $fatal(1);
    end

    // A bit driven before rising edge t reaches scan_out after edge t + length - 1, so it
    // is sampled at the falling edge length cycles after it was driven.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= length[i]) begin
          compared[i]++;
          if (scan_out[i] !== (sent[t - length[i]][i] ^ invert[i])) begin
            mismatches[i]++;
          end
        end
      end
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      sent[t] = state[7:0];
      scan_in = sent[t];
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", i, length[i],
               compared[i], mismatches[i]);
    end
    $finish;
  end

endmodule
