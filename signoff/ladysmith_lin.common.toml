[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ladysmith_lin_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ladysmith_lin_shift.sdc"]

# ports that the locked budgets leave out
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# shift mode keeps the functional port budgets
[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [-0.020, 0.300]
load_ff = 3

[[timing.port]]
name = "south_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "north_*"
modes = ["shift"]
output_ns = [0.0, 0.450]
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.first_stage"]
reason = "the core reset pin, synchronized by two flops on assertion and release"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.first_stage"]
reason = "the APB reset pin, synchronized by two flops on assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_control.calibration_request", "u_apb_control.command_request", "u_apb_control.u_calibration_responder.acknowledge", "u_apb_control.u_command_responder.acknowledge"]
reason = "four-phase request and acknowledge of the command and calibration handshakes"

[[crossing]]
scheme = "other"
from = ["u_apb_control.*"]
to = ["scan_out"]
reason = "a chain that ends on a pclk flop reaches scan_out, which is read only in shift mode, where one tester clock drives both clocks"

[[crossing]]
scheme = "qualified"
from = ["u_apb_control.cal_tag", "u_apb_control.cal_target", "u_apb_control.phasor", "u_apb_control.command_kind", "u_apb_control.command_operand", "u_apb_control.window_data"]
reason = "configuration and command operands, held stable by the APB side while their request is high; an apb reset clears CAL_TARGET, CAL_TAG and the phasor table at the edge that drops the calibration request, and the core side, which took target and tag at the start, ends the calibration on the first clk cycle of that reset"
