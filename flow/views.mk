# Hand-off views
# Each corner is written in a session of its own, so that no view can take
# another corner's delays, as some model writers do with several corners loaded.
VIEWS_SCRIPT ?= flow/views.tcl
VIEWS_DIR ?= build/views
VIEWS_WORK = $(VIEWS_DIR).work
SIGNOFF_RUN ?=
SIGNOFF_REPORT := build/signoff/full/report.json

# Kit LEFs for the antenna figures
VIEW_LEFS := --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	--cell-lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	--macro-lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	--macro-lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Sessions of the hand-off constraints
VIEWS_SDC_ENV = $(PNR_ENV) VIEW_DEF=$(FINAL_DEF) VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_slow.spef

views: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)
	@test -f $(VIEWS_SCRIPT) || { echo "views: $(VIEWS_SCRIPT) is missing" >&2; exit 1; }
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	for corner in slow typ fast; do \
		echo "views: $$corner"; \
		VIEW_CORNER=$$corner VIEW_DEF=$(FINAL_DEF) VIEW_SDC=$(FUNC_SDC) VIEW_DIR=$(VIEWS_DIR) VIEW_WORK=$(VIEWS_WORK) $(PNR_RUN) $(VIEWS_SCRIPT); \
	done
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).gds
	cp $(FINAL_NETLIST) $(VIEWS_DIR)/$(TOP).v
	cp flow/bitslice.tcl $(BITSLICE_DIR)/bitslice_sites.tsv $(BITSLICE_DIR)/bitslice_registers.tsv $(VIEWS_DIR)/
	python3 scripts/bitslice_report.py --def $(FINAL_DEF) --sites $(BITSLICE_DIR)/bitslice_sites.tsv \
		--registers $(BITSLICE_DIR)/bitslice_registers.tsv --limit 2.0 > $(VIEWS_DIR)/bitslice_report.txt
	python3 scripts/lef_antenna.py --abstract $(VIEWS_WORK)/$(TOP).abstract.lef --def $(FINAL_DEF) $(VIEW_LEFS) \
		--out $(VIEWS_DIR)/$(TOP).lef --table $(VIEWS_WORK)/antenna.tsv
	for mode in func shift; do \
		echo "views: $$mode constraints"; \
		for step in resolve readback; do \
			log=$(VIEWS_WORK)/$${mode}_$$step.log; \
			$(VIEWS_SDC_ENV) VIEW_STEP=$$step VIEW_SDC=constraints/$(TOP)_$$mode.sdc \
				VIEW_HANDOFF_SDC=$(VIEWS_DIR)/$(TOP)_$$mode.sdc VIEW_LIBRARY_SDC=$(VIEWS_WORK)/$(TOP)_$$mode.library.sdc \
				VIEW_READBACK_SDC=$(VIEWS_WORK)/$(TOP)_$$mode.readback.sdc \
				$(PNR_RUN) flow/views_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
			grep '^views_sdc:' $$log; \
		done; \
	done
	python3 scripts/write_manifest.py --dir $(VIEWS_DIR) --def $(FINAL_DEF) --signoff-run "$(SIGNOFF_RUN)" \
		--signoff-report $(SIGNOFF_REPORT) --out $(VIEWS_DIR)/MANIFEST.tsv
	$(MAKE) --no-print-directory view-checks view-check-cases lef-antenna-cases handoff-sdc-cases

# Show that the antenna step and the constraint read-back fail on each bad input
# Both take the views of the last 'make views'.
.PHONY: lef-antenna-cases handoff-sdc-cases
lef-antenna-cases:
	bash scripts/test_lef_antenna.sh --abstract $(VIEWS_WORK)/$(TOP).abstract.lef --def $(FINAL_DEF) $(VIEW_LEFS)

handoff-sdc-cases:
	$(VIEWS_SDC_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) SDC_RUN="$(PNR_RUN)" bash scripts/test_handoff_sdc.sh
