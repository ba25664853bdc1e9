# KIT VIEWS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist \
           RM_IHPSG13_1P_256x32_c2_bm_bist \
           RM_IHPSG13_1P_64x64_c2_bm_bist
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# The kit characterizes its RAMs at -55 C only, so the fast corner pairs
# -40 C cells with -55 C RAMs and fast RAM figures are estimates.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export LIB_FILES       = $(SLOW_LIB_FILES)
