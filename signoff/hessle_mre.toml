# Hessle-MRE revision A, the base outline
include = ["signoff/hessle_mre.limits.toml", "signoff/hessle_mre.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/hessle_mre/1_synth.v"
odb = "build/hessle_mre/6_final.odb"
gds = "build/hessle_mre/6_final.gds"
