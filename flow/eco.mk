# ECO stages on the routed release 1.1 layout

ECO_DIR := build/eco
ECO_PATCH := eco/t0_window.patch
ECO_TAPS := eco/t0_window_taps.tsv
ECO_PATCH_SOURCE := eco/t0_window_patch.sv
ECO_PATCH_TOP := t0_window_patch
ECO_PATCH_SDC := eco/t0_window_patch.sdc
RELEASE_1.1_NETLIST := build/release-1.1/build/pnr/final.v
SIGNOFF_STDCELL_SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_ENV = PNR_DIR=$(ECO_DIR) PNR_NETLIST=$(SYNTH_NETLIST) PNR_SDC=$(FUNC_SDC) \
	ECO_START=$(RELEASE_1.1_DB) ECO_PATCH=$(ECO_PATCH)
ECO_SCRIPTS := flow/settings.tcl flow/eco_settings.tcl flow/extract.tcl flow/read_signoff_corners.tcl

.PHONY: eco eco-taps eco-patch eco-cases
eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds

# Check the taps on release 1.1's routed netlist, and a wrong tap failing
eco-taps: $(RELEASE_1.1_DB)
	python3 scripts/eco_taps.py --netlist $(RELEASE_1.1_NETLIST) --liberty $(SIGNOFF_STDCELL_SLOW_LIB) --taps $(ECO_TAPS)

eco-cases: $(RELEASE_1.1_DB)
	mkdir -p $(ECO_DIR)/cases
	sed -f tests/cases/eco_taps_wrong_bit.sed $(ECO_TAPS) > $(ECO_DIR)/cases/wrong_bit.tsv
	! cmp -s $(ECO_TAPS) $(ECO_DIR)/cases/wrong_bit.tsv
	! python3 scripts/eco_taps.py --netlist $(RELEASE_1.1_NETLIST) --liberty $(SIGNOFF_STDCELL_SLOW_LIB) --taps $(ECO_DIR)/cases/wrong_bit.tsv
	@echo "eco-cases: PASS, a tap on the wrong bit fails"

OWN_CHECKS += eco-taps eco-cases

# Synthesize the patch module and fail unless it gives the committed patch
eco-patch: $(SYNTH_NETLIST)
	mkdir -p $(ECO_DIR)/patch
	$(PATCH_SYNTH_RUN) > $(ECO_DIR)/patch/synth.log 2>&1 || { tail -20 $(ECO_DIR)/patch/synth.log; exit 1; }
	python3 scripts/eco_patch.py --patch $(ECO_DIR)/patch/$(ECO_PATCH_TOP).v --taps $(ECO_TAPS) \
		--synth $(SYNTH_NETLIST) --unit u_regs --prefix eco_t0_ --out $(ECO_DIR)/patch/t0_window.patch
	cmp $(ECO_DIR)/patch/t0_window.patch $(ECO_PATCH)
	@echo "eco-patch: the committed patch is the one that the patch module gives"

# Define one ECO stage
# $(1): stage, $(2): script, $(3): stamp of the previous stage or the start,
# $(4): database that the stage reads, $(5): extra inputs
define eco_stage
$(ECO_DIR)/$(1).sha256: FORCE $(3)
	$$(call content_stamp,$(2) $(ECO_SCRIPTS) $(3) $(5),"$$(PNR_VERSION)")

$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(1).sha256 | $(4)
	@echo "eco: $(1)"
	$(ECO_ENV) $$(PNR_RUN) $(2) > $(ECO_DIR)/$(1).log 2>&1 || { tail -20 $(ECO_DIR)/$(1).log; exit 1; }

$(ECO_DIR)/$(1).def: $(ECO_DIR)/$(1).odb
endef

$(eval $(call eco_stage,14_eco,flow/eco.tcl,build/release-1.1/final.def,$(RELEASE_1.1_DB),$(ECO_PATCH) $(SYNTH_NETLIST) $(FUNC_SDC) flow/spares.tcl))
$(eval $(call eco_stage,15_eco_timing,flow/eco_timing.tcl,$(ECO_DIR)/14_eco.sha256,$(ECO_DIR)/14_eco.odb,$(FUNC_SDC)))

$(ECO_DIR)/final.sha256: FORCE $(ECO_DIR)/15_eco_timing.sha256
	$(call content_stamp,flow/finish.tcl $(ECO_SCRIPTS) $(ECO_DIR)/15_eco_timing.sha256 scripts/def_to_gds.py scripts/layout_picture.tcl,"$(PNR_VERSION)")

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.sha256 | $(ECO_DIR)/15_eco_timing.odb
	@echo "eco: final"
	$(ECO_ENV) FINISH_FROM=15_eco_timing $(PNR_RUN) flow/finish.tcl > $(ECO_DIR)/final.log 2>&1 || { tail -20 $(ECO_DIR)/final.log; exit 1; }

$(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.v $(ECO_DIR)/final.png: $(ECO_DIR)/final.odb
