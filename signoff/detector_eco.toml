include = "signoff/detector.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/detector/synth/synth.v"
def = "$build/detector_eco/route/final.def"
gds = "$build/detector_eco/route/final.gds"

[[mode]]
name = "func"
sdc = ["$build/detector_eco/constraints/detector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/detector_shift.sdc"]

# MEMORIES INSIDE THE PARTITIONS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# HARDENED PARTITIONS
[[macro]]
name = "feeder"
lef = "$build/feeder/views/feeder.lef"
gds = "$build/feeder/route/final.gds"
lib = { slow = "$build/feeder/views/feeder_slow.lib", typical = "$build/feeder/views/feeder_typical.lib", fast = "$build/feeder/views/feeder_fast.lib" }

[[macro]]
name = "engine"
lef = "$build/engine/views/engine.lef"
gds = "$build/engine/route/final.gds"
lib = { slow = "$build/engine/views/engine_slow.lib", typical = "$build/engine/views/engine_typical.lib", fast = "$build/engine/views/engine_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode selects the reset pins in place of the synchronizers, and the tester moves them only with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_core_regs.ack", "u_core_regs.ready"]
reason = "four-phase handshake between the ring node and the register file, and the register file's ready state"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata", "u_core_regs.rsp_data", "u_core_regs.rsp_error"]
reason = "request fields are held while req is high and taken on the synchronized req; the response is held while ack is high and taken on the synchronized ack"

# FEC REVISION
[frozen]
start = "$build/detector/route/final.def"
keep = ["clock_tree", "logic", "ports", "outline", "pins", "pin_order"]
except = ["ext_*"]
reason = "FEC revision: the extrinsic pins move to the north edge, and only buffers and inverters change"

# 2% of the base top's 27,073 standard cells at 81cc7ff (taps, fill and partitions aside, as the FEC revision's stage counts them)
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 541
