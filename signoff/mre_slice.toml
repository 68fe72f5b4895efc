include = "signoff/mre_slice.limits.toml"
design = "designs/mre_slice.json"

# The hand-off is the slice after the first round of its routing ECO
# (make slice-eco-route, runs/r30), which starts from the threshold-swap
# ECO. -D variant=eco_route2 judges the second round (release 1.0's
# hand-off), -D variant=eco the threshold-swap ECO and -D variant=base the
# routed slice.
[vars]
variant = "eco_route"

[files]
synth = "build/flow_slice/results/asap7/mre_slice/base/1_2_yosys.v"
odb = "build/flow_slice/results/asap7/mre_slice/$variant/6_final.odb"
gds = "build/flow_slice/results/asap7/mre_slice/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mre_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# PORT BUDGETS
# The top's lane registers launch every input and its egress and
# configuration registers capture every output. Each side of the boundary
# takes 40% of the period (444 ps), as derived in the design plan.
[[timing.port]]
name = ["rst_n", "req_*", "cfg_*", "res_*"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# TOP MEMORIES IN THE BENCH
# The slice is tested where it stands in the top's testbench, so the top's
# memories need their models here too.
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# SLICE BENCH
# A bench of the slice at its own ports, for what the top's runs reach only
# after long idles or through one copy at a time: every counter written and
# read back, ages from reset at every place of both rings, step events,
# refills of small rates and an idle past 2^17 cycles. It counts for
# coverage and mutants.
[[extra_bench]]
top = "mre_slice_tb"
files = ["tb/mre_tb_pkg.sv", "tb/mre_slice_tb.sv"]
plusargs = ["+seed=1"]
