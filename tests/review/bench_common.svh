  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_KERNEL_SELECT = 12'h00C;
  localparam logic [11:0] ADDR_CAL_CYCLES = 12'h018;
  localparam logic [11:0] ADDR_WINDOW_CONTROL = 12'h060;
  localparam logic [11:0] ADDR_WINDOW_DATA = 12'h070;
  localparam logic [11:0] ADDR_CAPTURE_INDEX = 12'h080;
  localparam logic [11:0] ADDR_CAPTURE_LOW = 12'h084;
  localparam logic [11:0] ADDR_CAPTURE_HIGH = 12'h088;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [31:0] south_data = '0;
  logic        south_burst = 1'b0;
  logic [31:0] west_data = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [31:0] east_data;
  logic [31:0] north_data;
  logic [7:0]  scan_out;

  ladysmith_lin dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .south_data  (south_data),
    .south_burst (south_burst),
    .west_data   (west_data),
    .east_data   (east_data),
    .north_data  (north_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // pclk, with no fixed phase to clk
  initial begin
    #3.217;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // apb master
  int waits;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit slave_error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 32'h0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready)
        break;
      waits++;
      if (waits > 2000) begin
        $display("TRANSFER TIMEOUT %h", address);
        break;
      end
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, output bit slave_error);
    logic [31:0] unused;
    apb_access(1, address, data, unused, slave_error);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    apb_access(0, address, 32'h0, data, slave_error);
  endtask

  task automatic wait_core_reset_clear();
    logic [31:0] status;
    do read_register(ADDR_STATUS, status); while (status[8]);
  endtask

  // kernel window
  task automatic write_window(logic [127:0] data);
    bit slave_error;
    for (int j = 0; j < 4; j++)
      write_register(ADDR_WINDOW_DATA + 12'(4 * j), data[32 * j +: 32], slave_error);
  endtask

  task automatic read_window(output logic [127:0] data);
    logic [31:0] word;
    for (int j = 0; j < 4; j++) begin
      read_register(ADDR_WINDOW_DATA + 12'(4 * j), word);
      data[32 * j +: 32] = word;
    end
  endtask

  // power-up with both resets long
  task automatic power_up(real settle_ns);
    #1000;
    presetn = 1'b1;
    rst_n = 1'b1;
    #(settle_ns);
    wait_core_reset_clear();
  endtask
