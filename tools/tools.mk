# Tool commands

# Pin every tool to the thread budget of one job
THREADS ?= 4

# Synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_INPUTS := $(SYNTH_SCRIPT) tools/synth_setup.tcl
# flat: one flat synthesis; kept: the fit lanes keep their borders through mapping
LANE_SYNTHESIS ?= flat
SYNTH_RUN = SYNTH_OUT=$(SYN_DIR) NUM_LANES=$(NUM_LANES) LANE_SYNTHESIS=$(LANE_SYNTHESIS) THREADS=$(THREADS) \
	SYNTH_SOURCES="$(RTL_SOURCES)" gatesyn --run-record $(SYN_DIR)/run-record.txt $(SYNTH_SCRIPT)

# Size of each unit, from a synthesis that keeps the units' borders
UNIT_DIR := build/units
UNIT_SIZES_RUN = SYNTH_OUT=$(UNIT_DIR) NUM_LANES=$(NUM_LANES) THREADS=$(THREADS) \
	SYNTH_SOURCES="$(RTL_SOURCES)" gatesyn tools/unit_sizes.tcl

.PHONY: unit-sizes
unit-sizes:
	mkdir -p $(UNIT_DIR)
	$(UNIT_SIZES_RUN) 2>&1 | tee $(UNIT_DIR)/unit_sizes.log

# Placement and routing
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -n 1)
PNR_RUN = laypnr -exit -no_init -no_splash -threads $(THREADS)

# Simulation
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM_RUN = poppy sim
# Netlists run on the kit's cell models without their specify blocks
SIM_FLAGS := -nospecify

# Equivalence
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs in in/.
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_TEMPLATE := tools/eqcheck.yaml.in
EQUIV_LIBS = $(STDCELL_SLOW_LIB) $(STATION_SLOW_LIB) $(ROAD_SLOW_LIB)

define EQUIV_RUN
rm -rf $(EQ_DIR)/in $(EQ_DIR)/job.yaml $(EQ_DIR)/report.json
mkdir -p $(EQ_DIR)/in
echo "eqcheck: reference from the RTL"
gatesyn ref --top fedaia_tof $(addprefix --lib ,$(EQUIV_LIBS)) -G NUM_LANES=$(NUM_LANES) \
	--threads $(THREADS) --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt \
	-o $(EQ_DIR)/in/ref.v $(RTL_SOURCES)
echo "eqcheck: netlist $(EQ_NETLIST) without its scan outputs"
perl -0pe 's{^(\s*module\s+fedaia_tof\s*\()(.*?)(\)\s*;)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); $$p =~ s/\s*\bscan_out\b\s*,|,\s*\bscan_out\b//; "$$h$$p$$t"}mse; s/\boutput\s+(\[7:0\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	$(EQ_NETLIST) > $(EQ_DIR)/in/net.v
cp -r $(SYN_DIR)/hints $(EQ_DIR)/in/hints
sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|' \
	-e 's|@THREADS@|$(THREADS)|' $(EQUIV_TEMPLATE) > $(EQ_DIR)/job.yaml
echo "eqcheck: proving, see $(EQ_DIR)/eqcheck.log"
cd $$(readlink -f $(EQ_DIR)) && eqcheck --config job.yaml
endef

space := $(subst ,, )
comma := ,

# Fail at once on a missing tool
.PHONY: check-tools
check-tools:
	@for command in signoff gatesyn laypnr poppy eqcheck openroad; do \
		command -v $$command >/dev/null || { echo "$$command is not installed" >&2; exit 1; }; \
	done
	@echo "tools: $(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)"
