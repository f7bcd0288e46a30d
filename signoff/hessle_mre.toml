# Hessle-MRE revision A, the base outline
include = ["signoff/hessle_mre.limits.toml", "signoff/hessle_mre.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/hessle_mre/1_synth.v"
odb = "build/hessle_mre/6_final.odb"
gds = "build/hessle_mre/6_final.gds"

# Hand-off views kept in the repository by make views-commit, each equal to the one just built
[[rebuilt]]
committed = "views/a/hessle_mre.lef"
built = "build/hessle_mre/views/hessle_mre.lef"

[[rebuilt]]
committed = "views/a/hessle_mre_pins.csv"
built = "build/hessle_mre/views/hessle_mre_pins.csv"

[[rebuilt]]
committed = "views/a/hessle_mre_*.lib"
built = "build/hessle_mre/views/hessle_mre_*.lib"

[[rebuilt]]
committed = "views/a/hessle_mre_*.sdc"
built = "build/hessle_mre/views/hessle_mre_*.sdc"
