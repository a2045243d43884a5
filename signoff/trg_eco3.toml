include = ["signoff/trg_eco3.limits.toml", "signoff/trg_common.toml"]
design = "eco/trg_eco2.json"

[vars]
start = "build/flow/results/ihp-sg13g2/trg/eco2"
results = "build/flow/results/ihp-sg13g2/trg/eco3"
rules = "build/eco/kit/rcx/IHP_rcx_patterns.rules"

# the function and the synthesized netlist are those of trg_eco2
[files]
synth = "$start/1_2_yosys.v"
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

[frozen]
start = "$start/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*"]
reason = "spare cells are added to the routed trg_eco2 database with every start cell locked; the spares, their ties, clock leaves and feeds and scan-enable buffers are named spare_* and are the only cells that differ"

[[rebuilt]]
committed = "views/trg_eco3/trg_top.lef"
built = "build/views/trg_eco3/trg_top.lef"

[[rebuilt]]
committed = "views/trg_eco3/trg_top_*.lib"
built = "build/views/trg_eco3/trg_top_*.lib"
