# METAL REVISIONS 1.3 AND 2.1
# Two mends of revision 1.2's function (doc/eco.rst, "Metal revisions 1.3 and 2.1"): neighbor D of a frame bottom
# macroblock beside a field pair, and the position flags of a malformed descriptor. The base and premium revisions
# and the 150 MHz grade take them as metal revision 1.3 and the 4K derivative as metal revision 2.1, each on its
# routed layout. The RTL, model and bench changes are patches, applied after those of the copy that each layout was
# built from.
REV13_BUILD ?= build/$(DESIGN_TOP)_rev13
REV13_SOURCE = $(REV13_BUILD)/source
REV13_PATCHES = $(REV12_PATCHES) eco/rev13/rtl.patch eco/rev13/bench.patch
REV21_BUILD ?= build/$(DESIGN_TOP)_4k_rev21
REV21_SOURCE = $(REV21_BUILD)/source
REV21_PATCHES = $(DERIVATIVE_PATCHES) eco/rev21/rtl.patch eco/rev21/bench.patch

.PHONY: rev13-source rev21-source
rev13-source: $(REV13_SOURCE)/design.json
rev21-source: $(REV21_SOURCE)/design.json

$(eval $(call patched_copy,$(REV13_SOURCE),$(REV13_PATCHES)))
$(eval $(call patched_copy,$(REV21_SOURCE),$(REV21_PATCHES)))

# REFERENCES
# Each changed netlist is proved equal to its mended copy, with the hints of a synthesis of that copy at the
# layout's own settings. No cell of a layout comes from these.
REV13_PREMIUM_BUILD ?= build/$(DESIGN_TOP)_premium_rev13
GRADE13_BUILD ?= build/$(DESIGN_TOP)_150mhz_rev13
REV13_RTL = $(addprefix $(REV13_SOURCE)/,$(RTL_FILES))
REV21_RTL = $(shell test -f $(REV21_SOURCE)/design.json && \
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REV21_SOURCE)/design.json)

$(eval $(call copy_synthesis,$(REV13_BUILD),$(REV13_SOURCE)))

# The grade's and the derivative's references are made by a second make with their settings, in which the flow's own
# rule writes the synthesis.
ifeq ($(filter $(GRADE13_BUILD)/reference $(REV21_BUILD)/reference,$(BUILD)),)
$(GRADE13_BUILD)/reference/1_synth.v: $(REV13_SOURCE)/design.json $(GRADE_SDC) FORCE
	$(GRADE_MAKE) BUILD=$(GRADE13_BUILD)/reference DESIGN_JSON=$(REV13_SOURCE)/design.json synth

$(REV21_BUILD)/reference/1_synth.v: $(REV21_SOURCE)/design.json $(DERIVATIVE_SDC) FORCE
	$(DERIVATIVE_MAKE) BUILD=$(REV21_BUILD)/reference DESIGN_JSON=$(REV21_SOURCE)/design.json synth
endif

# CHANGES
# Base and premium 1.3 start from their 1.2 layouts, the grade and the derivative from their own routed layouts.
$(eval $(call metal_change,$(REV13_BUILD),$(REV12_BUILD)/final,eco/rev13/mend.v,eco/rev13/bindings.txt,\
  $(REV12_BUILD)/chains.txt,rev13_))
$(eval $(call metal_change,$(REV13_PREMIUM_BUILD),$(REV12_PREMIUM_BUILD)/final,eco/rev13/mend.v,\
  eco/rev13/bindings.txt,$(REV12_PREMIUM_BUILD)/chains.txt,rev13_))
$(eval $(call metal_change,$(GRADE13_BUILD),$(GRADE_BUILD)/final,eco/rev13/mend.v,eco/rev13/bindings.txt,\
  $(GRADE_BUILD)/6_stitch.log,rev13_))
$(eval $(call metal_change,$(REV21_BUILD),$(DERIVATIVE_BUILD)/final,eco/rev21/mend.v,eco/rev21/bindings.txt,\
  $(DERIVATIVE_BUILD)/6_stitch.log,rev21_))
$(REV21_BUILD)/%: SRAM_MACROS = $(DERIVATIVE_MACROS)

# A layout changed twice lists the spares of both changes for the floorplan check. A revision pair that both
# changes swapped is back as it was built, so its two lines are dropped.
MAPPING_JOIN = awk '/^revision / { count[$$2]++; line[$$2] = $$0; next } { print } \
  END { for (pair in count) if (count[pair] % 2) print line[pair] }'

$(REV13_BUILD)/mapping_all.txt: $(REV12_BUILD)/mapping.txt $(REV13_BUILD)/mapping.txt
	$(MAPPING_JOIN) $^ > $@

$(REV13_PREMIUM_BUILD)/mapping_all.txt: $(REV12_PREMIUM_BUILD)/mapping.txt $(REV13_PREMIUM_BUILD)/mapping.txt
	$(MAPPING_JOIN) $^ > $@

$(GRADE13_BUILD)/mapping_all.txt $(REV21_BUILD)/mapping_all.txt: %/mapping_all.txt: %/mapping.txt
	cp $< $@

# The grade's and the derivative's routed layouts are made by their own makes, so those run first.
.PHONY: rev13 rev13-premium grade13 rev21
rev13: $(REV13_BUILD)/final.gds $(REV13_BUILD)/1_synth.v
rev13-premium: $(REV13_PREMIUM_BUILD)/final.gds $(REV13_BUILD)/1_synth.v

grade13:
	$(MAKE) --no-print-directory grade
	$(MAKE) --no-print-directory $(GRADE13_BUILD)/final.gds $(GRADE13_BUILD)/reference/1_synth.v

rev21:
	$(MAKE) --no-print-directory derivative
	$(MAKE) --no-print-directory $(REV21_BUILD)/final.gds $(REV21_BUILD)/reference/1_synth.v

# EQUIVALENCE
$(eval $(call metal_change_equivalence,$(REV13_BUILD),$(REV13_BUILD)))
$(eval $(call metal_change_equivalence,$(REV13_PREMIUM_BUILD),$(REV13_BUILD)))
$(eval $(call metal_change_equivalence,$(GRADE13_BUILD),$(GRADE13_BUILD)/reference,$(REV13_SOURCE)/))
ifneq ($(REV21_RTL),)
$(eval $(call metal_change_equivalence,$(REV21_BUILD),$(REV21_BUILD)/reference,,$(REV21_RTL)))
endif

# The changed layouts are built first, by a make of their own, so that the derivative's rule exists in the second.
.PHONY: mend-equivalence
mend-equivalence:
	$(MAKE) --no-print-directory rev13 rev13-premium grade13 rev21
	$(MAKE) --no-print-directory $(REV13_BUILD)/equivalence.pass $(REV13_PREMIUM_BUILD)/equivalence.pass \
	  $(GRADE13_BUILD)/equivalence.pass $(REV21_BUILD)/equivalence.pass

# SIGN-OFF
# Each changed layout has a whole run of its own configuration, then the project's own checks on its layout and
# netlist: the floorplan check with the spares of every change made to it and its chain list, scan shift over that
# list, reset on the mended RTL and on the changed netlist, and the clock tree at the layout's own period. Then its
# hand-off views and scan_en paths, on the extraction of a partial run of its configuration.
# $(1) the name, $(2) the build folder, $(3) the configuration, $(4) the mended RTL, $(5) the settings of the checks,
# $(6) the target that builds the layout that the change starts from. For the grade and the derivative it is their
# change's own target, which also writes the mended copy and its reference: the derivative's equivalence rule exists
# only in a make that starts with that copy in place (its file list is read from the copy).
MEND_OWN_CHECKS = check-scan check-reset check-clocks

define mend_signoff
.PHONY: signoff-$(1) check-$(1) views-$(1) timing-scan-enable-$(1)
signoff-$(1):
	$$(MAKE) --no-print-directory $(6)
	$$(MAKE) --no-print-directory $(2)/final.gds $(2)/equivalence.pass
	status=0; \
	signoff run signoff/$(3).toml -j $$(THREADS) $$(SIGNOFF_ARGS) || status=1; \
	$$(MAKE) --no-print-directory check-$(1) || status=1; \
	exit $$$$status

check-$(1): $(2)/mapping_all.txt
	status=0; \
	SPARE_MAPPING=$(2)/mapping_all.txt CHAIN_LIST=$(2)/chains.txt $$(MAKE) --no-print-directory check-floorplan \
	  PLACED_DEF=$(2)/final.def $(5) || status=1; \
	for check in $$(MEND_OWN_CHECKS); do \
	  $$(MAKE) --no-print-directory $$$$check SCAN_NETLIST=$(2)/final.v STITCH_LOG=$(2)/chains.txt \
	    CLOCK_DB=$(2)/final.odb CHECK_DIR=build/checks/$(1) RESET_RTL="$(4)" $(5) || status=1; \
	done; \
	exit $$$$status

views-$(1): $(2)/views_run/check.txt
timing-scan-enable-$(1): $(2)/views_run/scan_enable.txt
$(2)/%: VIEW_SIGNOFF = signoff/$(3).toml
endef

$(eval $(call mend_signoff,rev13,$(REV13_BUILD),$(DESIGN_TOP)_rev13,$(REV13_RTL),,rev12))
$(eval $(call mend_signoff,premium-rev13,$(REV13_PREMIUM_BUILD),$(DESIGN_TOP)_premium_rev13,$(REV13_RTL),\
  CORE_PERIOD=$(ECO_PERIOD),rev12-premium))
$(eval $(call mend_signoff,150mhz-rev13,$(GRADE13_BUILD),$(DESIGN_TOP)_150mhz_rev13,$(REV13_RTL),\
  SDC_FILE=$(GRADE_SDC),grade13))
$(eval $(call mend_signoff,4k-rev21,$(REV21_BUILD),$(DESIGN_TOP)_4k_rev21,$(REV21_RTL),\
  SDC_FILE=$(DERIVATIVE_SDC) SRAM_MACROS="$(DERIVATIVE_MACROS)" MACRO_ROLES='$(DERIVATIVE_MACRO_ROLES)',rev21))

$(REV13_PREMIUM_BUILD)/%: VIEW_PERIOD = $(ECO_PERIOD)
$(GRADE13_BUILD)/%: VIEW_PERIOD = $(GRADE_PERIOD)
$(GRADE13_BUILD)/%: VIEW_FUNC_SDC = $(GRADE_SDC)
$(REV21_BUILD)/%: VIEW_PERIOD = $(DERIVATIVE_PERIOD)
$(REV21_BUILD)/%: VIEW_FUNC_SDC = $(DERIVATIVE_SDC)

$(GRADE13_BUILD)/views_run/func_undriven.sdc: $(GRADE_SDC)
	mkdir -p $(@D)
	grep -v 'set_driving_cell' $< > $@

$(REV21_BUILD)/views_run/func_undriven.sdc: $(DERIVATIVE_SDC)
	mkdir -p $(@D)
	grep -v 'set_driving_cell' $< > $@

# CLOCK CROSSINGS
# The worst setup and hold path each way between clk and axi_aclk, at the slow and fast corners, on the extraction
# and constraints of the layout's whole sign-off run. They give the layout's alignment budget for the two clock
# pins (doc/integration.rst, "Clocks").
.PHONY: crossing-paths
crossing-paths: $(foreach build,$(REV13_BUILD) $(REV13_PREMIUM_BUILD) $(GRADE13_BUILD) $(REV21_BUILD),\
  $(build)/crossing_paths.txt)

$(REV13_BUILD)/%: CROSSING_SIGNOFF = build/signoff/$(DESIGN_TOP)_rev13
$(REV13_PREMIUM_BUILD)/%: CROSSING_SIGNOFF = build/signoff/$(DESIGN_TOP)_premium_rev13
$(GRADE13_BUILD)/%: CROSSING_SIGNOFF = build/signoff/$(DESIGN_TOP)_150mhz_rev13
$(REV21_BUILD)/%: CROSSING_SIGNOFF = build/signoff/$(DESIGN_TOP)_4k_rev21

define crossing_corner
	test -s $(CROSSING_SIGNOFF)/parasitics/$(1).spef
	test -s $(CROSSING_SIGNOFF)/timing/func/$(1)/effective.sdc
	CROSSING_CORNER=$(1) CORNER_LIBS="$(CHANGE_LIBS_$(1))" CROSSING_SPEF=$(CROSSING_SIGNOFF)/parasitics/$(1).spef \
	  SDC_FILE=$(CROSSING_SIGNOFF)/timing/func/$(1)/effective.sdc SIGNOFF_MODE=func INPUT_DB=$(2)/final.odb \
	  $(LAYOUT) flow/crossing_paths.tcl > $(2)/crossing_paths_$(1).log 2>&1 \
	  || { tail -5 $(2)/crossing_paths_$(1).log; exit 1; }
endef

%/crossing_paths.txt: %/final.odb flow/crossing_paths.tcl FORCE
	$(call crossing_corner,slow_1p08V_125C,$*)
	$(call crossing_corner,fast_1p32V_m40C,$*)
	grep -h '^crossing' $*/crossing_paths_slow_1p08V_125C.log $*/crossing_paths_fast_1p32V_m40C.log | tee $@
	test $$(grep -c '^crossing' $@) -eq 8

# MUTANTS OF THE MENDS
# Sign-off draws its mutants over the whole RTL, so the lines of metal revision 1.3 are also mutated one by one.
.PHONY: mend-mutants
mend-mutants:
	CASES=tests/cases/mend_mutants.txt SOURCE=$(REV13_SOURCE) SOURCE_TARGET=rev13-source WORK=build/mend_mutants \
	  tests/rev12_mutants.sh
