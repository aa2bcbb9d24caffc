include = "signoff/coffeeberry.limits.toml"
design = "build/final/src/design.json"
patience = 3

[files]
synth = "build/final/synth/coffeeberry.v"
def = "build/final/final/coffeeberry.def"
gds = "build/final/final/coffeeberry.gds"

# The final revision keeps the base's pins, their order and its outline.
[frozen]
start = "build/flow/final/coffeeberry.def"
keep = ["pins", "pin_order", "outline"]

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

# Scan ports carry no data in func, and the tester shifts at 10 ns in shift. The functional
# ports keep their budgets in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["s_view_*", "m_view_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["s_tile_*", "m_tile_*"]
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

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

[[retimed]]
registers = ["u_datapath.u_geometry.constant_term*", "u_datapath.u_geometry.rounded_u*", "u_datapath.u_geometry.rounded_v0*"]
reason = "synthesis moves the rounding constant and the stage-3 sums of the geometry across these registers; the equivalence check of the synthesized netlist against the RTL proves the result"

[power]
mode = "func"
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has zero wait states and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
         "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a 32-bit word access whatever its size, burst and protection, SEQ and NONSEQ are taken alike, and the writable fields are CTRL bits 3:0 and the 8-bit aperture entries"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.req", "u_core_regs.ack"]
reason = "toggles of the register handshake, through two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.h_alive", "u_core_regs.core_alive"]
reason = "each domain's alive flag, through a two-flop synchroniser; it never acts as a reset in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.ctrl_held"]
reason = "the control image is held from a req toggle until its acknowledge and taken on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.status_image"]
reason = "the status image is held between toggles and copied on the synchronised acknowledge"

# GOALS OF THE FINAL REVISION
# The weighted workload's interval and switch latency, against the specification's targets.
[[goal]]
figure = "bench_viewset_cycles_weighted"
max = 1100

[[goal]]
figure = "bench_switch_cycles_weighted"
max = 8
