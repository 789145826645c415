# timing ECO and hand-off database
# The stage times the final database in both modes at SS, TT and FF on its extracted
# parasitics. Where a slack is under its margin, the database is repaired in a work
# folder of its own, laid out like the flow's. $(HANDOFF) then links the database
# that every later step reads, the repaired one or the final one.
HANDOFF = $(WORK)/handoff
HANDOFF_FILES = 6_final.gds 6_final.v 6_final.spef 6_final.odb

ECO_WORK ?= $(WORK)/eco
ECO_RESULTS = $(ECO_WORK)/results/asap7/ladysmith_lin/base
ECO_REPORTS = $(ECO_WORK)/reports/asap7/ladysmith_lin/base
ECO_STAMP = $(ECO_WORK)/stamps/eco.hash
ECO_MODES = shift func
ECO_CORNERS = SS TT FF

# margins in ps over the sign-off constraints
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 10

ECO_INPUTS = flow/eco.mk flow/eco_timing.tcl flow/eco_check.tcl flow/eco.tcl flow/eco_route.tcl $(wildcard constraints/*.sdc)

# the flow's own call, with the last WORK_HOME on the command line taking effect
ECO_ORFS = $(ORFS) WORK_HOME=$(abspath $(ECO_WORK))
ECO_ENV = ECO_CORNERS="$(ECO_CORNERS)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
eco_sdc = ECO_MODE=$(1) ECO_SDC=$(CURDIR)/constraints/ladysmith_lin_$(1).sdc

.PHONY: eco eco-repair clean-eco
eco: $(HANDOFF)/timing.txt

$(ECO_STAMP): FORCE
	$(call stamp,$(ECO_INPUTS),$(DONT_USE) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_CORNERS))

# timing of the final database, one session a mode
$(ECO_REPORTS)/source_%.txt: $(RESULTS)/6_final.gds $(ECO_STAMP)
	$(ECO_ENV) $(call eco_sdc,$*) ECO_LABEL=source ECO_REPORT=$(abspath $@) \
		ECO_INPUT_DB=$(abspath $(RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(RESULTS)/6_final.spef) \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=eco_0_source_$*

# repair, one session a mode, shift first because it holds the misses
$(ECO_RESULTS)/eco_shift.odb: $(ECO_REPORTS)/source_shift.txt $(ECO_REPORTS)/source_func.txt
	$(ECO_ENV) $(call eco_sdc,shift) ECO_SPEF=$(abspath $(RESULTS)/6_final.spef) \
		ECO_INPUT_DB=$(abspath $(RESULTS)/6_final.odb) ECO_OUTPUT_DB=$(abspath $@) \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_1_shift

$(ECO_RESULTS)/eco_func.odb: $(ECO_RESULTS)/eco_shift.odb
	$(ECO_ENV) $(call eco_sdc,func) ECO_SPEF=$(abspath $(RESULTS)/6_final.spef) \
		ECO_INPUT_DB=$(abspath $<) ECO_OUTPUT_DB=$(abspath $@) \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_2_func

# The routed result takes the place of the fill stage's database, from which the
# flow's own final report and GDS steps write 6_final.*.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_func.odb
	ECO_INPUT_DB=$(abspath $<) ECO_OUTPUT_DB=$(abspath $@) \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_3_route
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds

# timing of the repaired database, on the final report's extraction
$(ECO_REPORTS)/eco_%.txt: $(ECO_RESULTS)/6_final.gds
	$(ECO_ENV) $(call eco_sdc,$*) ECO_LABEL=repaired ECO_REPORT=$(abspath $@) \
		ECO_INPUT_DB=$(abspath $(ECO_RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(ECO_RESULTS)/6_final.spef) \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=eco_4_repaired_$*

eco-repair: $(foreach mode,$(ECO_MODES),$(ECO_REPORTS)/eco_$(mode).txt)

# hand-off
# timing.txt lists the slacks in ps and names the database handed off. A repaired
# database still under its margins is handed off, and sign-off judges it, but the
# stage says so. The nested make takes the final stage as built, which it is by then.
under_margin = awk '$$3 < $(ECO_SETUP_MARGIN) || $$4 < $(ECO_HOLD_MARGIN) { found = 1; print "under the margins:", $$0 } END { exit !found }'
handoff_links = ln -srfn $(RESULTS)/1_2_yosys.v $(HANDOFF)/1_2_yosys.v && for file in $(HANDOFF_FILES); do \
		test -e $(1)/$$file || { echo "missing $(1)/$$file"; exit 1; }; \
		ln -srfn $(1)/$$file $(HANDOFF)/$$file; done

$(HANDOFF)/timing.txt: $(foreach mode,$(ECO_MODES),$(ECO_REPORTS)/source_$(mode).txt)
	@mkdir -p $(HANDOFF)
	@{ echo "final $(RESULTS)"; echo "  mode corner setup_ps hold_ps"; sed 's/^/  /' $^; } > $@.new
	@if $(under_margin) $^; then \
		$(MAKE) --no-print-directory eco-repair -o $(RESULTS)/6_final.gds || exit 1; \
		{ echo "repaired $(ECO_RESULTS)"; sed 's/^/  /' $(ECO_REPORTS)/eco_*.txt; } >> $@.new; \
		$(under_margin) $(ECO_REPORTS)/eco_*.txt || true; \
		$(call handoff_links,$(ECO_RESULTS)); echo "handoff $(ECO_RESULTS)" >> $@.new; \
	else \
		$(call handoff_links,$(RESULTS)); echo "handoff $(RESULTS)" >> $@.new; \
	fi
	@mv $@.new $@
	@cat $@

clean-eco:
	rm -rf $(ECO_WORK) $(HANDOFF)

clean: clean-eco
