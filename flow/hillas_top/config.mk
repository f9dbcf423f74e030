# ============================================================================
# config.mk
# Synthesis settings of the top
# ============================================================================

export DESIGN_NAME       = hillas_top
export DESIGN_NICKNAME   = hillas_top
export PLATFORM          = ihp-sg13g2

HILLAS_ROOT             ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
HILLAS_RTL              ?= $(HILLAS_ROOT)/rtl
SRAM_DIR                 = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export VERILOG_FILES        = $(sort $(wildcard $(HILLAS_RTL)/*.v))
export VERILOG_INCLUDE_DIRS = $(HILLAS_RTL)
export SDC_FILE             = $(HILLAS_ROOT)/constraints/hillas_top.func.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The tile is hardened on its own and stays a black box here; the layout
# stages read its abstract and timing views.
export SYNTH_BLACKBOXES = hillas_tile
export ADDITIONAL_LEFS  = $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
export LIB_FILES              = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                                $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272.7
export SYNTH_HIERARCHICAL     = 0
export NUM_CORES              = 8
