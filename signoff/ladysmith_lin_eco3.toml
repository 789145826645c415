include = ["signoff/ladysmith_lin.limits.toml", "signoff/ladysmith_lin.common.toml"]
design = "$work/design.json"

[vars]
work = "build/ladysmith_lin_eco3"

# release 1.4: the third ECO'd database and the netlist of the RTL with three patches,
# as linked by make func-eco3
[files]
synth = "$work/handoff/1_2_yosys.v"
odb = "$work/handoff/6_final.odb"
gds = "$work/handoff/6_final.gds"

# clock-domain crossings of the reset levels and the responses
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_control.apb_reset_hold", "u_apb_control.core_reset_q", "u_apb_control.apb_reset_core"]
reason = "each domain's timed reset, synchronized into the other domain as a level, and the core side's copy of the apb reset synchronized back as its answer"

[[crossing]]
scheme = "qualified"
from = ["u_kernel_bank.window_read_data", "u_calibration.u_capture.capture_read_data", "u_apb_control.u_command_responder.response_error", "u_apb_control.u_calibration_responder.response_error", "u_apb_control.u_calibration_responder.response_wrote", "u_apb_control.u_calibration_responder.response_aborted", "u_apb_control.u_calibration_responder.response_short_burst", "u_apb_control.u_calibration_responder.response_term_error", "u_apb_control.u_calibration_responder.response_cycles"]
reason = "responses, which the core side sets no later than the rise of their acknowledge and holds until the request falls, a core or apb reset included, since a responder in reset keeps a given answer while its request is high and no new command can start before then"

[frozen]
start = "build/ladysmith_lin_eco2/handoff/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_097673_", "_097674_", "_097675_", "_097677_", "_097678_", "_097679_", "_097680_", "_097683_",
          "_097684_", "_097690_", "_097691_", "_097692_", "_097693_", "_100248_", "_100250_", "_100251_",
          "_100255_", "_100256_", "_100259_", "_100262_", "_100265_", "_100266_", "_100267_", "_100268_",
          "_103082_", "_103083_", "_103100_", "_103101_", "_103102_", "_103103_", "_103104_", "_103105_",
          "_103106_"]
reason = "a functional ECO on the release 1.3 database: new cells go into free sites and no cell of it moves; the 33 gates of the old next-state cones of the two responders' state and acknowledge registers, which drive nothing once the new cones take over, are taken out"

# ECO targets, derived in the specification (Functional ECO, release 1.4): 61
# next-state gates, 8 inverters and 2 load buffers; the nets are the stage's 195
# changed and 33 removed
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 71

[[goal]]
figure = "nets_rerouted"
max = 228

# the failing case: release 1.3's responders back in the patched copy
[[fault]]
name = "release_1_3_responders"
build = "make build/ladysmith_lin_eco2/src/.patched build/ladysmith_lin_eco3/src/.patched && cp build/ladysmith_lin_eco2/src/rtl/command_responder.sv build/ladysmith_lin_eco2/src/rtl/calibration_responder.sv build/ladysmith_lin_eco3/src/rtl/"
command = "make check-response-hold"
says = "response hold: 3 of 3 kinds failed"
