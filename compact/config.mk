# trg_deep_compact: the derivative's netlist, settings and scripts in a smaller outline. Only the outline, the
# floorplan check's utilization target and what the congestion map calls for differ from deep/config.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))../deep/config.mk
export TRG_COMPACT := $(TRG_ROOT)/compact

# floorplan
# 62% utilization at the floorplan, about 1.6:1, on the site and row grid, with the derivative's margins of 17.76
# and 18.90 um: the macro span is the derivative's, so only the corner strips and the band shrink.
export DIE_AREA = 0 0 2200.80 1391.04
export CORE_AREA = 17.76 18.90 2183.04 1372.14
export TRG_FLOORPLAN_UTILIZATION = 62
