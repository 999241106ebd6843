# Metal-only ECO on the routed release 1.2 layout

ECO_DIR := build/eco
ECO_PATCH := eco/outside_mode.patch
RELEASE_1.2_DB := build/release-1.2/build/eco/final.odb
ECO_ENV = PNR_DIR=$(ECO_DIR) PNR_NETLIST=$(SYNTH_NETLIST) PNR_SDC=$(FUNC_SDC) \
	ECO_START=$(RELEASE_1.2_DB) ECO_PATCH=$(ECO_PATCH)
ECO_SCRIPTS := flow/settings.tcl flow/eco_settings.tcl flow/extract.tcl flow/read_signoff_corners.tcl

$(RELEASE_1.2_DB): build/release-1.2/final.def

.PHONY: eco
eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds

# Reconnect the spare cells and take the changed nets' wires away
$(ECO_DIR)/16_metal.sha256: FORCE build/release-1.2/inputs.sha256
	$(call content_stamp,flow/eco_metal.tcl $(ECO_SCRIPTS) $(ECO_PATCH) build/release-1.2/inputs.sha256,"$(PNR_VERSION)")

$(ECO_DIR)/16_metal.odb: $(ECO_DIR)/16_metal.sha256 | $(RELEASE_1.2_DB)
	@echo "eco: 16_metal"
	$(ECO_ENV) $(PNR_RUN) flow/eco_metal.tcl > $(ECO_DIR)/16_metal.log 2>&1 || { tail -20 $(ECO_DIR)/16_metal.log; exit 1; }

$(ECO_DIR)/16_metal.def $(ECO_DIR)/16_metal_route.txt $(ECO_DIR)/16_metal_changed.txt $(ECO_DIR)/16_metal_removed.tsv: $(ECO_DIR)/16_metal.odb

# Route the changed nets with every other net held, and splice them in
# Every other net must keep release 1.2's wiring exactly.
$(ECO_DIR)/17_route.sha256: FORCE $(ECO_DIR)/16_metal.sha256
	$(call content_stamp,flow/eco_route.tcl flow/settings.tcl scripts/eco_trim.py scripts/eco_splice.py scripts/def_wiring_diff.py $(ECO_DIR)/16_metal.sha256,"$(PNR_VERSION)")

$(ECO_DIR)/17_route.def: $(ECO_DIR)/17_route.sha256 | $(ECO_DIR)/16_metal.def
	@echo "eco: 17_route"
	rm -rf $(ECO_DIR)/17_route
	mkdir -p $(ECO_DIR)/17_route
	python3 scripts/eco_trim.py --def $(ECO_DIR)/16_metal.def --removed $(ECO_DIR)/16_metal_removed.tsv \
		--out $(ECO_DIR)/17_route/trimmed.def > $(ECO_DIR)/17_trim.log 2>&1 || { tail -20 $(ECO_DIR)/17_trim.log; exit 1; }
	tail -1 $(ECO_DIR)/17_trim.log
	ECO_ROUTE_DEF=$(ECO_DIR)/17_route/trimmed.def ECO_ROUTE_NETS=$(ECO_DIR)/16_metal_route.txt ECO_ROUTE_OUT=$(ECO_DIR)/17_route \
		$(ECO_ENV) $(PNR_RUN) flow/eco_route.tcl > $(ECO_DIR)/17_route.log 2>&1 || { tail -20 $(ECO_DIR)/17_route.log; exit 1; }
	python3 scripts/eco_splice.py --patched $(ECO_DIR)/17_route/trimmed.def --scratch $(ECO_DIR)/17_route/eco_route.def \
		--nets $(ECO_DIR)/16_metal_route.txt --out $@.new
	python3 scripts/def_wiring_diff.py build/release-1.2/final.def $@.new --expect $(ECO_DIR)/16_metal_changed.txt
	mv -f $@.new $@

# Time the ECO with sign-off's libraries and extraction
$(ECO_DIR)/18_timing.sha256: FORCE $(ECO_DIR)/17_route.sha256
	$(call content_stamp,flow/eco_metal_timing.tcl $(ECO_SCRIPTS) $(FUNC_SDC) $(ECO_DIR)/17_route.sha256,"$(PNR_VERSION)")

$(ECO_DIR)/18_timing.odb: $(ECO_DIR)/18_timing.sha256 | $(ECO_DIR)/17_route.def
	@echo "eco: 18_timing"
	$(ECO_ENV) $(PNR_RUN) flow/eco_metal_timing.tcl > $(ECO_DIR)/18_timing.log 2>&1 || { tail -20 $(ECO_DIR)/18_timing.log; exit 1; }
	@grep "^eco-timing:" $(ECO_DIR)/18_timing.log

# Final views of the ECO
$(ECO_DIR)/final.sha256: FORCE $(ECO_DIR)/18_timing.sha256
	$(call content_stamp,flow/finish.tcl $(ECO_SCRIPTS) $(ECO_DIR)/18_timing.sha256 scripts/def_to_gds.py scripts/layout_picture.tcl,"$(PNR_VERSION)")

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.sha256 | $(ECO_DIR)/18_timing.odb
	@echo "eco: final"
	$(ECO_ENV) FINISH_FROM=18_timing $(PNR_RUN) flow/finish.tcl > $(ECO_DIR)/final.log 2>&1 || { tail -20 $(ECO_DIR)/final.log; exit 1; }
	python3 scripts/def_wiring_diff.py build/release-1.2/final.def $(ECO_DIR)/final.def --expect $(ECO_DIR)/16_metal_changed.txt

$(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.v $(ECO_DIR)/final.png: $(ECO_DIR)/final.odb

# Show the routing checks failing on bad inputs
.PHONY: eco-route-cases
eco-route-cases: $(ECO_DIR)/17_route.def
	PNR_RUN="$(PNR_RUN)" bash scripts/test_eco_route.sh build/release-1.2/final.def $(ECO_DIR)/17_route/trimmed.def \
		$(ECO_DIR)/16_metal_route.txt $(ECO_DIR)/17_route/eco_route.def $(ECO_DIR)/17_route.def \
		$(ECO_DIR)/16_metal.def $(ECO_DIR)/16_metal_removed.tsv $(ECO_DIR)/16_metal_changed.txt

OWN_CHECKS += eco-route-cases
