include = ["signoff/trg_eco2.limits.toml", "signoff/trg_common.toml"]
design = "eco/trg_eco2.json"

[vars]
start = "build/flow/results/ihp-sg13g2/trg/eco"
results = "build/flow/results/ihp-sg13g2/trg/eco2"
rules = "build/eco/kit/rcx/IHP_rcx_patterns.rules"

# the patched RTL synthesized alone, so that equivalence is proved against the new function
[files]
synth = "$results/1_2_yosys.v"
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
keep = ["pins", "pin_order", "outline"]
reason = "the top level has placed the outline and the pins of trg_eco, on whose routed database the change is made"

[[rebuilt]]
committed = "views/trg_eco2/trg_top.lef"
built = "build/views/trg_eco2/trg_top.lef"

[[rebuilt]]
committed = "views/trg_eco2/trg_top_*.lib"
built = "build/views/trg_eco2/trg_top_*.lib"
