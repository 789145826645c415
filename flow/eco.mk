# timing ECO on the routed database
# The ECO writes a work folder of its own, laid out like the flow's, so that sign-off
# reads it with -D work=$(ECO_WORK). ECO_SOURCE may also name a 5_route.odb, and its
# folder must hold the matching .sdc and 1_2_yosys.v.
ECO_WORK ?= $(WORK)_eco
ECO_SOURCE ?= $(RESULTS)/6_final.odb
ECO_RESULTS = $(ECO_WORK)/results/asap7/ladysmith_lin/base
ECO_STAMP = $(ECO_WORK)/stamps/eco.hash

# margins in ps over the sign-off constraints
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 10

ECO_INPUTS = flow/eco.mk flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl constraints/ladysmith_lin.sdc \
	constraints/ladysmith_lin_func.sdc constraints/ladysmith_lin_shift.sdc

# the flow's own call, with the last WORK_HOME on the command line taking effect
ECO_ORFS = $(ORFS) WORK_HOME=$(abspath $(ECO_WORK))
ECO_SPEF = $(abspath $(ECO_RESULTS)/eco_source.spef)
ECO_REPAIR = ECO_SPEF=$(ECO_SPEF) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/1_2_yosys.v

$(ECO_STAMP): FORCE
	$(call stamp,$(ECO_INPUTS),$(abspath $(ECO_SOURCE)) $(DONT_USE) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN))

# parasitics of the source layout, one set for every corner as in sign-off
$(ECO_RESULTS)/eco_source.spef: $(ECO_SOURCE) $(ECO_STAMP)
	ECO_SOURCE_DB=$(abspath $(ECO_SOURCE)) ECO_SPEF=$(abspath $@) \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_1_extract

# one session a mode, shift first because it holds the misses
$(ECO_RESULTS)/eco_shift.odb: $(ECO_RESULTS)/eco_source.spef
	$(ECO_REPAIR) ECO_MODE=shift ECO_SDC=$(CURDIR)/constraints/ladysmith_lin_shift.sdc \
		ECO_INPUT_DB=$(abspath $(ECO_SOURCE)) ECO_OUTPUT_DB=$(abspath $@) \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_2_shift

$(ECO_RESULTS)/eco_func.odb: $(ECO_RESULTS)/eco_shift.odb
	$(ECO_REPAIR) ECO_MODE=func ECO_SDC=$(CURDIR)/constraints/ladysmith_lin_func.sdc \
		ECO_INPUT_DB=$(abspath $<) ECO_OUTPUT_DB=$(abspath $@) \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_3_func

# The routed result takes the place of the fill stage's database, from which the
# flow's own final report and GDS steps write 6_final.*.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_func.odb
	ECO_INPUT_DB=$(abspath $<) ECO_OUTPUT_DB=$(abspath $@) \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_4_route
	cp $(basename $(ECO_SOURCE)).sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_SOURCE)
	@mkdir -p $(@D)
	cp $(dir $(ECO_SOURCE))1_2_yosys.v $@
