# PREMIUM REVISION
# The premium revision is reached from the routed base by timing ECO rounds at 7.5 ns (doc/eco.rst). The base is
# built as it is, and each round is a script on the database of the round before.
ECO_BUILD ?= build/$(DESIGN_TOP)_premium
ECO_SIGNOFF = signoff/$(DESIGN_TOP)_premium.toml
ECO_MOVED = signoff/$(DESIGN_TOP)_premium.moved.toml
ECO_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)
ECO_CORNERS = slow_1p08V_125C fast_1p32V_m40C
ECO_CHECK_DIR ?= build/checks/premium

# ROUND SETTINGS
# The rounds run on six threads, pinned so that they repeat.
ECO_THREADS = 6
export ECO_PERIOD = 7.5
# The aim is the base's sign-off slack at 7.8 ns (+1.685 ns in run power-10), plus 78 ps that routing took back from a
# round's own estimate in the first trials.
export ECO_SETUP_TARGET = 1.76
export ECO_PASSES = 30
export ECO_OVERLOAD_RATIO = 8
export ECO_LOAD_MARGIN = 0.3
export ECO_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export ECO_MOVE_LIMIT = 20
export ECO_MOVE_STEP = 10
# A buffer sized up and legalized beside locked cells twice left the router no access to a pin (DRT-0073).
export ECO_PADDING = 1
export ECO_SIZE_BUFFERS = 0
export ECO_LEGALIZE_RESERVE = 4
export ECO_PATH_WEIGHT = 4
export ECO_SHARE_LIMIT = 3
ECO_ADDED_CELLS = sg13g2_buf_*

.PHONY: eco eco-equivalence eco-frozen check-eco check-eco-selftest signoff-premium

eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds
eco-equivalence: $(ECO_BUILD)/equivalence.pass

# CONTENT STAMPS
# As for the base, a stage reruns when the hash of its inputs and settings changes. This file holds the rounds' own
# settings, so it is one of the inputs.
define eco_stamp
$(ECO_BUILD)/$(1).key: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) flow/rc.tcl; echo '$(LAYOUT) $(ECO_THREADS) $(call settings,PLATFORM) $(call settings,$(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

eco_spefs = $(foreach corner,$(ECO_CORNERS),$(ECO_BUILD)/$(1)_signoff/parasitics/$(corner).spef)
eco_round_inputs = $(BUILD)/final.def $(call eco_spefs,$(1)) $(SDC_FILE) flow/eco_round.tcl flow/eco.mk

$(eval $(call eco_stamp,round0_signoff,$(BUILD)/final.def $(ECO_SIGNOFF) signoff/$(DESIGN_TOP).limits.toml,))
$(eval $(call eco_stamp,round1,$(BUILD)/final.odb $(call eco_round_inputs,round0) flow/extraction_opens.tcl \
  flow/reroute_opens.tcl,ROUTING FINISH))
$(eval $(call eco_stamp,round1_signoff,$(ECO_BUILD)/round1.def $(ECO_SIGNOFF) signoff/$(DESIGN_TOP).limits.toml,))
$(eval $(call eco_stamp,round2,$(ECO_BUILD)/round1.odb $(call eco_round_inputs,round1) flow/extraction_opens.tcl \
  flow/reroute_opens.tcl,ROUTING FINISH))
$(eval $(call eco_stamp,final_gds,$(ECO_BUILD)/final.def flow/gds.py,GDS))
$(eval $(call eco_stamp,equivalence,$(ECO_BUILD)/final.odb $(BUILD)/1_synth.v tools/eco.mk tools/equivalence.tcl \
  tools/equivalence_job.sh,SCAN))

# SIGN-OFF PARASITICS
# Each round starts from sign-off's own extraction of its input at both corners, so that it works on the slacks that
# sign-off reports. The same partial run times that input at 7.5 ns, which gives each round's figures; round 0 is the
# base. A slack that fails there is left to the next round, so only a missing extraction stops the build.
define eco_signoff
$(call eco_spefs,$(1)) &: $(ECO_BUILD)/$(1)_signoff.key
	signoff run $(ECO_SIGNOFF) -D layout=$(2) --only parasitics,slack -j $(ECO_THREADS) --out $(ECO_BUILD)/$(1)_signoff \
	  | tee $(ECO_BUILD)/$(1)_signoff.log || true
	for spef in $(call eco_spefs,$(1)); do test -s $$$$spef; done
endef

$(eval $(call eco_signoff,round0,$(BUILD)/final))
$(eval $(call eco_signoff,round1,$(ECO_BUILD)/round1))

# ROUNDS
# Sizing, buffering and moves at 7.5 ns against the guard band of the base. The last round also writes the premium
# revision's final database, DEF and netlist.
define eco_round
$(ECO_BUILD)/$(1).odb $(ECO_BUILD)/$(1).def $(ECO_BUILD)/$(1).v \
  $(if $(4),$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v) &: $(ECO_BUILD)/$(1).key
	excluded=""; \
	for attempt in 1 2 3 4 5; do \
	  if ECO_EXCLUDE="$$$$excluded" ECO_ROUND=$(1) FINAL=$(if $(4),1,0) INPUT_DB=$(2) BASE_DEF=$(BUILD)/final.def \
	    OUTPUT_DIR=$(ECO_BUILD) SLOW_SPEF=$(word 1,$(call eco_spefs,$(3))) FAST_SPEF=$(word 2,$(call eco_spefs,$(3))) \
	    CORE_PERIOD=$(ECO_PERIOD) SIGNOFF_MODE=func $$(LAYOUT) flow/eco_round.tcl 2>&1 | tee $(ECO_BUILD)/$(1).log; \
	  then break; fi; \
	  cell=$$$$(sed -n 's/.*DRT-0073\] No access point for \([^/]*\)\/.*/\1/p' $(ECO_BUILD)/$(1).log | head -1); \
	  if [ -z "$$$$cell" ] || [ $$$$attempt -eq 5 ]; then exit 1; fi; \
	  excluded="$$$$excluded $$$$cell"; \
	done
	for pass in 1 2 3 4; do \
	  INPUT_DEF=$(ECO_BUILD)/$(1).def OPENS=$(ECO_BUILD)/$(1)_opens.txt SPEF=$(ECO_BUILD)/$(1)_opens.spef \
	    openroad -no_splash -no_init -exit flow/extraction_opens.tcl 2>&1 | tee -a $(ECO_BUILD)/$(1).log; \
	  if [ ! -s $(ECO_BUILD)/$(1)_opens.txt ]; then break; fi; \
	  if [ $$$$pass -eq 4 ]; then echo "nets still in pieces after three reroutes"; exit 1; fi; \
	  INPUT_DB=$(ECO_BUILD)/$(1).odb OUTPUT_DB=$(ECO_BUILD)/$(1).odb OPENS=$(ECO_BUILD)/$(1)_opens.txt \
	    $$(LAYOUT) flow/reroute_opens.tcl 2>&1 | tee -a $(ECO_BUILD)/$(1).log; \
	  $(if $(4),cp $(ECO_BUILD)/$(1).odb $(ECO_BUILD)/final.odb; cp $(ECO_BUILD)/$(1).def $(ECO_BUILD)/final.def;) \
	done
endef

$(eval $(call eco_round,round1,$(BUILD)/final.odb,round0,))
$(eval $(call eco_round,round2,$(ECO_BUILD)/round1.odb,round1,last))

ECO_OUTPUTS = $(foreach round,round1 round2 final,$(foreach kind,odb def v,$(ECO_BUILD)/$(round).$(kind))) \
  $(ECO_BUILD)/equivalence.pass
$(ECO_OUTPUTS): private THREADS = $(ECO_THREADS)

# GDS
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final_gds.key
	DESIGN_TOP=$(DESIGN_TOP) INPUT_DEF=$(ECO_BUILD)/final.def OUTPUT_GDS=$@ TECH_COPY=$(ECO_BUILD)/sg13g2.lyt \
	  LEFS="$(ECO_LEFS)" klayout -zz -r flow/gds.py 2>&1 | tee $(ECO_BUILD)/final_gds.log

# EQUIVALENCE
include tools/eco.mk

# DISTURBANCE
# The own check of the rounds' budget and of what they must leave as it was, against the base DEF.
ECO_CHECK_ARGUMENTS = $(foreach lef,$(ECO_LEFS),--lef $(lef)) --share $(ECO_SHARE_LIMIT) --move $(ECO_MOVE_LIMIT) \
  --added "$(ECO_ADDED_CELLS)"

check-eco:
	python3 checks/eco_check.py $(BUILD)/final.def $(ECO_BUILD)/final.def $(ECO_CHECK_ARGUMENTS)

check-eco-selftest:
	sh checks/eco_selftest.sh $(BUILD)/final.def $(ECO_BUILD)/final.def $(ECO_CHECK_DIR)/eco_selftest \
	  $(ECO_CHECK_ARGUMENTS)

# Sign-off's placement item holds every cell of the base but those listed here, which the check has counted.
ECO_MOVED_REASON = Moved by the ECO rounds, each by at most $(ECO_MOVE_LIMIT) um, and with the added buffers at most \
  $(ECO_SHARE_LIMIT)% of the base cells, as make check-eco shows.

eco-frozen: $(ECO_BUILD)/final.def
	python3 checks/eco_check.py $(BUILD)/final.def $(ECO_BUILD)/final.def $(ECO_CHECK_ARGUMENTS) \
	  --list-moved $(ECO_BUILD)/moved.txt
	{ echo '# Generated by make eco-frozen from the premium layout: the cells that the ECO rounds moved.'; \
	  echo '[frozen]'; \
	  echo 'except = ['; \
	  sed 's/.*/    "&",/' $(ECO_BUILD)/moved.txt; \
	  echo ']'; \
	  echo 'reason = "$(ECO_MOVED_REASON)"'; \
	} > $(ECO_MOVED)

# SIGN-OFF
# One whole run of the premium configuration, then the project's own checks on the premium layout and netlist.
# The floorplan check holds the placed utilization and is left to the base.
ECO_OWN_CHECKS = check-eco check-scan check-reset check-clocks

signoff-premium: $(ECO_BUILD)/final.gds $(ECO_BUILD)/equivalence.pass
	status=0; \
	signoff run $(ECO_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(ECO_OWN_CHECKS); do \
	  CORE_PERIOD=$(ECO_PERIOD) $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(ECO_BUILD)/final.v \
	    CLOCK_DB=$(ECO_BUILD)/final.odb CHECK_DIR=$(ECO_CHECK_DIR) || status=1; \
	done; \
	exit $$status
