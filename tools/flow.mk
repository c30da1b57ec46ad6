# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)

# CHECKS
# Messages of the timer and of synthesis for a constraint that matches nothing.
UNMATCHED_CONSTRAINT = not found\.|does nothing: one of its lists is empty|matched nothing|matches nothing

# SIMULATION
SIMULATE = poppy sim

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder with
# its inputs one folder below.
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence
export EQUIVALENCE_BUDGET = 600
export EQUIVALENCE_RESETS = rst_n: 0, axi_aresetn: 0
export EQUIVALENCE_RESET_CYCLES = 4

$(BUILD)/equivalence.pass: $(BUILD)/equivalence.key
	rm -rf $(BUILD)/equivalence $@
	mkdir -p $(BUILD)/equivalence/in
	gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port $(SCAN_OUT) \
	  --findings $(EQUIVALENCE_DIR)/in/reference.found -o $(EQUIVALENCE_DIR)/in/reference.v $(addprefix $(BUILD)/synth/rtl/,$(RTL_FILES))
	INPUT_DB=$(BUILD)/7_place.odb OUTPUT_NETLIST=$(EQUIVALENCE_DIR)/in/netlist.v $(LAYOUT) tools/equivalence.tcl
	cp -r $(realpath $(BUILD))/synth/stages $(EQUIVALENCE_DIR)/in/stages
	tools/equivalence_job.sh > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml
	touch $@

# PRESENCE
# CI stops at once when a tool of the image is missing, rather than in the middle of a stage.
.PHONY: tools-present
tools-present:
	command -v gatesyn laypnr poppy eqcheck > /dev/null
	gatesyn --version
	laypnr -version
	poppy --version
	eqcheck --version
