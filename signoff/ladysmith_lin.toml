include = ["signoff/ladysmith_lin.limits.toml", "signoff/ladysmith_lin.common.toml"]
design = "design.json"

[vars]
work = "build/ladysmith_lin"

# the hand-off database, final or repaired, as linked by make eco
[files]
synth = "$work/handoff/1_2_yosys.v"
odb = "$work/handoff/6_final.odb"
gds = "$work/handoff/6_final.gds"

# clock-domain crossings of the reset levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_control.apb_reset_q", "u_apb_control.core_reset_q"]
reason = "each domain's timed reset, synchronized into the other domain as a level"

[[crossing]]
scheme = "qualified"
from = ["u_kernel_bank.window_read_data", "u_calibration.u_capture.capture_read_data", "u_apb_control.u_command_responder.response_error", "u_apb_control.u_calibration_responder.response_error", "u_apb_control.u_calibration_responder.response_wrote", "u_apb_control.u_calibration_responder.response_aborted", "u_apb_control.u_calibration_responder.response_short_burst", "u_apb_control.u_calibration_responder.response_term_error", "u_apb_control.u_calibration_responder.response_cycles"]
reason = "responses, held stable by the core side while its acknowledge is high; a core reset in the first clk cycles after the acknowledge rises can change response_error while the APB side can still take it, which release 1.4 mends"
