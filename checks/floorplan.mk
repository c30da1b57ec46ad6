PLACED_DEF ?= build/mbaff_context/7_place.def
FLOORPLAN_SELFTEST ?= build/floorplan_selftest
FLOORPLAN_LEFS = $(strip $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS))

.PHONY: check-floorplan check-floorplan-selftest

check-floorplan:
	$(if $(FLOORPLAN_LEFS),LEFS="$(FLOORPLAN_LEFS)") DEF=$(PLACED_DEF) openroad -exit -no_init checks/floorplan_check.tcl

check-floorplan-selftest:
	$(if $(FLOORPLAN_LEFS),LEFS="$(FLOORPLAN_LEFS)") sh checks/floorplan_selftest.sh $(PLACED_DEF) $(FLOORPLAN_SELFTEST)
