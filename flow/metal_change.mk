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

# The copy's design file names the copy's own files, so that sign-off reads the patched text.
$(REV12_SOURCE)/design.json: design.json $(RTL_FILES) $(BENCH_FILES) $(REV12_PATCHES)
	rm -rf $(REV12_SOURCE)
	mkdir -p $(REV12_SOURCE)
	cp --parents design.json $(RTL_FILES) $(BENCH_FILES) $(REV12_SOURCE)
	for patch in $(REV12_PATCHES); do patch -d $(REV12_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	python3 -c 'import json, sys; \
	  path, prefix = sys.argv[1], sys.argv[2] + "/"; design = json.load(open(path)); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(path, "w"), indent=2)' $@ $(REV12_SOURCE)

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

$(eval $(call rev12_stamp,$(REV12_BUILD)/1_synth,$(REV12_SOURCE)/design.json $(SDC_FILE) tools/synth.tcl,SYNTHESIS))

$(REV12_BUILD)/1_synth.v: $(REV12_BUILD)/1_synth.key
	rm -rf $(REV12_BUILD)/synth
	mkdir -p $(REV12_BUILD)/synth/rtl
	cd $(REV12_SOURCE) && cp --parents $(RTL_FILES) $(abspath $(REV12_BUILD))/synth/rtl
	SYNTH_DIR=$(REV12_BUILD)/synth RTL_FILES="$(addprefix $(REV12_BUILD)/synth/rtl/,$(RTL_FILES))" $(SYNTHESIZE) 2>&1 \
	  | tee $(REV12_BUILD)/1_synth.log
	cp $(REV12_BUILD)/synth/synth.v $@

# METAL CHANGE
# The same change runs on each revision's released routed database: the base's final layout and the premium's last
# ECO round. The change's gates are mapped onto free spares near the logic that they join, and only the touched
# nets are routed again.
REV12_CHANGE = eco/rev12/descriptor_error.v eco/rev12/bindings.txt
REV12_PREMIUM_BUILD ?= build/$(DESIGN_TOP)_premium_rev12

define metal_change
$(eval $(call rev12_stamp,$(1)/final,$(2).odb $(2).def $(REV12_CHANGE) flow/spare_map.py flow/metal_change.tcl \
  flow/open_corners.tcl flow/extraction_opens.tcl $(BUILD)/6_stitch.log,ROUTING FINISH))

$(1)/edits.tcl $(1)/chains.txt $(1)/mapping.txt &: $(1)/final.key
	mkdir -p $(1)
	python3 flow/spare_map.py --def $(2).def --change eco/rev12/descriptor_error.v --bindings eco/rev12/bindings.txt \
	  --chains $(BUILD)/6_stitch.log --prefix rev12_ --out $(1) | tee $(1)/mapping.log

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
	  LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)" klayout -zz -r flow/gds.py 2>&1 | tee $(1)/final_gds.log
endef

$(eval $(call metal_change,$(REV12_BUILD),$(BUILD)/final))
$(eval $(call metal_change,$(REV12_PREMIUM_BUILD),$(ECO_BUILD)/final))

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
