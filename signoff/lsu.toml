include = "signoff/lsu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/main/results/ihp-sg13g2/lsu/base/1_2_yosys.v"
odb = "build/flow/main/results/ihp-sg13g2/lsu/base/6_final.odb"
gds = "build/flow/main/results/ihp-sg13g2/lsu/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
