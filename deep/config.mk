# The derivative builds with the base's settings and scripts. Only the macro, the outline, the functional
# constraints, the updated kit's layer RC and the spare cells differ.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk
export TRG_DEEP := $(TRG_ROOT)/deep

SRAM = RM_IHPSG13_1P_1024x32_c2_bm_bist

# The macro's views with every input slew limit 5% tighter, made by make deep-kit, so that repair keeps the
# margin on the SRAM inputs.
export TRG_DEEP_KIT = $(TRG_ROOT)/build/deep/kit
export ADDITIONAL_LIBS = $(TRG_DEEP_KIT)/$(SRAM)_typ_1p20V_25C.lib
export SLOW_LIB_FILES = $(IHP_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(TRG_DEEP_KIT)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(IHP_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(TRG_DEEP_KIT)/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(IHP_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(TRG_DEEP_KIT)/$(SRAM)_typ_1p20V_25C.lib

# constraints
export SDC_FILE = $(TRG_DEEP)/flow_func.sdc
export TRG_DEEP_SDC = $(TRG_ROOT)/constraints/trg_deep_func.sdc
export TRG_FUNC_SDC_BASE = $(TRG_ROOT)/constraints/trg_func.sdc

# updated kit
# Delay cells and sg13g2_buf_1 are dont-use already. Layer RC and extraction rules are the updated kit's, made
# by make eco-kit.
export LAYER_PARASITICS_FILE = $(TRG_ROOT)/build/eco/kit/setRC.tcl
export RCX_RULES = $(TRG_ROOT)/build/eco/kit/rcx/IHP_rcx_patterns.rules

# floorplan
# The outline is sized from the first synthesis at 52% utilization and about 1.6:1, on the site and row grid.
export DIE_AREA = 0 0 2399.04 1515.78
export CORE_AREA = 17.76 18.90 2381.28 1496.88

export MACRO_PLACEMENT_TCL = $(TRG_DEEP)/macros.tcl

# placement
# Spare cells go in after the first global placement and before the scan stitch.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TRG_DEEP)/place_skip_io_post.tcl
export PRE_GLOBAL_PLACE_TCL = $(TRG_DEEP)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TRG_DEEP)/place_post.tcl
