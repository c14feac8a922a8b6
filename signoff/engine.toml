include = ["signoff/engine.limits.toml", "signoff/engine.sources.toml"]
design = "designs/engine.json"

[files]
synth = "build/engine/synth/synth.v"
def = "build/engine/route/final.def"
gds = "build/engine/route/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# PORT BUDGETS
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
# difference is added here. The 128x64 register files get nothing more, because their Liberty alone gives
# about 7.4 mW against the 4 mW that they count, which makes the drop pessimistic around them.
# The IR run is fed where the top's M7 straps cross the M6 supply straps, at the points that the
# included sources file lists. Regenerate it with scripts/ir_sources.py after either layout changes.
[power]
macro_mw = { fakeram7_64x256 = 2.3 }

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
