# ============================================================================
# config.mk
# Synthesis settings of the tile
# ============================================================================

export DESIGN_NAME       = hillas_tile
export DESIGN_NICKNAME   = hillas_tile
export PLATFORM          = ihp-sg13g2

HILLAS_ROOT             ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
HILLAS_RTL              ?= $(HILLAS_ROOT)/rtl

export VERILOG_FILES        = $(sort $(wildcard $(HILLAS_RTL)/*.v))
export VERILOG_INCLUDE_DIRS = $(HILLAS_RTL)
export SDC_FILE             = $(HILLAS_ROOT)/constraints/hillas_tile.func.sdc

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# ABC's area script maps for delay on this kit; the speed script left the
# same logic about 1.2 ns slower at the slow corner.
export LIB_FILES              = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272.7
export SYNTH_HIERARCHICAL     = 0
export NUM_CORES              = 8
