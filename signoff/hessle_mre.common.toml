# Hessle-MRE sign-off settings that both revisions share

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# macros, with behavioural models whose writes replace the word
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by position after placement"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, and the byte offset of an AXI address is ignored (doc/interface.rst, Registers)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
reason = "asynchronous resets from the chip's reset controller, each into its two-flop synchronizer"

# Drivers and loads at every port, and the budgets that the specification leaves to the chip:
# the clock controller's clk_axi_en, the scan chain ends in func, and every port in scan shift.
[[timing.port]]
name = "clk_axi_en"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.222]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.222]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# planted faults that the bench must catch
[[fault]]
patch = "tests/faults/bank_read_on.patch"
fails = "bench:run/test=fanout256,seed=4"

[[fault]]
patch = "tests/faults/early_pick.patch"
fails = "bench:run/test=visits,seed=13"

[[fault]]
patch = "tests/faults/late_ready.patch"
fails = "bench:run/test=reset_edge,seed=14"

[[fault]]
patch = "tests/faults/short_after_reset.patch"
fails = "bench:run/test=visits,seed=13"
