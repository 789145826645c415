module capture (
  input  logic        clk,
  input  logic        core_reset,

  input  logic [31:0] capture_own,
  input  logic [31:0] capture_neighbor,
  input  logic        capture_burst,
  input  logic        capture_valid,

  input  logic        armed,
  input  logic        cancel,
  output logic        capture_started,
  output logic        capture_complete,
  output logic        capture_short,

  input  logic        pass_read,
  input  logic [9:0]  pass_index,
  output logic [63:0] pass_word,
  output logic        sample_valid,
  output logic        sample_odd,

  input  logic        capture_read_request,
  input  logic [9:0]  capture_read_index,
  output logic        capture_read_done,
  output logic [63:0] capture_read_data
);

  logic        reset_q;

  logic        capturing;
  logic [9:0]  write_index;
  logic        burst_word;
  logic        take_word;
  logic        first_word;

  logic [3:0]  memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_data;
  logic [63:0] read_data [4];
  logic [63:0] read_data_q [4];
  logic [3:0]  read_pending;
  logic [3:0]  read_ready;
  logic [2:0]  pass_ready;
  logic [2:0]  apb_ready;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    reset_q <= core_reset;
  end

  // burst detection
  assign burst_word = capture_burst && capture_valid;
  assign first_word = armed && !capturing && burst_word;
  assign take_word = first_word || (capturing && burst_word);

  always_ff @(posedge clk) begin
    if (reset_q || cancel) begin
      capturing <= 1'b0;
      write_index <= 10'd0;
      capture_started <= 1'b0;
      capture_complete <= 1'b0;
      capture_short <= 1'b0;
    end else begin
      capture_started <= first_word;
      capture_complete <= take_word && (write_index == 10'd1023);
      capture_short <= capturing && !burst_word;
      if (take_word) begin
        capturing <= (write_index != 10'd1023);
        write_index <= write_index + 10'd1;
      end else begin
        capturing <= 1'b0;
        write_index <= 10'd0;
      end
    end
  end

  // memory inputs, registered next to the macros
  always_ff @(posedge clk) begin
    if (reset_q || cancel) begin
      memory_enable <= 4'b0000;
      memory_write <= 1'b0;
    end else if (take_word) begin
      memory_enable <= 4'b0001 << write_index[9:8];
      memory_write <= 1'b1;
    end else if (pass_read) begin
      memory_enable <= 4'b0001 << pass_index[9:8];
      memory_write <= 1'b0;
    end else if (capture_read_request) begin
      memory_enable <= 4'b0001 << capture_read_index[9:8];
      memory_write <= 1'b0;
    end else begin
      memory_enable <= 4'b0000;
      memory_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      memory_address <= write_index[7:0];
      memory_data <= {capture_neighbor, capture_own};
    end else if (pass_read) begin
      memory_address <= pass_index[7:0];
    end else if (capture_read_request) begin
      memory_address <= capture_read_index[7:0];
    end
  end

  sram_capture u_sram_0 (
    .clk          (clk),
    .chip_enable  (memory_enable[0] && !reset_q),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_data),
    .read_data    (read_data[0])
  );

  sram_capture u_sram_1 (
    .clk          (clk),
    .chip_enable  (memory_enable[1] && !reset_q),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_data),
    .read_data    (read_data[1])
  );

  sram_capture u_sram_2 (
    .clk          (clk),
    .chip_enable  (memory_enable[2] && !reset_q),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_data),
    .read_data    (read_data[2])
  );

  sram_capture u_sram_3 (
    .clk          (clk),
    .chip_enable  (memory_enable[3] && !reset_q),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_data),
    .read_data    (read_data[3])
  );

  // read tracking
  always_ff @(posedge clk) begin
    if (reset_q || cancel) begin
      read_pending <= 4'b0000;
      read_ready <= 4'b0000;
      pass_ready <= 3'b000;
      apb_ready <= 3'b000;
    end else begin
      read_pending <= memory_write ? 4'b0000 : memory_enable;
      read_ready <= read_pending;
      pass_ready <= {pass_ready[1:0], pass_read};
      apb_ready <= {apb_ready[1:0], capture_read_request};
    end
  end

  // The macro output settles late in the cycle, so every read word is
  // registered beside its macro before the select.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (read_pending[m]) begin
        read_data_q[m] <= read_data[m];
      end
    end
  end

  always_comb begin
    case (read_ready)
      4'b0010: read_word = read_data_q[1];
      4'b0100: read_word = read_data_q[2];
      4'b1000: read_word = read_data_q[3];
      default: read_word = read_data_q[0];
    endcase
  end

  // pass broadcast, one sample per cycle
  always_ff @(posedge clk) begin
    if (pass_ready[2]) begin
      pass_word <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || cancel) begin
      sample_valid <= 1'b0;
      sample_odd <= 1'b0;
    end else begin
      sample_valid <= pass_ready[2] || (sample_valid && !sample_odd);
      sample_odd <= sample_valid && !sample_odd;
    end
  end

  // capture read over the bus
  always_ff @(posedge clk) begin
    if (reset_q) begin
      capture_read_done <= 1'b0;
    end else begin
      capture_read_done <= apb_ready[2];
    end
  end

  always_ff @(posedge clk) begin
    if (apb_ready[2]) begin
      capture_read_data <= read_word;
    end
  end

endmodule
