include = ["signoff/trg.limits.toml", "signoff/trg_common.toml"]
design = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/trg/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[rebuilt]]
committed = "views/trg/trg_top.lef"
built = "build/views/trg/trg_top.lef"

[[rebuilt]]
committed = "views/trg/trg_top_*.lib"
built = "build/views/trg/trg_top_*.lib"
