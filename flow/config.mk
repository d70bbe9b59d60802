# ORFS synthesis settings for mcfi

export DESIGN_NAME = mcfi
export DESIGN_NICKNAME = mcfi
export PLATFORM = ihp-sg13g2

# Main mode constraints, copied beside the netlist
export SDC_FILE = $(PROJECT_ROOT)/constraints/mcfi_func_120.sdc

# Macro views, taken from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis, flat, with the slang SystemVerilog frontend
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 8192
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
