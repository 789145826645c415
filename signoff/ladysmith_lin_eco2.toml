include = ["signoff/ladysmith_lin.limits.toml", "signoff/ladysmith_lin.common.toml"]
design = "$work/design.json"

[vars]
work = "build/ladysmith_lin_eco2"

# release 1.3: the second ECO'd database and the doubly patched RTL's netlist, as linked
# by make func-eco2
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
start = "build/ladysmith_lin_eco/handoff/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["u_apb_control.phasor[12]*", "u_apb_control.phasor[13]*", "u_apb_control.phasor[14]*", "u_apb_control.phasor[15]*",
          "hold12736", "hold12746", "hold12750", "hold12752", "hold12756", "hold12776",
          "hold12783", "hold12893", "hold12896", "hold12903", "hold13113"]
reason = "a functional ECO on the release 1.2 database: new cells go into free sites and no cell of it moves; the 72 registers of the unused phasor entries 12 to 15 that release 1.2 kept are taken out, with the cells left driving nothing: the eleven hold buffers between CAL_TARGET or CAL_TAG and the kernel memories' multiplexer, whose loads move to the new core-side registers"

# ECO targets, derived in the specification (Functional ECO, release 1.3): 23
# registers, 47 next-state gates, 24 inverters, 6 load buffers and 3 hold buffers;
# the nets are the stage's 461 changed and 83 removed, and the held scan net that the routing stage
# routes again (net6097)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 103

[[goal]]
figure = "nets_rerouted"
max = 545

# the failing case: release 1.2's RTL back in the patched copy
[[fault]]
name = "release_1_2_rtl"
build = "cp build/ladysmith_lin_eco/src/rtl/apb_control.sv build/ladysmith_lin_eco/src/rtl/calibration_engine.sv build/ladysmith_lin_eco2/src/rtl/"
fails = "bench"
