# METAL REVISION 1.2
# A metal-only change of both routed 1.1 layouts (doc/eco.rst, "Metal revision 1.2"). The RTL, model and bench
# changes are patches in eco/rev12, applied to a copy under the build folder. The copy is the changed revisions'
# design, and its synthesis is their reference for equivalence.
REV12_BUILD ?= build/$(DESIGN_TOP)_rev12
REV12_SOURCE = $(REV12_BUILD)/source
REV12_PATCHES = eco/rev12/rtl.patch eco/rev12/bench.patch
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: rev12-source

rev12-source: $(REV12_SOURCE)/design.json

# A patched copy: the RTL, model and bench with a list of patches applied in turn. The copy's design file names the
# copy's own files, so that sign-off reads the patched text.
define patched_copy
$(1)/design.json: design.json $$(RTL_FILES) $$(BENCH_FILES) $(2)
	rm -rf $(1)
	mkdir -p $(1)
	cp --parents design.json $$(RTL_FILES) $$(BENCH_FILES) $(1)
	for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch < $$$$patch; done
	python3 -c 'import json, sys; \
	  path, prefix = sys.argv[1], sys.argv[2] + "/"; design = json.load(open(path)); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(path, "w"), indent=2)' $$@ $(1)
endef

$(eval $(call patched_copy,$(REV12_SOURCE),$(REV12_PATCHES)))

# SYNTHESIS OF THE PATCHED COPY
# The flow's own synthesis of the patched RTL is the reference for equivalence and sign-off's files.synth. No cell
# of the layout comes from it.
REV12_RTL = $(addprefix $(REV12_SOURCE)/,$(RTL_FILES))

define rev12_stamp
$(1).key: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) flow/rc.tcl; echo '$(SYNTHESIZE) $(LAYOUT) $(call settings,PLATFORM) $(call settings,$(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(1) the build folder of the copy's synthesis, $(2) the copy.
define copy_synthesis
$(eval $(call rev12_stamp,$(1)/1_synth,$(2)/design.json $(addprefix $(2)/,$(RTL_FILES)) $(SDC_FILE) tools/synth.tcl,\
  SYNTHESIS))

$(1)/1_synth.v: $(1)/1_synth.key
	rm -rf $(1)/synth
	mkdir -p $(1)/synth/rtl
	cd $(2) && cp --parents $(RTL_FILES) $(abspath $(1))/synth/rtl
	SYNTH_DIR=$(1)/synth RTL_FILES="$(addprefix $(1)/synth/rtl/,$(RTL_FILES))" $(SYNTHESIZE) 2>&1 | tee $(1)/1_synth.log
	cp $(1)/synth/synth.v $$@
endef

$(eval $(call copy_synthesis,$(REV12_BUILD),$(REV12_SOURCE)))

# METAL CHANGE
# The same change runs on each revision's released routed database: the base's final layout and the premium's last
# ECO round. The change's gates are mapped onto free spares near the logic that they join, and only the touched
# nets are routed again.
REV12_CHANGE = eco/rev12/descriptor_error.v eco/rev12/bindings.txt
REV12_PREMIUM_BUILD ?= build/$(DESIGN_TOP)_premium_rev12

# A change: $(1) its build folder, $(2) the routed layout that it starts from, $(3) the change's gates and
# $(4) their bindings, $(5) the layout's chain list and $(6) the prefix of the new nets.
define metal_change
$(eval $(call rev12_stamp,$(1)/final,$(2).odb $(2).def $(3) $(4) flow/spare_map.py flow/metal_change.tcl \
  flow/open_corners.tcl flow/extraction_opens.tcl $(5),ROUTING FINISH))

$(1)/edits.tcl $(1)/chains.txt $(1)/mapping.txt &: $(1)/final.key
	mkdir -p $(1)
	python3 flow/spare_map.py --def $(2).def --change $(3) --bindings $(4) --chains $(5) --prefix $(6) --out $(1) \
	  | tee $(1)/mapping.log

$(1)/final.odb $(1)/final.def $(1)/final.v &: $(1)/edits.tcl
	EDITS=$(1)/edits.tcl INPUT_DB=$(2).odb OUTPUT_DB=$(1)/final.odb $$(LAYOUT) flow/metal_change.tcl 2>&1 \
	  | tee $(1)/final.log
	INPUT_DEF=$(1)/final.def OPENS=$(1)/final_opens.txt SPEF=$(1)/final_opens.spef \
	  openroad -no_splash -no_init -exit flow/extraction_opens.tcl 2>&1 | tee -a $(1)/final.log
	if [ -s $(1)/final_opens.txt ]; then echo "nets that sign-off's extraction would find in pieces:"; \
	  cat $(1)/final_opens.txt; exit 1; fi

$(eval $(call rev12_stamp,$(1)/final_gds,$(1)/final.def flow/gds.py,GDS))

$(1)/final.gds: $(1)/final_gds.key
	DESIGN_TOP=$(DESIGN_TOP) INPUT_DEF=$(1)/final.def OUTPUT_GDS=$$@ TECH_COPY=$(1)/sg13g2.lyt \
	  LEFS="$(TECH_LEF) $(STDCELL_LEF) $$(SRAM_LEFS)" klayout -zz -r flow/gds.py 2>&1 | tee $(1)/final_gds.log
endef

$(eval $(call metal_change,$(REV12_BUILD),$(BUILD)/final,eco/rev12/descriptor_error.v,eco/rev12/bindings.txt,$(BUILD)/6_stitch.log,rev12_))
$(eval $(call metal_change,$(REV12_PREMIUM_BUILD),$(ECO_BUILD)/final,eco/rev12/descriptor_error.v,eco/rev12/bindings.txt,$(BUILD)/6_stitch.log,rev12_))

include tools/metal_change.mk

.PHONY: rev12 rev12-premium rev12-equivalence
rev12: $(REV12_BUILD)/final.gds $(REV12_BUILD)/1_synth.v
rev12-premium: $(REV12_PREMIUM_BUILD)/final.gds $(REV12_BUILD)/1_synth.v
rev12-equivalence: $(REV12_BUILD)/equivalence.pass $(REV12_PREMIUM_BUILD)/equivalence.pass

# NEW PATHS
# Setup and hold into and out of the change's flops and into the read data bit, at the slow and fast corners in both
# modes, on the extraction and the constraints as sign-off applied them in the whole run of the changed revision, or
# in the run that CHANGE_SIGNOFF names.
$(REV12_BUILD)/%: CHANGE_SIGNOFF = build/signoff/$(DESIGN_TOP)_rev12
$(REV12_PREMIUM_BUILD)/%: CHANGE_SIGNOFF = build/signoff/$(DESIGN_TOP)_premium_rev12

.PHONY: rev12-paths
rev12-paths: $(REV12_BUILD)/change_paths.txt $(REV12_PREMIUM_BUILD)/change_paths.txt
CHANGE_CORNERS = slow_1p08V_125C fast_1p32V_m40C
CHANGE_LIBS_slow_1p08V_125C = $(SLOW_LIBS)
CHANGE_LIBS_fast_1p32V_m40C = $(FAST_LIBS)

define change_paths
	test -s $(CHANGE_SIGNOFF)/parasitics/$(1).spef
	test -s $(CHANGE_SIGNOFF)/timing/$(2)/$(1)/effective.sdc
	CHANGE_CORNER=$(1) CORNER_LIBS="$(CHANGE_LIBS_$(1))" CHANGE_SPEF=$(CHANGE_SIGNOFF)/parasitics/$(1).spef \
	  CHANGE_MAPPING=$(3)/mapping.txt SDC_FILE=$(CHANGE_SIGNOFF)/timing/$(2)/$(1)/effective.sdc SIGNOFF_MODE=$(2) \
	  INPUT_DB=$(3)/final.odb $(LAYOUT) flow/metal_change_report.tcl > $(3)/change_paths_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(3)/change_paths_$(1)_$(2).log; exit 1; }
endef

%/change_paths.txt: %/final.odb %/mapping.txt flow/metal_change_report.tcl
	$(call change_paths,slow_1p08V_125C,func,$*)
	$(call change_paths,slow_1p08V_125C,shift,$*)
	$(call change_paths,fast_1p32V_m40C,func,$*)
	$(call change_paths,fast_1p32V_m40C,shift,$*)
	grep -h '^change' $(foreach corner,$(CHANGE_CORNERS),$(foreach mode,func shift,$*/change_paths_$(corner)_$(mode).log)) \
	  | tee $@

# MUTANTS OF THE NEW LOGIC
# Sign-off draws its mutants over the whole RTL, so the few new lines are also mutated one by one here.
.PHONY: rev12-mutants
rev12-mutants:
	tests/rev12_mutants.sh
