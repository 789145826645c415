# third functional ECO (release 1.4) on the release 1.3 hand-off database
# The frozen RTL with the three patches is synthesized with the flow's own settings,
# and flow/func_eco.tcl makes the change on the database that $(FUNC_ECO2_HANDOFF)
# links, with the steps of the earlier releases. $(FUNC_ECO3_HANDOFF) links the
# database that views, checks and release 1.4's sign-off read.
FUNC_ECO3 = build/ladysmith_lin_eco3
FUNC_ECO3_PATCHES = $(FUNC_ECO2_PATCHES) eco/response_hold.patch
FUNC_ECO3_SRC = $(FUNC_ECO3)/src
FUNC_ECO3_RTL = $(addprefix $(FUNC_ECO3_SRC)/,$(RTL_FILES))
FUNC_ECO3_SYNTH = $(FUNC_ECO3)/synth/results/asap7/ladysmith_lin/base/1_2_yosys.v
FUNC_ECO3_STAGE = $(FUNC_ECO3)/stage
FUNC_ECO3_RESULTS = $(FUNC_ECO3)/results/asap7/ladysmith_lin/base
FUNC_ECO3_HANDOFF = $(FUNC_ECO3)/handoff
FUNC_ECO3_STAMPS = $(FUNC_ECO3)/stamps
FUNC_ECO3_ORFS = $(ORFS) WORK_HOME=$(abspath $(FUNC_ECO3))

# design description of the patched copy, for release 1.4's sign-off
FUNC_ECO3_DESIGN = $(FUNC_ECO3)/design.json
FUNC_ECO3_RUNS = $(FUNC_ECO2_RUNS)

.PHONY: func-eco3-src func-eco3-synth func-eco3 clean-func-eco3
func-eco3-src: $(FUNC_ECO3_SRC)/.patched
func-eco3-synth: $(FUNC_ECO3_SYNTH)
func-eco3: $(FUNC_ECO3_HANDOFF)/timing.txt $(FUNC_ECO3_DESIGN)

$(FUNC_ECO3_DESIGN): design.json $(FUNC_ECO3_SRC)/.patched flow/func_eco3.mk
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
		d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
		d["bench"]["plusargs"] += sys.argv[3:]; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $(FUNC_ECO3_SRC) $@ $(FUNC_ECO3_RUNS)

$(FUNC_ECO3_STAMPS)/src.hash: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*) $(FUNC_ECO3_PATCHES))

$(FUNC_ECO3_SRC)/.patched: $(FUNC_ECO3_STAMPS)/src.hash
	rm -rf $(FUNC_ECO3_SRC)
	mkdir -p $(FUNC_ECO3_SRC)
	cp -r rtl tb $(FUNC_ECO3_SRC)/
	for patch in $(FUNC_ECO3_PATCHES); do \
		patch -p1 -d $(FUNC_ECO3_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(FUNC_ECO3_STAMPS)/synth.hash: $(FUNC_ECO3_SRC)/.patched FORCE
	$(call stamp,$(FUNC_ECO3_RTL) $(filter-out $(RTL_FILES),$(SYNTH_INPUTS)),$(DONT_USE))

$(FUNC_ECO3_SYNTH): $(FUNC_ECO3_STAMPS)/synth.hash
	$(ORFS) WORK_HOME=$(abspath $(FUNC_ECO3)/synth) RTL_FILES="$(abspath $(FUNC_ECO3_RTL))" \
		do-yosys-canonicalize do-yosys

# netlist change, placement, scan and timing of the new paths, with the script of the
# earlier releases
# The reset of each responder leaves a given answer standing, so only the next state of
# its state and acknowledge registers changes. No register is added or taken out.
FUNC_ECO3_REGISTERS = u_apb_control.u_command_responder.state u_apb_control.u_command_responder.acknowledge \
	u_apb_control.u_calibration_responder.state u_apb_control.u_calibration_responder.acknowledge
FUNC_ECO3_SWEEP_LIMIT = 0

FUNC_ECO3_SETTINGS = $(FUNC_ECO2_SETTINGS)

$(FUNC_ECO3_STAMPS)/edit.hash: FORCE
	$(call stamp,$(FUNC_ECO_EDIT_INPUTS),$(DONT_USE) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(FUNC_ECO_CROSSING_MARGIN) $(FUNC_ECO3_SWEEP_LIMIT) $(FUNC_ECO3_REGISTERS) $(FUNC_ECO3_SETTINGS))

$(FUNC_ECO3_STAGE)/cones.tcl: $(FUNC_ECO3_SYNTH) $(FUNC_ECO3_STAMPS)/edit.hash
	@mkdir -p $(@D)
	python3 flow/func_eco_cones.py --prefix eco3 $< $@ $(foreach register,$(FUNC_ECO3_REGISTERS),'$(register)')

$(FUNC_ECO3_STAGE)/wires.tcl: $(FUNC_ECO2_HANDOFF)/timing.txt flow/func_eco_wires.py
	@mkdir -p $(@D)
	openroad -python -exit -threads 2 flow/func_eco_wires.py $(FUNC_ECO2_HANDOFF)/6_final.odb $@

$(FUNC_ECO3_STAGE)/edit.odb: $(FUNC_ECO3_STAGE)/cones.tcl $(FUNC_ECO3_STAGE)/wires.tcl $(FUNC_ECO2_HANDOFF)/timing.txt
	$(ECO_ENV) $(call eco_sdc,shift) ECO_INPUT_DB=$(abspath $(FUNC_ECO2_HANDOFF)/6_final.odb) \
		ECO_SPEF=$(abspath $(FUNC_ECO2_HANDOFF)/6_final.spef) FUNC_ECO_CONES=$(abspath $<) FUNC_ECO_WIRES=$(abspath $(FUNC_ECO3_STAGE)/wires.tcl) \
		FUNC_ECO_CROSSING_MARGIN=$(FUNC_ECO_CROSSING_MARGIN) FUNC_ECO_SWEEP_LIMIT=$(FUNC_ECO3_SWEEP_LIMIT) \
		$(FUNC_ECO3_SETTINGS) \
		FUNC_ECO_OUTPUT_DB=$(abspath $@) FUNC_ECO_SUMMARY=$(abspath $(FUNC_ECO3_STAGE)/edit.txt) \
		$(FUNC_ECO3_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/func_eco.tcl RUN_LOG_NAME_STEM=func_eco_1_edit

# The edit session times the shift constraints only, so a second session of the same
# script checks and repairs the new paths in func mode, without a netlist change.
$(FUNC_ECO3_STAGE)/repaired.odb: $(FUNC_ECO3_STAGE)/edit.odb
	$(ECO_ENV) $(call eco_sdc,func) ECO_INPUT_DB=$(abspath $<) \
		ECO_SPEF=$(abspath $(FUNC_ECO2_HANDOFF)/6_final.spef) FUNC_ECO_CONES= FUNC_ECO_WIRES=$(abspath $(FUNC_ECO3_STAGE)/wires.tcl) \
		FUNC_ECO_CROSSING_MARGIN=$(FUNC_ECO_CROSSING_MARGIN) FUNC_ECO_SWEEP_LIMIT=0 $(FUNC_ECO3_SETTINGS) \
		FUNC_ECO_OUTPUT_DB=$(abspath $@) FUNC_ECO_SUMMARY=$(abspath $(FUNC_ECO3_STAGE)/repair.txt) \
		$(FUNC_ECO3_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/func_eco.tcl RUN_LOG_NAME_STEM=func_eco_1_repair

# routing of the changed nets only, every other wire held
$(FUNC_ECO3_STAMPS)/route.hash: FORCE
	$(call stamp,flow/func_eco_route.py flow/route_check.py flow/route.mk,$(FUNC_ECO3_ROUTE_RELEASE))

FUNC_ECO3_ROUTE_RELEASE =
$(FUNC_ECO3_STAGE)/routed.odb: $(FUNC_ECO3_STAGE)/repaired.odb $(FUNC_ECO3_STAMPS)/route.hash
	ECO_INPUT_DB=$(abspath $<) ECO_OUTPUT_DB=$(abspath $@) ECO_REPORTS=$(abspath $(FUNC_ECO3_STAGE)) \
		ECO_THREADS=$(NUM_CORES) FUNC_ECO_CONFIRM_MARKERS=1 FUNC_ECO_ROUTE_RELEASE="$(FUNC_ECO3_ROUTE_RELEASE)" \
		$(FUNC_ECO3_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/func_eco_route.py RUN_LOG_NAME_STEM=func_eco_2_route

# constraints written again on the routed database, as for release 1.3
$(FUNC_ECO3_RESULTS)/6_final.gds: $(FUNC_ECO3_STAGE)/routed.odb $(STAMPS)/final.hash flow/write_sdc.tcl
	@mkdir -p $(FUNC_ECO3_RESULTS)
	cp $< $(FUNC_ECO3_RESULTS)/6_1_fill.odb
	$(ECO_ENV) $(call eco_sdc,func) ECO_INPUT_DB=$(abspath $<) ECO_SPEF=$(abspath $(FUNC_ECO2_HANDOFF)/6_final.spef) \
		ECO_SDC_OUTPUT=$(abspath $(FUNC_ECO3_RESULTS)/6_1_fill.sdc) \
		$(FUNC_ECO3_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_sdc.tcl RUN_LOG_NAME_STEM=func_eco_3_sdc
	$(FUNC_ECO3_ORFS) do-6_report do-gds

# timing of the ECO'd database on its own extraction, one session a mode
$(FUNC_ECO3_STAGE)/timing_%.txt: $(FUNC_ECO3_RESULTS)/6_final.gds
	$(ECO_ENV) $(call eco_sdc,$*) ECO_LABEL=eco3 ECO_REPORT=$(abspath $@) \
		ECO_INPUT_DB=$(abspath $(FUNC_ECO3_RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(FUNC_ECO3_RESULTS)/6_final.spef) \
		$(FUNC_ECO3_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=func_eco_3_timing_$*

# hand-off
$(FUNC_ECO3_HANDOFF)/timing.txt: $(foreach mode,$(ECO_MODES),$(FUNC_ECO3_STAGE)/timing_$(mode).txt)
	@mkdir -p $(FUNC_ECO3_HANDOFF)
	@{ echo "functional eco 3 $(FUNC_ECO3_RESULTS)"; echo "  mode corner setup_ps hold_ps"; sed 's/^/  /' $^; } > $@.new
	@$(under_margin) $^ || true
	ln -srfn $(FUNC_ECO3_SYNTH) $(FUNC_ECO3_HANDOFF)/1_2_yosys.v
	for file in $(HANDOFF_FILES); do ln -srfn $(FUNC_ECO3_RESULTS)/$$file $(FUNC_ECO3_HANDOFF)/$$file; done
	@mv $@.new $@
	@cat $@

clean-func-eco3:
	rm -rf $(FUNC_ECO3)

clean: clean-func-eco3
