# The flow reads this file without a mode, and the mode files set one.
set flow_default [expr {![info exists sdc_mode]}]
if {$flow_default} {
    set sdc_mode func
}

# clocks
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 833}]
set apb_period 10000
set crossing_bound 833
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode
if {$sdc_mode eq "shift"} {
    # scan_mode passes the reset pins straight to the flops and is held by the tester
    # through every scan pattern, so it is held at 1
    set_case_analysis 1 [get_ports scan_mode]
} elseif {$flow_default} {
    # Port buffering and repair skip an input under case analysis, so the flow's
    # placement leaves scan_en free to give it a buffer tree. Its timing in shift
    # is repaired after the tree, and no functional path starts from it.
    set_case_analysis 0 [get_ports scan_mode]
    set_false_path -setup -from [get_ports scan_en]
} else {
    # both test pins are held low in functional operation
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports east_*]
set_load 10 [get_ports {north_* apb_* scan_out*}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# digitizer samples
set_input_delay {*}$core_edge -max 375 [get_ports south_*]
set_input_delay {*}$core_edge -min 0 [get_ports south_*]

# chain from the band below
set_input_delay {*}$core_edge -max 300 [get_ports west_*]
set_input_delay {*}$core_edge -min 0 [get_ports west_*]

# chain to the band above
# east_data must change no earlier than 20 ps after the mean arrival, which keeps hold
# margin across the abutment with the neighbor's own uncertainty and model error.
set_output_delay {*}$core_edge -max 300 [get_ports east_*]
set_output_delay {*}$core_edge -min -20 [get_ports east_*]

# band combiner
set_output_delay {*}$core_edge -max 450 [get_ports north_*]
set_output_delay {*}$core_edge -min 0 [get_ports north_*]

# apb
set_input_delay {*}$apb_edge -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_edge -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# tester
# Scan ports are budgeted 40% of the core period, which is 4 ns at the shift rate.
# In shift, scan_en is timed from the port to every scan enable and clock gate test pin.
set test_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_edge -max $test_budget [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$core_edge -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# resets
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$apb_edge 0 [get_ports presetn]
if {$sdc_mode eq "shift"} {
    # the tester holds both resets inactive while it shifts, because scan_mode passes
    # the reset pins straight to the flops
    set_case_analysis 1 [get_ports {rst_n presetn}]
} else {
    # rst_n and presetn are asynchronous and go only to reset synchronizers, so their
    # delay is bounded to one functional core period
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n presetn}]
    # hold of an asynchronous input is not checked
    set_false_path -hold -from [get_ports {rst_n presetn}]
}

# clock domain crossings
if {$sdc_mode eq "func"} {
    # clk and pclk are asynchronous and every crossing passes a synchronizer or carries
    # held data behind one, so its delay is bounded to one core period
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
    # bound of the opposite direction, for the same reason
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
    # hold across the asynchronous boundary is not checked
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    # same for the opposite direction
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}
