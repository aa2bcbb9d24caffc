include = "signoff/coffeeberry.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/coffeeberry.v"
def = "build/flow/final/coffeeberry.def"
gds = "build/flow/final/coffeeberry.gds"

[[mode]]
name = "func"
sdc = ["flow/coffeeberry_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/coffeeberry_shift.sdc"]

# Port drivers and loads of the SDC, and the ports that the specification's budgets leave out.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the layout flow after placement"

[power]
mode = "func"
workload = "test=workload"
