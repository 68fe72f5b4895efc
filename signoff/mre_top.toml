include = "signoff/mre_top.limits.toml"
design = "designs/mre_top.json"
patience = 4

# The hand-off views come from the routed slice. CI times the top against
# the placed slice's views (-D slice_stage=3_place).
[vars]
slice_stage = "6_final"

[files]
synth = "build/flow_top/results/asap7/mre_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/mre_top/base/6_final.odb"
gds = "build/flow_top/results/asap7/mre_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_top.shift.sdc"]

# MACROS
[[macro]]
name = "mre_slice"
lef = "build/flow_slice/views/$slice_stage/mre_slice.lef"
gds = "build/flow_slice/results/asap7/mre_slice/base/6_final.gds"
lib = { slow = "build/flow_slice/views/$slice_stage/mre_slice_slow.lib", typical = "build/flow_slice/views/$slice_stage/mre_slice_typical.lib", fast = "build/flow_slice/views/$slice_stage/mre_slice_fast.lib" }

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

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
reason = "scan flip-flops are swapped in after the floorplan and the chains, through the slices, are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "main reset pin, asserted and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "APB reset pin, asserted and released through a two-flop synchronizer"
