include = "signoff/slice.limits.toml"
design = "designs/slice.json"

[files]
synth = "build/slice/synth/enc_slice.v"
def = "build/slice/layout/results/asap7/slice/base/6_final.def"
gds = "build/slice/layout/results/asap7/slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# half the period on each side of the slice edge
[[timing.port]]
name = ["rst_n", "in_*", "out_*", "ctl_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]

# scan ports carry no functional data and keep their shift budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice holds no reset synchronizer, so test_mode has no load; the port keeps the test interface that the engine wires to every slice"

# pin order from the final DEF, written by scripts/pin_order.py before the sign-off run
[[rebuilt]]
committed = "doc/pins/slice.csv"
built = "build/pins/slice.csv"

[power]
workload = "test=workload"
# the steady full-load window of the power table (scripts/power_ratios.sh), core cycles
# 9,600 to 16,000, from the falling edge after rising edge 9,600 (edge n at 0.472 + 0.943 (n - 1) ns)
from_ns = 9052.8
to_ns = 15088.0
