include = ["signoff/hsel_compact.limits.toml", "signoff/hsel_compact.power.toml"]
design = "designs/hsel_compact.json"

# The compact's own layout from the RTL, judged at its final stage; -D stage=place
# judges a placed trial for the checks that need no routing.
[vars]
stage = "final"

[files]
synth = "build/hsel_compact/synth/hsel.v"
def = "build/hsel_compact/$stage/hsel.def"
gds = "build/hsel_compact/final/hsel.gds"

[frozen]
start = "build/hsel_metal/final/hsel.def"
keep = ["ports", "pin_order"]
reason = "the compact keeps release 1.2's ports and the order of its pins on each edge. Its die is narrower, so its east and south pins move, and the project's pin check holds the west and east pins' y, layer and width and the die height against release 1.2's DEF"

[[mode]]
name = "func"
sdc = ["constraints/hsel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsel_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# scan data in functional mode: the chains carry nothing there, and the SDC
# gives the ports the shift mode's share of the core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by location in the layout flow"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
stages = 2
reason = "asynchronous core reset pin, sampled into the D input of its two-flop synchronizer on clk, which asserts and releases the core reset"

[[crossing]]
scheme = "synchroniser"
from = ["ctrl_rst_n"]
modes = ["func"]
stages = 2
reason = "asynchronous control reset pin, sampled into the D input of its two-flop synchronizer on the control clock, which asserts and releases the control reset"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
         "hit_data[0]", "hit_data[1]", "hit_data[32]", "hit_data[33]",
         "hit_data[64]", "hit_data[65]", "hit_data[96]", "hit_data[97]",
         "road_data[0]", "road_data[1]", "road_data[2]", "road_data[3]"]
reason = "the byte offset of a 32-bit register address and the zero bits of hits and roads are ignored on input by the specification"

# the masked flag of release 1.2, broken four ways in the RTL
[[fault]]
patch = "tests/cases/masked_flag_not_sticky.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/masked_flag_cleared_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/masked_flag_set_by_unmasked_hit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/masked_flag_kept_by_same_value.patch"
fails = "bench"
