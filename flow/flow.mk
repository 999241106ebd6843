# Layout stages

PNR_DIR := build/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(FUNC_SDC)
PNR_ENV = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC)
LAYOUT_SETTINGS := flow/settings.tcl

PLACED_DEF := $(PNR_DIR)/8_scan_stitch.def
PLACED_NETLIST := $(PNR_DIR)/8_scan_stitch.v
DETAILED_DEF := $(PNR_DIR)/9_detail.def

.PHONY: floorplan place cts global-route route hold finish layout-checks final-checks layout-check-cases
floorplan: $(PNR_DIR)/4_pdn.odb
place: $(DETAILED_DEF) layout-checks
cts: $(PNR_DIR)/10_cts.odb
global-route: $(PNR_DIR)/11_global.odb
route: $(PNR_DIR)/12_route.odb
hold: $(PNR_DIR)/13_hold.odb
finish: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds

# Define one stage
# $(1): stage file name, $(2): script, $(3): extra environment, $(4): previous stage, $(5): extra inputs.
# A stage's stamp hashes its script, the settings and the previous stamp, so a change anywhere
# upstream reaches every later stage while dates alone rebuild nothing.
define layout_stage
$(PNR_DIR)/$(1).sha256: FORCE $(if $(4),$(PNR_DIR)/$(4).sha256)
	$$(call content_stamp,$(2) $(LAYOUT_SETTINGS) $(if $(4),$(PNR_DIR)/$(4).sha256) $(5),"$$(PNR_VERSION)")

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha256 | $(if $(4),$(PNR_DIR)/$(4).odb)
	@echo "layout: $(1)"
	$(PNR_ENV) $(3) $$(PNR_RUN) $(2) > $(PNR_DIR)/$(1).log 2>&1 || { tail -20 $(PNR_DIR)/$(1).log; exit 1; }

$(PNR_DIR)/$(1).def: $(PNR_DIR)/$(1).odb
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,,,$(PNR_NETLIST) $(PNR_SDC) signoff/fedaia_tof.limits.toml))
$(eval $(call layout_stage,2_macros,flow/macros.tcl,,1_floorplan))
$(eval $(call layout_stage,3_pins,flow/pins.tcl,,2_macros,flow/pins_release_3.0.tsv))
$(eval $(call layout_stage,4_pdn,flow/pdn.tcl,,3_pins))
$(eval $(call layout_stage,5_scan_swap,flow/scan.tcl,SCAN_STEP=swap,4_pdn))
$(eval $(call layout_stage,6_bitslice,flow/bitslice.tcl,,5_scan_swap,flow/spares.tcl flow/sram_pins.tcl))
$(eval $(call layout_stage,7_global,flow/place.tcl,PLACE_STEP=global,6_bitslice,$(PNR_SDC)))
$(eval $(call layout_stage,8_scan_stitch,flow/scan.tcl,SCAN_STEP=stitch,7_global))
$(eval $(call layout_stage,9_detail,flow/place.tcl,PLACE_STEP=detail,8_scan_stitch,$(PNR_SDC)))
$(eval $(call layout_stage,10_cts,flow/cts.tcl,,9_detail,$(PNR_SDC) flow/read_corners.tcl flow/scan_order.tcl flow/hold_margins.tcl \
	flow/sram_clocks.tcl flow/clock_leaves.tcl flow/sram_pins.tcl))
$(eval $(call layout_stage,11_global,flow/route.tcl,ROUTE_STEP=global,10_cts,$(PNR_SDC) flow/read_corners.tcl flow/hold_margins.tcl flow/sram_pins.tcl))
$(eval $(call layout_stage,12_route,flow/route.tcl,ROUTE_STEP=detail,11_global,$(PNR_SDC) flow/read_corners.tcl flow/hold_margins.tcl))
$(eval $(call layout_stage,13_hold,flow/hold.tcl,,12_route,$(PNR_SDC) flow/read_corners.tcl flow/extract.tcl flow/sram_pins.tcl))
$(eval $(call layout_stage,final,flow/finish.tcl,,13_hold,scripts/def_to_gds.py scripts/layout_picture.tcl))

$(PNR_DIR)/final.gds $(PNR_DIR)/final.v $(PNR_DIR)/final.png: $(PNR_DIR)/final.odb

$(PLACED_NETLIST): $(PNR_DIR)/8_scan_stitch.odb

# Hold the placed design to the floorplan, scan and bit-slice targets
layout-checks: $(DETAILED_DEF)
	GRID_DB=$(PNR_DIR)/9_detail.odb $(PNR_RUN) flow/check_grid.tcl
	python3 scripts/check_floorplan.py --def $(DETAILED_DEF) --settings $(LAYOUT_SETTINGS)
	python3 scripts/bitslice_report.py --def $(DETAILED_DEF) --sites $(PNR_DIR)/bitslice_sites.tsv --registers $(PNR_DIR)/bitslice_registers.tsv --limit 2.0
	python3 scripts/check_spares.py --def $(DETAILED_DEF) --reach 110

# Hold the routed design to the same targets, after every repair
final-checks: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --settings $(LAYOUT_SETTINGS)
	python3 scripts/bitslice_report.py --def $(FINAL_DEF) --sites $(BITSLICE_DIR)/bitslice_sites.tsv --registers $(BITSLICE_DIR)/bitslice_registers.tsv --limit 2.0

OWN_CHECKS += layout-checks final-checks

# Show that every layout check fails on its bad input
layout-check-cases: $(DETAILED_DEF)
	bash scripts/test_layout_checks.sh $(DETAILED_DEF) $(PNR_DIR)/bitslice_sites.tsv $(PNR_DIR)/bitslice_registers.tsv

# Show the floorplan stage refusing a die wider than the slot or larger than
# the die area limit, and passing the committed outline
.PHONY: floorplan-cases
floorplan-cases: $(PNR_NETLIST)
	bash scripts/test_floorplan_outline.sh "$(PNR_RUN)" $(PNR_NETLIST) $(PNR_SDC)

OWN_CHECKS += floorplan-cases

# Spread the cells of a database evenly over the free rows, for the density target
DENSITY_DB ?= $(PNR_DIR)/6_bitslice.odb

.PHONY: place-density
place-density: $(DENSITY_DB)
	$(PNR_ENV) DENSITY_DB=$(DENSITY_DB) $(PNR_RUN) scripts/place_density.tcl 2>&1 | grep -E "place_density|Error"

# Report the SRAM clock leads and path slack on the routed layout
.PHONY: sram-clocks clock-leaves-cases
sram-clocks: $(PNR_DIR)/13_hold.odb
	SRAM_CLOCKS_DB=$(PNR_DIR)/13_hold.odb SRAM_CLOCKS_SPEF=$(PNR_DIR)/13_hold_CORNER.spef $(PNR_ENV) \
		$(PNR_RUN) flow/sram_clocks.tcl > $(PNR_DIR)/sram_clocks.log 2>&1 || { tail -5 $(PNR_DIR)/sram_clocks.log; exit 1; }
	grep "^routed" $(PNR_DIR)/sram_clocks.log

# Show that the clock leaf check fails on each broken tree
clock-leaves-cases: $(PNR_DIR)/10_cts.odb
	bash scripts/test_clock_leaves.sh $(PNR_DIR)/10_cts.odb "env $(PNR_ENV) $(PNR_RUN)"

OWN_CHECKS += clock-leaves-cases

# Draw the placed layout
$(PNR_DIR)/placed.png: $(DETAILED_DEF) scripts/layout_picture.tcl
	PICTURE_DEF=$(DETAILED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl

# Small copy of the routed picture for the README and the run records
$(PNR_DIR)/final_small.png: $(PNR_DIR)/final.png
	convert $< -resize 640x -colors 64 $@
