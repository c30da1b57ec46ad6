# SPARE TRIAL
# A metal-only change on a copy of the routed base opens one spare group and wires a spare flop into a path, to show
# what such a fix costs (doc/floorplan.rst, "Spare cells"). It is no release and changes no other build.
TRIAL_BUILD ?= build/$(DESIGN_TOP)_spare_trial
TRIAL_CORNERS = slow fast
TRIAL_SPEF_slow = slow_1p08V_125C.spef
TRIAL_SPEF_fast = fast_1p32V_m40C.spef

.PHONY: spare-trial
spare-trial: $(TRIAL_BUILD)/report.txt

$(TRIAL_BUILD)/trial.odb $(TRIAL_BUILD)/trial.def $(TRIAL_BUILD)/trial.names: $(BUILD)/final.odb flow/spare_trial.tcl
	mkdir -p $(TRIAL_BUILD)
	INPUT_DB=$(BUILD)/final.odb OUTPUT_DB=$(TRIAL_BUILD)/trial.odb $(LAYOUT) flow/spare_trial.tcl 2>&1 \
	  | tee $(TRIAL_BUILD)/trial.log

$(TRIAL_BUILD)/trial.gds: $(TRIAL_BUILD)/trial.def flow/gds.py
	DESIGN_TOP=$(DESIGN_TOP) INPUT_DEF=$< OUTPUT_GDS=$@ TECH_COPY=$(TRIAL_BUILD)/sg13g2.lyt \
	  LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)" klayout -zz -r flow/gds.py 2>&1 | tee $(TRIAL_BUILD)/trial_gds.log

# Sign-off's extraction, slack and clock checks of the trial layout at 7.8 ns, in a partial run of its own.
$(TRIAL_BUILD)/signoff.log: $(TRIAL_BUILD)/trial.gds
	signoff run signoff/$(DESIGN_TOP).toml -D layout=$(TRIAL_BUILD)/trial --only parasitics,slack,clocks,electrical \
	  -j $(THREADS) --out $(TRIAL_BUILD)/signoff | tee $@
	for corner in $(TRIAL_CORNERS); do test -s $(TRIAL_BUILD)/signoff/parasitics/$(TRIAL_SPEF_$$corner); done

define trial_corner
	TRIAL_CORNER=$(1) CORNER_LIBS="$(VIEW_LIBS_$(1))" TRIAL_SPEF=$(TRIAL_BUILD)/signoff/parasitics/$(TRIAL_SPEF_$(1)) \
	  TRIAL_NAMES=$(TRIAL_BUILD)/trial.names SIGNOFF_MODE=func CORE_PERIOD=7.8 INPUT_DB=$(TRIAL_BUILD)/trial.odb \
	  $(LAYOUT) flow/spare_trial_report.tcl > $(TRIAL_BUILD)/report_$(1).log 2>&1
endef

$(TRIAL_BUILD)/report.txt: $(TRIAL_BUILD)/signoff.log flow/spare_trial_report.tcl
	$(call trial_corner,slow)
	$(call trial_corner,fast)
	grep -h '^trial' $(TRIAL_BUILD)/trial.log $(TRIAL_BUILD)/report_slow.log $(TRIAL_BUILD)/report_fast.log \
	  | tee $@
	grep -h '^\(PASS\|FAIL\)' $< | tee -a $@
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  [print("trial sign-off", name, round(figures[name], 4)) for name in sys.argv[2:]]' $(TRIAL_BUILD)/signoff/report.json \
	  clock_skew_ns port_skew_ns clock_latency_ns setup_slack_ns hold_slack_ns | tee -a $@
