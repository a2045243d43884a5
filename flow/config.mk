export TRG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export TRG_FLOW := $(TRG_ROOT)/flow

export DESIGN_NAME = trg_top
export DESIGN_NICKNAME = trg
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
export TRG_SRAM = $(SRAM)
IHP_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# design
ifeq ($(origin VERILOG_FILES),undefined)
  export VERILOG_FILES := $(addprefix $(TRG_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TRG_ROOT)/design.json))
endif
export SDC_FILE = $(TRG_ROOT)/constraints/trg_func.sdc
export TRG_FUNC_SDC = $(SDC_FILE)
export TRG_SHIFT_SDC = $(TRG_ROOT)/constraints/trg_shift.sdc

# the flow times scan_en and test_mode as free inputs, so that repair sees the shift paths too
export TRG_SCAN_FREE = 1

# macro views and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(IHP_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(IHP_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(IHP_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(TYP_LIB_FILES)

# Delay cells and the drive-1 buffer stay out of synthesis, repair and the clock tree from the first run, because
# the kit update bans them and each one left in the base would cost several changed instances in the ECO.
# The platform appends its own list (clock gates, sighold, dfrbp_2). The RTL still instantiates sg13g2_slgcp_1
# through its clock_gate wrapper, which dont-use does not touch.
export DONT_USE_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1

# The platform names sg13g2_buf_1 for pass-through wires and assigns it unconditionally.
override export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2 A X

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 8333
# The area script maps for delay and gives much faster logic on this kit than the speed script. ABC's buffers are
# removed at the floorplan and repair buffers only where needed.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(TRG_FLOW)/synth_units.tcl

# floorplan
# The outline is frozen with the RTL, so that a later netlist change cannot move it. Die and core are on the
# site and row grid.
export DIE_AREA = 0 0 2054.40 1300.32
export CORE_AREA = 17.76 18.90 2036.64 1281.42
export TRG_MACRO_GAP = 150
export TRG_MACRO_HALO = 10
# ties.tcl gives each group of up to 8 tied pins of one bank a tie, in place of one tie a pin
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(TRG_FLOW)/floorplan_post.tcl
export MAKE_TRACKS = $(TRG_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TRG_FLOW)/route_layers.tcl
export MACRO_PLACEMENT_TCL = $(TRG_FLOW)/macros.tcl
export MACRO_PLACE_HALO = $(TRG_MACRO_HALO) $(TRG_MACRO_HALO)
export TAPCELL_TCL = $(TRG_FLOW)/rows.tcl
export PDN_TCL = $(TRG_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TRG_FLOW)/pdn_checks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
# The placer's own congestion estimate flags a tenth of the tiles, while global routing of the same placement
# shows no overflow, so its routability loop only costs time.
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TRG_FLOW)/place_skip_io_post.tcl
export POST_GLOBAL_PLACE_TCL = $(TRG_FLOW)/place_checks.tcl
# repair_design stops 20% short of every slew and capacitance limit, because sign-off extracts about 12% more
# capacitance than the flow estimates and the SRAM data inputs (0.595 ns at the slow corner) ended 2% over.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree and routing, in files of their own so that a change there reruns only the later stages
include $(TRG_FLOW)/cts.mk
include $(TRG_FLOW)/route.mk
