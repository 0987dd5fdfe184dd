include = "signoff/donousa_me.limits.toml"
design = "design.json"

# the flat layout of 40,000 cells and twelve macros takes each tool four times its usual time
patience = 4

# the layout stage read as files.odb; an earlier stage can stand in with -D stage=place
[vars]
stage = "final"

[files]
synth = "build/synth/synth.v"
odb = "build/$stage/$stage.odb"
gds = "build/final/donousa_me.gds"

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/func.sdc", "constraints/bist.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement, and functional operation holds scan_en and test_mode low"

# register port
[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "the widest register, GAIN, has 12 bits, and the interface document has writes of the upper four bits ignored"

[[allow]]
what = "constant_output"
names = ["reg_rdata[12]", "reg_rdata[13]", "reg_rdata[15]"]
reason = "only IDENTITY reads above bit 11, and its 0x4D in bits 15 to 8 holds these bits at 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "the registered request enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.acknowledge"]
reason = "the core's acknowledge returns to reg_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.write", "u_register_port.address", "u_register_port.write_data"]
reason = "the port holds direction, address and data while its request is high, and the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_settings.read_data"]
reason = "the core loads its read data only at a read access, at the clk edge at which it raises its acknowledge, and neither a core reset nor a new access changes it until the request falls, and the port captures it only after the synchronized acknowledge"

# memory BIST enable
[[crossing]]
scheme = "synchroniser"
from = ["test_mbist_enable"]
reason = "an asynchronous pin, synchronized in the BIST sequencer"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "both resets assert asynchronously and are released through two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode takes the resets straight from the pins, which the tester holds inactive while shifting"

# Five taps a rail from the chip's TopMetal2 straps on the horizontal centreline. Each tap site at
# x = (i + 0.5) W/5 of the 2308.8 um die (230.88 um and every 461.76 um) is served by a TopMetal1 pair, VDD
# 2 um east of the site and VSS 18 um west, each source on its strap's centre line.
[power]
sources.VDD = [
    ["TopMetal1", 232.88, 703.08],
    ["TopMetal1", 694.64, 703.08],
    ["TopMetal1", 1156.40, 703.08],
    ["TopMetal1", 1618.16, 703.08],
    ["TopMetal1", 2079.92, 703.08],
]
sources.VSS = [
    ["TopMetal1", 212.88, 703.08],
    ["TopMetal1", 674.64, 703.08],
    ["TopMetal1", 1136.40, 703.08],
    ["TopMetal1", 1598.16, 703.08],
    ["TopMetal1", 2059.92, 703.08],
]

# Release 1.3 draws at least 10% less than release 1.2's 118.06 mW at the peak workload.
[[goal]]
figure = "power_mw"
max = 106.0
