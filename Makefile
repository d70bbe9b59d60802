# Fernbird-MCFI build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PROJECT_ROOT := $(abspath .)
BUILD_DIR ?= build/mcfi
THREADS ?= 6
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
export BUILD_DIR
export TMPDIR ?= /tmp

.PHONY: help
help:
	@echo "synth floorplan macros pins scan_replace pdn global_place scan_stitch place"
	@echo "report-place ci ci-flow check-constraints check-floorplan check-floorplan-selftest early clean-flow"
	@echo "function clock-mux four-state reset-domains mutant-proofs strip-equivalence fill-budget scan-shift model"
	@echo "cts scan_hold grt route final gds signoff check-clocks pictures"
	@echo "clock-switch clock-switch-report views check-views check-views-selftest integration-tables mux-delays"
	@echo "antenna-strict antenna-strict-selftest"

# ---------------------------------------------------------------------------
# Synthesis (ORFS)

SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/1_2_yosys.v
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export NETLIST

ORFS_SYNTH = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	WORK_HOME=$(abspath $(SYNTH_DIR)) \
	RESULTS_DIR=$(abspath $(SYNTH_DIR)) \
	LOG_DIR=$(abspath $(SYNTH_DIR))/logs \
	REPORTS_DIR=$(abspath $(SYNTH_DIR))/reports \
	OBJECTS_DIR=$(abspath $(SYNTH_DIR))/objects \
	OPENROAD_EXE=$(shell command -v openroad) \
	YOSYS_EXE=$(shell command -v yosys) \
	NUM_CORES=$(THREADS)

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) design.json flow/config.mk constraints/mcfi_func_120.sdc
	mkdir -p $(SYNTH_DIR)
	$(ORFS_SYNTH) $(abspath $(NETLIST))

# ---------------------------------------------------------------------------
# Physical stages, each saved as $(BUILD_DIR)/STAGE.odb

FLOW_COMMON := flow/common.tcl flow/settings.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)

define stage
.PHONY: $(1)
$(1): $(BUILD_DIR)/$(1).odb
$(BUILD_DIR)/$(1).odb: flow/$(1).tcl $(FLOW_COMMON) $(2)
	mkdir -p $(BUILD_DIR)/logs
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD_DIR)/logs/$(1).log
endef

$(eval $(call stage,floorplan,$(NETLIST) $(CONSTRAINTS)))
$(eval $(call stage,macros,$(BUILD_DIR)/floorplan.odb))
$(eval $(call stage,pins,$(BUILD_DIR)/macros.odb flow/pin_regions.tcl))
$(eval $(call stage,scan_replace,$(BUILD_DIR)/pins.odb))
$(eval $(call stage,pdn,$(BUILD_DIR)/scan_replace.odb))
$(eval $(call stage,global_place,$(BUILD_DIR)/pdn.odb flow/pin_regions.tcl $(CONSTRAINTS)))
$(eval $(call stage,scan_stitch,$(BUILD_DIR)/global_place.odb))
$(eval $(call stage,place,$(BUILD_DIR)/scan_stitch.odb $(CONSTRAINTS)))

# Timing, congestion and a picture of one stage (STAGE=place by default)
STAGE ?= place
.PHONY: report-place
report-place: $(BUILD_DIR)/$(STAGE).odb
	STAGE=$(STAGE) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -gui -exit \
		flow/report_place.tcl 2>&1 | tee $(BUILD_DIR)/logs/report_$(STAGE).log

# ---------------------------------------------------------------------------
# Checks

MODES := func_120 func_100 scan_shift
CHECK_STAGE ?= place
CHECK_DB ?= $(BUILD_DIR)/$(CHECK_STAGE).odb

.PHONY: check-constraints
check-constraints: $(CHECK_DB)
	for mode in $(MODES); do \
		MODE=$$mode STAGE=$(CHECK_STAGE) $(OPENROAD) flow/check_constraints.tcl 2>&1 \
			| tee $(BUILD_DIR)/logs/check_constraints_$$mode.log || exit 1; \
	done

.PHONY: check-floorplan
check-floorplan: $(CHECK_DB)
	DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# Turn one macro and move one stream pin east; the check must catch both
SELFTEST_DB := $(BUILD_DIR)/selftest.odb
.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(CHECK_DB)
	@echo "Making a bad floorplan from $(CHECK_DB)"
	printf '%s\n' \
		'read_db $(CHECK_DB)' \
		'set block [ord::get_db_block]' \
		'set macro [$$block findInst u_wcache.u_prev_0.u_mem]' \
		'$$macro setPlacementStatus PLACED' \
		'$$macro setOrient R180' \
		'set right [ord::dbu_to_microns [[$$block getDieArea] xMax]]' \
		'set y [ord::dbu_to_microns [[[$$block findBTerm s_valid] getBBox] yCenter]]' \
		'place_pin -pin_name s_valid -layer Metal3 -location [list $$right $$y] -pin_size {0.3 0.3} -force_to_die_boundary' \
		'write_db $(SELFTEST_DB)' > $(BUILD_DIR)/selftest.tcl
	$(OPENROAD) $(BUILD_DIR)/selftest.tcl
	@echo "Running the floorplan check on it, which must fail"
	if DB=$(SELFTEST_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/logs/selftest.log 2>&1; then \
		echo "FAIL: the check passed a bad floorplan"; exit 1; fi
	grep -q "u_wcache.u_prev_0.u_mem" $(BUILD_DIR)/logs/selftest.log
	grep -q "s_valid" $(BUILD_DIR)/logs/selftest.log
	@echo "PASS: the check failed on the turned macro and the moved pin"

.PHONY: early
early: $(CHECK_DB)
	signoff run signoff/mcfi.toml --early $(CHECK_DB)

# Flow through global placement and scan stitching, as CI runs it
.PHONY: ci-flow
ci-flow:
	$(MAKE) scan_stitch
	$(MAKE) check-constraints CHECK_STAGE=scan_stitch
	$(MAKE) check-floorplan CHECK_STAGE=scan_stitch
	$(MAKE) early CHECK_STAGE=scan_stitch

.PHONY: clean-flow
clean-flow:
	rm -f $(BUILD_DIR)/*.odb

# ---------------------------------------------------------------------------
# Function: sign-off of the sources, own simulations and models

SIGNOFF_OUT := build/signoff
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: function
function:
	signoff run signoff/mcfi.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

.PHONY: clock-mux
clock-mux:
	bash tests/clock_mux/run.sh

# Switch simulation on the RTL and the routed netlist with its layout delays,
# the netlist timed from its database (SWITCH_DB empty: from the netlist
# and the kit's LEF)
SWITCH_NETLIST ?= $(FINAL_DIR)/6_final.v
SWITCH_DB ?= $(BUILD_DIR)/final.odb
SWITCH_SPEF_SLOW ?= $(BUILD_DIR)/eco_after_slow.spef
SWITCH_SPEF_FAST ?= $(BUILD_DIR)/eco_after_fast.spef
SWITCH_BUILD ?= build/clock_switch
.PHONY: clock-switch
clock-switch:
	BUILD=$(abspath $(SWITCH_BUILD)) NETLIST=$(abspath $(SWITCH_NETLIST)) DB=$(if $(SWITCH_DB),$(abspath $(SWITCH_DB))) \
		SPEF_SLOW=$(abspath $(SWITCH_SPEF_SLOW)) SPEF_FAST=$(abspath $(SWITCH_SPEF_FAST)) \
		bash tests/clock_mux/clock_switch.sh

# Result tables of doc/clock_switch.rst from the logs of clock-switch
.PHONY: clock-switch-report
clock-switch-report:
	python3 tests/clock_mux/switch_report.py --run "$(RUN)" --document doc/clock_switch.rst \
		--rtl $(SWITCH_BUILD)/rtl.log --slow $(SWITCH_BUILD)/slow.log --fast $(SWITCH_BUILD)/fast.log \
		--short-hold $(SWITCH_BUILD)/short_hold.log --bad $(SWITCH_BUILD)/bad.log \
		--command "make clock-switch-report RUN=$(RUN)$(if $(filter-out build/clock_switch,$(SWITCH_BUILD)), SWITCH_BUILD=$(SWITCH_BUILD))"

.PHONY: four-state
four-state:
	bash tests/four_state/run.sh

.PHONY: reset-domains
reset-domains:
	bash tests/reset_domains/run.sh

.PHONY: mutant-proofs
mutant-proofs:
	bash tests/mutant_proofs/run.sh

.PHONY: strip-equivalence
strip-equivalence:
	bash tests/strip_equivalence/run.sh

# Scan shift through every chain
SCAN_STAGE ?= place
.PHONY: scan-shift
scan-shift: $(BUILD_DIR)/$(SCAN_STAGE).odb
	DESIGN=$(BUILD_DIR)/$(SCAN_STAGE).odb bash tests/scan_shift/run.sh

# Smooth blocks that the fill budget fetches co-located, against the
# specification's figure (FILL_BUDGET_WRITE=1 also writes the run record's table)
.PHONY: fill-budget
fill-budget:
	python3 model/fill_budget_report.py $(if $(FILL_BUDGET_WRITE),--write)

# Murphi models of the window cache, outside CI
.PHONY: model
model:
	$(MAKE) -C model/murphi

# ---------------------------------------------------------------------------
# Continuous integration

.PHONY: ci
ci:
	$(MAKE) function
	$(MAKE) clock-mux
	$(MAKE) four-state
	$(MAKE) reset-domains
	$(MAKE) mutant-proofs
	$(MAKE) strip-equivalence
	$(MAKE) fill-budget
	$(MAKE) ci-flow
	$(MAKE) scan-shift SCAN_STAGE=scan_stitch
	$(MAKE) check-floorplan-selftest CHECK_STAGE=scan_stitch

# ---------------------------------------------------------------------------
# Clock tree

$(eval $(call stage,cts,$(BUILD_DIR)/place.odb $(CONSTRAINTS) flow/clock_tail.tcl))

.PHONY: check-clocks
check-clocks: $(BUILD_DIR)/cts.odb
	PARASITICS=placement DB=$(BUILD_DIR)/cts.odb $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_clocks.log

# Pin, supply and clock tables of the integration notes, from one database
# (the routed one by default) and named after its run, e.g. TABLE_RUN=R5.
# The clock trees are timed on the extracted wires beside the database.
TABLE_DB ?= $(BUILD_DIR)/final.odb
TABLE_RUN ?= unnamed
TABLE_PARASITICS ?= extracted
TABLE_SPEF_SLOW ?= $(dir $(TABLE_DB))eco_after_slow.spef
TABLE_SPEF_FAST ?= $(dir $(TABLE_DB))eco_after_fast.spef
.PHONY: integration-tables mux-delays
integration-tables: $(TABLE_DB) mux-delays
	mkdir -p $(BUILD_DIR)/logs
	DB=$(TABLE_DB) RUN=$(TABLE_RUN) $(OPENROAD) scripts/pin_table.tcl
	for mode in func_120 func_100 scan_shift; do \
		echo "Measuring the clock trees in $$mode"; \
		PARASITICS=$(TABLE_PARASITICS) SPEF_SLOW=$(TABLE_SPEF_SLOW) SPEF_FAST=$(TABLE_SPEF_FAST) \
			DB=$(TABLE_DB) MODE=$$mode $(OPENROAD) scripts/clock_tree_report.tcl > $(BUILD_DIR)/logs/clock_tree_$$mode.log 2>&1; \
		grep -A15 "^Parasitics:" $(BUILD_DIR)/logs/clock_tree_$$mode.log; \
	done
	python3 scripts/clock_table.py --run $(TABLE_RUN) --database $(notdir $(TABLE_DB)) --output doc/integration_clocks.inc \
		$(foreach mode,func_120 func_100 scan_shift,$(BUILD_DIR)/logs/clock_tree_$(mode).log)

# Delay of each clock source through its own mux, with each mode's clocks
# and case analysis, on the extracted wires beside the database
mux-delays: $(TABLE_DB)
	mkdir -p $(BUILD_DIR)/logs
	for mode in func_120 func_100 scan_shift; do \
		echo "Timing the clock muxes in $$mode"; \
		SPEF_SLOW=$(TABLE_SPEF_SLOW) SPEF_FAST=$(TABLE_SPEF_FAST) DB=$(TABLE_DB) MODE=$$mode \
			$(OPENROAD) scripts/mux_delay_report.tcl > $(BUILD_DIR)/logs/mux_delay_$$mode.log 2>&1 \
			|| { tail -n 5 $(BUILD_DIR)/logs/mux_delay_$$mode.log; exit 1; }; \
		grep "^Delay" $(BUILD_DIR)/logs/mux_delay_$$mode.log; \
	done
	python3 scripts/mux_delay_table.py --run $(TABLE_RUN) --database $(notdir $(TABLE_DB)) --output doc/integration_mux_delays.inc \
		$(foreach mode,func_120 func_100 scan_shift,$(BUILD_DIR)/logs/mux_delay_$(mode).log)

# ---------------------------------------------------------------------------
# Routing, fill and GDS

# Scan shift balance and hold on the built trees, ahead of the routes
$(eval $(call stage,scan_hold,$(BUILD_DIR)/cts.odb $(CONSTRAINTS)))
$(eval $(call stage,grt,$(BUILD_DIR)/scan_hold.odb $(CONSTRAINTS)))
# Detailed route with the engineering change in its own session: repair on
# the extracted wires, and a route of only the changed nets
$(eval $(call stage,route,$(BUILD_DIR)/grt.odb $(CONSTRAINTS) scripts/scale_spef.py))
$(eval $(call stage,final,$(BUILD_DIR)/route.odb))

FINAL_DIR := $(BUILD_DIR)/final
GDS := $(FINAL_DIR)/6_final.gds
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# The SRAM LEFs also describe bit-cell kit cells that have no GDS of their own
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Stream the DEF $(1) to the target, with the technology file in the
# DEF's folder, because its LEF paths count from there
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/sg13g2.lyt --output $(dir $(1))klayout.lyt \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
			$(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef) \
		--reference-dir $(abspath $(dir $(1))) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=mcfi -rd in_def=$(1) \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(dir $(1))klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log
	test -s $@
endef

.PHONY: gds
gds: $(GDS)
$(GDS): $(BUILD_DIR)/final.odb
	$(call stream_gds,$(FINAL_DIR)/6_final.def)

# Picture of the routed layout
.PHONY: picture
picture: $(BUILD_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -gui -exit \
		flow/picture.tcl 2>&1 | tee $(BUILD_DIR)/logs/picture.log

# Pictures of one run in runs/: placement by unit, clock trees, global
# route congestion and the final route
PICTURE_RUN ?= r4
PICTURE_DIR := $(BUILD_DIR)/pictures
PLACE_DB ?= $(BUILD_DIR)/place.odb
GRT_DB ?= $(BUILD_DIR)/grt.odb
FINAL_DB ?= $(BUILD_DIR)/final.odb
PYTHON_EXE ?= python3

.PHONY: pictures
pictures: $(PLACE_DB) $(GRT_DB) $(FINAL_DB)
	mkdir -p $(PICTURE_DIR) $(BUILD_DIR)/logs
	PLACE_DB=$(PLACE_DB) PICTURE_DIR=$(PICTURE_DIR) $(OPENROAD) flow/picture_place.tcl 2>&1 \
		| tee $(BUILD_DIR)/logs/picture_place.log
	GRT_DB=$(GRT_DB) PICTURE_DIR=$(PICTURE_DIR) $(OPENROAD) flow/picture_congestion.tcl 2>&1 \
		| tee $(BUILD_DIR)/logs/picture_congestion.log
	FINAL_DB=$(FINAL_DB) PICTURE_DIR=$(PICTURE_DIR) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads $(THREADS) -gui -exit flow/picture_route.tcl 2>&1 \
		| tee $(BUILD_DIR)/logs/picture_route.log
	OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) $(PYTHON_EXE) scripts/draw_pictures.py \
		--data $(PICTURE_DIR) --prefix runs/$(PICTURE_RUN) --run $(PICTURE_RUN) 2>&1 \
		| tee $(BUILD_DIR)/logs/draw_pictures.log

# ---------------------------------------------------------------------------
# Sign-off: the design to GDS from a clean build, the command on its
# layout in all three modes, and the project's own scripts on that layout

SIGNOFF_LOG := $(SIGNOFF_OUT)/own_checks.log

# The views are built first, since sign-off compares them with the
# committed ones ([[rebuilt]] in signoff/mcfi.toml)
VIEWS_JOBS ?= 4

.PHONY: signoff
signoff: $(GDS)
	$(MAKE) -j$(VIEWS_JOBS) views
	mkdir -p $(SIGNOFF_OUT)
	: > $(SIGNOFF_LOG)
	signoff run signoff/mcfi.toml --out $(SIGNOFF_OUT)/mcfi > $(SIGNOFF_OUT)/mcfi.log 2>&1 & \
	signoff_pid=$$!; \
	status=0; \
	for check in own-clocks own-floorplan own-scan-shift own-four-state own-clock-switch; do \
		if $(MAKE) $$check; then echo "$$check PASS" >> $(SIGNOFF_LOG); \
		else echo "$$check FAIL" >> $(SIGNOFF_LOG); status=1; fi; \
	done; \
	wait $$signoff_pid || status=1; \
	tail -n 40 $(SIGNOFF_OUT)/mcfi.log; cat $(SIGNOFF_LOG); exit $$status

.PHONY: own-clocks own-floorplan own-scan-shift own-four-state own-clock-switch own-clock-mux-zero-delay
# Every tree in every mode: proc, pix and fab on the 120 Hz and 100 Hz
# sources, and each tree on scan_clk
own-clocks: $(BUILD_DIR)/final.odb
	status=0; \
	for mode in $(MODES); do \
		echo "Checking the clock trees in $$mode"; \
		PARASITICS=extracted SPEF_SLOW=$(BUILD_DIR)/eco_after_slow.spef SPEF_FAST=$(BUILD_DIR)/eco_after_fast.spef \
			DB=$(BUILD_DIR)/final.odb MODE=$$mode $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 \
			| tee $(BUILD_DIR)/logs/own_clocks_$$mode.log || status=1; \
	done; \
	exit $$status
own-floorplan: $(BUILD_DIR)/final.odb
	DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/own_floorplan.log
own-scan-shift: $(BUILD_DIR)/final.odb
	DESIGN=$(BUILD_DIR)/final.odb bash tests/scan_shift/run.sh 2>&1 | tee $(BUILD_DIR)/logs/own_scan_shift.log
own-four-state: $(BUILD_DIR)/final.odb
	SIM_NETLIST=$(abspath $(FINAL_DIR)/6_final.v) bash tests/four_state/run.sh 2>&1 | tee $(BUILD_DIR)/logs/own_four_state.log
# The switch simulation that the requirements ask for: the routed netlist
# with the extracted delays of both corners (make clock-switch), in a
# folder of its own
own-clock-switch: $(BUILD_DIR)/final.odb
	$(MAKE) clock-switch SWITCH_BUILD=$(BUILD_DIR)/own_clock_switch 2>&1 | tee $(BUILD_DIR)/logs/own_clock_switch.log
# The routed netlist without layout delays: only its logic, which a
# pulse check cannot judge. Not part of make signoff.
own-clock-mux-zero-delay: $(BUILD_DIR)/final.odb
	SIM_NETLIST=$(abspath $(FINAL_DIR)/6_final.v) BUILD=$(BUILD_DIR)/clock_mux_zero_delay bash tests/clock_mux/run.sh 2>&1 \
		| tee $(BUILD_DIR)/logs/own_clock_mux_zero_delay.log

# Antennas in the GDS by a stricter copy of the kit's deck, which credits a
# diffusion to a layer only where the layers up to it join it to the gate
# (about 20 minutes on one core), and its failure on a bad input
ANTENNA_GDS ?= $(GDS)
.PHONY: antenna-strict antenna-strict-selftest
antenna-strict: $(ANTENNA_GDS)
	$(PYTHON_EXE) scripts/antenna_strict.py check $(ANTENNA_GDS) mcfi $(BUILD_DIR)/antenna_strict
antenna-strict-selftest:
	$(PYTHON_EXE) scripts/antenna_strict.py selftest $(BUILD_DIR)/antenna_strict_selftest

# ---------------------------------------------------------------------------
# Hand-off views from the signed-off database, one openroad session for
# each mode and corner (make -j runs them side by side)

VIEWS_DIR ?= build/views
VIEWS_DB ?= $(FINAL_DIR)/6_final.odb
VIEWS_DEF ?= $(FINAL_DIR)/6_final.def
VIEWS_GDS ?= $(GDS)
VIEWS_SPEF_slow ?= $(BUILD_DIR)/eco_after_slow.spef
VIEWS_SPEF_typical ?= $(BUILD_DIR)/eco_after.spef
VIEWS_SPEF_fast ?= $(BUILD_DIR)/eco_after_fast.spef
VIEW_CORNERS := slow typical fast

# Reach the final database and the extracted wires through their stages
$(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final.def: | $(BUILD_DIR)/final.odb ;
$(BUILD_DIR)/eco_after.spef $(BUILD_DIR)/eco_after_slow.spef $(BUILD_DIR)/eco_after_fast.spef: | $(BUILD_DIR)/route.odb ;

VIEWS_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
VIEWS_COMMON := flow/views_common.tcl $(FLOW_COMMON)

VIEW_SDCS := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sdc/mcfi_$(mode)_$(corner).sdc))
VIEW_LIBS := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lib/mcfi_$(mode)_$(corner).lib $(VIEWS_DIR)/lib/mcfi_$(mode)_$(corner)_min.lib))
VIEW_FILES := $(VIEWS_DIR)/mcfi.lef $(VIEWS_DIR)/mcfi.gds.gz $(VIEWS_DIR)/mcfi.def.gz \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mcfi_$(corner).spef.gz) $(VIEW_SDCS) $(VIEW_LIBS)

.PHONY: views
views: $(VIEW_FILES)
	@echo "Views of $(VIEWS_DB) in $(VIEWS_DIR)"

# Abstract, netlists, pins by side and the scan chains
$(VIEWS_DIR)/mcfi.lef: $(VIEWS_DB) flow/views_physical.tcl $(VIEWS_COMMON)
	mkdir -p $(VIEWS_DIR)/logs
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_OPENROAD) flow/views_physical.tcl 2>&1 \
		| tee $(VIEWS_DIR)/logs/physical.log
	gzip -n -f $(VIEWS_DIR)/mcfi.v $(VIEWS_DIR)/mcfi_supplies.v

# The GDS and SPEF writers stamp the time of writing; the views carry
# zeros and an empty date instead, so that a rebuild equals the committed
# views byte for byte
$(VIEWS_DIR)/mcfi.gds.gz: $(VIEWS_GDS) scripts/gds_no_dates.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/gds_no_dates.py $< | gzip -n > $@.partial
	mv $@.partial $@

$(VIEWS_DIR)/mcfi.def.gz: $(VIEWS_DEF)
	mkdir -p $(VIEWS_DIR)
	gzip -n -c $< > $@

define spef_view
$(VIEWS_DIR)/mcfi_$(1).spef.gz: $(VIEWS_SPEF_$(1))
	mkdir -p $(VIEWS_DIR)
	grep -q '^\*DATE ' $$<
	sed -e 's/^\*DATE .*/*DATE ""/' $$< | gzip -n > $$@.partial
	mv $$@.partial $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call spef_view,$(corner))))

# Constraints of one mode at one corner as signed off, port delays
# resolved, and the timing model written from them
define timing_view
$(VIEWS_DIR)/sdc/mcfi_$(1)_$(2).sdc: $(CONSTRAINTS) $(VIEWS_DB) $(VIEWS_SPEF_$(2)) flow/views_sdc.tcl $(VIEWS_COMMON)
	mkdir -p $(VIEWS_DIR)/logs
	MODE=$(1) CORNER=$(2) OUTPUT=$$@ VIEWS_DB=$(VIEWS_DB) SPEF=$(VIEWS_SPEF_$(2)) \
		$(VIEWS_OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/logs/sdc_$(1)_$(2).log

$(VIEWS_DIR)/lib/mcfi_$(1)_$(2).lib: $(VIEWS_DIR)/sdc/mcfi_$(1)_$(2).sdc $(VIEWS_DB) $(VIEWS_SPEF_$(2)) flow/views_timing.tcl $(VIEWS_COMMON)
	mkdir -p $(VIEWS_DIR)/logs
	MODE=$(1) CORNER=$(2) OUTPUT=$$@ MODE_SDC=$$< VIEWS_DB=$(VIEWS_DB) SPEF=$(VIEWS_SPEF_$(2)) \
		$(VIEWS_OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEWS_DIR)/logs/timing_$(1)_$(2).log
	test -s $(VIEWS_DIR)/lib/mcfi_$(1)_$(2)_min.lib

# The model for the early analysis comes from the same session
$(VIEWS_DIR)/lib/mcfi_$(1)_$(2)_min.lib: $(VIEWS_DIR)/lib/mcfi_$(1)_$(2).lib
	test -s $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# Read the abstract and each timing model back into a wrapper and compare
# its port timing with the flat routed design at the same corner
VIEWS_CHECK := $(VIEWS_DIR)/check

define view_check
$(VIEWS_CHECK)/$(1)_$(2)_flat.txt: $(VIEWS_DIR)/sdc/mcfi_$(1)_$(2).sdc $(VIEWS_DB) $(VIEWS_SPEF_$(2)) scripts/check_views.tcl $(VIEWS_COMMON)
	mkdir -p $(VIEWS_CHECK)
	SIDE=flat MODE=$(1) CORNER=$(2) VIEW_SDC=$$< OUTPUT=$$@ VIEWS_DB=$(VIEWS_DB) SPEF=$(VIEWS_SPEF_$(2)) \
		$(VIEWS_OPENROAD) scripts/check_views.tcl 2>&1 | tee $(VIEWS_CHECK)/$(1)_$(2)_flat.log

.PHONY: check-views-$(1)-$(2)
check-views-$(1)-$(2): $(VIEWS_CHECK)/$(1)_$(2)_flat.txt $(VIEWS_DIR)/lib/mcfi_$(1)_$(2).lib $(VIEWS_DIR)/lib/mcfi_$(1)_$(2)_min.lib $(VIEWS_DIR)/mcfi.lef
	SIDE=top MODE=$(1) CORNER=$(2) VIEW_SDC=$(VIEWS_DIR)/sdc/mcfi_$(1)_$(2).sdc OUTPUT=$(VIEWS_CHECK)/$(1)_$(2)_top.txt \
		FLAT=$(VIEWS_CHECK)/$(1)_$(2)_flat.txt LEF=$(VIEWS_DIR)/mcfi.lef LIBERTY=$(VIEWS_DIR)/lib/mcfi_$(1)_$(2).lib \
		LIBERTY_MIN=$(VIEWS_DIR)/lib/mcfi_$(1)_$(2)_min.lib \
		$(VIEWS_OPENROAD) scripts/check_views.tcl 2>&1 | tee $(VIEWS_CHECK)/$(1)_$(2)_top.log
endef
$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_check,$(mode),$(corner)))))

.PHONY: check-views
check-views: $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),check-views-$(mode)-$(corner)))
	@echo "PASS: every timing view matches the flat design"

# Scale the clock-to-output tables of one pixel bus pin, rising and
# falling, by a fifth, once in the model for the late analysis and once in
# the model for the early one; the check must catch each
SELFTEST_MODEL = $(VIEWS_DIR)/lib/mcfi_func_120_slow$(1).lib
SELFTEST_BAD = $(VIEWS_CHECK)/selftest_func_120_slow$(1).lib
define selftest_case
@echo "Making a bad timing model from $(SELFTEST_MODEL)"
printf '%s\n' \
	'set handle [open $(SELFTEST_MODEL)]' \
	'set text [read $$handle]' \
	'close $$handle' \
	'foreach table {cell_rise cell_fall} {' \
	'  set start [string first "pin(\"pix_de\")" $$text]' \
	'  set start [string first $$table $$text $$start]' \
	'  regexp -indices -start $$start {values\("([^"]+)"\)} $$text -> span' \
	'  set values [lmap value [split [string range $$text {*}$$span] ,] { format %.5f [expr {1.2 * $$value}] }]' \
	'  set text [string replace $$text {*}$$span [join $$values ,]]' \
	'}' \
	'set handle [open $(SELFTEST_BAD) w]' \
	'puts -nonewline $$handle $$text' \
	'close $$handle' > $(VIEWS_CHECK)/selftest$(1).tcl
tclsh $(VIEWS_CHECK)/selftest$(1).tcl
@echo "Running the view check on it, which must fail"
if SIDE=top MODE=func_120 CORNER=slow VIEW_SDC=$(VIEWS_DIR)/sdc/mcfi_func_120_slow.sdc \
	OUTPUT=$(VIEWS_CHECK)/selftest$(1)_top.txt FLAT=$(VIEWS_CHECK)/func_120_slow_flat.txt LEF=$(VIEWS_DIR)/mcfi.lef \
	LIBERTY=$(if $(1),$(call SELFTEST_MODEL,),$(call SELFTEST_BAD,)) LIBERTY_MIN=$(if $(1),$(call SELFTEST_BAD,_min),$(call SELFTEST_MODEL,_min)) \
	$(VIEWS_OPENROAD) scripts/check_views.tcl > $(VIEWS_CHECK)/selftest$(1).log 2>&1; then \
	echo "FAIL: the check passed a scaled arc"; exit 1; fi
grep "MISS pix_de .*output_$(if $(1),min,max)" $(VIEWS_CHECK)/selftest$(1).log
@echo "PASS: the check failed on the scaled clock-to-output of pix_de in $(SELFTEST_MODEL)"
endef
.PHONY: check-views-selftest
check-views-selftest: $(VIEWS_CHECK)/func_120_slow_flat.txt $(VIEWS_DIR)/lib/mcfi_func_120_slow.lib $(VIEWS_DIR)/lib/mcfi_func_120_slow_min.lib $(VIEWS_DIR)/mcfi.lef
	$(call selftest_case,)
	$(call selftest_case,_min)
