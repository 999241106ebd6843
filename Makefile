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
	$(call content_stamp,$(RTL_SOURCES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(STDCELL_SLOW_LIB) $(STATION_SLOW_LIB) $(ROAD_SLOW_LIB),NUM_LANES=$(NUM_LANES) "$(SYNTH_VERSION)")

$(SYNTH_NETLIST): $(SYN_DIR)/inputs.sha256
	@echo "synth: $(TOP) with NUM_LANES=$(NUM_LANES)"
	$(SYNTH_RUN) 2>&1 | tee $(SYN_DIR)/synth.log

# Layout stages
include flow/flow.mk

$(PNR_DIR)/1_floorplan.sha256: $(PNR_NETLIST)

# Outputs of the layout stages
PLACED_DEF ?= build/pnr/8_scan_stitch.def
PLACED_NETLIST ?= build/pnr/8_scan_stitch.v
FINAL_DEF ?= build/pnr/final.def
FINAL_GDS ?= build/pnr/final.gds

# Equivalence of a netlist with the RTL
EQ_NETLIST ?= $(SYNTH_NETLIST)

equiv: $(EQ_DIR)/passed

$(EQ_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_SOURCES) $(EQ_NETLIST) $(EQUIV_TEMPLATE) $(SYN_DIR)/hints/hints.lec,NUM_LANES=$(NUM_LANES) "$(EQUIV_VERSION)")

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256 $(EQ_NETLIST)
	@rm -f $@
	$(EQUIV_RUN)
	@echo "$(EQ_NETLIST)" > $@

# Constraints on the placed design
early: $(PLACED_DEF)
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out build/signoff/early

# Full sign-off
# OWN_CHECKS lists the project's own checks of targets that the sign-off
# command does not measure. The layout and bench includes add to it.
OWN_CHECKS ?=

signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(OWN_CHECKS)
	signoff run $(CONFIG) -j $(THREADS) --out build/signoff/full

# Hand-off views
# Each corner is written in a session of its own, because a session with
# several corners loaded gives the fast view the slow clock-to-output.
VIEWS_SCRIPT ?= flow/views.tcl

views: $(FINAL_DEF)
	@test -f $(VIEWS_SCRIPT) || { echo "views: $(VIEWS_SCRIPT) is missing" >&2; exit 1; }
	for corner in slow typ fast; do \
		echo "views: $$corner"; \
		VIEW_CORNER=$$corner VIEW_DEF=$(FINAL_DEF) VIEW_DIR=build/views $(PNR_RUN) $(VIEWS_SCRIPT); \
	done

# Continuous integration
ci: check-tools
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/ci_function
	$(MAKE) synth
	$(MAKE) $(PLACED_DEF) $(PLACED_NETLIST)
	$(MAKE) equiv EQ_NETLIST=$(PLACED_NETLIST)
	$(MAKE) early

clean:
	rm -rf build/syn build/pnr build/equiv build/signoff build/views

FORCE:
