include = ["signoff/trg_deep_compact.limits.toml"]
design = "compact/trg_deep_compact.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/trg/compact_final"
synthesis = "build/flow/results/ihp-sg13g2/trg/compact"
rules = "build/eco/kit/rcx/IHP_rcx_patterns.rules"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# the updated kit's extraction rules, under the kit's file name so that the corner spread applies
[[corner]]
name = "slow_1p08V_125C"
rcx = "$rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "$rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "$rules"

[power]
workload = "test=workload"
from_ns = "activity_start_ns"
to_ns = "activity_end_ns"

# the macro's views with every input slew limit 5% under the kit's, made by make deep-kit
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
lib = { slow = "build/deep/kit/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/deep/kit/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/deep/kit/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/trg_func.sdc", "constraints/trg_deep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional checks hold scan_en and test_mode low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_ahb.acknowledge", "u_ahb.hresetn_hold"]
reason = "bridge request and acknowledge, and the copy of hresetn, each cross through a 2-flop sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_addr", "u_ahb.hold_write", "u_ahb.hold_wdata", "u_ahb.hold_rdata", "u_ahb.access_error"]
reason = "held stable while the request or the acknowledge is up, and taken under the synchronized handshake"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_smp_n"]
modes = ["shift"]
reason = "test_mode bypasses reset_sync, so during shift the port drives the clear pins directly and is held high"

[[allow]]
what = "constant_output"
names = ["hrdata[15]", "hrdata[16]", "hrdata[18]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "no register has a bit in these positions and ID (0x5452_4701) has them at 0, so the read data is always 0 there"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ transfers are taken alike, and no register is wider than 14 bits"

[[rebuilt]]
committed = "views/trg_deep_compact/trg_top.lef"
built = "build/views/trg_deep_compact/trg_top.lef"

[[rebuilt]]
committed = "views/trg_deep_compact/trg_top_*.lib"
built = "build/views/trg_deep_compact/trg_top_*.lib"

# the own checks of the compact level, each on one bad input
[[fault]]
name = "floorplan_at_the_derivative_utilization"
build = "cp build/flow/results/ihp-sg13g2/trg/deep/2_floorplan.odb build/flow/results/ihp-sg13g2/trg/compact/2_floorplan.odb"
command = "make compact-check-floorplan"
says = "utilization                  FAIL"
needs = ["build/flow/results/ihp-sg13g2/trg/compact_final/6_final.odb", "build/flow/results/ihp-sg13g2/trg/compact_final/6_final.sdc", "build/flow/results/ihp-sg13g2/trg/compact/2_floorplan.odb", "build/flow/results/ihp-sg13g2/trg/deep/2_floorplan.odb"]

[[fault]]
name = "floorplan_register_in_corner_strip"
build = "DAMAGE=register_in_strip ODB_FILE=build/flow/results/ihp-sg13g2/trg/compact_final/6_final.odb openroad -exit -no_init -threads 1 tests/faults/floorplan.tcl"
command = "make compact-check-floorplan"
says = "corner strips                FAIL"
needs = ["build/flow/results/ihp-sg13g2/trg/compact_final/6_final.odb", "build/flow/results/ihp-sg13g2/trg/compact_final/6_final.sdc", "build/flow/results/ihp-sg13g2/trg/compact/2_floorplan.odb"]

[[fault]]
name = "floorplan_read_data_far"
build = "DAMAGE=read_data_far ODB_FILE=build/flow/results/ihp-sg13g2/trg/compact_final/6_final.odb openroad -exit -no_init -threads 1 tests/faults/floorplan.tcl"
command = "make compact-check-floorplan"
says = "read data at pins            FAIL"
needs = ["build/flow/results/ihp-sg13g2/trg/compact_final/6_final.odb", "build/flow/results/ihp-sg13g2/trg/compact_final/6_final.sdc", "build/flow/results/ihp-sg13g2/trg/compact/2_floorplan.odb"]

[[fault]]
name = "spares_gap_without_clk_smp_flops"
build = "DAMAGE=gap_clk_smp_on_hclk ODB_FILE=build/flow/results/ihp-sg13g2/trg/compact_final/6_final.odb openroad -exit -no_init -threads 1 tests/faults/spares.tcl"
command = "make compact-check-spares"
says = "FAIL"
needs = ["build/flow/results/ihp-sg13g2/trg/compact_final/6_final.odb", "build/flow/results/ihp-sg13g2/trg/compact_final/scan_chains.tsv"]

[[fault]]
name = "read_paths_single_cycle"
build = "sed -i '/^set_multicycle_path/d' constraints/trg_deep_func.sdc"
command = "make compact-read-paths"
says = "read paths: FAIL"
needs = ["build/flow/results/ihp-sg13g2/trg/compact_final/6_final.odb", "build/flow/results/ihp-sg13g2/trg/compact_final/6_final.spef"]
