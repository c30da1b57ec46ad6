DESIGN_TOP = mbaff_context
DESIGN_JSON ?= design.json
BUILD ?= build/$(DESIGN_TOP)
SDC_FILE ?= constraints/func.sdc
PICTURE ?= doc/images/placement.png
LAYOUT_PICTURE ?= doc/images/layout.png
SPARES_PICTURE ?= doc/images/spares.png
FLOW_HOME ?= /opt/orfs/flow

include flow/config.mk
include tools/flow.mk
PLACED_DEF = $(BUILD)/7_place.def
include checks/floorplan.mk
include checks/checks.mk
include checks/ci.mk
include flow/views.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
export DESIGN_TOP SDC_FILE
export RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

.PHONY: synth floorplan place picture spares-picture timing-placed equivalence ci-flow FORCE
.PHONY: cts groute route final gds timing-cts timing-routed layout-picture signoff
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/7_place.odb
timing-placed: $(BUILD)/timing_placed.txt
picture: $(PICTURE)
spares-picture: $(SPARES_PICTURE)
equivalence: $(BUILD)/equivalence.pass
cts: $(BUILD)/8_cts.odb
groute: $(BUILD)/9_groute.odb
route: $(BUILD)/10_route.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
timing-cts: $(BUILD)/timing_cts.txt
timing-routed: $(BUILD)/timing_routed.txt
layout-picture: $(LAYOUT_PICTURE)

# CONTENT STAMPS
# A stage reruns when the hash of its inputs and settings changes, whatever the file dates say.
settings = $(foreach v,$(foreach s,$(1),$(shell sed -n '/^# $(s)$$/,/^# [A-Z]*$$/s/^export \([A-Z0-9_]*\) .*/\1/p' flow/config.mk)),$(v)=$($(v)))

define stamp
$(BUILD)/$(1).key: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) flow/rc.tcl; echo '$(SYNTHESIZE) $(LAYOUT) $(call settings,PLATFORM) $(call settings,$(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,1_synth,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,SYNTHESIS))
$(eval $(call stamp,2_floorplan,$(BUILD)/1_synth.v $(SDC_FILE) flow/open.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  $(PIN_PLACEMENT_DEF),SYNTHESIS FLOORPLAN SCAN))
$(eval $(call stamp,3_power,$(BUILD)/2_floorplan.odb $(SDC_FILE) flow/open.tcl flow/power.tcl,FLOORPLAN POWER))
$(eval $(call stamp,4_scan,$(BUILD)/3_power.odb $(SDC_FILE) flow/open.tcl flow/scan.tcl,SCAN))
$(eval $(call stamp,5_global,$(BUILD)/4_scan.odb $(SDC_FILE) flow/open.tcl flow/global_place.tcl flow/spares.tcl,SYNTHESIS FLOORPLAN SCAN SPARES PLACEMENT))
$(eval $(call stamp,6_stitch,$(BUILD)/5_global.odb $(SDC_FILE) flow/open.tcl flow/stitch.tcl,SYNTHESIS SCAN))
$(eval $(call stamp,7_place,$(BUILD)/6_stitch.odb $(SDC_FILE) flow/open.tcl flow/detail_place.tcl,SYNTHESIS PLACEMENT REPAIR))
$(eval $(call stamp,timing_placed,$(BUILD)/7_place.odb $(SDC_FILE) flow/open.tcl flow/timing.tcl,SCAN TIMING))
$(eval $(call stamp,equivalence,$(BUILD)/7_place.odb $(BUILD)/1_synth.v tools/equivalence.tcl tools/equivalence_job.sh tools/flow.mk,SCAN))
$(eval $(call stamp,picture,$(BUILD)/7_place.odb flow/picture.tcl,PICTURE))
$(eval $(call stamp,spares_picture,$(BUILD)/7_place.odb flow/picture.tcl,PICTURE))
$(eval $(call stamp,8_cts,$(BUILD)/7_place.odb $(SDC_FILE) flow/open_corners.tcl flow/cts.tcl,SYNTHESIS FLOORPLAN SCAN CTS REPAIR))
$(eval $(call stamp,9_groute,$(BUILD)/8_cts.odb $(SDC_FILE) flow/open_corners.tcl flow/global_route.tcl,SYNTHESIS CTS ROUTING REPAIR))
$(eval $(call stamp,10_route,$(BUILD)/9_groute.odb $(SDC_FILE) flow/open_corners.tcl flow/detail_route.tcl \
  flow/extraction_opens.tcl flow/reroute_opens.tcl,ROUTING))
$(eval $(call stamp,final,$(BUILD)/10_route.odb $(SDC_FILE) flow/open_corners.tcl flow/final.tcl,FINISH))
$(eval $(call stamp,final_gds,$(BUILD)/final.def flow/gds.py,GDS))
$(eval $(call stamp,timing_cts,$(BUILD)/8_cts.odb $(SDC_FILE) flow/open_corners.tcl flow/timing_tree.tcl,SCAN TIMING))
$(eval $(call stamp,timing_routed,$(BUILD)/final.odb $(SDC_FILE) flow/open_corners.tcl flow/timing_tree.tcl,SCAN FINISH TIMING))
$(eval $(call stamp,layout_picture,$(BUILD)/final.def flow/picture.tcl,PICTURE))

# SYNTHESIS
# The RTL is copied first, so that the equivalence reference is read from the same text as the netlist.
$(BUILD)/1_synth.v: $(BUILD)/1_synth.key
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth/rtl
	cp --parents $(RTL_FILES) $(BUILD)/synth/rtl
	SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(addprefix $(BUILD)/synth/rtl/,$(RTL_FILES))" $(SYNTHESIZE) 2>&1 | tee $(BUILD)/1_synth.log
	cp $(BUILD)/synth/synth.v $@

# FLOORPLAN
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.key
	NETLIST=$(BUILD)/1_synth.v OUTPUT_DB=$@ $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

# POWER GRID
$(BUILD)/3_power.odb: $(BUILD)/3_power.key
	INPUT_DB=$(BUILD)/2_floorplan.odb OUTPUT_DB=$@ $(LAYOUT) flow/power.tcl 2>&1 | tee $(BUILD)/3_power.log

# SCAN
$(BUILD)/4_scan.odb: $(BUILD)/4_scan.key
	INPUT_DB=$(BUILD)/3_power.odb OUTPUT_DB=$@ $(LAYOUT) flow/scan.tcl 2>&1 | tee $(BUILD)/4_scan.log

# GLOBAL PLACEMENT
$(BUILD)/5_global.odb: $(BUILD)/5_global.key
	INPUT_DB=$(BUILD)/4_scan.odb OUTPUT_DB=$@ $(LAYOUT) flow/global_place.tcl 2>&1 | tee $(BUILD)/5_global.log

# STITCH
$(BUILD)/6_stitch.odb: $(BUILD)/6_stitch.key
	INPUT_DB=$(BUILD)/5_global.odb OUTPUT_DB=$@ $(LAYOUT) flow/stitch.tcl 2>&1 | tee $(BUILD)/6_stitch.log

# DETAILED PLACEMENT
$(BUILD)/7_place.odb: $(BUILD)/7_place.key
	INPUT_DB=$(BUILD)/6_stitch.odb OUTPUT_DB=$@ $(LAYOUT) flow/detail_place.tcl 2>&1 | tee $(BUILD)/7_place.log

# TIMING
$(BUILD)/timing_placed.txt: $(BUILD)/timing_placed.key
	for period in $(TIMING_PERIODS); do \
	  CORE_PERIOD=$$period INPUT_DB=$(BUILD)/7_place.odb $(LAYOUT) flow/timing.tcl > $(BUILD)/timing_placed_$$period.txt 2>&1; \
	done
	grep -h -A5 '^period' $(foreach p,$(TIMING_PERIODS),$(BUILD)/timing_placed_$(p).txt) > $@

# PICTURE
$(PICTURE): $(BUILD)/picture.key
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(BUILD)/7_place.def OUTPUT_IMAGE=$(abspath $@) \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(BUILD)/picture.log

# The spare clusters alone, with the macros and rows.
$(SPARES_PICTURE): $(BUILD)/spares_picture.key
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(BUILD)/7_place.def OUTPUT_IMAGE=$(abspath $@) HIGHLIGHT='spare_*' \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(BUILD)/spares_picture.log

# CLOCK TREE
$(BUILD)/8_cts.odb: $(BUILD)/8_cts.key
	INPUT_DB=$(BUILD)/7_place.odb OUTPUT_DB=$@ $(LAYOUT) flow/cts.tcl 2>&1 | tee $(BUILD)/8_cts.log

# GLOBAL ROUTE
$(BUILD)/9_groute.odb: $(BUILD)/9_groute.key
	INPUT_DB=$(BUILD)/8_cts.odb OUTPUT_DB=$@ $(LAYOUT) flow/global_route.tcl 2>&1 | tee $(BUILD)/9_groute.log

# DETAILED ROUTE
# Nets that sign-off's extractor would find in pieces are routed again, up to three times.
$(BUILD)/10_route.odb: $(BUILD)/10_route.key
	INPUT_DB=$(BUILD)/9_groute.odb OUTPUT_DB=$@ $(LAYOUT) flow/detail_route.tcl 2>&1 | tee $(BUILD)/10_route.log
	for pass in 1 2 3 4; do \
	  INPUT_DEF=$(BUILD)/10_route.def OPENS=$(BUILD)/10_route_opens.txt SPEF=$(BUILD)/10_route_opens.spef \
	    openroad -no_splash -no_init -exit flow/extraction_opens.tcl 2>&1 | tee -a $(BUILD)/10_route.log; \
	  if [ ! -s $(BUILD)/10_route_opens.txt ]; then exit 0; fi; \
	  if [ $$pass -eq 4 ]; then echo "nets still in pieces after three reroutes"; exit 1; fi; \
	  INPUT_DB=$@ OUTPUT_DB=$@ OPENS=$(BUILD)/10_route_opens.txt \
	    $(LAYOUT) flow/reroute_opens.tcl 2>&1 | tee -a $(BUILD)/10_route.log; \
	done

# FILL AND CHECKS
$(BUILD)/final.odb $(BUILD)/final.def &: $(BUILD)/final.key
	INPUT_DB=$(BUILD)/10_route.odb OUTPUT_DB=$(BUILD)/final.odb $(LAYOUT) flow/final.tcl 2>&1 | tee $(BUILD)/final.log

# GDS
$(BUILD)/final.gds: $(BUILD)/final_gds.key
	DESIGN_TOP=$(DESIGN_TOP) INPUT_DEF=$(BUILD)/final.def OUTPUT_GDS=$@ TECH_COPY=$(BUILD)/sg13g2.lyt \
	  LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)" klayout -zz -r flow/gds.py 2>&1 | tee $(BUILD)/final_gds.log

# TIMING AFTER THE TREE AND AFTER ROUTING
# Both are read as sign-off reads the functional mode, with scan_en held at 0.
$(BUILD)/timing_cts.txt: $(BUILD)/timing_cts.key
	for period in $(TIMING_PERIODS); do \
	  SIGNOFF_MODE=func CORE_PERIOD=$$period INPUT_DB=$(BUILD)/8_cts.odb $(LAYOUT) flow/timing_tree.tcl \
	    > $(BUILD)/timing_cts_$$period.txt 2>&1; \
	done
	grep -h -A7 '^period' $(foreach p,$(TIMING_PERIODS),$(BUILD)/timing_cts_$(p).txt) > $@

$(BUILD)/timing_routed.txt: $(BUILD)/timing_routed.key
	for period in $(TIMING_PERIODS); do \
	  SIGNOFF_MODE=func CORE_PERIOD=$$period INPUT_DB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef \
	    $(LAYOUT) flow/timing_tree.tcl > $(BUILD)/timing_routed_$$period.txt 2>&1; \
	done
	grep -h -A7 '^period' $(foreach p,$(TIMING_PERIODS),$(BUILD)/timing_routed_$(p).txt) > $@

# LAYOUT PICTURE
$(LAYOUT_PICTURE): $(BUILD)/layout_picture.key
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(BUILD)/final.def OUTPUT_IMAGE=$(abspath $@) \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(BUILD)/layout_picture.log

# SIGN-OFF
# One whole run from the built layout. It takes tens of minutes, and only one may run on the machine at a time.
# The project's own checks run after it, whatever its verdict, and any failure fails the target. Both revisions are
# signed off in turn, each followed by its hand-off views and the report of its scan_en paths, which take the
# parasitics of its run. The metal revision 1.2 of each follows, signed off in the same way, then the 150 MHz
# grade, which takes the base's pins, and the 4K derivative. Last come the layouts with the mends of metal
# revisions 1.3 and 2.1 (flow/mend.mk) and their clock crossings.
OWN_CHECKS = check-floorplan check-scan check-reset check-clocks

.PHONY: signoff-base
signoff: $(BUILD)/final.gds $(LAYOUT_PICTURE) $(BUILD)/timing_routed.txt
	status=0; \
	for step in signoff-base views timing-scan-enable signoff-premium views-premium timing-scan-enable-premium \
	    signoff-rev12 views-rev12 timing-scan-enable-rev12 \
	    signoff-premium-rev12 views-premium-rev12 timing-scan-enable-premium-rev12 \
	    signoff-150mhz views-150mhz timing-scan-enable-150mhz signoff-4k views-4k timing-scan-enable-4k \
	    signoff-rev13 views-rev13 timing-scan-enable-rev13 \
	    signoff-premium-rev13 views-premium-rev13 timing-scan-enable-premium-rev13 \
	    signoff-150mhz-rev13 views-150mhz-rev13 timing-scan-enable-150mhz-rev13 \
	    signoff-4k-rev21 views-4k-rev21 timing-scan-enable-4k-rev21 crossing-paths; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

signoff-base: $(BUILD)/final.gds
	status=0; \
	signoff run signoff/$(DESIGN_TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# CI
ci-flow: $(BUILD)/7_place.odb $(BUILD)/equivalence.pass
	! grep -H -E '$(UNMATCHED_CONSTRAINT)' $(BUILD)/*.log

include flow/eco.mk
include flow/spare_trial.mk
include flow/metal_change.mk
include flow/spares_picture.mk
include flow/grade.mk
include flow/derivative.mk
include flow/mend.mk

# METAL REVISION 1.2 SIGN-OFF
# Each changed revision has a whole run of its own configuration, then the project's own checks on its layout and
# netlist: the floorplan check with the change's spare mapping, scan shift over the change's chain list, reset on the
# patched RTL and on the changed netlist, and the clock tree. The premium's clocks are read at its own period.
REV12_CHECK_DIR ?= build/checks/rev12
REV12_PREMIUM_CHECK_DIR ?= build/checks/premium_rev12
REV12_OWN_CHECKS = check-scan check-reset check-clocks

.PHONY: signoff-rev12 signoff-premium-rev12 check-rev12 check-premium-rev12

signoff-rev12: rev12 $(REV12_BUILD)/equivalence.pass
	status=0; \
	signoff run signoff/$(DESIGN_TOP)_rev12.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-rev12 || status=1; \
	exit $$status

signoff-premium-rev12: rev12-premium $(REV12_PREMIUM_BUILD)/equivalence.pass
	status=0; \
	signoff run signoff/$(DESIGN_TOP)_premium_rev12.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-premium-rev12 || status=1; \
	exit $$status

check-rev12:
	status=0; \
	$(MAKE) --no-print-directory check-floorplan-rev12 || status=1; \
	for check in $(REV12_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(REV12_BUILD)/final.v STITCH_LOG=$(REV12_BUILD)/chains.txt \
	    CLOCK_DB=$(REV12_BUILD)/final.odb CHECK_DIR=$(REV12_CHECK_DIR) RESET_RTL="$(REV12_RTL)" || status=1; \
	done; \
	exit $$status

check-premium-rev12:
	status=0; \
	$(MAKE) --no-print-directory check-floorplan-premium-rev12 || status=1; \
	for check in $(REV12_OWN_CHECKS); do \
	  CORE_PERIOD=$(ECO_PERIOD) $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(REV12_PREMIUM_BUILD)/final.v \
	    STITCH_LOG=$(REV12_PREMIUM_BUILD)/chains.txt CLOCK_DB=$(REV12_PREMIUM_BUILD)/final.odb \
	    CHECK_DIR=$(REV12_PREMIUM_CHECK_DIR) RESET_RTL="$(REV12_RTL)" || status=1; \
	done; \
	exit $$status
