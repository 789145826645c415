FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK ?= build/ladysmith_lin
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

export FLOW_HOME

DESIGN_CONFIG = $(CURDIR)/flow/config.mk
RESULTS = $(WORK)/results/asap7/ladysmith_lin/base
SIGNOFF = signoff run signoff/ladysmith_lin.toml
STAMPS = $(WORK)/stamps

# The platform sets DONT_USE_CELLS with '=', so only the command line can add to it.
# DFFHQx4 has no scan twin and must stay out of the netlist, and RVT is loaded only
# for the RTL clock gate and the SDC's port driver.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(abspath $(WORK)) NUM_CORES=$(NUM_CORES) \
	RTL_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(DONT_USE)"

SYNTH_INPUTS = $(RTL_FILES) $(wildcard constraints/*.sdc) flow/config.mk flow/synth.tcl
FLOORPLAN_INPUTS = flow/outline.mk flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = flow/scan_stitch.tcl
CTS_INPUTS = flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/sram_clocks.tcl flow/pclk_chain.tcl flow/modes.tcl
GRT_INPUTS = flow/route.mk flow/grt_repair.tcl flow/grt_report.tcl flow/modes.tcl
ROUTE_INPUTS = flow/route.mk flow/fill.tcl
FINAL_INPUTS = flow/pre_final_report.tcl flow/modes.tcl

.PHONY: all synth floorplan place cts grt route final image check-floorplan check-floorplan-fault signoff-early clean FORCE
all: place

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# stage stamps
# A stamp is rewritten only when the hash of its stage's inputs changes, so a stage
# reruns on a change of content and never on a newer date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.hash: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(DONT_USE))

$(STAMPS)/floorplan.hash: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(STAMPS)/place.hash: FORCE
	$(call stamp,$(PLACE_INPUTS))

$(STAMPS)/cts.hash: FORCE
	$(call stamp,$(CTS_INPUTS))

$(STAMPS)/grt.hash: FORCE
	$(call stamp,$(GRT_INPUTS))

$(STAMPS)/route.hash: FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(STAMPS)/final.hash: FORCE
	$(call stamp,$(FINAL_INPUTS))

# stages
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.hash
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.hash
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.hash
	$(ORFS) do-cts

# Global routing stops here on its own target, so that its congestion and slack can
# be read before the long detailed route starts.
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.hash
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.hash
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.hash
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# own checks
CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

check-floorplan: $(RESULTS)/3_place.odb
	CHECK_DB=$(abspath $<) $(CHECK) RUN_LOG_NAME_STEM=check_floorplan

# The same check on a copy with one capture SRAM moved off its row must fail.
check-floorplan-fault: $(RESULTS)/3_place.odb
	@$(EXPECT_FAIL) $(WORK)/check_floorplan_fault.log '^check_floorplan: [0-9]+ failed' "check_floorplan, a moved macro" -- \
		env CHECK_DB=$(abspath $<) CHECK_FAULT=move_macro $(CHECK) RUN_LOG_NAME_STEM=check_floorplan_fault

signoff-early: $(RESULTS)/3_place.odb
	$(SIGNOFF) --early $< --out build/signoff_early -j $(NUM_CORES)

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/objects $(WORK)/reports $(STAMPS)

include flow/eco.mk
include flow/func_eco.mk
include flow/func_eco2.mk
include flow/func_eco3.mk
include checks.mk

# layout picture
image: runs/ladysmith_lin_layout.png

# The hand-off GDS is a link, and the picture reads the DEF that lies beside its target.
runs/ladysmith_lin_layout.png: $(FUNC_ECO3_HANDOFF)/timing.txt flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd gds=$(realpath $(FUNC_ECO3_HANDOFF)/6_final.gds) -rd image=$@ -rd width=800

# continuous integration
# The bench and the model run first because they take a minute; the flow then
# stops at placement, where the floorplan, scan and constraint checks read it.
CI_ONLY ?= lock,design,bench

.PHONY: ci test-model bench
test-model:
	python3 tests/test_model.py

# The bench, coverage and mutants run on the hand-off's RTL, the frozen RTL with the
# three patches, which make patches into a copy without any layout.
bench: $(FUNC_ECO3_DESIGN)
	$(SIGNOFF_ECO3) --only $(CI_ONLY) --out build/signoff_ci -j $(NUM_CORES)

ci: test-model bench place check-floorplan check-floorplan-fault signoff-early check-four-state check-four-state-fault \
	check-response-hold check-response-hold-fault
	$(MAKE) --no-print-directory check-vt checks-netlist CHECKS_DB=$(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-scan CHECKS_NETLIST=$(CHECKS_DIR)/3_place.v

# hand-off views
# Every view comes from the hand-off database, which the third functional ECO links
# in $(FUNC_ECO3_HANDOFF). GDS, netlist and SPEF are copied as they are, and the constraints as
# stand-alone copies, one a mode and corner; the LEF is written from the database
# and the three Liberty views one corner a session, from the constraints without
# the port driver.
VIEWS = build/views

.PHONY: views signoff
views: func-eco func-eco2 func-eco3
	@mkdir -p $(VIEWS)
	cp $(FUNC_ECO3_HANDOFF)/6_final.gds $(VIEWS)/ladysmith_lin.gds
	cp $(FUNC_ECO3_HANDOFF)/6_final.v $(VIEWS)/ladysmith_lin.v
	cp $(FUNC_ECO3_HANDOFF)/6_final.spef $(VIEWS)/ladysmith_lin.spef
	$(MAKE) --no-print-directory view-sdc
	cp $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(SDC_MODES),$(call sdc_copy,$(mode),$(corner)))) $(VIEWS)/
	VIEW_DB=$(FUNC_ECO3_HANDOFF)/6_final.odb VIEW_LEF=$(VIEWS)/ladysmith_lin.lef openroad -no_init -exit scripts/write_lef.tcl
	$(MAKE) --no-print-directory check-views-write
	for corner in $(VIEW_CORNERS); do cp $(VIEWS_DIR)/ladysmith_lin_$$corner.lib $(VIEWS_DIR)/ladysmith_lin_$${corner}_early.lib $(VIEWS)/; done

# full sign-off from a clean checkout: every stage, the timing ECO stage, the three
# functional ECOs, the views, the command on the base database and on each ECO'd
# one, and the own checks on the release 1.4 hand-off. The four command runs go side
# by side, each at a quarter of the threads, with their output in a log each. The
# record checks compare the figures with runs/signoff.csv.
SIGNOFF_ECO = signoff run signoff/ladysmith_lin_eco.toml
SIGNOFF_ECO2 = signoff run signoff/ladysmith_lin_eco2.toml
SIGNOFF_ECO3 = signoff run signoff/ladysmith_lin_eco3.toml
SIGNOFF_CONFIGS = ladysmith_lin:SIGNOFF ladysmith_lin_eco:SIGNOFF_ECO ladysmith_lin_eco2:SIGNOFF_ECO2 ladysmith_lin_eco3:SIGNOFF_ECO3
QUARTER_CORES = $(shell echo $$(( ($(NUM_CORES) + 3) / 4 )))
all_signoff = status=0; pids=; \
	$(foreach config,$(SIGNOFF_CONFIGS),$($(lastword $(subst :, ,$(config)))) \
		$(if $(filter ladysmith_lin:%,$(config)),-D work=$(WORK)) --out build/signoff/$(1)$(firstword $(subst :, ,$(config))) \
		-j $(QUARTER_CORES) $(2) > build/signoff/$(1)$(firstword $(subst :, ,$(config))).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 3 $(foreach config,$(SIGNOFF_CONFIGS),build/signoff/$(1)$(firstword $(subst :, ,$(config))).log)

.PHONY: record release
signoff: views
	@mkdir -p build/signoff
	$(call all_signoff,,); \
		$(MAKE) --no-print-directory checks checks-fault || status=1; exit $$status

# After a change that moves the figures, a run of its own writes them to
# runs/signoff.csv, which is then committed. The command refuses --record together
# with --release, which compares the figures with the record.
# The runs write one file, so they go one after the other.
record: views
	$(SIGNOFF) -D work=$(WORK) --out build/signoff/record -j $(NUM_CORES) --record
	$(SIGNOFF_ECO) --out build/signoff/record_eco -j $(NUM_CORES) --record
	$(SIGNOFF_ECO2) --out build/signoff/record_eco2 -j $(NUM_CORES) --record
	$(SIGNOFF_ECO3) --out build/signoff/record_eco3 -j $(NUM_CORES) --record

# the release bars on the four databases, after the full sign-off and own checks
release: signoff
	$(call all_signoff,release_,--release); exit $$status
