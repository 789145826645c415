module ladysmith_lin #(
  parameter int NUM_ACCUMULATORS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] south_data,
  input  logic        south_burst,
  input  logic [31:0] west_data,
  output logic [31:0] east_data,
  output logic [31:0] north_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
