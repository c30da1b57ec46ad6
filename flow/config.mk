# PLATFORM
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# Views are the platform's wherever it has them, because sign-off reads the same ones. The 256x16 SRAM
# comes from the kit alone.
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)) $(SRAM_DIR)/$(1))
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEFS = $(foreach m,$(SRAM_MACROS),$(call view,lef/$(m).lef))
export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach m,$(SRAM_MACROS),$(call view,lib/$(m)_slow_1p08V_125C.lib))
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(foreach m,$(SRAM_MACROS),$(call view,lib/$(m)_fast_1p32V_m55C.lib))
export THREADS = 8
export PLACE_SITE = CoreSite
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42
export SIGNAL_LAYERS = Metal2-Metal5

# Parasitics of estimates and of the flow's extraction, derived in doc/floorplan.rst: ohm/um, then fF/um at
# nominal for each layer, or horizontal and vertical fF/um for the wire estimates.
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export LAYER_RC = Metal2 0.44 0.172 Metal3 0.44 0.162 Metal4 0.44 0.157 Metal5 0.44 0.141
export SIGNAL_WIRE_RC = 0.44 0.151 0.163
export CLOCK_WIRE_RC = 0.44 0.128 0.127
export VIA_RESISTANCE = Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2
export CAPACITANCE_SPREAD = slow 1.12 fast 0.88

# SYNTHESIS
# Scan flops are barred here and swapped in after the floorplan, so that every register maps to a plain flop.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                        sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 \
                        sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
                        sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
export CLOCK_GATE_OUTPUT = GCLK
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_BITS = 4
export TIE_HIGH = sg13g2_tiehi L_HI
export TIE_LOW = sg13g2_tielo L_LO

# FLOORPLAN
export CORE_UTILIZATION = 52
export PLACEMENT_GROWTH = 1.075
export ASPECT_RATIO = 1.3333
export CORE_MARGIN = 25
# The outline was derived from the netlist of the RTL at its freeze (26,577 cells) and is held since, so that a later
# RTL change keeps the die, the pins and the grid. The derivation is still printed beside it.
export OUTLINE_SITES = 4081
export OUTLINE_ROWS = 385
export KEEPOUT_SHARE = 0.06
export KEEPOUT_X = 0.6667
export KEEPOUT_Y = 0.5
export KEEPOUT_LAYERS = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4
export MACRO_HALO = 10
export CAPTURE_POCKET = 80
export BAND_GAP = 2
export BAND_OFFSET = 20
export BAND_EAST_CHANNEL = 55
export KEEPOUT_CHANNEL = 20
export PIN_LAYERS_HORIZONTAL = Metal3 Metal5
export PIN_LAYERS_VERTICAL = Metal2 Metal4
# Empty, or the DEF of a layout whose signal pins this one takes over exactly ("Floorplan and placement", section
# "150 MHz grade").
export PIN_PLACEMENT_DEF =

# POWER
export RAIL_WIDTH = 0.44
export METAL5_WIDTH = 1.4
export METAL5_PITCH = 98.28
export METAL5_OFFSET = 51.03
export TOPMETAL1_WIDTH = 3.2
export TOPMETAL1_PITCH = 90
export TOPMETAL1_OFFSET = 20
export SRAM_STRAP_WIDTH = 3.0
export SRAM_STRAP_PITCH = 20
export SRAM_STRAP_OFFSET = 4

# SCAN
export SCAN_CELL_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_CHAINS = 16
export CORE_CLOCK = clk
export AXI_CLOCK = axi_aclk
export SCAN_ENABLE = scan_en
export SCAN_ENABLE_PIN = SCE
export SCAN_ENABLE_BUFFER = sg13g2_buf_4
export SCAN_ENABLE_FANOUT = 8
export SCAN_DATA_PIN = SCD
export SCAN_IN = scan_in
export SCAN_OUT = scan_out

# SPARES
export SPARE_PITCH = 100
export SPARE_GATES = sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_o21ai_1 2 sg13g2_nor2_1 1 sg13g2_nand3_1 1 \
                     sg13g2_a21oi_1 1 sg13g2_a22oi_1 1 sg13g2_xnor2_1 1 sg13g2_and2_1 1 sg13g2_buf_2 1 sg13g2_mux2_1 1
export SPARE_FLOPS = sg13g2_sdfrbpq_1 2
export SPARE_TIE_FANOUT = 8
# Sixteen clusters, so 32 flops, share a clock gate (doc/floorplan.rst, "Spare cells").
export SPARE_CLOCK_GATE = sg13g2_lgcp_1
export SPARE_GATE_CLUSTERS = 16
export REVISION_PAIRS = 8

# PLACEMENT
export PLACE_DENSITY = 0.60
export PLACE_SEED = 1
# The placer looks at global routes once its density overflow falls to half this value, 0.2.
export PLACE_ROUTABILITY_CHECK = 0.4
# Demand over capacity that the placer swells cells toward in congested areas, the placer's default.
export PLACE_ROUTABILITY_TARGET = 1.0
export CAPTURE_DEPTH = 30

# REPAIR
# Margins in percent of each cell's slew and capacitance limits, which repair keeps in hand. The library allows 2.5 ns
# and 0.3 pF, and the released layouts keep no margin.
export REPAIR_SLEW_MARGIN = 0
export REPAIR_CAP_MARGIN = 0

# CTS
export CTS_ROOT_BUFFER = sg13g2_buf_16
# No sg13g2_buf_4 in the tree: as leaves in the crowded capture pocket such buffers came out up to 0.25 ns later
# after routing than the tree builder had estimated, which doubled the skew.
export CTS_BUFFERS = sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
# The tree builder spends skew on data paths unless it is bounded. The bound, which includes its reserve for
# routing, stays under the 0.3 ns that the clock check allows.
export CTS_MAX_SKEW = 0.25
export CTS_DELAY_BUFFER = sg13g2_buf_4
export CTS_SKEW_TRIM = 0.26
export SRAM_CLOCK_ADVANCE = 0.5
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_TAP_REACH = 900
export SRAM_TAP_TRIALS = 8
export HOLD_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_ADJUSTMENTS = Metal2 0.30 Metal3 0.25 Metal4 0.15 Metal5 0.10
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_MARGIN = 30

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# GDS
export KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
export KLAYOUT_MAP = $(PLATFORM_DIR)/sg13g2.map
export CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MACROS),$(call view,gds/$(m).gds))

# TIMING
export TIMING_PERIODS = 7.8 7.5

# PICTURE
export PICTURE_RESOLUTION = 2.0

