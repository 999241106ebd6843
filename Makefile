# Fedaia-TOF build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_LANES ?= 2
TOP := fedaia_tof
CONFIG := signoff/$(TOP).toml

# Keep build outputs in the shared cache
BUILD_CACHE ?= /var/cache/fedaia_build
$(shell test -e build || { mkdir -p $(BUILD_CACHE) && ln -s $(BUILD_CACHE) build; })

# Kit views at the slow corner
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STATION_SLOW_LIB := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
ROAD_SLOW_LIB := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc

SYN_DIR := build/syn
SYNTH_NETLIST := $(SYN_DIR)/$(TOP).v
EQ_DIR := build/equiv

.PHONY: all synth equiv early signoff views ci clean FORCE
all: synth

include tools/tools.mk

# Stamp a stage's inputs by content
# The stamp is rewritten only when the hash of the listed files and settings
# changes, so a stage reruns on new content and never on a new date alone.
# $(1): input files, $(2): settings that also shape the result.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYN_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_SOURCES) $(SYNTH_INPUTS) $(FUNC_SDC) $(STDCELL_SLOW_LIB) $(STATION_SLOW_LIB) $(ROAD_SLOW_LIB),NUM_LANES=$(NUM_LANES) LANE_SYNTHESIS=$(LANE_SYNTHESIS) "$(SYNTH_VERSION)")

$(SYNTH_NETLIST): $(SYN_DIR)/inputs.sha256
	@echo "synth: $(TOP) with NUM_LANES=$(NUM_LANES), lanes $(LANE_SYNTHESIS)"
	$(SYNTH_RUN) 2>&1 | tee $(SYN_DIR)/synth.log

# Layout stages
include flow/flow.mk

$(PNR_DIR)/1_floorplan.sha256: $(PNR_NETLIST)

# Outputs of the layout stages
PLACED_DEF ?= build/pnr/8_scan_stitch.def
PLACED_NETLIST ?= build/pnr/8_scan_stitch.v
FINAL_DEF ?= build/pnr/final.def
FINAL_GDS ?= build/pnr/final.gds
BITSLICE_DIR ?= build/pnr

# Equivalence of a netlist with the RTL
EQ_NETLIST ?= $(SYNTH_NETLIST)

equiv: $(EQ_DIR)/passed

$(EQ_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_SOURCES) $(EQ_NETLIST) $(EQUIV_TEMPLATE) $(SYN_DIR)/hints/hints.lec,NUM_LANES=$(NUM_LANES) "$(EQUIV_VERSION)")

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256 $(EQ_NETLIST)
	@rm -f $@
	$(EQUIV_RUN)
	@echo "$(EQ_NETLIST)" > $@

# Fan-in cone of lane 0's multiplier registers
# Given two netlists (LANE_CONE_NETLISTS), the count also says whether each
# lane's cells are the same in both, which only a synthesis that keeps the
# lane border can give.
LANE_CONE_NETLISTS ?= $(SYNTH_NETLIST)
LANE_CONE_ARGS = $(addprefix --liberty ,$(STDCELL_SLOW_LIB) $(STATION_SLOW_LIB) $(ROAD_SLOW_LIB)) \
	--registers '^gen_lane\[0\]\.u_fit_lane[./]mult_offset_q\['

.PHONY: lane-cone lane-cone-cases
lane-cone: $(LANE_CONE_NETLISTS)
	python3 scripts/lane_cone.py $(LANE_CONE_ARGS) $(addprefix --netlist ,$(LANE_CONE_NETLISTS)) \
		$(if $(word 2,$(LANE_CONE_NETLISTS)),--scope 'gen_lane[0].u_fit_lane' --scope 'gen_lane[1].u_fit_lane')

lane-cone-cases: $(SYNTH_NETLIST)
	bash scripts/test_lane_cone.sh $(SYNTH_NETLIST) $(LANE_CONE_ARGS)

# Constraints on the placed design
early: $(PLACED_DEF)
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out build/signoff/early

# Hold slack of the flow's estimates against sign-off's extraction
# Sign-off's slack run must come first (make hold-gap-signoff), because the
# comparison reads the SPEF that it extracts from the routed DEF.
GAP_DIR := build/hold_gap
GAP_SIGNOFF := build/signoff/gap
GAP_ROUTED_DEF ?= $(FINAL_DEF)
GAP_CTS_DB ?= $(PNR_DIR)/10_cts.odb
GAP_GLOBAL_DB ?= $(PNR_DIR)/11_global.odb
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
STATION_FAST_LIB := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

# Time each sign-off session with the libraries that sign-off reads, which
# take the cells and the road table from the flow platform.
GAP_LIBS_slow := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(STATION_SLOW_LIB) \
	$(PLATFORM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
GAP_LIBS_fast := $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(STATION_FAST_LIB) \
	$(PLATFORM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
GAP_SPEF_slow := $(GAP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
GAP_SPEF_fast := $(GAP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# Time the sign-off sessions in OpenROAD, as sign-off does
# On the same parasitics the layout tool reads up to 0.05 ns less hold slack
# than sign-off at 230 output ports and about 200 flops, while OpenROAD gives
# sign-off's figures to the femtosecond. The flow sessions stay in the layout tool.
GAP_SIGNOFF_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)

# Run one session of scripts/hold_gap.tcl
# $(1): name, $(2): environment, $(3): timer
define hold_gap_session
@echo "hold-gap: $(1)"
$(2) GAP_OUT=$(GAP_DIR)/$(1).tsv $(3) scripts/hold_gap.tcl > $(GAP_DIR)/$(1).log 2>&1 \
	|| { grep -E "hold_gap|Error" $(GAP_DIR)/$(1).log; exit 1; }
@grep "^hold_gap:" $(GAP_DIR)/$(1).log
endef

.PHONY: hold-gap hold-gap-signoff hold-gap-cases
hold-gap-signoff: $(FINAL_DEF)
	signoff run $(CONFIG) -j $(THREADS) --only slack --out $(GAP_SIGNOFF)

hold-gap:
	rm -rf $(GAP_DIR)
	mkdir -p $(GAP_DIR)
	$(call hold_gap_session,signoff_func_slow,GAP_SOURCE=spef GAP_DB=$(GAP_ROUTED_DEF) GAP_SDC=$(FUNC_SDC) \
		GAP_SPEF=$(GAP_SPEF_slow) GAP_LIBS="$(GAP_LIBS_slow)",$(GAP_SIGNOFF_RUN))
	$(call hold_gap_session,signoff_func_fast,GAP_SOURCE=spef GAP_DB=$(GAP_ROUTED_DEF) GAP_SDC=$(FUNC_SDC) \
		GAP_SPEF=$(GAP_SPEF_fast) GAP_LIBS="$(GAP_LIBS_fast)",$(GAP_SIGNOFF_RUN))
	$(call hold_gap_session,signoff_shift_slow,GAP_SOURCE=spef GAP_DB=$(GAP_ROUTED_DEF) GAP_SDC=$(SHIFT_SDC) \
		GAP_SPEF=$(GAP_SPEF_slow) GAP_LIBS="$(GAP_LIBS_slow)",$(GAP_SIGNOFF_RUN))
	$(call hold_gap_session,signoff_shift_fast,GAP_SOURCE=spef GAP_DB=$(GAP_ROUTED_DEF) GAP_SDC=$(SHIFT_SDC) \
		GAP_SPEF=$(GAP_SPEF_fast) GAP_LIBS="$(GAP_LIBS_fast)",$(GAP_SIGNOFF_RUN))
	$(call hold_gap_session,flow_cts,GAP_SOURCE=placement GAP_DB=$(GAP_CTS_DB) GAP_SDC=$(FUNC_SDC),$(PNR_RUN))
	$(call hold_gap_session,flow_global,GAP_SOURCE=global_routing GAP_DB=$(GAP_GLOBAL_DB) GAP_SDC=$(FUNC_SDC),$(PNR_RUN))
	python3 scripts/hold_gap.py --dir $(GAP_DIR) | tee $(GAP_DIR)/hold_gap.txt

# Show that the comparison fails without its inputs
hold-gap-cases:
	GAP_DIR=$(GAP_DIR) GAP_DB=$(GAP_ROUTED_DEF) GAP_SPEF=$(GAP_SPEF_fast) GAP_LIBS="$(GAP_LIBS_fast)" \
		GAP_SDC=$(FUNC_SDC) GAP_SIGNOFF_RUN="$(GAP_SIGNOFF_RUN)" bash scripts/test_hold_gap.sh

# Own simulations
# reset-x: no control output is unknown after reset, on the RTL and the
# netlists. scan-shift: every chain shifts, and together they hold every
# scan flop. Each also runs once on a faulty netlist from tests/cases and
# must fail there.
CHECK_DIR := build/checks
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
OWN_SIM = SIM_RUN="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS)" bash scripts/own_sim.sh

define sim_list
@mkdir -p $(CHECK_DIR)
@printf '%s\n' $(KIT_MODELS) $(1) > $(CHECK_DIR)/$(2).f
endef

# Run both simulations on one netlist
# Spare flops are off the chains until a patch takes one into use.
# $(1): netlist, $(2): name, $(3): spare flops in use
define netlist_sims
$(call sim_list,$(1) tb/reset_x_tb.sv,reset_x_$(2))
$(OWN_SIM) reset_x_$(2) pass $(CHECK_DIR)/reset_x_$(2).f reset_x_tb "RESET X PASS"
$(call sim_list,$(1) tb/scan_shift_tb.sv,scan_shift_$(2))
$(OWN_SIM) scan_shift_$(2) pass $(CHECK_DIR)/scan_shift_$(2).f scan_shift_tb "SCAN PASS" +flops=$$(( $$(grep '^ *sg13g2_sdf' $(1) | grep -vc ' spare_') + $(3) ))
endef

.PHONY: reset-x sim-faults own-sims final-sims
own-sims: reset-x sim-faults
	$(call netlist_sims,$(PLACED_NETLIST),placed,0)

reset-x: $(SYNTH_NETLIST)
	$(call sim_list,$(RTL_SOURCES) tb/reset_x_tb.sv,reset_x_rtl)
	$(OWN_SIM) reset_x_rtl pass $(CHECK_DIR)/reset_x_rtl.f reset_x_tb "RESET X PASS"
	$(call sim_list,$(SYNTH_NETLIST) tb/reset_x_tb.sv,reset_x_synth)
	$(OWN_SIM) reset_x_synth pass $(CHECK_DIR)/reset_x_synth.f reset_x_tb "RESET X PASS"

sim-faults: $(SYNTH_NETLIST) $(PLACED_NETLIST)
	sed -f tests/cases/reset_x_held_ready.sed $(SYNTH_NETLIST) > $(CHECK_DIR)/reset_x_fault.v
	! cmp -s $(SYNTH_NETLIST) $(CHECK_DIR)/reset_x_fault.v
	$(call sim_list,$(CHECK_DIR)/reset_x_fault.v tb/reset_x_tb.sv,reset_x_fault)
	$(OWN_SIM) reset_x_fault fail $(CHECK_DIR)/reset_x_fault.f reset_x_tb "RESET X PASS"
	sed -f tests/cases/scan_cut_chain.sed $(PLACED_NETLIST) > $(CHECK_DIR)/scan_fault.v
	! cmp -s $(PLACED_NETLIST) $(CHECK_DIR)/scan_fault.v
	$(call sim_list,$(CHECK_DIR)/scan_fault.v tb/scan_shift_tb.sv,scan_fault)
	$(OWN_SIM) scan_fault fail $(CHECK_DIR)/scan_fault.f scan_shift_tb "SCAN PASS" +flops=$$(grep '^ *sg13g2_sdf' $(PLACED_NETLIST) | grep -vc ' spare_')

FINAL_NETLIST ?= build/pnr/final.v

final-sims: $(FINAL_NETLIST)
	$(call netlist_sims,$(FINAL_NETLIST),final,0)

OWN_CHECKS += own-sims final-sims

# Bench faults: the testbench's workload run under the simulator, once on
# the RTL, where it must pass, and once for each one-line RTL fault kept in
# tests/cases/ (CASE:FILE), where it must fail, with the line that the
# case's "# expect:" comment names in its log.
BENCH_FAULTS := bench_scrub_pace_after_clear:rtl/tof_scrubber.sv
BENCH_FILES := tb/tof_model_pkg.sv tb/fedaia_tof_tb.sv
BENCH_RUN := +test=workload

.PHONY: bench-faults
bench-faults:
	$(call sim_list,$(RTL_SOURCES) $(BENCH_FILES),bench_rtl)
	$(OWN_SIM) bench_rtl pass $(CHECK_DIR)/bench_rtl.f fedaia_tof_tb "BENCH PASS" $(BENCH_RUN)
	@for entry in $(BENCH_FAULTS); do \
		name=$${entry%%:*}; file=$${entry#*:}; dir=$(CHECK_DIR)/$$name; \
		rm -rf $$dir; mkdir -p $$dir/rtl; cp $(RTL_SOURCES) $$dir/rtl/; \
		sed -f tests/cases/$$name.sed $$file > $$dir/$$file; \
		if cmp -s $$file $$dir/$$file; then echo "$$name: the case changes nothing in $$file" >&2; exit 1; fi; \
		printf '%s\n' $(KIT_MODELS) $(addprefix $$dir/,$(RTL_SOURCES)) $(BENCH_FILES) > $$dir.f; \
		$(OWN_SIM) $$name fail $$dir.f fedaia_tof_tb "BENCH PASS" $(BENCH_RUN); \
		expect=$$(sed -n 's/^# expect: //p' tests/cases/$$name.sed); \
		if [ -z "$$expect" ] || ! grep -qF "$$expect" $(CHECK_DIR)/$$name.log; then \
			echo "$$name: no line with '$$expect' in $(CHECK_DIR)/$$name.log" >&2; exit 1; fi; \
		echo "$$name: failed on the expected check"; \
	done

OWN_CHECKS += bench-faults

# Full sign-off
# OWN_CHECKS lists the project's own checks of targets that the sign-off
# command does not measure. The layout and bench includes add to it.
OWN_CHECKS ?=

# Global density of the routed GDS, for the integration notes
# The block has no fill, so the kit's density deck is run for its figures
# and its verdict is left to the chip's fill and checks. The deck exits with
# an error on every layer below its minimum, so the recipe requires a figure
# for each layer instead.
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: density
density: $(FINAL_GDS)
	rm -rf build/density
	mkdir -p build/density
	$(PYTHON_EXE) $(DENSITY_DECK) --path=$(FINAL_GDS) --topcell=$(TOP) --run_dir=build/density \
		--density_only --density_thr=$(THREADS) > build/density/density.log 2>&1 || true
	for layer in Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1; do \
		grep -q " $$layer *Density % = " build/density/density.log \
			|| { echo "density: no figure for $$layer" >&2; tail -5 build/density/density.log; exit 1; }; \
	done
	grep -o "[A-Za-z0-9]* *Density % = .*" build/density/density.log

# Released layouts, rebuilt from their commits
# Release 2.0's routed DEF is the start of the frozen check. Each release is
# built from an archive of its commit with a build cache of its own, never
# from the working tree. Thread counts 2, 3 and 4 gave release 3.0 the same
# routed DEF (run threads1), and the count is pinned all the same so that
# the reference never rests on THREADS.
RELEASE_THREADS := 4

# Keep the settings given to this make out of the release builds
# A release that is itself an ECO rebuilds the release before it from this
# repository's history, so the release builds get its git folder.
RELEASE_ENV = env -u MAKEFLAGS -u MFLAGS \
	$(strip $(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),-u $(variable)))) \
	GIT_DIR=$(abspath $(shell git rev-parse --git-dir))

# Rebuild one release and fail unless its DEF is the released layout
# The hash leaves out comments and the DATE and VERSION lines.
# $(1): release, $(2): commit, $(3): md5 of the released routed DEF,
# $(4): make goal of that commit, $(5): its routed DEF
define release_build
RELEASE_DEF_$(1) := build/release-$(1)/final.def
RELEASE_TREE_$(1) := $$(shell git rev-parse $(2)^{tree} 2>/dev/null)

.PHONY: release-$(1)
release-$(1): build/release-$(1)/final.def

build/release-$(1)/inputs.sha256: FORCE
	@test -n "$$(RELEASE_TREE_$(1))" || { echo "release-$(1): commit $(2) is not in this repository" >&2; exit 1; }
	$$(call content_stamp,$$(STDCELL_SLOW_LIB) $$(STATION_SLOW_LIB) $$(ROAD_SLOW_LIB),tree=$$(RELEASE_TREE_$(1)) THREADS=$$(RELEASE_THREADS) "$$(SYNTH_VERSION)" "$$(PNR_VERSION)")

build/release-$(1)/final.def: build/release-$(1)/inputs.sha256
	@echo "release-$(1): building commit $(2) in build/release-$(1)"
	rm -rf build/release-$(1)/src
	mkdir -p build/release-$(1)/src
	git archive $(2) | tar -x -C build/release-$(1)/src
	cd build/release-$(1)/src && $$(RELEASE_ENV) $$(MAKE) $(4) THREADS=$$(RELEASE_THREADS) BUILD_CACHE=$$(abspath build/release-$(1))/build
	cp build/release-$(1)/src/$(5) $$@.new
	@md5=$$$$(grep -v "^#\|DATE\|^VERSION" $$@.new | md5sum | cut -d ' ' -f 1); \
	if [ "$$$$md5" != "$(3)" ]; then \
		echo "release-$(1): $$@.new has md5 $$$$md5, not that of the released layout" >&2; exit 1; \
	fi
	mv -f $$@.new $$@
	@echo "release-$(1): $$@ equals the released layout"
endef

$(eval $(call release_build,1.0,5b9efa6,7aec2d50978cba3d060a5408abe55d44,finish,build/pnr/final.def))
$(eval $(call release_build,1.1,ac07c33,a5d225d677ace29053ffd287286a7940,finish,build/pnr/final.def))
$(eval $(call release_build,1.2,3266600,96c895eb65f8592bb84c5a423994e4eb,synth eco,build/eco/final.def))
$(eval $(call release_build,1.3,1a719fe,09891815e092acb39d2848a20f473df1,synth eco,build/eco/final.def))
$(eval $(call release_build,2.0,5003b69,206c224168357dda22444f1d560635ac,finish,build/pnr/final.def))
$(eval $(call release_build,3.0,e2b7c76,07601271965aaabe416d2f331154f39b,finish,build/pnr/final.def))

# Pin table of release 3.0, which the pin stage places
# The table follows from the placed macros and is committed, so that a change
# of the pin plan shows in review. make pin-table writes it again from the
# macro stage and fails if it differs from the committed one.
PIN_TABLE := flow/pins_release_3.0.tsv

.PHONY: pin-table pin-table-cases
pin-table: $(PNR_DIR)/2_macros.def
	python3 scripts/pin_plan.py --def $(PNR_DIR)/2_macros.def --settings $(LAYOUT_SETTINGS) --out build/pins_release_3.0.tsv
	diff $(PIN_TABLE) build/pins_release_3.0.tsv
	@echo "pin-table: $(PIN_TABLE) equals the plan written from $(PNR_DIR)/2_macros.def"

# Show the pin stage refusing a table without a port or with an unknown one
pin-table-cases: $(PNR_DIR)/2_macros.odb
	bash scripts/test_pin_table.sh $(PNR_DIR)/2_macros.odb $(PIN_TABLE) "$(PNR_RUN)"

OWN_CHECKS += pin-table pin-table-cases

# Current density of the supply grid, from the sign-off drop analysis
# The sign-off run empties its folder, so the check follows it in one recipe.
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CURRENT_DENSITY = python3 scripts/check_current_density.py build/signoff/full --def $(FINAL_DEF) --lef $(TECH_LEF)
CURRENT_DENSITY_CASES = bash scripts/test_current_density.sh build/signoff/full $(FINAL_DEF) $(TECH_LEF)

# Spare cells
# The islands are laid out with the bit-slice stage, so their reach is
# checked there too, before any placement, with the check of the final DEF.
SPARES_CHECK = python3 scripts/check_spares.py --def $(FINAL_DEF) --reach 110

.PHONY: spares-check spares-cases spares-floorplan
spares-check: $(FINAL_DEF)
	$(SPARES_CHECK)

spares-cases: $(FINAL_DEF)
	bash scripts/test_spares.sh $(FINAL_DEF)

spares-floorplan: $(PNR_DIR)/6_bitslice.def
	python3 scripts/check_spares.py --def $(PNR_DIR)/6_bitslice.def --reach 110

OWN_CHECKS += spares-cases

# SIGNOFF_FLAGS=--release gives the release run, followed by make views
# The command refuses --record with --release, so the record is written in a
# sign-off run of its own beforehand. Every own check runs whatever the
# command's verdict, and the recipe fails at the end on any failure that
# signoff/pending does not list.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS = $(OWN_CHECKS) current-density spares-check

signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(RELEASE_DEF_2.0)
	@status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	summary=""; \
	for check in $(SIGNOFF_CHECKS); do \
		echo "own check: $$check"; \
		if $(MAKE) --no-print-directory $$check; then \
			summary="$$summary$$check: PASS\n"; \
		elif grep -q "^$$check " signoff/pending; then \
			summary="$$summary$$check: FAIL, listed in signoff/pending\n"; \
		else \
			summary="$$summary$$check: FAIL\n"; status=1; \
		fi; \
	done; \
	printf "own checks after the sign-off run:\n$$summary"; \
	exit $$status

.PHONY: current-density
current-density: $(FINAL_DEF)
	$(CURRENT_DENSITY)
	$(CURRENT_DENSITY_CASES)

# Hand-off views and their checks
include flow/views.mk
include flow/view_checks.mk

# Continuous integration
# The function checks read no layout, so they run beside the flow on the
# cores that the flow's threads leave free, and never on fewer than those.
CI_FUNCTION_THREADS ?= $(shell cores=$$(nproc); free=$$((cores - $(THREADS))); echo $$((free > $(THREADS) ? free : $(THREADS))))

.PHONY: ci-function ci-flow
ci: check-tools
	@echo "ci: function checks on $(CI_FUNCTION_THREADS) threads beside the flow on $(THREADS)"
	$(MAKE) -j 2 --output-sync=line ci-function ci-flow

# Prefix the function checks' lines, which interleave with the flow's
ci-function:
	@start=$$(date +%s); \
	signoff run $(CONFIG) -j $(CI_FUNCTION_THREADS) --only lock,design,bench,coverage,mutants \
		--out build/signoff/ci_function 2>&1 | sed -u 's/^/function: /'; \
	echo "ci: function checks passed in $$(( $$(date +%s) - start )) s"

ci-flow:
	@date +%s > build/ci_flow.start
	$(MAKE) -j 1 synth
	$(MAKE) -j 1 $(PLACED_DEF) $(PLACED_NETLIST)
	$(MAKE) -j 1 equiv EQ_NETLIST=$(PLACED_NETLIST)
	$(MAKE) -j 1 early
	$(MAKE) -j 1 layout-checks layout-check-cases floorplan-cases pin-table-cases
	$(MAKE) -j 1 own-sims bench-faults
	@echo "ci: flow passed in $$(( $$(date +%s) - $$(cat build/ci_flow.start) )) s"

clean:
	rm -rf build/syn build/pnr build/equiv build/signoff build/views build/views.work build/view_checks build/units

FORCE:
