include = ["signoff/feeder.limits.toml", "signoff/feeder.sources.toml"]
design = "designs/feeder.json"

[files]
synth = "build/feeder/synth/synth.v"
def = "build/feeder/route/final.def"
gds = "build/feeder/route/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/feeder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feeder_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "spine_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# POWER
# Each 64x256 bank counts 6 mW in all at 1.35 GHz. Its Liberty already gives about 3.7 mW, so only the
# difference is added here.
# The IR run is fed where the top's M7 straps cross the M6 supply straps, at the points that the
# included sources file lists. Regenerate it with scripts/ir_sources.py after either layout changes.
[power]
macro_mw = { fakeram7_64x256 = 2.3 }

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The engines' register files, for the top-level bench only
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
