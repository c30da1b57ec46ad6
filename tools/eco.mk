# ECO EQUIVALENCE
# The netlist of the last round, without fill and scan outputs and with scan_en held at 0, is proved equal to the
# frozen RTL as the base's placed netlist is, from the same copy of the RTL and the same synthesis hints.
ECO_EQUIVALENCE_DIR = $(realpath $(ECO_BUILD))/equivalence

$(ECO_BUILD)/equivalence.pass: $(ECO_BUILD)/equivalence.key
	rm -rf $(ECO_BUILD)/equivalence $@
	mkdir -p $(ECO_BUILD)/equivalence/in
	gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port $(SCAN_OUT) \
	  --findings $(ECO_EQUIVALENCE_DIR)/in/reference.found -o $(ECO_EQUIVALENCE_DIR)/in/reference.v \
	  $(addprefix $(BUILD)/synth/rtl/,$(RTL_FILES))
	INPUT_DB=$(ECO_BUILD)/final.odb OUTPUT_NETLIST=$(ECO_EQUIVALENCE_DIR)/in/netlist.v $(LAYOUT) tools/equivalence.tcl
	cp -r $(realpath $(BUILD))/synth/stages $(ECO_EQUIVALENCE_DIR)/in/stages
	tools/equivalence_job.sh > $(ECO_EQUIVALENCE_DIR)/job.yaml
	cd $(ECO_EQUIVALENCE_DIR) && eqcheck --config job.yaml
	touch $@
