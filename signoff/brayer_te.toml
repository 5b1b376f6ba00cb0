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
sources.VDD = [["M9", 24.240, 18.900], ["M9", 18.240, 18.900], ["M9", 12.240, 18.900], ["M9", 24.240, 108.900], ["M9", 18.240, 108.900], ["M9", 12.240, 108.900], ["M9", 66.240, 63.900], ["M9", 60.240, 63.900], ["M9", 66.240, 108.900], ["M9", 60.240, 108.900], ["M9", 114.240, 18.900], ["M9", 108.240, 18.900], ["M9", 102.240, 18.900], ["M9", 114.240, 63.900], ["M9", 108.240, 63.900], ["M9", 102.240, 63.900], ["M9", 114.240, 153.900], ["M9", 108.240, 153.900], ["M9", 102.240, 153.900], ["M9", 156.240, 108.900], ["M9", 150.240, 108.900]]
sources.VDD_SW = [["M9", 202.080, 18.900], ["M9", 196.080, 18.900], ["M9", 190.080, 18.900], ["M9", 202.080, 63.900], ["M9", 196.080, 63.900], ["M9", 190.080, 63.900], ["M9", 202.080, 108.900], ["M9", 196.080, 108.900], ["M9", 190.080, 108.900], ["M9", 202.080, 153.900], ["M9", 196.080, 153.900], ["M9", 190.080, 153.900], ["M9", 250.080, 18.900], ["M9", 244.080, 18.900], ["M9", 238.080, 18.900], ["M9", 250.080, 63.900], ["M9", 244.080, 63.900], ["M9", 238.080, 63.900], ["M9", 250.080, 108.900], ["M9", 244.080, 108.900], ["M9", 238.080, 108.900], ["M9", 250.080, 153.900], ["M9", 244.080, 153.900], ["M9", 238.080, 153.900]]
sources.VSS = [["M9", 21.240, 63.900], ["M9", 15.240, 63.900], ["M9", 21.240, 153.900], ["M9", 15.240, 153.900], ["M9", 69.240, 18.900], ["M9", 63.240, 18.900], ["M9", 57.240, 18.900], ["M9", 69.240, 153.900], ["M9", 63.240, 153.900], ["M9", 57.240, 153.900], ["M9", 111.240, 108.900], ["M9", 105.240, 108.900], ["M9", 159.240, 18.900], ["M9", 153.240, 18.900], ["M9", 147.240, 18.900], ["M9", 159.240, 63.900], ["M9", 153.240, 63.900], ["M9", 147.240, 63.900], ["M9", 159.240, 153.900], ["M9", 153.240, 153.900], ["M9", 147.240, 153.900]]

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

# event code bits that every load sets to 1, unknown only until the first load
[[retimed]]
registers = ["u_wq_ingress.slot_data[4][29]", "u_wq_ingress.slot_data[6][30]"]
reason = "synthesis replaces each of these flops with the constant 1 that is its only load value"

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

# crossings between tck and clk, each a toggle or level through a sync_cell
[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.start_toggle_reg", "u_mbist_ctrl.done_toggle_reg", "u_mbist_ctrl.mbist_active_reg", "u_mbist_ctrl.results_valid_reg"]
reason = "MBIST request and acknowledge toggles and status levels, each through a two-flop sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2_n_reg", "u_tap_reset_sync.stage2_n_reg"]
reason = "each domain's synchronized reset, seen by the other domain through a two-flop sync_cell"

[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives every reset from the pins, which it holds inactive while shifting"

# data held stable while a toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_jtag_tap.mbist_select[*]_reg", "u_jtag_tap.mbist_power_first_reg"]
reason = "MBIST command, held from the tck edge of the request toggle and taken after the toggle has passed u_start_toggle_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.fail[*]_reg", "u_mbist_ctrl.untested[*]_reg"]
reason = "MBIST results, settled before the done toggle and read after it has passed u_done_toggle_sync"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_5"]
reason = "lockup latch where scan chain 5 changes from clk to tck"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "addresses are 32-byte aligned, one beat of 256 bits"

[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_arsize", "axi_awburst", "axi_awsize", "axi_awlen", "axi_wlast", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "INCR bursts of 32-byte beats; writes are single beats, and reads are at most 16 beats"

[[allow]]
what = "unread_input"
names = ["wq_entry[48]", "wq_entry[49]", "wq_entry[50]", "wq_entry[51]", "wq_entry[52]", "wq_entry[53]", "wq_entry[54]", "wq_entry[55]", "wq_entry[56]", "wq_entry[57]", "wq_entry[58]", "wq_entry[59]", "wq_entry[60]", "wq_entry[61]", "wq_entry[62]", "wq_entry[63]", "wq_entry[64]", "wq_entry[65]", "wq_entry[66]", "wq_entry[67]", "wq_entry[68]", "wq_entry[69]", "wq_entry[70]", "wq_entry[71]", "wq_entry[72]", "wq_entry[73]", "wq_entry[74]", "wq_entry[75]", "wq_entry[76]", "wq_entry[77]", "wq_entry[78]", "wq_entry[79]", "wq_entry[80]", "wq_entry[81]", "wq_entry[82]", "wq_entry[83]", "wq_entry[84]", "wq_entry[85]", "wq_entry[86]", "wq_entry[87]", "wq_entry[88]", "wq_entry[89]", "wq_entry[90]", "wq_entry[91]", "wq_entry[92]", "wq_entry[93]", "wq_entry[94]", "wq_entry[95]", "wq_entry[96]"]
reason = "reserved field of the work entry, ignored"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "axi_bresp[0]"]
reason = "only bit 1 of a response tells an error (SLVERR or DECERR) from OKAY or EXOKAY"
