# METAL REVISION 1.2 EQUIVALENCE
# Each changed netlist, without fill and scan outputs and with scan_en held at 0, is proved equal to the patched RTL,
# from the patched copy's reference and the hints of its synthesis. A layout synthesized on its own, as the 150 MHz
# grade, names its own synthesis folder as the second argument, and the path of the patched copy within it as the third.
# A design with a file list of its own, as the 4K derivative, gives it as the fourth. The libraries are read when the
# rule runs, so that a build folder's own macro list holds.
define metal_change_equivalence
$(eval $(call rev12_stamp,$(1)/equivalence,$(1)/final.odb $(or $(2),$(REV12_BUILD))/1_synth.v tools/metal_change.mk \
  tools/equivalence.tcl tools/equivalence_job.sh,SCAN))

$(1)/equivalence.pass: $(1)/equivalence.key
	rm -rf $(1)/equivalence $$@
	mkdir -p $(1)/equivalence/in
	gatesyn ref --top $(DESIGN_TOP) $$(foreach lib,$$(SLOW_LIBS),--lib $$(lib)) --remove-port $(SCAN_OUT) \
	  --findings $$(realpath $(1))/equivalence/in/reference.found -o $$(realpath $(1))/equivalence/in/reference.v \
	  $(addprefix $(or $(2),$(REV12_BUILD))/synth/rtl/$(3),$(or $(4),$(RTL_FILES)))
	INPUT_DB=$(1)/final.odb OUTPUT_NETLIST=$$(realpath $(1))/equivalence/in/netlist.v $$(LAYOUT) tools/equivalence.tcl
	cp -r $$(realpath $(or $(2),$(REV12_BUILD)))/synth/stages $(1)/equivalence/in/stages
	tools/equivalence_job.sh > $(1)/equivalence/job.yaml
	cd $(1)/equivalence && eqcheck --config job.yaml
	touch $$@
endef

$(eval $(call metal_change_equivalence,$(REV12_BUILD)))
$(eval $(call metal_change_equivalence,$(REV12_PREMIUM_BUILD)))
