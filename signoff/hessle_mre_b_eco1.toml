# Hessle-MRE functional ECO 1 on revision B's routed database
# The [frozen] table, with the cells that the change removes, is written by make eco-frozen.
include = ["signoff/hessle_mre.limits.toml", "signoff/hessle_mre.common.toml", "signoff/hessle_mre_b_eco1.frozen.toml"]
design = "build/eco1/hessle_mre_eco1.json"
patience = 4

# The equivalence check proves the final netlist against the patched copy's synthesis, made once for
# both levels in revision A's ECO folder.
[files]
synth = "build/hessle_mre_eco1/1_synth.v"
odb = "build/hessle_mre_b_eco1/6_final.odb"
gds = "build/hessle_mre_b_eco1/6_final.gds"

# outline for 53% utilization (doc/plan.rst, Outline): die 239.33 x 180.36 um
[[goal]]
figure = "die_area_um2"
max = 43166

# Size of the change (doc/plan.rst, Functional ECO 1, Physical change): the difference adds 523
# gates on revision A and removes 154 (129 on B); revision A's trial added 630 cells in all with
# buffering and hold repair, moved 17 wider cells and rerouted 1,776 nets. Each bar is the trial's
# figure with room for revision B's tighter paths; a removal beyond the difference's list fails.
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_removed"
max = 160

[[goal]]
figure = "cells_moved"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 2500

# A mutant of the patched copy that reads the bank for every exhausted head again
[[fault]]
patch = "eco/faults/bank_read_on.patch"
fails = "bench:run/test=fanout256,seed=4"

# Hand-off views kept in the repository by make views-commit, each equal to the one just built
[[rebuilt]]
committed = "views/b_eco1/hessle_mre.lef"
built = "build/hessle_mre_b_eco1/views/hessle_mre.lef"

[[rebuilt]]
committed = "views/b_eco1/hessle_mre_pins.csv"
built = "build/hessle_mre_b_eco1/views/hessle_mre_pins.csv"

[[rebuilt]]
committed = "views/b_eco1/hessle_mre_*.lib"
built = "build/hessle_mre_b_eco1/views/hessle_mre_*.lib"

[[rebuilt]]
committed = "views/b_eco1/hessle_mre_*.sdc"
built = "build/hessle_mre_b_eco1/views/hessle_mre_*.sdc"
