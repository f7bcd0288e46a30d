# Hessle-MRE functional ECO 1 on revision A's routed database
# The [frozen] table, with the cells that the change removes, is written by make eco-frozen.
include = ["signoff/hessle_mre.limits.toml", "signoff/hessle_mre.common.toml", "signoff/hessle_mre_eco1.frozen.toml"]
design = "build/eco1/hessle_mre_eco1.json"
patience = 4

# The equivalence check proves the final netlist against the patched copy's synthesis.
[files]
synth = "build/hessle_mre_eco1/1_synth.v"
odb = "build/hessle_mre_eco1/6_final.odb"
gds = "build/hessle_mre_eco1/6_final.gds"

# A mutant of the patched copy that reads the bank for every exhausted head again
[[fault]]
patch = "eco/faults/bank_read_on.patch"
fails = "bench:run/test=fanout256,seed=4"
