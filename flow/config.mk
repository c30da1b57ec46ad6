# PLATFORM
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

export TECH_LEF = $(STDCELL_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF = $(STDCELL_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export SLOW_LIBS = $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export RC_SCRIPT = $(PLATFORM_DIR)/setRC.tcl
export THREADS = 8
export PLACE_SITE = CoreSite
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42
export SIGNAL_LAYERS = Metal2-Metal5

# SYNTHESIS
# Scan flops are barred here and swapped in after the floorplan, so that every register maps to a plain flop.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                        sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 \
                        sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
                        sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
export CLOCK_GATE_OUTPUT = GCLK
export TIE_HIGH = sg13g2_tiehi L_HI
export TIE_LOW = sg13g2_tielo L_LO

# FLOORPLAN
export CORE_UTILIZATION = 52
export PLACEMENT_GROWTH = 1.075
export ASPECT_RATIO = 1.3333
export CORE_MARGIN = 25
export KEEPOUT_SHARE = 0.06
export KEEPOUT_X = 0.6667
export KEEPOUT_Y = 0.5
export KEEPOUT_LAYERS = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4
export MACRO_HALO = 10
export CAPTURE_POCKET = 80
export PIN_LAYERS_HORIZONTAL = Metal3 Metal5
export PIN_LAYERS_VERTICAL = Metal2 Metal4

# POWER
export RAIL_WIDTH = 0.44
export METAL5_WIDTH = 1.4
export METAL5_PITCH = 98.28
export METAL5_OFFSET = 50.33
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

# PLACEMENT
export PLACE_DENSITY = 0.60
export PLACE_SEED = 1
export CAPTURE_DEPTH = 30

# TIMING
export TIMING_PERIODS = 7.8 7.5

# PICTURE
export PICTURE_RESOLUTION = 2.0

