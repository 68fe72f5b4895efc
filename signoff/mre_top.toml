include = "signoff/mre_top.limits.toml"
design = "designs/mre_top.json"
patience = 4

# The hand-off views come from the routed slice. CI times the top against
# the placed slice's views (-D slice_stage=3_place). Checks of the netlist
# alone can read an earlier database of the top (-D top_stage=4_cts).
[vars]
slice_stage = "6_final"
top_stage = "6_final"

[files]
synth = "build/flow_top/results/asap7/mre_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/mre_top/base/$top_stage.odb"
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

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where the scan chains pass from one clock branch to another, open on the low phase of the launching branch's clock"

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

[[crossing]]
scheme = "reset"
from = ["u_reset.u_sync.q"]
modes = ["func"]
reason = "main reset after its synchronizer, passed to the APB half as a status level through a two-flop synchronizer on apb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_toggle", "u_apb_slave.apb_hold"]
reason = "request toggle and hold flag of the APB half, each through a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_crossing.response_toggle", "u_apb_crossing.main_hold", "u_apb_crossing.main_reset"]
reason = "response toggle, hold flag and reset request of the main half, each through a two-flop synchronizer on apb_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_addr", "u_apb_slave.request_wdata"]
reason = "request held by the APB half from its toggle until the response; the main half loads it on a change of the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_crossing.response_data", "u_apb_crossing.response_error"]
reason = "response held by the main half until the next request; the APB half loads it on a change of the synchronized response toggle"
