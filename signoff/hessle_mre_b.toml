# Hessle-MRE revision B: revision A's logic under a north edge lowered to 53% utilization
include = ["signoff/hessle_mre.limits.toml", "signoff/hessle_mre.common.toml"]
design = "design.json"
patience = 4

# The equivalence check proves revision B's final netlist against revision A's synthesis.
[files]
synth = "build/hessle_mre/1_synth.v"
odb = "build/hessle_mre_b/6_final.odb"
gds = "build/hessle_mre_b/6_final.gds"

[frozen]
start = "build/hessle_mre/6_final.odb"
keep = ["logic", "ports", "pin_order"]
reason = "a late outline change on frozen logic: the chip's netlist and the block's ports stay as in revision A (logic, ports), and the buses that reach the block keep their order on every edge (pin_order); placement, routing, pin shapes on the north edge and the outline are new"

# outline for 53% utilization (doc/plan.rst, Outline): die 239.33 x 180.36 um
[[goal]]
figure = "die_area_um2"
max = 43166
# Hand-off views kept in the repository by make views-commit, each equal to the one just built
[[rebuilt]]
committed = "views/b/hessle_mre.lef"
built = "build/hessle_mre_b/views/hessle_mre.lef"

[[rebuilt]]
committed = "views/b/hessle_mre_pins.csv"
built = "build/hessle_mre_b/views/hessle_mre_pins.csv"

[[rebuilt]]
committed = "views/b/hessle_mre_*.lib"
built = "build/hessle_mre_b/views/hessle_mre_*.lib"

[[rebuilt]]
committed = "views/b/hessle_mre_*.sdc"
built = "build/hessle_mre_b/views/hessle_mre_*.sdc"
