# second functional ECO (release 1.3) on the release 1.2 hand-off database
# The frozen RTL with both patches is synthesized with the flow's own settings, and
# flow/func_eco.tcl makes the change on the database that $(FUNC_ECO_HANDOFF) links,
# with the same steps as release 1.2: cones of the changed registers by name, new
# cells into free sites, scan stitching, repair of the new paths, routing of the
# changed nets only, fill, extraction and the flow's final report. Release 1.2's
# stage and database stay as they are, and $(FUNC_ECO2_HANDOFF) links the database
# that views, checks and release 1.3's sign-off read.
FUNC_ECO2 = build/ladysmith_lin_eco2
FUNC_ECO2_PATCHES = $(FUNC_ECO_PATCH) eco/calibration_reset.patch
FUNC_ECO2_SRC = $(FUNC_ECO2)/src
FUNC_ECO2_RTL = $(addprefix $(FUNC_ECO2_SRC)/,$(RTL_FILES))
FUNC_ECO2_SYNTH = $(FUNC_ECO2)/synth/results/asap7/ladysmith_lin/base/1_2_yosys.v
FUNC_ECO2_STAGE = $(FUNC_ECO2)/stage
FUNC_ECO2_RESULTS = $(FUNC_ECO2)/results/asap7/ladysmith_lin/base
FUNC_ECO2_HANDOFF = $(FUNC_ECO2)/handoff
FUNC_ECO2_STAMPS = $(FUNC_ECO2)/stamps
FUNC_ECO2_ORFS = $(ORFS) WORK_HOME=$(abspath $(FUNC_ECO2))

# design description of the doubly patched copy, for release 1.3's sign-off
FUNC_ECO2_DESIGN = $(FUNC_ECO2)/design.json
FUNC_ECO2_RUNS = +test=reset_ratio

.PHONY: func-eco2-src func-eco2-synth func-eco2 clean-func-eco2
func-eco2-src: $(FUNC_ECO2_SRC)/.patched
func-eco2-synth: $(FUNC_ECO2_SYNTH)
func-eco2: $(FUNC_ECO2_HANDOFF)/timing.txt $(FUNC_ECO2_DESIGN)

$(FUNC_ECO2_DESIGN): design.json $(FUNC_ECO2_SRC)/.patched flow/func_eco2.mk
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
		d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
		d["bench"]["plusargs"] += sys.argv[3:]; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $(FUNC_ECO2_SRC) $@ $(FUNC_ECO2_RUNS)

$(FUNC_ECO2_STAMPS)/src.hash: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*) $(FUNC_ECO2_PATCHES))

$(FUNC_ECO2_SRC)/.patched: $(FUNC_ECO2_STAMPS)/src.hash
	rm -rf $(FUNC_ECO2_SRC)
	mkdir -p $(FUNC_ECO2_SRC)
	cp -r rtl tb $(FUNC_ECO2_SRC)/
	for patch in $(FUNC_ECO2_PATCHES); do \
		patch -p1 -d $(FUNC_ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(FUNC_ECO2_STAMPS)/synth.hash: $(FUNC_ECO2_SRC)/.patched FORCE
	$(call stamp,$(FUNC_ECO2_RTL) $(filter-out $(RTL_FILES),$(SYNTH_INPUTS)),$(DONT_USE))

$(FUNC_ECO2_SYNTH): $(FUNC_ECO2_STAMPS)/synth.hash
	$(ORFS) WORK_HOME=$(abspath $(FUNC_ECO2)/synth) RTL_FILES="$(abspath $(FUNC_ECO2_RTL))" \
		do-yosys-canonicalize do-yosys

# netlist change, placement, scan and timing of the new paths, with release 1.2's
# edit script
# The core side's copies of CAL_TARGET and CAL_TAG are new registers, which take over
# every load of the APB registers that leads to the kernel memories. Every register of
# the unused phasor entries still in the database (72 in release 1.2) is taken out,
# and the cells that then drive nothing with them.
FUNC_ECO2_REGISTERS = u_calibration.kernel_write_entry u_calibration.kernel_write_tag
FUNC_ECO2_MOVES = u_apb_control.cal_target:u_calibration.kernel_write_entry u_apb_control.cal_tag:u_calibration.kernel_write_tag
FUNC_ECO2_SWEEP_LIMIT = 72

FUNC_ECO2_SETTINGS = FUNC_ECO_REMOVE_UNLOADED=1 FUNC_ECO_HOLD_CHECK=1 FUNC_ECO_MAX_FANOUT=16 FUNC_ECO_NEW_LOADS=4 FUNC_ECO_FANOUT_BUFFER=BUFx2_ASAP7_75t_L

$(FUNC_ECO2_STAMPS)/edit.hash: FORCE
	$(call stamp,$(FUNC_ECO_EDIT_INPUTS),$(DONT_USE) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(FUNC_ECO_CROSSING_MARGIN) $(FUNC_ECO2_SWEEP_LIMIT) $(FUNC_ECO2_REGISTERS) $(FUNC_ECO2_MOVES) $(FUNC_ECO2_SETTINGS))

$(FUNC_ECO2_STAGE)/cones.tcl: $(FUNC_ECO2_SYNTH) $(FUNC_ECO2_STAMPS)/edit.hash
	@mkdir -p $(@D)
	python3 flow/func_eco_cones.py --prefix eco2 $< $@ $(foreach register,$(FUNC_ECO2_REGISTERS),'$(register)')

$(FUNC_ECO2_STAGE)/wires.tcl: $(FUNC_ECO_HANDOFF)/timing.txt flow/func_eco_wires.py
	@mkdir -p $(@D)
	openroad -python -exit -threads 2 flow/func_eco_wires.py $(FUNC_ECO_HANDOFF)/6_final.odb $@

$(FUNC_ECO2_STAGE)/edit.odb: $(FUNC_ECO2_STAGE)/cones.tcl $(FUNC_ECO2_STAGE)/wires.tcl $(FUNC_ECO_HANDOFF)/timing.txt
	$(ECO_ENV) $(call eco_sdc,shift) ECO_INPUT_DB=$(abspath $(FUNC_ECO_HANDOFF)/6_final.odb) \
		ECO_SPEF=$(abspath $(FUNC_ECO_HANDOFF)/6_final.spef) FUNC_ECO_CONES=$(abspath $<) FUNC_ECO_WIRES=$(abspath $(FUNC_ECO2_STAGE)/wires.tcl) \
		FUNC_ECO_CROSSING_MARGIN=$(FUNC_ECO_CROSSING_MARGIN) FUNC_ECO_SWEEP_LIMIT=$(FUNC_ECO2_SWEEP_LIMIT) \
		FUNC_ECO_MOVES="$(FUNC_ECO2_MOVES)" $(FUNC_ECO2_SETTINGS) \
		FUNC_ECO_OUTPUT_DB=$(abspath $@) FUNC_ECO_SUMMARY=$(abspath $(FUNC_ECO2_STAGE)/edit.txt) \
		$(FUNC_ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/func_eco.tcl RUN_LOG_NAME_STEM=func_eco_1_edit

# The edit session times the shift constraints only, so a second session of the same
# script checks and repairs the new paths in func mode, without a netlist change.
$(FUNC_ECO2_STAGE)/repaired.odb: $(FUNC_ECO2_STAGE)/edit.odb
	$(ECO_ENV) $(call eco_sdc,func) ECO_INPUT_DB=$(abspath $<) \
		ECO_SPEF=$(abspath $(FUNC_ECO_HANDOFF)/6_final.spef) FUNC_ECO_CONES= FUNC_ECO_WIRES=$(abspath $(FUNC_ECO2_STAGE)/wires.tcl) \
		FUNC_ECO_CROSSING_MARGIN=$(FUNC_ECO_CROSSING_MARGIN) FUNC_ECO_SWEEP_LIMIT=0 $(FUNC_ECO2_SETTINGS) \
		FUNC_ECO_OUTPUT_DB=$(abspath $@) FUNC_ECO_SUMMARY=$(abspath $(FUNC_ECO2_STAGE)/repair.txt) \
		$(FUNC_ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/func_eco.tcl RUN_LOG_NAME_STEM=func_eco_1_repair

# routing of the changed nets only, every other wire held
$(FUNC_ECO2_STAMPS)/route.hash: FORCE
	$(call stamp,flow/func_eco_route.py flow/route_check.py flow/route.mk,$(FUNC_ECO2_ROUTE_RELEASE))

# Markers of the router check on the new wiring count only when a window centred on
# them finds them again (flow/func_eco_route.py, confirmation of markers). With the
# scan net into capture_index[1] held, detailed_route stops on DRT-1231 (no access
# point for that pin's SI) in its second optimization pass, at 8 and 12 threads, so
# that net is routed again with the changed nets.
FUNC_ECO2_ROUTE_RELEASE = net6097
$(FUNC_ECO2_STAGE)/routed.odb: $(FUNC_ECO2_STAGE)/repaired.odb $(FUNC_ECO2_STAMPS)/route.hash
	ECO_INPUT_DB=$(abspath $<) ECO_OUTPUT_DB=$(abspath $@) ECO_REPORTS=$(abspath $(FUNC_ECO2_STAGE)) \
		ECO_THREADS=$(NUM_CORES) FUNC_ECO_CONFIRM_MARKERS=1 FUNC_ECO_ROUTE_RELEASE="$(FUNC_ECO2_ROUTE_RELEASE)" \
		$(FUNC_ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/func_eco_route.py RUN_LOG_NAME_STEM=func_eco_2_route

# The flow's written constraints name a register of the mean clock arrival as the
# port delays' reference, and the base's is one of the registers taken out, so the
# constraints are written again on the routed database.
$(FUNC_ECO2_RESULTS)/6_final.gds: $(FUNC_ECO2_STAGE)/routed.odb $(STAMPS)/final.hash flow/write_sdc.tcl
	@mkdir -p $(FUNC_ECO2_RESULTS)
	cp $< $(FUNC_ECO2_RESULTS)/6_1_fill.odb
	$(ECO_ENV) $(call eco_sdc,func) ECO_INPUT_DB=$(abspath $<) ECO_SPEF=$(abspath $(FUNC_ECO_HANDOFF)/6_final.spef) \
		ECO_SDC_OUTPUT=$(abspath $(FUNC_ECO2_RESULTS)/6_1_fill.sdc) \
		$(FUNC_ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_sdc.tcl RUN_LOG_NAME_STEM=func_eco_3_sdc
	$(FUNC_ECO2_ORFS) do-6_report do-gds

# timing of the ECO'd database on its own extraction, one session a mode
$(FUNC_ECO2_STAGE)/timing_%.txt: $(FUNC_ECO2_RESULTS)/6_final.gds
	$(ECO_ENV) $(call eco_sdc,$*) ECO_LABEL=eco2 ECO_REPORT=$(abspath $@) \
		ECO_INPUT_DB=$(abspath $(FUNC_ECO2_RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(FUNC_ECO2_RESULTS)/6_final.spef) \
		$(FUNC_ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=func_eco_3_timing_$*

# hand-off
$(FUNC_ECO2_HANDOFF)/timing.txt: $(foreach mode,$(ECO_MODES),$(FUNC_ECO2_STAGE)/timing_$(mode).txt)
	@mkdir -p $(FUNC_ECO2_HANDOFF)
	@{ echo "functional eco 2 $(FUNC_ECO2_RESULTS)"; echo "  mode corner setup_ps hold_ps"; sed 's/^/  /' $^; } > $@.new
	@$(under_margin) $^ || true
	ln -srfn $(FUNC_ECO2_SYNTH) $(FUNC_ECO2_HANDOFF)/1_2_yosys.v
	for file in $(HANDOFF_FILES); do ln -srfn $(FUNC_ECO2_RESULTS)/$$file $(FUNC_ECO2_HANDOFF)/$$file; done
	@mv $@.new $@
	@cat $@

clean-func-eco2:
	rm -rf $(FUNC_ECO2)

clean: clean-func-eco2
