# project checks beside sign-off
# Each runs on the hand-off database by default, which the third functional ECO
# links in $(FUNC_ECO3_HANDOFF), and the simulations on the RTL with the three
# patches. CHECKS_DB, CHECKS_NETLIST and CHECKS_SPEF point them at another stage,
# and an empty CHECKS_SPEF gives an estimate from placement, which the scripts
# report as such.
CHECKS_DIR = build/checks
CHECKS_DB ?= $(FUNC_ECO3_HANDOFF)/6_final.odb
CHECKS_NETLIST ?= $(FUNC_ECO3_HANDOFF)/6_final.v
CHECKS_SPEF ?= $(FUNC_ECO3_HANDOFF)/6_final.spef
OPENROAD = openroad -no_init -exit -threads 4

# A failure demonstration passes only on the check's own verdict of failure; a
# pass, a crash or a run without that verdict line fails it.
EXPECT_FAIL = scripts/expect_fail.sh

.PHONY: shift-crossing checks checks-fault checks-netlist check-views-write check-scan check-scan-fault check-four-state check-four-state-short \
	check-four-state-fault check-reset-sweep check-reset-pair check-reset-pair-fault check-route-confirm check-response-hold check-response-hold-fault \
	check-views check-views-fault check-pair check-pair-fault \
	check-vt check-vt-fault check-clock check-clock-fault check-abutment check-abutment-fault check-abutment-m8-fault

checks: check-scan check-four-state check-reset-sweep check-reset-pair check-response-hold check-vt check-clock check-views check-pair check-sdc \
	check-abutment check-route-confirm
checks-fault: check-scan-fault check-four-state-fault check-four-state-short check-reset-pair-fault check-response-hold-fault check-vt-fault \
	check-clock-fault check-views-fault check-pair-fault check-sdc-fault check-abutment-fault check-abutment-m8-fault

# No check depends on a database as a make target, so a check never starts a
# stage of the flow. A missing database or netlist fails the check instead.

# netlist of another database, for the scan check
checks-netlist:
	@mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(CHECKS_DB) CHECK_NETLIST=$(CHECKS_DIR)/$(notdir $(basename $(CHECKS_DB))).v $(OPENROAD) scripts/write_netlist.tcl

# constraints without the port driver
# write_timing_model counts the clock port's driving cell into every arc, and the
# clock check counts from the pin, so both read this copy.
CHECKS_SDC = $(CHECKS_DIR)/sdc/ladysmith_lin_func.sdc
$(CHECKS_SDC): constraints/ladysmith_lin_func.sdc constraints/ladysmith_lin.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/ladysmith_lin.sdc > $(@D)/ladysmith_lin.sdc
	@test $$(diff constraints/ladysmith_lin.sdc $(@D)/ladysmith_lin.sdc | grep -c '^<') -eq 1 || \
		{ echo "expected exactly one set_driving_cell in constraints/ladysmith_lin.sdc"; rm $(@D)/ladysmith_lin.sdc; exit 1; }
	cp constraints/ladysmith_lin_func.sdc $@

# scan shift
check-scan:
	python3 scripts/scan_shift.py $(CHECKS_NETLIST) --work $(CHECKS_DIR)/scan

# The first scan flop of the netlist loses its scan enable, so its chain must fail.
check-scan-fault:
	@mkdir -p $(CHECKS_DIR)/scan_fault
	awk '/^ SDFH/ { flop = 1 } flop && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1\047b0)"); done = 1 } { print }' \
		$(CHECKS_NETLIST) > $(CHECKS_DIR)/scan_fault/netlist.v
	@$(EXPECT_FAIL) $(CHECKS_DIR)/scan_fault/check.log '^scan shift: FAIL' "scan shift, a flop without scan enable" -- \
		python3 scripts/scan_shift.py $(CHECKS_DIR)/scan_fault/netlist.v --work $(CHECKS_DIR)/scan_fault

# four-state reset
# Both resets at power-up, at the nominal clocks, with clk near pclk (11 ns) and with
# clk at 30, 50 and 100 ns. presetn is at its minimum in every run, and rst_n at its
# minimum except in the nominal run (the bench's 100 ns). The bench also requires the
# reset hand-over registers of apb_control to be known once both resets have ended.
FOUR_STATE_DIR = $(CHECKS_DIR)/four_state
FOUR_STATE_FILES = $(FUNC_ECO3_RTL) $(wildcard sim/*.sv) tests/scan/icg_model.sv tests/four_state/four_state_tb.sv
FOUR_STATE_RUNS = nominal:+presetn_ns=40 near:+clk_period_ns=11/+presetn_ns=74/+rst_n_ns=40 \
	clk30:+clk_period_ns=30/+presetn_ns=150/+rst_n_ns=60 clk50:+clk_period_ns=50/+presetn_ns=230/+rst_n_ns=100 \
	clk100:+clk_period_ns=100/+presetn_ns=430/+rst_n_ns=200
four_state_run = @status=0; for run in $(1); do name=$$(echo $$run | cut -d: -f1); \
	timeout 120 vvp -n $(FOUR_STATE_DIR)/four_state.vvp $$(echo $$run | cut -d: -f2- | tr / ' ') > $(FOUR_STATE_DIR)/$$name.log; \
	code=$$?; echo "$$name: $$(grep '^four state:' $(FOUR_STATE_DIR)/$$name.log)"; \
	test $$code -eq 0 && grep -q '^four state: PASS' $(FOUR_STATE_DIR)/$$name.log || status=1; done; exit $$status

$(FOUR_STATE_DIR)/four_state.vvp: $(FUNC_ECO3_SRC)/.patched $(FOUR_STATE_FILES)
	@mkdir -p $(@D)
	iverilog -g2012 -s four_state_tb -o $@ $(FOUR_STATE_FILES) 2> $(@D)/iverilog.log || { cat $(@D)/iverilog.log; exit 1; }

check-four-state: $(FOUR_STATE_DIR)/four_state.vvp
	$(call four_state_run,$(FOUR_STATE_RUNS))

# A 40 ns presetn pulse at clk 30, 50 and 100 ns lets the hold meet the core side's
# answer while it is still unknown from power-up (review finding E3), so each run must
# fail on a hand-over register left unknown after the resets.
FOUR_STATE_SHORT_RUNS = short30:+clk_period_ns=30/+rst_n_ns=60 short50:+clk_period_ns=50/+rst_n_ns=100 \
	short100:+clk_period_ns=100/+rst_n_ns=200

check-four-state-short: $(FOUR_STATE_DIR)/four_state.vvp
	@status=0; for run in $(FOUR_STATE_SHORT_RUNS); do name=$$(echo $$run | cut -d: -f1); \
		$(EXPECT_FAIL) $(FOUR_STATE_DIR)/$$name.log '^four state: FAIL, .* [1-9][0-9]* of [0-9]+ registers unknown' \
			"four-state check, presetn 40 ns ($$name)" -- \
			timeout 120 vvp -n $< $$(echo $$run | cut -d: -f2- | tr / ' ') +presetn_ns=40 +below_minimum || status=1; \
	done; exit $$status

# Without either reset the registers stay unknown, so the check must fail.
check-four-state-fault: $(FOUR_STATE_DIR)/four_state.vvp
	@$(EXPECT_FAIL) $(FOUR_STATE_DIR)/fault.log '^four state: FAIL' "four-state check, no reset" -- \
		timeout 120 vvp -n $< +no_reset

# reset at the end of a core reset
# A minimum presetn pulse (the bench's default at each clk) swept in 2 ns steps over
# the end of a 300 ns core reset, with a KERNEL_SELECT write (kind 0) or an ARM
# (kind 1) in the first cycle after it, at clk 30, 50 and 100 ns. A transfer that ends
# with PSLVERR, taps not loaded or an ARM that ends ABORTED is a failed case (review
# findings R1, R3 and R4). One process runs each clock.
RESET_CLOCKS = 30 50 100
REVIEW_INCLUDE = tests/review/bench_common.svh
RESET_INCLUDE = $(REVIEW_INCLUDE) tests/review/reset_bench.svh
RESET_SWEEP_DIR = $(CHECKS_DIR)/reset_sweep
RESET_SWEEP_RUNS = 30:0 30:1 50:0 50:1 100:0 100:1

$(RESET_SWEEP_DIR)/hold_gap.vvp: $(FUNC_ECO3_SRC)/.patched $(FUNC_ECO3_RTL) tests/review/hold_gap_tb.sv $(RESET_INCLUDE)
	@mkdir -p $(@D)
	iverilog -g2012 -I tests/review -s hold_gap_tb -o $@ $(FUNC_ECO3_RTL) $(wildcard sim/*.sv) tests/scan/icg_model.sv \
		tests/review/hold_gap_tb.sv 2> $(@D)/iverilog.log || { cat $(@D)/iverilog.log; exit 1; }

check-reset-sweep: $(RESET_SWEEP_DIR)/hold_gap.vvp
	@for clock in $(RESET_CLOCKS); do for kind in 0 1; do \
		timeout 600 vvp -n $< +clk_ns=$$clock +kind=$$kind > $(RESET_SWEEP_DIR)/run_$${clock}_$${kind}.log; done & done; wait
	@status=0; for run in $(RESET_SWEEP_RUNS); do clock=$$(echo $$run | cut -d: -f1); kind=$$(echo $$run | cut -d: -f2); \
		line=$$(grep 'cases failed' $(RESET_SWEEP_DIR)/run_$${clock}_$${kind}.log); echo "reset sweep: $${line:-no verdict, clk $$clock kind $$kind}"; \
		echo "$$line" | grep -q ': 0 of [0-9]* cases failed' || status=1; done; exit $$status

# two apb resets in quick succession
# A minimum presetn pulse (the bench's default at each clk), and a second one 0 to
# 700 ns after it ends in 2 ns steps, with a KERNEL_SELECT write (kind 0) or an ARM
# (kind 1) in the first cycle after the second, at clk 30, 50 and 100 ns. A transfer
# that ends with PSLVERR, taps not loaded or an ARM that ends ABORTED is a failed case
# (review finding R5). One process runs each clock.
RESET_PAIR_DIR = $(CHECKS_DIR)/reset_pair
RESET_PAIR_RUNS = 30:0 30:1 50:0 50:1 100:0 100:1

$(RESET_PAIR_DIR)/reset_pair.vvp: $(FUNC_ECO3_SRC)/.patched $(FUNC_ECO3_RTL) tests/review/reset_pair_tb.sv $(RESET_INCLUDE)
	@mkdir -p $(@D)
	iverilog -g2012 -I tests/review -s reset_pair_tb -o $@ $(FUNC_ECO3_RTL) $(wildcard sim/*.sv) tests/scan/icg_model.sv \
		tests/review/reset_pair_tb.sv 2> $(@D)/iverilog.log || { cat $(@D)/iverilog.log; exit 1; }

check-reset-pair: $(RESET_PAIR_DIR)/reset_pair.vvp
	@for clock in $(RESET_CLOCKS); do for kind in 0 1; do \
		timeout 900 vvp -n $< +mode=1 +clk_ns=$$clock +kind=$$kind > $(RESET_PAIR_DIR)/run_$${clock}_$${kind}.log; done & done; wait
	@status=0; for run in $(RESET_PAIR_RUNS); do clock=$$(echo $$run | cut -d: -f1); kind=$$(echo $$run | cut -d: -f2); \
		line=$$(grep '^reset pair:' $(RESET_PAIR_DIR)/run_$${clock}_$${kind}.log); echo "$${line:-reset pair: no verdict, clk $$clock kind $$kind}"; \
		echo "$$line" | grep -q ': 0 of [0-9]* cases failed' || status=1; done; exit $$status

# Both pulses at 40 ns let the second hold end on the answer to the first (review
# finding R5), so every run must report failed cases.
check-reset-pair-fault: $(RESET_PAIR_DIR)/reset_pair.vvp
	@for clock in $(RESET_CLOCKS); do \
		{ status=0; for kind in 0 1; do \
			$(EXPECT_FAIL) $(RESET_PAIR_DIR)/fault_$${clock}_$${kind}.log '^reset pair: .*: [1-9][0-9]* of [0-9]+ cases failed' \
				"reset pair, presetn 40 ns at clk $$clock ns kind $$kind" -- \
				timeout 900 vvp -n $< +mode=1 +clk_ns=$$clock +kind=$$kind +presetn_ns=40 || status=1; \
		done; exit $$status; } & jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; exit $$status

# responses held through a core reset
# rst_n falls 0 to 30 ns after the acknowledge rises, in 50 ps steps, and stays low for
# 50 ns, at the nominal clocks, for a window read (kind 0), a capture read (kind 1) and
# the end of a calibration, made by a short burst (kind 2). Every response bit that the
# apb side takes must equal its value when the acknowledge rose, and the transfer must
# end with PSLVERR or with the right data. In release 1.3 the responder's reset sets
# response_error under the acknowledge, so that release must fail.
# Icarus needs 1.5 to 2.6 s a case on the whole block, so this bench is built with
# Verilator, which runs all 601 cases of a kind in under a second and gives the same
# lines as Icarus on the cases compared.
RESPONSE_HOLD_DIR = $(CHECKS_DIR)/response_hold
RESPONSE_HOLD_KINDS = 0 1 2
RESPONSE_HOLD_FILES = $(wildcard sim/*.sv) tests/scan/icg_model.sv tests/review/response_hold_tb.sv

response_hold_build = @mkdir -p $(@D); verilator --binary --timing -j 3 -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
	-Itests/review --top-module response_hold_tb -Mdir $(@D) -o response_hold $(1) $(RESPONSE_HOLD_FILES) > $(@D)/verilator.log 2>&1 || \
	{ tail -n 20 $(@D)/verilator.log; exit 1; }

response_hold_run = for kind in $(RESPONSE_HOLD_KINDS); do \
	{ timeout 120 $(1) +kind=$$kind > $(2)/run_$$kind.log 2>&1; echo $$? > $(2)/run_$$kind.status; } & done; wait; \
	failed=0; missing=0; for kind in $(RESPONSE_HOLD_KINDS); do line=$$(grep "^response hold:" $(2)/run_$$kind.log); \
	echo "$${line:-response hold: kind $$kind: no verdict}"; \
	if ! echo "$$line" | grep -q " of [0-9]* cases failed" || [ "$$(cat $(2)/run_$$kind.status)" != 0 ]; then missing=$$((missing + 1)); \
	elif ! echo "$$line" | grep -q ": 0 of [0-9]* cases failed"; then failed=$$((failed + 1)); fi; done; \
	[ $$missing -eq 0 ] && echo "response hold: $$failed of $(words $(RESPONSE_HOLD_KINDS)) kinds failed"; \
	[ $$missing -eq 0 ] && [ $$failed -eq 0 ]

$(RESPONSE_HOLD_DIR)/release_1_4/response_hold: $(FUNC_ECO3_SRC)/.patched $(FUNC_ECO3_RTL) $(RESPONSE_HOLD_FILES) $(REVIEW_INCLUDE)
	$(call response_hold_build,$(FUNC_ECO3_RTL))

$(RESPONSE_HOLD_DIR)/release_1_3/response_hold: $(FUNC_ECO2_SRC)/.patched $(FUNC_ECO2_RTL) $(RESPONSE_HOLD_FILES) $(REVIEW_INCLUDE)
	$(call response_hold_build,$(FUNC_ECO2_RTL))

check-response-hold: $(RESPONSE_HOLD_DIR)/release_1_4/response_hold
	@$(call response_hold_run,$<,$(<D))

# every kind must fail on release 1.3
check-response-hold-fault: $(RESPONSE_HOLD_DIR)/release_1_3/response_hold
	@$(EXPECT_FAIL) $(RESPONSE_HOLD_DIR)/release_1_3/check.log '^response hold: 3 of 3 kinds failed' "response hold on release 1.3" -- \
		sh -c '$(call response_hold_run,$<,$(<D))'

# shift-mode clock crossings
# The worst hold slack in each direction between clk and pclk at each corner, on the
# hand-off database and its extraction, which the interface gives as the spread of
# the two clock pins that the chip may allow in shift mode.
SHIFT_CROSSING_CORNERS = SS TT FF
shift-crossing:
	@mkdir -p $(CHECKS_DIR)/shift_crossing
	@status=0; for corner in $(SHIFT_CROSSING_CORNERS); do \
		CHECK_DB=$(CHECKS_DB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_CORNER=$$corner $(OPENROAD) scripts/shift_crossing.tcl \
			> $(CHECKS_DIR)/shift_crossing/$$corner.log 2>&1 || status=1; \
		grep '^shift crossing' $(CHECKS_DIR)/shift_crossing/$$corner.log || { echo "shift crossing $$corner: no figure"; status=1; }; \
	done; exit $$status

# threshold mix
check-vt:
	CHECK_DB=$(CHECKS_DB) $(OPENROAD) scripts/vt_share.tcl

check-vt-fault:
	@$(EXPECT_FAIL) $(CHECKS_DIR)/vt_fault.log '^slvt share: FAIL' "slvt share, half the LVT cells swapped to SLVT" -- \
		env CHECK_DB=$(CHECKS_DB) CHECK_FAULT=1 $(OPENROAD) scripts/vt_share.tcl

# clock insertion and skew
check-clock: $(CHECKS_SDC)
	CHECK_DB=$(CHECKS_DB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_SDC=$(CHECKS_SDC) $(OPENROAD) scripts/clock_insertion.tcl

check-clock-fault: $(CHECKS_SDC)
	@$(EXPECT_FAIL) $(CHECKS_DIR)/clock_fault.log '^clock insertion: FAIL' "clock insertion, a delay cell on a leaf net" -- \
		env CHECK_DB=$(CHECKS_DB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_SDC=$(CHECKS_SDC) CHECK_FAULT=1 \
		$(OPENROAD) scripts/clock_insertion.tcl

# timing views against flat timing
# Each corner has a late view for max analysis and an early view for min, read by
# read_liberty -max and -min. Both are written in a session of the corner's own,
# with the flat slacks of the same session beside them, in a folder named after the
# database. Flat slacks are taken at the interface loads, at 0.5, 2.5, 3 and 4 times
# them, at input slews of 10 to 40 ps, at 2.5 times with 30 ps and 6 times with
# 40 ps, and under the block's derate, and the view check compares each. The pair
# check reads the same views.
VIEW_CORNERS = SS TT FF
VIEWS_DIR = $(CHECKS_DIR)/views/$(notdir $(basename $(CHECKS_DB)))
VIEW_ENV = CHECK_WORK=$(VIEWS_DIR) CHECK_SDC=$(CHECKS_SDC)

# Views and constraint copies are written once a database. Each writer keeps a
# fingerprint of the database, the parasitics and its scripts, and writes again
# only when that changes. A database is never a make target here, so that no check
# starts a stage of the flow.
fingerprint = stat -L -c '%n %s %Y' $(CHECKS_DB) $(CHECKS_SPEF) > $(1).new && sha256sum $(2) >> $(1).new && \
	if cmp -s $(1).new $(1); then echo "$(1) is up to date"; rm $(1).new; exit 0; fi

# The model's output tables are rebuilt from the flat arcs in a second session,
# which times the model as written.
check-views-write: $(CHECKS_SDC)
	@mkdir -p $(VIEWS_DIR)
	@$(call fingerprint,$(VIEWS_DIR)/written,$(CHECKS_SDC) scripts/view_*.tcl scripts/view_liberty.py scripts/timing_setup.tcl) || exit 1; \
	for corner in $(VIEW_CORNERS); do \
		{ CHECK_CORNER=$$corner CHECK_DB=$(CHECKS_DB) CHECK_SPEF=$(CHECKS_SPEF) $(VIEW_ENV) $(OPENROAD) scripts/view_write.tcl && \
		  CHECK_CORNER=$$corner $(VIEW_ENV) sta -no_init -exit scripts/view_arcs.tcl; } > $(VIEWS_DIR)/write_$$corner.log 2>&1 & jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for corner in $(VIEW_CORNERS); do tail -n 20 $(VIEWS_DIR)/write_$$corner.log; done; \
	test $$status -eq 0 && mv $(VIEWS_DIR)/written.new $(VIEWS_DIR)/written

view_compare = CHECK_CORNER=$(1) CHECK_FLAT=$(VIEWS_DIR)/flat_$(1) \
	CHECK_VIEW=$(VIEWS_DIR)/ladysmith_lin_$(2).lib CHECK_VIEW_EARLY=$(VIEWS_DIR)/ladysmith_lin_$(2)_early.lib \
	$(VIEW_ENV) sta -no_init -exit scripts/view_compare.tcl

check-views: check-views-write
	@status=0; for corner in $(VIEW_CORNERS); do $(call view_compare,$${corner},$${corner}) || status=1; done; exit $$status

# The FF views against SS flat timing must fail.
check-views-fault: check-views-write
	@$(EXPECT_FAIL) $(VIEWS_DIR)/fault.log '^view SS: FAIL' "view check, the FF views against SS timing" -- \
		env $(call view_compare,SS,FF)

# abutted pair
PAIR_CORNERS = SS FF
pair_check = CHECK_CORNER=$(1) CHECK_VIEW=$(VIEWS_DIR)/ladysmith_lin_$(1).lib CHECK_VIEW_EARLY=$(VIEWS_DIR)/ladysmith_lin_$(1)_early.lib \
	$(VIEW_ENV) $(2) sta -no_init -exit scripts/pair_check.tcl

check-pair: check-views-write
	@status=0; for corner in $(PAIR_CORNERS); do $(call pair_check,$${corner}) || status=1; done; exit $$status

check-pair-fault: check-views-write
	@$(EXPECT_FAIL) $(VIEWS_DIR)/pair_fault.log '^abutted pair SS: FAIL' "pair check, a 1 ns hold requirement" -- \
		env $(call pair_check,SS,CHECK_FAULT=1)

# stand-alone constraints
# The committed constraints source the sign-off command's helper for the mean clock
# arrival. Each mode and corner gets a copy with the register pin that the helper
# chose written in, and the copy must give the same port slacks without it.
SDC_MODES = func shift
SDC_DIR = $(CHECKS_DIR)/sdc_standalone/$(notdir $(basename $(CHECKS_DB)))
SDC_ENV = CHECK_WORK=$(SDC_DIR) CHECK_DB=$(CHECKS_DB) CHECK_SPEF=$(CHECKS_SPEF)
sdc_copy = $(SDC_DIR)/ladysmith_lin_$(1)_$(2).sdc

.PHONY: view-sdc check-sdc check-sdc-fault port-table
view-sdc:
	@mkdir -p $(SDC_DIR)
	@$(call fingerprint,$(SDC_DIR)/written,constraints/*.sdc scripts/sdc_arrival.tcl scripts/sdc_standalone.py) || exit 1; \
	for corner in $(VIEW_CORNERS); do for mode in $(SDC_MODES); do \
		{ CHECK_CORNER=$$corner CHECK_MODE=$$mode $(SDC_ENV) $(OPENROAD) scripts/sdc_arrival.tcl && \
		  python3 scripts/sdc_standalone.py constraints/ladysmith_lin_$$mode.sdc $(SDC_DIR)/sdc_$${mode}_$$corner.txt \
			--corner $$corner --output $(call sdc_copy,$${mode},$${corner}); } > $(SDC_DIR)/copy_$${mode}_$$corner.log 2>&1 & jobs="$$jobs $$!"; \
	done; done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for corner in $(VIEW_CORNERS); do for mode in $(SDC_MODES); do tail -n 5 $(SDC_DIR)/copy_$${mode}_$$corner.log; done; done; \
	test $$status -eq 0 && mv $(SDC_DIR)/written.new $(SDC_DIR)/written

sdc_compare = CHECK_CORNER=$(2) CHECK_MODE=$(1) CHECK_COPY=$(3) $(SDC_ENV) $(OPENROAD) scripts/sdc_compare.tcl

check-sdc: view-sdc
	@status=0; for corner in $(VIEW_CORNERS); do for mode in $(SDC_MODES); do \
		$(call sdc_compare,$$mode,$$corner,$(call sdc_copy,$${mode},$${corner})) || status=1; \
	done; done; exit $$status

# A copy whose port delays count from the ideal clock edge, as the helper gives
# before the tree, must fail at SS.
check-sdc-fault: view-sdc
	python3 scripts/sdc_standalone.py constraints/ladysmith_lin_func.sdc $(SDC_DIR)/sdc_func_SS.txt \
		--corner SS --output $(SDC_DIR)/fault_func_SS.sdc --fault
	@$(EXPECT_FAIL) $(SDC_DIR)/fault.log '^stand-alone constraints func SS: FAIL' "constraint check, a copy without the mean arrival" -- \
		env $(call sdc_compare,func,SS,$(SDC_DIR)/fault_func_SS.sdc)

# abutment geometry from the hand-off LEF
ABUTMENT_LEF ?= $(VIEWS)/ladysmith_lin.lef
ABUTMENT_CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/abutment_check.tcl

check-abutment:
	$(ABUTMENT_CHECK) ABUTMENT_LEF=$(abspath $(ABUTMENT_LEF)) RUN_LOG_NAME_STEM=abutment_check

# A copy with the first west pin moved one M4 track (48 nm) north must fail.
check-abutment-fault:
	@mkdir -p $(CHECKS_DIR)/abutment_fault
	awk '/^  PIN west_/ { pin = 1 } pin && !done && $$1 == "RECT" { $$3 += 0.048; $$5 += 0.048; done = 1 } { print }' \
		$(ABUTMENT_LEF) > $(CHECKS_DIR)/abutment_fault/ladysmith_lin.lef
	@$(EXPECT_FAIL) $(CHECKS_DIR)/abutment_fault/check.log '^abutment_check: [0-9]+ failed' "abutment check, a west pin one track off its partner" -- \
		$(ABUTMENT_CHECK) ABUTMENT_LEF=$(abspath $(CHECKS_DIR)/abutment_fault/ladysmith_lin.lef) RUN_LOG_NAME_STEM=abutment_check_fault

# A copy with the first M8 supply strap moved one M8 track (80 nm) north must fail.
check-abutment-m8-fault:
	@mkdir -p $(CHECKS_DIR)/abutment_m8_fault
	awk '/^    USE (POWER|GROUND)/ { supply = 1 } /^  END / { supply = 0 } $$1 == "LAYER" { m8 = ($$2 == "M8") } \
		supply && m8 && !done && $$1 == "RECT" { $$3 += 0.08; $$5 += 0.08; done = 1 } { print }' \
		$(ABUTMENT_LEF) > $(CHECKS_DIR)/abutment_m8_fault/ladysmith_lin.lef
	@$(EXPECT_FAIL) $(CHECKS_DIR)/abutment_m8_fault/check.log '^abutment_check: [0-9]+ failed' "abutment check, an M8 supply strap one track off its pitch" -- \
		$(ABUTMENT_CHECK) ABUTMENT_LEF=$(abspath $(CHECKS_DIR)/abutment_m8_fault/ladysmith_lin.lef) RUN_LOG_NAME_STEM=abutment_check_m8_fault

# port table of the integration notes, from the hand-off LEF
port-table:
	python3 scripts/port_table.py $(ABUTMENT_LEF) doc/ports.rst --run "$(PORT_TABLE_RUN)"

# confirmation of router check markers
# On release 1.2's database a window of the router check finds same-net markers at a
# tile edge that a window centred on them does not find again, while a short laid
# into a copy is found by both (flow/route_check.py).
check-route-confirm:
	CHECK_WORK=$(CHECKS_DIR)/route_confirm CHECK_DB=$(FUNC_ECO_HANDOFF)/6_final.odb \
		openroad -python -exit -threads 4 scripts/route_confirm.py
