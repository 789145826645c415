module reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // no reset on these flops, they sample the pin on assertion and release
  always_ff @(posedge clk) begin
    first_stage <= reset_n_pin;
    second_stage <= first_stage;
  end

  // the tester drives the reset directly in scan mode
  assign reset = scan_mode ? !reset_n_pin : !second_stage;

endmodule
