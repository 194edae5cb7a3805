include = "signoff/engine.limits.toml"
design = "designs/engine.json"

[files]
synth = "build/engine/synth/enc_engine.v"
def = "build/engine/layout/results/asap7/engine/base/6_final.def"
gds = "build/engine/layout/results/asap7/engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[macro]]
name = "enc_slice"
lef = "build/slice/layout/abstract/enc_slice.lef"
gds = "build/slice/layout/results/asap7/slice/base/6_final.gds"
lib = { slow = "build/slice/layout/abstract/enc_slice_slow.lib", typical = "build/slice/layout/abstract/enc_slice_typical.lib", fast = "build/slice/layout/abstract/enc_slice_fast.lib" }
report = "build/signoff/slice/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# scan ports carry no functional data and keep their shift budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "outside pins, asserted at once and released through two synchronizer stages on their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizers, and the tester drives both resets on the scan clock"

[power]
workload = "test=workload"
