include = "signoff/brayer_te.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/brayer_te.v"
odb = "build/flow/final/brayer_te.odb"
gds = "build/flow/final/brayer_te.gds"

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
