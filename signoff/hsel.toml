include = "signoff/hsel.limits.toml"
design = "design.json"

[files]
synth = "build/hsel/synth/hsel.v"
def = "build/hsel/final/hsel.def"
gds = "build/hsel/final/hsel.gds"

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
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through its own two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous control reset, asserted at once and released through its own two-flop synchronizer on the control clock"
