# HAND-OFF VIEWS
# Each revision writes its views from its own routed layout into build/NAME/views, with the session logs and the
# check in build/NAME/views_run. The premium revision and its metal revision 1.2 are timed at their own period.
ECO_BUILD ?= build/$(DESIGN_TOP)_premium
REV12_BUILD ?= build/$(DESIGN_TOP)_rev12
REV12_PREMIUM_BUILD ?= build/$(DESIGN_TOP)_premium_rev12
VIEW_CORNERS = slow typ fast
VIEW_FILES = $(DESIGN_TOP).gds $(DESIGN_TOP).lef $(DESIGN_TOP).v $(DESIGN_TOP)_func.sdc $(DESIGN_TOP)_shift.sdc \
             $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(corner).lib $(DESIGN_TOP)_$(corner).spef)
VIEW_PERIOD = 7.8
VIEW_FUNC_SDC = constraints/func.sdc
$(ECO_BUILD)/%: VIEW_PERIOD = 7.5
$(REV12_PREMIUM_BUILD)/%: VIEW_PERIOD = 7.5

# SIGN-OFF PARASITICS
# The models are timed on sign-off's own extraction of the revision's layout. A partial run of the revision's
# configuration writes it at every corner that sign-off extracts, so the views need no earlier sign-off run.
VIEW_SIGNOFF = signoff/$(DESIGN_TOP).toml
$(ECO_BUILD)/%: VIEW_SIGNOFF = signoff/$(DESIGN_TOP)_premium.toml -D layout=$(ECO_BUILD)/final
$(REV12_BUILD)/%: VIEW_SIGNOFF = signoff/$(DESIGN_TOP)_rev12.toml
$(REV12_PREMIUM_BUILD)/%: VIEW_SIGNOFF = signoff/$(DESIGN_TOP)_premium_rev12.toml
VIEW_SPEF_slow = slow_1p08V_125C.spef
VIEW_SPEF_typ = typ_1p20V_25C.spef
VIEW_SPEF_fast = fast_1p32V_m40C.spef
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),views_run/signoff/parasitics/$(VIEW_SPEF_$(corner)))

VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach m,$(SRAM_MACROS),$(call view,lib/$(m)_typ_1p20V_25C.lib))
VIEW_LIBS_fast = $(FAST_LIBS)

.PHONY: views views-premium views-rev12 views-premium-rev12 views-selftest
.NOTINTERMEDIATE: $(addprefix %/views/,$(VIEW_FILES)) $(addprefix %/,$(VIEW_SPEFS)) %/views_run/func_undriven.sdc

views: $(BUILD)/views_run/check.txt
views-premium: $(ECO_BUILD)/views_run/check.txt
views-rev12: $(REV12_BUILD)/views_run/check.txt
views-premium-rev12: $(REV12_PREMIUM_BUILD)/views_run/check.txt

# CONSTRAINTS FOR THE TIMING MODELS
# A model writer can count the clock port's driving cell into every arc, so the models are written from a copy of
# the functional constraints without set_driving_cell. The top level gives its own drivers.
%/views_run/func_undriven.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v 'set_driving_cell' $< > $@

# SIGN-OFF PARASITICS, ONE PARTIAL RUN
$(addprefix %/,$(VIEW_SPEFS)): %/final.def
	mkdir -p $*/views_run
	signoff run $(VIEW_SIGNOFF) --only parasitics -j $(THREADS) --out $*/views_run/signoff \
	  | tee $*/views_run/signoff.log
	for spef in $(addprefix $*/,$(VIEW_SPEFS)); do test -s $$spef; done

# TIMING MODEL AND PARASITICS, ONE SESSION A CORNER
define corner_views
%/views/$(DESIGN_TOP)_$(1).lib %/views/$(DESIGN_TOP)_$(1).spef: \
  %/final.odb %/views_run/signoff/parasitics/$(VIEW_SPEF_$(1)) %/views_run/func_undriven.sdc flow/views.tcl
	mkdir -p $$*/views
	VIEW_CORNER=$(1) CORNER_LIBS="$$(VIEW_LIBS_$(1))" VIEW_SDC=$$*/views_run/func_undriven.sdc VIEW_DIR=$$*/views \
	  VIEW_SPEF=$$*/views_run/signoff/parasitics/$(VIEW_SPEF_$(1)) \
	  SIGNOFF_MODE=func CORE_PERIOD=$$(VIEW_PERIOD) INPUT_DB=$$*/final.odb \
	  $$(LAYOUT) flow/views.tcl 2>&1 | tee $$*/views_run/$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))

# ABSTRACT, NETLIST AND CONSTRAINTS
%/views/$(DESIGN_TOP).lef %/views/$(DESIGN_TOP).v %/views/$(DESIGN_TOP)_func.sdc %/views/$(DESIGN_TOP)_shift.sdc: \
  %/final.odb %/views/$(DESIGN_TOP)_slow.spef constraints/func.sdc constraints/shift.sdc flow/views.tcl
	CORNER_LIBS="$(SLOW_LIBS)" SPEF=$*/views/$(DESIGN_TOP)_slow.spef VIEW_DIR=$*/views \
	  FUNC_SDC=$(VIEW_FUNC_SDC) SHIFT_SDC=constraints/shift.sdc SIGNOFF_MODE=func CORE_PERIOD=$(VIEW_PERIOD) \
	  INPUT_DB=$*/final.odb $(LAYOUT) flow/views.tcl 2>&1 | tee $*/views_run/abstract.log

# GDS
%/views/$(DESIGN_TOP).gds: %/final.gds
	mkdir -p $(@D)
	cp $< $@

# CHECK
%/views_run/check.txt: $(addprefix %/views/,$(VIEW_FILES)) %/final.def checks/views_check.py
	python3 checks/views_check.py $*/views $*/final.def $(VIEW_PERIOD) | tee $@

# SCAN ENABLE
# The worst paths from scan_en at the shift clock, setup and hold at the slow and fast corners, on the same extraction.
.PHONY: timing-scan-enable timing-scan-enable-premium timing-scan-enable-rev12 timing-scan-enable-premium-rev12
timing-scan-enable: $(BUILD)/views_run/scan_enable.txt
timing-scan-enable-premium: $(ECO_BUILD)/views_run/scan_enable.txt
timing-scan-enable-rev12: $(REV12_BUILD)/views_run/scan_enable.txt
timing-scan-enable-premium-rev12: $(REV12_PREMIUM_BUILD)/views_run/scan_enable.txt

define scan_enable_corner
SCAN_ENABLE_CORNER=$(1) CORNER_LIBS="$(VIEW_LIBS_$(1))" VIEW_SPEF=$(2)/views_run/signoff/parasitics/$(VIEW_SPEF_$(1)) \
  SHIFT_SDC=constraints/shift.sdc INPUT_DB=$(2)/final.odb $(LAYOUT) flow/scan_enable.tcl > $(2)/views_run/scan_enable_$(1).log 2>&1
endef

%/views_run/scan_enable.txt: %/final.odb $(addprefix %/,$(VIEW_SPEFS)) constraints/shift.sdc flow/scan_enable.tcl
	$(call scan_enable_corner,slow,$*)
	$(call scan_enable_corner,fast,$*)
	grep -h '^scan_en' $*/views_run/scan_enable_slow.log $*/views_run/scan_enable_fast.log | tee $@

# The check is run on faulty copies of a built set of views, and each copy must fail it.
VIEW_SELFTEST_SOURCE ?= $(BUILD)

views-selftest: $(VIEW_SELFTEST_SOURCE)/views_run/check.txt
	sh tests/cases/views_faults.sh $(VIEW_SELFTEST_SOURCE) $(CHECK_DIR)/views_selftest
