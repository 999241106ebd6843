# Hand-off views
# Each corner is written in a session of its own, because a session with
# several corners loaded gives the fast view the slow clock-to-output.
VIEWS_SCRIPT ?= flow/views.tcl

views: $(FINAL_DEF) $(FINAL_GDS)
	@test -f $(VIEWS_SCRIPT) || { echo "views: $(VIEWS_SCRIPT) is missing" >&2; exit 1; }
	for corner in slow typ fast; do \
		echo "views: $$corner"; \
		VIEW_CORNER=$$corner VIEW_DEF=$(FINAL_DEF) VIEW_SDC=$(FUNC_SDC) VIEW_DIR=build/views $(PNR_RUN) $(VIEWS_SCRIPT); \
	done
	cp $(FINAL_GDS) build/views/$(TOP).gds
	cp $(FUNC_SDC) $(SHIFT_SDC) flow/bitslice.tcl build/views/
	python3 scripts/bitslice_report.py --def $(FINAL_DEF) --sites build/pnr/bitslice_sites.tsv --limit 2.0 > build/views/bitslice_report.txt
