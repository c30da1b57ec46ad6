include tools/checks.mk

CHECK_DIR ?= build/checks
SCAN_NETLIST ?= $(BUILD)/final.v
STITCH_LOG ?= $(BUILD)/6_stitch.log
CLOCK_DB ?= $(BUILD)/final.odb
RESET_RTL ?= $(RTL_FILES)
export CELL_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(m).v) \
                $(STDCELL_DIR)/verilog/sg13g2_udp.v $(STDCELL_DIR)/verilog/sg13g2_stdcell.v

.PHONY: check-scan check-scan-selftest check-reset check-reset-selftest check-clocks check-clocks-selftest

# SCAN SHIFT
check-scan:
	checks/scan_check.sh $(SCAN_NETLIST) $(STITCH_LOG) $(CHECK_DIR)/scan

check-scan-selftest:
	checks/selftest.sh scan $(CHECK_DIR)/scan_selftest $(SCAN_NETLIST) $(STITCH_LOG)

# RESET
# The RTL and the routed netlist are both run, and either failing fails the check.
check-reset:
	status=0; \
	echo "RTL"; checks/reset_check.sh $(CHECK_DIR)/reset/rtl $(RESET_RTL) || status=1; \
	echo "netlist"; checks/reset_check.sh $(CHECK_DIR)/reset/netlist $(SCAN_NETLIST) || status=1; \
	exit $$status

check-reset-selftest:
	checks/selftest.sh reset $(CHECK_DIR)/reset_selftest $(SCAN_NETLIST)

# CLOCKS
check-clocks:
	checks/clock_check.sh $(CLOCK_DB) $(SDC_FILE) $(CHECK_DIR)/clocks slow fast

check-clocks-selftest:
	checks/selftest.sh clocks $(CHECK_DIR)/clocks_selftest $(CLOCK_DB)
