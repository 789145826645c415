include = ["signoff/ladysmith_lin.limits.toml", "signoff/ladysmith_lin.common.toml"]
design = "build/ladysmith_lin_eco/design.json"

[vars]
work = "build/ladysmith_lin_eco"

# the ECO'd database and the patched RTL's netlist, as linked by make func-eco
[files]
synth = "$work/handoff/1_2_yosys.v"
odb = "$work/handoff/6_final.odb"
gds = "$work/handoff/6_final.gds"

# clock-domain crossings of the reset levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_control.apb_reset_hold", "u_apb_control.core_reset_q", "u_apb_control.apb_reset_core"]
reason = "each domain's timed reset, synchronized into the other domain as a level, and the core side's copy of the apb reset synchronized back as its answer"

[[crossing]]
scheme = "qualified"
from = ["u_kernel_bank.window_read_data", "u_calibration.u_capture.capture_read_data", "u_apb_control.u_command_responder.response_error", "u_apb_control.u_calibration_responder.response_error", "u_apb_control.u_calibration_responder.response_wrote", "u_apb_control.u_calibration_responder.response_aborted", "u_apb_control.u_calibration_responder.response_short_burst", "u_apb_control.u_calibration_responder.response_term_error", "u_apb_control.u_calibration_responder.response_cycles"]
reason = "responses, held stable by the core side while its acknowledge is high; a core reset in the first clk cycles after the acknowledge rises can change response_error while the APB side can still take it, which release 1.4 mends"

[frozen]
start = "build/ladysmith_lin/handoff/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["u_apb_control.phasor[12]*", "u_apb_control.phasor[13]*", "u_apb_control.phasor[14]*", "u_apb_control.phasor[15]*"]
reason = "a functional ECO on the base hand-off database: new cells go into free sites and no base cell moves; the bits of the unused phasor entries 12 to 15 that the patched netlist lacks are taken out, and the read multiplexer loads of each move to one new tie-low cell"

# ECO targets, derived in the specification (Functional ECO): 13 cells from the
# change and one tie-low cell for the unused entries' read multiplexer. nets_rerouted
# is at most the ECO stage's count on release 1.1's database before the tie cell
# (88 nets routed again, 16 removed, which sign-off counts too), plus the tie cell's
# output net and the nets whose M1 or M2 shapes can cross its sites (at most 15).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 14

[[goal]]
figure = "nets_rerouted"
max = 120

# the failing case: the clock-ratio reset run on the frozen handshake
[[fault]]
name = "frozen_reset_handover"
build = "cp rtl/apb_control.sv build/ladysmith_lin_eco/src/rtl/apb_control.sv"
fails = "bench"

