include = "signoff/brayer_te.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder; a run on another folder gives -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/brayer_te.v"
odb = "$flow/final/brayer_te.odb"
gds = "$flow/final/brayer_te.gds"

# bumps as the power grid stage writes them to pdn/sources.toml, one point on each M9 strap
# under a 16 um pad; make signoff stops when the two lists differ
[power]
sources.VDD = [["M9", 39.920, 81.000], ["M9", 29.120, 81.000], ["M9", 83.120, 36.000], ["M9", 72.320, 36.000], ["M9", 83.120, 126.000], ["M9", 72.320, 126.000], ["M9", 126.320, 81.000], ["M9", 115.520, 81.000]]
sources.VDD_SW = [["M9", 171.680, 36.000], ["M9", 160.880, 36.000], ["M9", 171.680, 81.000], ["M9", 160.880, 81.000], ["M9", 171.680, 126.000], ["M9", 160.880, 126.000], ["M9", 214.880, 36.000], ["M9", 204.080, 36.000], ["M9", 214.880, 81.000], ["M9", 204.080, 81.000], ["M9", 214.880, 126.000], ["M9", 204.080, 126.000]]
sources.VSS = [["M9", 36.720, 36.000], ["M9", 25.920, 36.000], ["M9", 36.720, 126.000], ["M9", 25.920, 126.000], ["M9", 79.920, 81.000], ["M9", 69.120, 81.000], ["M9", 123.120, 36.000], ["M9", 123.120, 126.000]]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# the strip's clock in scan_shift, where test_mode holds its clock gate open and the
# timer needs a clock at the gate's output; the core clock's shift figures
[[timing.clock]]
name = ["strip_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "func_sw_off"
sdc = ["constraints/func_sw_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after global placement"

# rst_n is asynchronous at the port and reaches only the reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "func_sw_off", "mbist"]
reason = "core reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
modes = ["func", "func_sw_off", "mbist"]
reason = "TAP reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_good"]
reason = "regulator status pin, asynchronous to clk"
