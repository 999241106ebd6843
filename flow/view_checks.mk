# Hand-off view checks
# Each timing corner runs two fresh sessions, the routed block flat and then
# the views in a wrapper, and the second one compares the two.
VIEWS_DIR ?= build/views
VIEW_CHECK_DIR ?= build/view_checks
LAYER_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
VIEW_TIMING_ENV = VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEW_CHECK_DIR) FLAT_DEF=$(FINAL_DEF) FLAT_SDC=$(FUNC_SDC)

.PHONY: view-checks view-check-cases

view-checks:
	@mkdir -p $(VIEW_CHECK_DIR)
	for corner in slow fast; do \
		for side in flat view; do \
			echo "view-checks: $$corner corner, $$side session"; \
			$(VIEW_TIMING_ENV) CHECK_CORNER=$$corner CHECK_SIDE=$$side $(PNR_RUN) scripts/check_views_timing.tcl \
				> $(VIEW_CHECK_DIR)/$${side}_$$corner.log 2>&1 \
				|| { grep -E "timing views|Error" $(VIEW_CHECK_DIR)/$${side}_$$corner.log; exit 1; }; \
			grep "timing views" $(VIEW_CHECK_DIR)/$${side}_$$corner.log; \
		done; \
	done
	python3 scripts/check_views_gds.py --gds $(VIEWS_DIR)/$(TOP).gds --lef $(VIEWS_DIR)/$(TOP).lef --map $(LAYER_MAP)

# Show that every view check fails on its bad input
view-check-cases:
	VIEWS_DIR=$(VIEWS_DIR) CASE_DIR=$(VIEW_CHECK_DIR)/cases FLAT_DEF=$(FINAL_DEF) FLAT_SDC=$(FUNC_SDC) \
		LAYER_MAP=$(LAYER_MAP) PNR_RUN="$(PNR_RUN)" OPEN_RUN="openroad -exit -no_init -no_splash -threads $(THREADS)" \
		bash scripts/test_view_checks.sh
