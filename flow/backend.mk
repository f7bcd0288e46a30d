# Hessle-MRE settings from scan stitching to GDS

# scan
SCAN_CHAINS    = 8
SCAN_COLUMNS   = 8
SCAN_BUFFER    = BUFx2_ASAP7_75t_L
SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L

# clock tree and repair
CTS_BUFFER     = BUFx12_ASAP7_75t_L
CLOCK_WIRE_LAYER = M5
# Levels of the register tree by which the macros are clocked early (doc/plan.rst, Clock tree)
MACRO_CLOCK_LEAD_LEVELS = 2
MACRO_CLOCK_ON_TIME = *u_record_ram* *u_descriptor_ram*
# Setup repair after the tree and again on global-route parasitics. It was off in the first
# pass, where the interface picker's row gate had its enable behind the 256-bit search.
SETUP_REPAIR_CTS = 1
SETUP_REPAIR_GRT = 1
SETUP_MARGIN_PS = 0
# Routing and the ECO's own placement and reroute took about 8 ps of hold in the trial at
# c5c091d (GRT +2 ps, routed -5.9 ps, after the ECO -2 ps at a margin of 5).
HOLD_MARGIN_PS = 12
REPAIR_TNS_PCT = 5

# ECO on the routed database: a buffer for a far group of loads over the slew limit, and a
# stronger driver for a near one
ECO_BUFFER     = BUFx4f_ASAP7_75t_L
ECO_STRONG_BUFFER = BUFx12f_ASAP7_75t_L

# routing
# The M7 reservation is in the database as obstructions, so M7 takes no extra adjustment.
ROUTING_ADJUSTMENTS = M2 0.50 M3 0.30 M4 0.15 M5 0.15 M6 0.15 M7 0.0
ROUTING_ITERATIONS = 64

# finishing
# Fillers of each threshold in use: rows beside SLVT cells need SLVT fillers (DPL-0050).
FILL_CELLS     = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
# The fakeram and fakeregfile macros have a LEF and no layout.
GDS_ALLOW_EMPTY = fake.*

export MACRO_CLOCK_LEAD_LEVELS MACRO_CLOCK_ON_TIME ECO_BUFFER ECO_STRONG_BUFFER SCAN_CHAINS SCAN_COLUMNS SCAN_BUFFER SCAN_ENABLE_BUFFER CTS_BUFFER CLOCK_WIRE_LAYER
export SETUP_REPAIR_CTS SETUP_REPAIR_GRT SETUP_MARGIN_PS HOLD_MARGIN_PS REPAIR_TNS_PCT ROUTING_ADJUSTMENTS ROUTING_ITERATIONS FILL_CELLS GDS_ALLOW_EMPTY
