# 4K DERIVATIVE
# 256 pair columns in eight line stores of 512 words, with metal revision 1.2's function, at 6.666 ns on an outline
# of its own. Its RTL, model and bench are patches in eco/4k, applied to a copy after those of metal revision 1.2,
# and it is laid out by the base's stages and scripts in a build folder of its own. Its settings are the DERIVATIVE_
# variables below, given to a second make on its command line, so that the released layouts' stamps are untouched.
DERIVATIVE_BUILD ?= build/$(DESIGN_TOP)_4k
DERIVATIVE_SOURCE = $(DERIVATIVE_BUILD)/source
DERIVATIVE_PATCHES = eco/rev12/rtl.patch eco/rev12/bench.patch eco/4k/rtl.patch eco/4k/bench.patch eco/4k/design.patch
DERIVATIVE_PERIOD = 6.666
DERIVATIVE_SDC = $(DERIVATIVE_BUILD)/func.sdc
DERIVATIVE_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

# The 512-word macros read 1.2 ns slower, which the macros' clock lead pays for ("Specification", section
# "4K derivative"). Aimed at 1.0 ns, the gated capture flops came out only 0.86 ns after the macro clock of u_mv2,
# whose read kept +0.05 ns after routing, so the aim is 0.2 ns higher. The writes kept +1.45 ns or more.
DERIVATIVE_SRAM_ADVANCE = 1.2
# On the larger die the upper tree lies over 900 um from the corner macros, and the first layout found no tap 1.0 ns
# ahead for four of them: u_mv2 got 0.38 ns and missed its read by 0.45 ns. The buffer at each macro restores the
# edge after a longer tap wire.
DERIVATIVE_TAP_REACH = 1500
# With the aim at 1.2 ns, the eight taps that the rough guess of wire delay ranked first held none early enough for
# four macros, which came out 0.68 to 0.80 ns ahead. Each trial is timed, so more trials find the tap nearest the aim.
DERIVATIVE_TAP_TRIALS = 24
# The placer ended with the busiest hundredth of its routing estimate at 1.04 to 1.05 of its target, and global
# routing then ran 1 track over in the gather logic west of the keep-out, on a gcell column that a TopMetal1 strap's
# via stacks narrow. The placer swells cells there until that estimate is under 0.95.
DERIVATIVE_ROUTABILITY_TARGET = 0.95
# The capture pocket's nets turn north round the band's east end, and Metal2 ran over at the band's north-east corner
# in global routing: by 3 tracks with the base's 55 um channel and by 1 track with 80 um, as the channel keeps the
# cells' own pin wiring away from the corner. The channel is widened once more.
DERIVATIVE_BAND_EAST_CHANNEL = 110
# Repair keeps every signal edge under 0.67 ns, a tenth of the period, and every load under 0.15 pF, half the
# library's limits of 2.5 ns and 0.3 pF. Without margins the grade's worst path kept a 1.17 ns edge on a long gather
# wire, and the derivative's SRAM reads leave less room than the grade's.
DERIVATIVE_SLEW_MARGIN = 73
DERIVATIVE_CAP_MARGIN = 50
# The keep-out ring and the skew trim are the 150 MHz grade's, whose period the derivative shares.
DERIVATIVE_KEEPOUT_CHANNEL = 30
DERIVATIVE_SKEW_TRIM = 0.36
DERIVATIVE_SEED ?= 1
# The outline was derived from the derivative's first synthesis (26,504 cells) at a starting utilization of 52%, as
# the base's was, and is held since. With both settings empty the floorplan derives it again.
DERIVATIVE_OUTLINE_SITES = 4645
DERIVATIVE_OUTLINE_ROWS = 439
DERIVATIVE_SETTINGS = SRAM_MACROS="$(DERIVATIVE_MACROS)" SRAM_CLOCK_ADVANCE=$(DERIVATIVE_SRAM_ADVANCE) \
  SRAM_TAP_REACH=$(DERIVATIVE_TAP_REACH) SRAM_TAP_TRIALS=$(DERIVATIVE_TAP_TRIALS) \
  PLACE_ROUTABILITY_TARGET=$(DERIVATIVE_ROUTABILITY_TARGET) BAND_EAST_CHANNEL=$(DERIVATIVE_BAND_EAST_CHANNEL) \
  REPAIR_SLEW_MARGIN=$(DERIVATIVE_SLEW_MARGIN) REPAIR_CAP_MARGIN=$(DERIVATIVE_CAP_MARGIN) \
  KEEPOUT_CHANNEL=$(DERIVATIVE_KEEPOUT_CHANNEL) CTS_SKEW_TRIM=$(DERIVATIVE_SKEW_TRIM) PLACE_SEED=$(DERIVATIVE_SEED) \
  OUTLINE_SITES=$(DERIVATIVE_OUTLINE_SITES) OUTLINE_ROWS=$(DERIVATIVE_OUTLINE_ROWS)

# SOURCE
# The copy's design file names the copy's own files, so that sign-off reads the patched text.
.PHONY: derivative-source
derivative-source: $(DERIVATIVE_SOURCE)/design.json

$(DERIVATIVE_SOURCE)/design.json: design.json $(RTL_FILES) $(BENCH_FILES) $(DERIVATIVE_PATCHES)
	rm -rf $(DERIVATIVE_SOURCE)
	mkdir -p $(DERIVATIVE_SOURCE)
	cp --parents design.json $(RTL_FILES) $(BENCH_FILES) $(DERIVATIVE_SOURCE)
	for patch in $(DERIVATIVE_PATCHES); do patch -d $(DERIVATIVE_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	python3 -c 'import json, sys; \
	  path, prefix = sys.argv[1], sys.argv[2] + "/"; design = json.load(open(path)); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(path, "w"), indent=2)' $@ $(DERIVATIVE_SOURCE)

DERIVATIVE_RTL = $(shell test -f $(DERIVATIVE_SOURCE)/design.json && \
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DERIVATIVE_SOURCE)/design.json)

# CONSTRAINTS
# The flow reads the period, then the functional constraints, then the 150 MHz lines, as sign-off does.
$(DERIVATIVE_SDC): constraints/func.sdc constraints/func_150mhz.sdc flow/derivative.mk
	mkdir -p $(@D)
	{ echo '# Generated by flow/derivative.mk from constraints/func.sdc and constraints/func_150mhz.sdc.'; \
	  echo 'set ::CORE_PERIOD $(DERIVATIVE_PERIOD)'; cat constraints/func.sdc constraints/func_150mhz.sdc; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

DERIVATIVE_MAKE = $(MAKE) --no-print-directory BUILD=$(DERIVATIVE_BUILD) DESIGN_JSON=$(DERIVATIVE_SOURCE)/design.json \
  SDC_FILE=$(DERIVATIVE_SDC) TIMING_PERIODS=$(DERIVATIVE_PERIOD) \
  LAYOUT_PICTURE=doc/images/layout_4k.png PICTURE=doc/images/placement_4k.png \
  SPARES_PICTURE=doc/images/spares_4k.png $(DERIVATIVE_SETTINGS)

.PHONY: derivative
derivative: derivative-final derivative-gds derivative-timing-routed derivative-layout-picture

# Any stage of the derivative by its base name: derivative-place, derivative-route, derivative-timing-placed.
derivative-%: derivative-source $(DERIVATIVE_SDC) FORCE
	$(DERIVATIVE_MAKE) $*

# EQUIVALENCE
# The derivative's netlist is proved equal to its RTL as the grade's is, with the hints of its own synthesis. Its
# file list is read from the copy's design file, which exists once the derivative is built.
.PHONY: derivative-equivalence
derivative-equivalence: $(DERIVATIVE_BUILD)/equivalence.pass

ifneq ($(BUILD),$(DERIVATIVE_BUILD))
ifneq ($(DERIVATIVE_RTL),)
$(eval $(call metal_change_equivalence,$(DERIVATIVE_BUILD),$(DERIVATIVE_BUILD),,$(DERIVATIVE_RTL)))
else
$(DERIVATIVE_BUILD)/equivalence.pass:
	@echo "the derivative's copy $(DERIVATIVE_SOURCE) is not built: make derivative first"; exit 1
endif
endif

# SIGN-OFF
# A whole run of the derivative's configuration, then the project's own checks on its layout and netlist: the
# floorplan check with its own macro roles on the placed DEF, scan shift, reset on its RTL and on the netlist, and
# the clock tree at 6.666 ns.
DERIVATIVE_CHECK_DIR ?= build/checks/4k
DERIVATIVE_OWN_CHECKS = check-scan check-reset check-clocks
DERIVATIVE_MACRO_ROLES = flags16 RM_IHPSG13_1P_512x16_c2_bm_bist R0 \
  mv0 RM_IHPSG13_1P_512x64_c2_bm_bist R0 mv1 RM_IHPSG13_1P_512x64_c2_bm_bist R0 \
  mv2 RM_IHPSG13_1P_512x64_c2_bm_bist MX mv3 RM_IHPSG13_1P_512x64_c2_bm_bist MX \
  mvd48.*u_low RM_IHPSG13_1P_512x32_c2_bm_bist R0 mvd48.*u_high RM_IHPSG13_1P_512x16_c2_bm_bist R0 \
  mvd64 RM_IHPSG13_1P_512x64_c2_bm_bist MX intra64 RM_IHPSG13_1P_512x64_c2_bm_bist {R270 MXR90}

.PHONY: signoff-4k check-4k
signoff-4k:
	$(MAKE) --no-print-directory derivative
	$(MAKE) --no-print-directory derivative-equivalence
	status=0; \
	signoff run signoff/$(DESIGN_TOP)_4k.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-4k || status=1; \
	exit $$status

check-4k:
	status=0; \
	MACRO_ROLES='$(DERIVATIVE_MACRO_ROLES)' $(MAKE) --no-print-directory check-floorplan \
	  PLACED_DEF=$(DERIVATIVE_BUILD)/7_place.def SRAM_MACROS="$(DERIVATIVE_MACROS)" || status=1; \
	for check in $(DERIVATIVE_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(DERIVATIVE_BUILD)/final.v \
	    STITCH_LOG=$(DERIVATIVE_BUILD)/6_stitch.log CLOCK_DB=$(DERIVATIVE_BUILD)/final.odb SDC_FILE=$(DERIVATIVE_SDC) \
	    CHECK_DIR=$(DERIVATIVE_CHECK_DIR) RESET_RTL="$(DERIVATIVE_RTL)" SRAM_MACROS="$(DERIVATIVE_MACROS)" || status=1; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# As the grade's, timed at 6.666 ns on the extraction of a partial run of the derivative's configuration, with the
# 512-word macros' models.
.PHONY: views-4k timing-scan-enable-4k
views-4k: $(DERIVATIVE_BUILD)/views_run/check.txt
timing-scan-enable-4k: $(DERIVATIVE_BUILD)/views_run/scan_enable.txt

$(DERIVATIVE_BUILD)/%: VIEW_PERIOD = $(DERIVATIVE_PERIOD)
$(DERIVATIVE_BUILD)/%: VIEW_SIGNOFF = signoff/$(DESIGN_TOP)_4k.toml
$(DERIVATIVE_BUILD)/%: VIEW_FUNC_SDC = $(DERIVATIVE_SDC)
$(DERIVATIVE_BUILD)/%: SRAM_MACROS = $(DERIVATIVE_MACROS)

$(DERIVATIVE_BUILD)/views_run/func_undriven.sdc: $(DERIVATIVE_SDC)
	mkdir -p $(@D)
	grep -v 'set_driving_cell' $< > $@

# CI
# The derivative's design and bench checks on its copy, its configuration and its locked limits, and its long runs.
# Its layout is left to make signoff.
.PHONY: ci-4k
ci-4k: derivative-source
	signoff validate signoff/$(DESIGN_TOP)_4k.toml
	signoff run signoff/$(DESIGN_TOP)_4k.toml --only lock,design,bench
	$(MAKE) --no-print-directory derivative-bench-long

# SLEWS
# The slowest edge on each of the derivative's ten worst setup paths, on the flow's extraction of its routed layout.
.PHONY: derivative-path-slews
derivative-path-slews: SRAM_MACROS = $(DERIVATIVE_MACROS)
derivative-path-slews:
	SIGNOFF_MODE=func SPEF=$(DERIVATIVE_BUILD)/final.spef SDC_FILE=$(DERIVATIVE_SDC) INPUT_DB=$(DERIVATIVE_BUILD)/final.odb \
	  $(LAYOUT) flow/path_slews.tcl | grep -v '^\[\|^read\|generated-by'

# LONG RUNS
# The one picture of 256 by 128 pairs that takes pair addresses and the slice distance past 16,383 takes some
# 2.5 million cycles, and the picture on which every unit takes 64 cycles a macroblock some 130,000. Sign-off runs
# every run of the design file on two netlists from four starts, so these are kept out of that list and made here on
# the RTL, and by CI.
DERIVATIVE_BENCH = build/tb/4k

.PHONY: derivative-bench-long
derivative-bench-long: derivative-source
	BUILD=$(DERIVATIVE_BENCH) DESIGN=$(DERIVATIVE_SOURCE)/design.json tests/run_bench.sh +test=tall +test=paced
