# Every register of the RTL stays a cell of its own. Left to the coarse script, Yosys
# merges registers with equal inputs (the core reset pipelines of six units), narrows
# sign-extended ones and moves registers through case tables, and the
# register-by-register comparison of the final netlist with the RTL then finds no
# partner for them. The registers are therefore split into single-bit cells and
# marked 'keep' as soon as the processes are lowered, before the flow's own script.
proc synth {args} {
  yosys proc -norom
  yosys simplemap t:\$dff t:\$adff t:\$dffsr t:\$aldff t:\$dlatch
  yosys setattr -set keep 1 t:\$_DFF_* t:\$_DFFSR_* t:\$_ALDFF_* t:\$_DLATCH_*
  yosys synth {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
