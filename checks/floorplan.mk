PLACED_DEF ?= build/mbaff_context/7_place.def
FLOORPLAN_SELFTEST ?= build/floorplan_selftest
FLOORPLAN_LEFS = $(strip $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS))

.PHONY: check-floorplan check-floorplan-selftest

check-floorplan:
	$(if $(FLOORPLAN_LEFS),LEFS="$(FLOORPLAN_LEFS)") DEF=$(PLACED_DEF) openroad -exit -no_init checks/floorplan_check.tcl

check-floorplan-selftest:
	$(if $(FLOORPLAN_LEFS),LEFS="$(FLOORPLAN_LEFS)") sh checks/floorplan_selftest.sh $(PLACED_DEF) $(FLOORPLAN_SELFTEST)

# SPARE GATE ENABLE
# The timer's view of the spare clock gates, which their wiring rests on: a tied enable stops the clock, and one from
# a flop held in reset does not. The selftest ties the second enable too and expects the check to fail.
SPARE_GATE_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SPARE_GATE_SELFTEST = $(FLOORPLAN_SELFTEST)/spare_gate

.PHONY: check-spare-gate check-spare-gate-selftest

check-spare-gate:
	LIBERTY=$(SPARE_GATE_LIBERTY) sta -no_splash -exit tests/cases/spare_gate_enable.tcl

check-spare-gate-selftest:
	mkdir -p $(SPARE_GATE_SELFTEST)
	sed 's/\.GATE(enable)/.GATE(low)/' tests/cases/spare_gate_enable.v > $(SPARE_GATE_SELFTEST)/spare_gate_enable.v
	cp tests/cases/spare_gate_enable.tcl $(SPARE_GATE_SELFTEST)
	LIBERTY=$(SPARE_GATE_LIBERTY) sta -no_splash -exit $(SPARE_GATE_SELFTEST)/spare_gate_enable.tcl \
	  > $(SPARE_GATE_SELFTEST)/check.log 2>&1 || test $$? -eq 1
	grep 'FAIL u_held_flop is not clocked' $(SPARE_GATE_SELFTEST)/check.log

# METAL REVISION 1.2
# The changed revisions are routed layouts, checked with their own spare mapping and chain list. The selftest plants
# its faults in the base's changed layout.
REV12_BUILD ?= build/$(DESIGN_TOP)_rev12
REV12_PREMIUM_BUILD ?= build/$(DESIGN_TOP)_premium_rev12
REV12_FLOORPLAN_SELFTEST ?= build/checks/rev12/floorplan_selftest
floorplan_change = $(if $(FLOORPLAN_LEFS),LEFS="$(FLOORPLAN_LEFS)") SPARE_MAPPING=$(1)/mapping.txt CHAIN_LIST=$(1)/chains.txt

.PHONY: check-floorplan-rev12 check-floorplan-premium-rev12 check-floorplan-rev12-selftest

check-floorplan-rev12:
	$(call floorplan_change,$(REV12_BUILD)) DEF=$(REV12_BUILD)/final.def openroad -exit -no_init checks/floorplan_check.tcl

check-floorplan-premium-rev12:
	$(call floorplan_change,$(REV12_PREMIUM_BUILD)) DEF=$(REV12_PREMIUM_BUILD)/final.def \
	  openroad -exit -no_init checks/floorplan_check.tcl

check-floorplan-rev12-selftest:
	$(call floorplan_change,$(REV12_BUILD)) sh checks/floorplan_selftest.sh $(REV12_BUILD)/final.def \
	  $(REV12_FLOORPLAN_SELFTEST)
