include = ["signoff/trg_eco.limits.toml", "signoff/trg_common.toml"]
design = "design.json"

[vars]
base = "build/flow/results/ihp-sg13g2/trg/base"
results = "build/flow/results/ihp-sg13g2/trg/eco"
rules = "build/eco/kit/rcx/IHP_rcx_patterns.rules"

# the ECO changes no function, so the base's synthesized netlist stands
[files]
synth = "$base/1_2_yosys.v"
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
start = "$base/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the top level has placed the outline, the pins and the macros of the signed-off base"

[[rebuilt]]
committed = "views/trg_eco/trg_top.lef"
built = "build/views/trg_eco/trg_top.lef"

[[rebuilt]]
committed = "views/trg_eco/trg_top_*.lib"
built = "build/views/trg_eco/trg_top_*.lib"
