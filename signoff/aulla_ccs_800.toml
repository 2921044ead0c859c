# Aulla-CCS sign-off at 800 MHz, after the timing ECO
include = "signoff/aulla_ccs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/aulla_ccs.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Modes. The functional constraints take the core period from core_period.
[[mode]]
name = "func"
sdc = ["constraints/aulla_ccs_func.sdc"]
vars = { core_period = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/aulla_ccs_shift.sdc"]

# The revision's own period
[[goal]]
figure = "period_ns"
max = 1.25

# What the ECO rounds must leave as the routed base had it. Cells may be resized, swapped in Vt, added as buffers
# and moved, so placement is not kept. The power grid's M8 and M9 straps and the V7 and V8 vias under them stay
# as the base has them.
[frozen]
start = "build/flow/9_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "timing ECO at 1.25 ns on the routed base, which resizes, swaps Vt, buffers and moves cells only"

# Scan ports in functional mode: half a period of their chain's clock, so that the stitched chains' ends are timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The design's bench list holds twelve runs at most
[[extra_bench]]
top = "ccs_tb"
files = ["tb/ccs_model_pkg.sv", "tb/ccs_bench_pkg.sv", "tb/ccs_tb.sv"]
plusargs = ["+test=stage_hold +seed=13"]

# Macro models; the kit's are missing, have other ports or OR their writes
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/ccs_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Clock-domain crossings of the APB path
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_config.ack", "u_config.up"]
reason = "four-phase request and acknowledge between the APB slave and the core, and the core-up level, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.wdata", "u_apb.word", "u_apb.write"]
reason = "held by the APB side from before the request rises until the acknowledge is seen, and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.rdata", "u_config.error"]
reason = "held by the core while the acknowledge is up, and captured by the APB side only after the synchronized acknowledge. A core reset can clear them while the acknowledge is still crossing, but it clears the APB side's core-up level at once, and an answer captured while that level is low is refused"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts at once and is released through its own two-flop synchronizer; it also clears the APB side's core-up and the core's request synchronizers, so no stale request or level survives it"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset asserts at once and is released through its own two-flop synchronizer, and clears the acknowledge synchronizer"

# Structure
[[allow]]
what = "unread_input"
names = ["intake_desc[98]", "intake_desc[99]", "intake_desc[100]", "intake_desc[101]", "intake_desc[102]", "intake_desc[103]", "intake_desc[104]", "intake_desc[105]", "intake_desc[106]", "intake_desc[107]", "intake_desc[108]", "intake_desc[109]", "intake_desc[110]", "intake_desc[111]", "intake_desc[112]", "intake_desc[113]", "intake_desc[114]", "intake_desc[115]", "intake_desc[116]", "intake_desc[117]", "intake_desc[118]", "intake_desc[119]", "intake_desc[120]", "intake_desc[121]", "intake_desc[122]", "intake_desc[123]", "intake_desc[124]", "intake_desc[125]", "intake_desc[126]", "intake_desc[127]", "apb_addr[0]", "apb_addr[1]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "reserved descriptor bits, the APB byte offset, and write-data bits above the widest register field, which the interface ignores"

[[allow]]
what = "constant_output"
names = ["cpl_status[1]"]
reason = "status codes 2 and 3 are unused, so the upper status bit is always 0"

# Scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after the floorplan and the first placement"

[power]
workload = "+test=workload +seed=1 +period_ns=1.25"
