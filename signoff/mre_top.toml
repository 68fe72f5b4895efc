include = "signoff/mre_top.limits.toml"
design = "designs/mre_top.json"
patience = 4

# The hand-off is the top after the second round of its routing ECO, with
# the slice's third round merged in (make top-integrate-final3, runs/r20;
# -D top_variant=final2 -D slice_stage=eco_route2 -D slice_variant=eco_route2
# gives the same top with the slice's second round, runs/r17).
# The slice's LEF is the abstract that the top was routed against
# (slice_lef_stage), the threshold-swap ECO's: the routing ECOs' own
# abstracts have the same pins and obstructions that lie inside it
# (scripts/lef_within.py), so the older one holds for them, and the layout
# was made with that one. CI times the top's netlist against the placed
# slice's views (-D slice_stage=3_place -D slice_lef_stage=3_place).
# Earlier databases of the top take -D top_variant=final (the first round
# with the slice's first, -D slice_stage=eco_route -D
# slice_variant=eco_route), eco_grid or eco_route, with the slice that each
# integrates (-D slice_lef_stage=6_final -D slice_stage=6_final
# -D slice_variant=base for the grid ECO, and -D slice_stage=eco
# -D slice_variant=eco for the routing ECO), and, for checks of the
# netlist alone, -D top_stage=4_cts.
[vars]
slice_lef_stage = "eco"
slice_stage = "eco_route3"
slice_variant = "eco_route3"
top_variant = "final3"
top_stage = "6_final"

[files]
synth = "build/flow_top/results/asap7/mre_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/mre_top/$top_variant/$top_stage.odb"
gds = "build/flow_top/results/asap7/mre_top/$top_variant/6_final.gds"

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
lef = "build/flow_slice/views/$slice_lef_stage/mre_slice.lef"
gds = "build/flow_slice/results/asap7/mre_slice/$slice_variant/6_final.gds"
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

[[allow]]
what = "constant_output"
names = ["enq0_data[51]", "enq0_data[61]", "enq0_data[62]", "enq0_data[63]", "enq1_data[51]", "enq1_data[61]", "enq1_data[62]", "enq1_data[63]", "enq2_data[51]", "enq2_data[61]", "enq2_data[62]", "enq2_data[63]", "enq3_data[51]", "enq3_data[61]", "enq3_data[62]", "enq3_data[63]"]
reason = "enqueue word bits 63:61 are zero, and bit 51, the upper color bit, is zero since only green (0) and yellow (1) copies are sent (interface, enqueue word)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "APB addresses are byte addresses of 32-bit words whose two low bits are ignored, and descriptor bits 63:59 are reserved and ignored (interface, APB and descriptor)"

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

# POWER
# Generated by scripts/bump_sources.tcl from the routed top's M9 straps (make bump-sources).
[power]
sources.VDD = [["M9", 37.780, 17.635], ["M9", 37.780, 19.635], ["M9", 37.780, 21.635], ["M9", 37.780, 23.635], ["M9", 37.780, 25.635], ["M9", 37.780, 27.635], ["M9", 37.780, 29.635], ["M9", 37.780, 31.635], ["M9", 37.780, 33.635], ["M9", 31.530, 17.635], ["M9", 31.530, 19.635], ["M9", 31.530, 21.635], ["M9", 31.530, 23.635], ["M9", 31.530, 25.635], ["M9", 31.530, 27.635], ["M9", 31.530, 29.635], ["M9", 31.530, 31.635], ["M9", 31.530, 33.635], ["M9", 25.280, 17.635], ["M9", 25.280, 19.635], ["M9", 25.280, 21.635], ["M9", 25.280, 23.635], ["M9", 25.280, 25.635], ["M9", 25.280, 27.635], ["M9", 25.280, 29.635], ["M9", 25.280, 31.635], ["M9", 25.280, 33.635], ["M9", 37.780, 67.635], ["M9", 37.780, 69.635], ["M9", 37.780, 71.635], ["M9", 37.780, 73.635], ["M9", 37.780, 75.635], ["M9", 37.780, 77.635], ["M9", 37.780, 79.635], ["M9", 37.780, 81.635], ["M9", 37.780, 83.635], ["M9", 31.530, 67.635], ["M9", 31.530, 69.635], ["M9", 31.530, 71.635], ["M9", 31.530, 73.635], ["M9", 31.530, 75.635], ["M9", 31.530, 77.635], ["M9", 31.530, 79.635], ["M9", 31.530, 81.635], ["M9", 31.530, 83.635], ["M9", 25.280, 67.635], ["M9", 25.280, 69.635], ["M9", 25.280, 71.635], ["M9", 25.280, 73.635], ["M9", 25.280, 75.635], ["M9", 25.280, 77.635], ["M9", 25.280, 79.635], ["M9", 25.280, 81.635], ["M9", 25.280, 83.635], ["M9", 37.780, 117.635], ["M9", 37.780, 119.635], ["M9", 37.780, 121.635], ["M9", 37.780, 123.635], ["M9", 37.780, 125.635], ["M9", 37.780, 127.635], ["M9", 37.780, 129.635], ["M9", 37.780, 131.635], ["M9", 37.780, 133.635], ["M9", 31.530, 117.635], ["M9", 31.530, 119.635], ["M9", 31.530, 121.635], ["M9", 31.530, 123.635], ["M9", 31.530, 125.635], ["M9", 31.530, 127.635], ["M9", 31.530, 129.635], ["M9", 31.530, 131.635], ["M9", 31.530, 133.635], ["M9", 25.280, 117.635], ["M9", 25.280, 119.635], ["M9", 25.280, 121.635], ["M9", 25.280, 123.635], ["M9", 25.280, 125.635], ["M9", 25.280, 127.635], ["M9", 25.280, 129.635], ["M9", 25.280, 131.635], ["M9", 25.280, 133.635], ["M9", 37.780, 167.635], ["M9", 37.780, 169.635], ["M9", 37.780, 171.635], ["M9", 37.780, 173.635], ["M9", 37.780, 175.635], ["M9", 37.780, 177.635], ["M9", 37.780, 179.635], ["M9", 37.780, 181.635], ["M9", 37.780, 183.635], ["M9", 31.530, 167.635], ["M9", 31.530, 169.635], ["M9", 31.530, 171.635], ["M9", 31.530, 173.635], ["M9", 31.530, 175.635], ["M9", 31.530, 177.635], ["M9", 31.530, 179.635], ["M9", 31.530, 181.635], ["M9", 31.530, 183.635], ["M9", 25.280, 167.635], ["M9", 25.280, 169.635], ["M9", 25.280, 171.635], ["M9", 25.280, 173.635], ["M9", 25.280, 175.635], ["M9", 25.280, 177.635], ["M9", 25.280, 179.635], ["M9", 25.280, 181.635], ["M9", 25.280, 183.635], ["M9", 37.780, 217.635], ["M9", 37.780, 219.635], ["M9", 37.780, 221.635], ["M9", 37.780, 223.635], ["M9", 37.780, 225.635], ["M9", 37.780, 227.635], ["M9", 37.780, 229.635], ["M9", 37.780, 231.635], ["M9", 37.780, 233.635], ["M9", 31.530, 217.635], ["M9", 31.530, 219.635], ["M9", 31.530, 221.635], ["M9", 31.530, 223.635], ["M9", 31.530, 225.635], ["M9", 31.530, 227.635], ["M9", 31.530, 229.635], ["M9", 31.530, 231.635], ["M9", 31.530, 233.635], ["M9", 25.280, 217.635], ["M9", 25.280, 219.635], ["M9", 25.280, 221.635], ["M9", 25.280, 223.635], ["M9", 25.280, 225.635], ["M9", 25.280, 227.635], ["M9", 25.280, 229.635], ["M9", 25.280, 231.635], ["M9", 25.280, 233.635], ["M9", 37.780, 267.635], ["M9", 37.780, 269.635], ["M9", 37.780, 271.635], ["M9", 37.780, 273.635], ["M9", 37.780, 275.635], ["M9", 37.780, 277.635], ["M9", 37.780, 279.635], ["M9", 37.780, 281.635], ["M9", 37.780, 283.635], ["M9", 31.530, 267.635], ["M9", 31.530, 269.635], ["M9", 31.530, 271.635], ["M9", 31.530, 273.635], ["M9", 31.530, 275.635], ["M9", 31.530, 277.635], ["M9", 31.530, 279.635], ["M9", 31.530, 281.635], ["M9", 31.530, 283.635], ["M9", 25.280, 267.635], ["M9", 25.280, 269.635], ["M9", 25.280, 271.635], ["M9", 25.280, 273.635], ["M9", 25.280, 275.635], ["M9", 25.280, 277.635], ["M9", 25.280, 279.635], ["M9", 25.280, 281.635], ["M9", 25.280, 283.635], ["M9", 37.780, 317.635], ["M9", 37.780, 319.635], ["M9", 37.780, 321.635], ["M9", 37.780, 323.635], ["M9", 37.780, 325.635], ["M9", 37.780, 327.635], ["M9", 37.780, 329.635], ["M9", 37.780, 331.635], ["M9", 37.780, 333.635], ["M9", 31.530, 317.635], ["M9", 31.530, 319.635], ["M9", 31.530, 321.635], ["M9", 31.530, 323.635], ["M9", 31.530, 325.635], ["M9", 31.530, 327.635], ["M9", 31.530, 329.635], ["M9", 31.530, 331.635], ["M9", 31.530, 333.635], ["M9", 25.280, 317.635], ["M9", 25.280, 319.635], ["M9", 25.280, 321.635], ["M9", 25.280, 323.635], ["M9", 25.280, 325.635], ["M9", 25.280, 327.635], ["M9", 25.280, 329.635], ["M9", 25.280, 331.635], ["M9", 25.280, 333.635], ["M9", 87.780, 17.635], ["M9", 87.780, 19.635], ["M9", 87.780, 21.635], ["M9", 87.780, 23.635], ["M9", 87.780, 25.635], ["M9", 87.780, 27.635], ["M9", 87.780, 29.635], ["M9", 87.780, 31.635], ["M9", 87.780, 33.635], ["M9", 81.530, 17.635], ["M9", 81.530, 19.635], ["M9", 81.530, 21.635], ["M9", 81.530, 23.635], ["M9", 81.530, 25.635], ["M9", 81.530, 27.635], ["M9", 81.530, 29.635], ["M9", 81.530, 31.635], ["M9", 81.530, 33.635], ["M9", 75.280, 17.635], ["M9", 75.280, 19.635], ["M9", 75.280, 21.635], ["M9", 75.280, 23.635], ["M9", 75.280, 25.635], ["M9", 75.280, 27.635], ["M9", 75.280, 29.635], ["M9", 75.280, 31.635], ["M9", 75.280, 33.635], ["M9", 87.780, 67.635], ["M9", 87.780, 69.635], ["M9", 87.780, 71.635], ["M9", 87.780, 73.635], ["M9", 87.780, 75.635], ["M9", 87.780, 77.635], ["M9", 87.780, 79.635], ["M9", 87.780, 81.635], ["M9", 87.780, 83.635], ["M9", 81.530, 67.635], ["M9", 81.530, 69.635], ["M9", 81.530, 71.635], ["M9", 81.530, 73.635], ["M9", 81.530, 75.635], ["M9", 81.530, 77.635], ["M9", 81.530, 79.635], ["M9", 81.530, 81.635], ["M9", 81.530, 83.635], ["M9", 75.280, 67.635], ["M9", 75.280, 69.635], ["M9", 75.280, 71.635], ["M9", 75.280, 73.635], ["M9", 75.280, 75.635], ["M9", 75.280, 77.635], ["M9", 75.280, 79.635], ["M9", 75.280, 81.635], ["M9", 75.280, 83.635], ["M9", 87.780, 117.635], ["M9", 87.780, 119.635], ["M9", 87.780, 121.635], ["M9", 87.780, 123.635], ["M9", 87.780, 125.635], ["M9", 87.780, 127.635], ["M9", 87.780, 129.635], ["M9", 87.780, 131.635], ["M9", 87.780, 133.635], ["M9", 81.530, 117.635], ["M9", 81.530, 119.635], ["M9", 81.530, 121.635], ["M9", 81.530, 123.635], ["M9", 81.530, 125.635], ["M9", 81.530, 127.635], ["M9", 81.530, 129.635], ["M9", 81.530, 131.635], ["M9", 81.530, 133.635], ["M9", 75.280, 117.635], ["M9", 75.280, 119.635], ["M9", 75.280, 121.635], ["M9", 75.280, 123.635], ["M9", 75.280, 125.635], ["M9", 75.280, 127.635], ["M9", 75.280, 129.635], ["M9", 75.280, 131.635], ["M9", 75.280, 133.635], ["M9", 87.780, 167.635], ["M9", 87.780, 169.635], ["M9", 87.780, 171.635], ["M9", 87.780, 173.635], ["M9", 87.780, 175.635], ["M9", 87.780, 177.635], ["M9", 87.780, 179.635], ["M9", 87.780, 181.635], ["M9", 87.780, 183.635], ["M9", 81.530, 167.635], ["M9", 81.530, 169.635], ["M9", 81.530, 171.635], ["M9", 81.530, 173.635], ["M9", 81.530, 175.635], ["M9", 81.530, 177.635], ["M9", 81.530, 179.635], ["M9", 81.530, 181.635], ["M9", 81.530, 183.635], ["M9", 75.280, 167.635], ["M9", 75.280, 169.635], ["M9", 75.280, 171.635], ["M9", 75.280, 173.635], ["M9", 75.280, 175.635], ["M9", 75.280, 177.635], ["M9", 75.280, 179.635], ["M9", 75.280, 181.635], ["M9", 75.280, 183.635], ["M9", 87.780, 217.635], ["M9", 87.780, 219.635], ["M9", 87.780, 221.635], ["M9", 87.780, 223.635], ["M9", 87.780, 225.635], ["M9", 87.780, 227.635], ["M9", 87.780, 229.635], ["M9", 87.780, 231.635], ["M9", 87.780, 233.635], ["M9", 81.530, 217.635], ["M9", 81.530, 219.635], ["M9", 81.530, 221.635], ["M9", 81.530, 223.635], ["M9", 81.530, 225.635], ["M9", 81.530, 227.635], ["M9", 81.530, 229.635], ["M9", 81.530, 231.635], ["M9", 81.530, 233.635], ["M9", 75.280, 217.635], ["M9", 75.280, 219.635], ["M9", 75.280, 221.635], ["M9", 75.280, 223.635], ["M9", 75.280, 225.635], ["M9", 75.280, 227.635], ["M9", 75.280, 229.635], ["M9", 75.280, 231.635], ["M9", 75.280, 233.635], ["M9", 87.780, 267.635], ["M9", 87.780, 269.635], ["M9", 87.780, 271.635], ["M9", 87.780, 273.635], ["M9", 87.780, 275.635], ["M9", 87.780, 277.635], ["M9", 87.780, 279.635], ["M9", 87.780, 281.635], ["M9", 87.780, 283.635], ["M9", 81.530, 267.635], ["M9", 81.530, 269.635], ["M9", 81.530, 271.635], ["M9", 81.530, 273.635], ["M9", 81.530, 275.635], ["M9", 81.530, 277.635], ["M9", 81.530, 279.635], ["M9", 81.530, 281.635], ["M9", 81.530, 283.635], ["M9", 75.280, 267.635], ["M9", 75.280, 269.635], ["M9", 75.280, 271.635], ["M9", 75.280, 273.635], ["M9", 75.280, 275.635], ["M9", 75.280, 277.635], ["M9", 75.280, 279.635], ["M9", 75.280, 281.635], ["M9", 75.280, 283.635], ["M9", 87.780, 317.635], ["M9", 87.780, 319.635], ["M9", 87.780, 321.635], ["M9", 87.780, 323.635], ["M9", 87.780, 325.635], ["M9", 87.780, 327.635], ["M9", 87.780, 329.635], ["M9", 87.780, 331.635], ["M9", 87.780, 333.635], ["M9", 81.530, 317.635], ["M9", 81.530, 319.635], ["M9", 81.530, 321.635], ["M9", 81.530, 323.635], ["M9", 81.530, 325.635], ["M9", 81.530, 327.635], ["M9", 81.530, 329.635], ["M9", 81.530, 331.635], ["M9", 81.530, 333.635], ["M9", 75.280, 317.635], ["M9", 75.280, 319.635], ["M9", 75.280, 321.635], ["M9", 75.280, 323.635], ["M9", 75.280, 325.635], ["M9", 75.280, 327.635], ["M9", 75.280, 329.635], ["M9", 75.280, 331.635], ["M9", 75.280, 333.635], ["M9", 137.780, 17.635], ["M9", 137.780, 19.635], ["M9", 137.780, 21.635], ["M9", 137.780, 23.635], ["M9", 137.780, 25.635], ["M9", 137.780, 27.635], ["M9", 137.780, 29.635], ["M9", 137.780, 31.635], ["M9", 137.780, 33.635], ["M9", 131.530, 17.635], ["M9", 131.530, 19.635], ["M9", 131.530, 21.635], ["M9", 131.530, 23.635], ["M9", 131.530, 25.635], ["M9", 131.530, 27.635], ["M9", 131.530, 29.635], ["M9", 131.530, 31.635], ["M9", 131.530, 33.635], ["M9", 125.280, 17.635], ["M9", 125.280, 19.635], ["M9", 125.280, 21.635], ["M9", 125.280, 23.635], ["M9", 125.280, 25.635], ["M9", 125.280, 27.635], ["M9", 125.280, 29.635], ["M9", 125.280, 31.635], ["M9", 125.280, 33.635], ["M9", 137.780, 67.635], ["M9", 137.780, 69.635], ["M9", 137.780, 71.635], ["M9", 137.780, 73.635], ["M9", 137.780, 75.635], ["M9", 137.780, 77.635], ["M9", 137.780, 79.635], ["M9", 137.780, 81.635], ["M9", 137.780, 83.635], ["M9", 131.530, 67.635], ["M9", 131.530, 69.635], ["M9", 131.530, 71.635], ["M9", 131.530, 73.635], ["M9", 131.530, 75.635], ["M9", 131.530, 77.635], ["M9", 131.530, 79.635], ["M9", 131.530, 81.635], ["M9", 131.530, 83.635], ["M9", 125.280, 67.635], ["M9", 125.280, 69.635], ["M9", 125.280, 71.635], ["M9", 125.280, 73.635], ["M9", 125.280, 75.635], ["M9", 125.280, 77.635], ["M9", 125.280, 79.635], ["M9", 125.280, 81.635], ["M9", 125.280, 83.635], ["M9", 137.780, 117.635], ["M9", 137.780, 119.635], ["M9", 137.780, 121.635], ["M9", 137.780, 123.635], ["M9", 137.780, 125.635], ["M9", 137.780, 127.635], ["M9", 137.780, 129.635], ["M9", 137.780, 131.635], ["M9", 137.780, 133.635], ["M9", 131.530, 117.635], ["M9", 131.530, 119.635], ["M9", 131.530, 121.635], ["M9", 131.530, 123.635], ["M9", 131.530, 125.635], ["M9", 131.530, 127.635], ["M9", 131.530, 129.635], ["M9", 131.530, 131.635], ["M9", 131.530, 133.635], ["M9", 125.280, 117.635], ["M9", 125.280, 119.635], ["M9", 125.280, 121.635], ["M9", 125.280, 123.635], ["M9", 125.280, 125.635], ["M9", 125.280, 127.635], ["M9", 125.280, 129.635], ["M9", 125.280, 131.635], ["M9", 125.280, 133.635], ["M9", 137.780, 167.635], ["M9", 137.780, 169.635], ["M9", 137.780, 171.635], ["M9", 137.780, 173.635], ["M9", 137.780, 175.635], ["M9", 137.780, 177.635], ["M9", 137.780, 179.635], ["M9", 137.780, 181.635], ["M9", 137.780, 183.635], ["M9", 131.530, 167.635], ["M9", 131.530, 169.635], ["M9", 131.530, 171.635], ["M9", 131.530, 173.635], ["M9", 131.530, 175.635], ["M9", 131.530, 177.635], ["M9", 131.530, 179.635], ["M9", 131.530, 181.635], ["M9", 131.530, 183.635], ["M9", 125.280, 167.635], ["M9", 125.280, 169.635], ["M9", 125.280, 171.635], ["M9", 125.280, 173.635], ["M9", 125.280, 175.635], ["M9", 125.280, 177.635], ["M9", 125.280, 179.635], ["M9", 125.280, 181.635], ["M9", 125.280, 183.635], ["M9", 137.780, 217.635], ["M9", 137.780, 219.635], ["M9", 137.780, 221.635], ["M9", 137.780, 223.635], ["M9", 137.780, 225.635], ["M9", 137.780, 227.635], ["M9", 137.780, 229.635], ["M9", 137.780, 231.635], ["M9", 137.780, 233.635], ["M9", 131.530, 217.635], ["M9", 131.530, 219.635], ["M9", 131.530, 221.635], ["M9", 131.530, 223.635], ["M9", 131.530, 225.635], ["M9", 131.530, 227.635], ["M9", 131.530, 229.635], ["M9", 131.530, 231.635], ["M9", 131.530, 233.635], ["M9", 125.280, 217.635], ["M9", 125.280, 219.635], ["M9", 125.280, 221.635], ["M9", 125.280, 223.635], ["M9", 125.280, 225.635], ["M9", 125.280, 227.635], ["M9", 125.280, 229.635], ["M9", 125.280, 231.635], ["M9", 125.280, 233.635], ["M9", 137.780, 267.635], ["M9", 137.780, 269.635], ["M9", 137.780, 271.635], ["M9", 137.780, 273.635], ["M9", 137.780, 275.635], ["M9", 137.780, 277.635], ["M9", 137.780, 279.635], ["M9", 137.780, 281.635], ["M9", 137.780, 283.635], ["M9", 131.530, 267.635], ["M9", 131.530, 269.635], ["M9", 131.530, 271.635], ["M9", 131.530, 273.635], ["M9", 131.530, 275.635], ["M9", 131.530, 277.635], ["M9", 131.530, 279.635], ["M9", 131.530, 281.635], ["M9", 131.530, 283.635], ["M9", 125.280, 267.635], ["M9", 125.280, 269.635], ["M9", 125.280, 271.635], ["M9", 125.280, 273.635], ["M9", 125.280, 275.635], ["M9", 125.280, 277.635], ["M9", 125.280, 279.635], ["M9", 125.280, 281.635], ["M9", 125.280, 283.635], ["M9", 137.780, 317.635], ["M9", 137.780, 319.635], ["M9", 137.780, 321.635], ["M9", 137.780, 323.635], ["M9", 137.780, 325.635], ["M9", 137.780, 327.635], ["M9", 137.780, 329.635], ["M9", 137.780, 331.635], ["M9", 137.780, 333.635], ["M9", 131.530, 317.635], ["M9", 131.530, 319.635], ["M9", 131.530, 321.635], ["M9", 131.530, 323.635], ["M9", 131.530, 325.635], ["M9", 131.530, 327.635], ["M9", 131.530, 329.635], ["M9", 131.530, 331.635], ["M9", 131.530, 333.635], ["M9", 125.280, 317.635], ["M9", 125.280, 319.635], ["M9", 125.280, 321.635], ["M9", 125.280, 323.635], ["M9", 125.280, 325.635], ["M9", 125.280, 327.635], ["M9", 125.280, 329.635], ["M9", 125.280, 331.635], ["M9", 125.280, 333.635], ["M9", 187.780, 17.635], ["M9", 187.780, 19.635], ["M9", 187.780, 21.635], ["M9", 187.780, 23.635], ["M9", 187.780, 25.635], ["M9", 187.780, 27.635], ["M9", 187.780, 29.635], ["M9", 187.780, 31.635], ["M9", 187.780, 33.635], ["M9", 181.530, 17.635], ["M9", 181.530, 19.635], ["M9", 181.530, 21.635], ["M9", 181.530, 23.635], ["M9", 181.530, 25.635], ["M9", 181.530, 27.635], ["M9", 181.530, 29.635], ["M9", 181.530, 31.635], ["M9", 181.530, 33.635], ["M9", 175.280, 17.635], ["M9", 175.280, 19.635], ["M9", 175.280, 21.635], ["M9", 175.280, 23.635], ["M9", 175.280, 25.635], ["M9", 175.280, 27.635], ["M9", 175.280, 29.635], ["M9", 175.280, 31.635], ["M9", 175.280, 33.635], ["M9", 187.780, 67.635], ["M9", 187.780, 69.635], ["M9", 187.780, 71.635], ["M9", 187.780, 73.635], ["M9", 187.780, 75.635], ["M9", 187.780, 77.635], ["M9", 187.780, 79.635], ["M9", 187.780, 81.635], ["M9", 187.780, 83.635], ["M9", 181.530, 67.635], ["M9", 181.530, 69.635], ["M9", 181.530, 71.635], ["M9", 181.530, 73.635], ["M9", 181.530, 75.635], ["M9", 181.530, 77.635], ["M9", 181.530, 79.635], ["M9", 181.530, 81.635], ["M9", 181.530, 83.635], ["M9", 175.280, 67.635], ["M9", 175.280, 69.635], ["M9", 175.280, 71.635], ["M9", 175.280, 73.635], ["M9", 175.280, 75.635], ["M9", 175.280, 77.635], ["M9", 175.280, 79.635], ["M9", 175.280, 81.635], ["M9", 175.280, 83.635], ["M9", 187.780, 117.635], ["M9", 187.780, 119.635], ["M9", 187.780, 121.635], ["M9", 187.780, 123.635], ["M9", 187.780, 125.635], ["M9", 187.780, 127.635], ["M9", 187.780, 129.635], ["M9", 187.780, 131.635], ["M9", 187.780, 133.635], ["M9", 181.530, 117.635], ["M9", 181.530, 119.635], ["M9", 181.530, 121.635], ["M9", 181.530, 123.635], ["M9", 181.530, 125.635], ["M9", 181.530, 127.635], ["M9", 181.530, 129.635], ["M9", 181.530, 131.635], ["M9", 181.530, 133.635], ["M9", 175.280, 117.635], ["M9", 175.280, 119.635], ["M9", 175.280, 121.635], ["M9", 175.280, 123.635], ["M9", 175.280, 125.635], ["M9", 175.280, 127.635], ["M9", 175.280, 129.635], ["M9", 175.280, 131.635], ["M9", 175.280, 133.635], ["M9", 187.780, 167.635], ["M9", 187.780, 169.635], ["M9", 187.780, 171.635], ["M9", 187.780, 173.635], ["M9", 187.780, 175.635], ["M9", 187.780, 177.635], ["M9", 187.780, 179.635], ["M9", 187.780, 181.635], ["M9", 187.780, 183.635], ["M9", 181.530, 167.635], ["M9", 181.530, 169.635], ["M9", 181.530, 171.635], ["M9", 181.530, 173.635], ["M9", 181.530, 175.635], ["M9", 181.530, 177.635], ["M9", 181.530, 179.635], ["M9", 181.530, 181.635], ["M9", 181.530, 183.635], ["M9", 175.280, 167.635], ["M9", 175.280, 169.635], ["M9", 175.280, 171.635], ["M9", 175.280, 173.635], ["M9", 175.280, 175.635], ["M9", 175.280, 177.635], ["M9", 175.280, 179.635], ["M9", 175.280, 181.635], ["M9", 175.280, 183.635], ["M9", 187.780, 217.635], ["M9", 187.780, 219.635], ["M9", 187.780, 221.635], ["M9", 187.780, 223.635], ["M9", 187.780, 225.635], ["M9", 187.780, 227.635], ["M9", 187.780, 229.635], ["M9", 187.780, 231.635], ["M9", 187.780, 233.635], ["M9", 181.530, 217.635], ["M9", 181.530, 219.635], ["M9", 181.530, 221.635], ["M9", 181.530, 223.635], ["M9", 181.530, 225.635], ["M9", 181.530, 227.635], ["M9", 181.530, 229.635], ["M9", 181.530, 231.635], ["M9", 181.530, 233.635], ["M9", 175.280, 217.635], ["M9", 175.280, 219.635], ["M9", 175.280, 221.635], ["M9", 175.280, 223.635], ["M9", 175.280, 225.635], ["M9", 175.280, 227.635], ["M9", 175.280, 229.635], ["M9", 175.280, 231.635], ["M9", 175.280, 233.635], ["M9", 187.780, 267.635], ["M9", 187.780, 269.635], ["M9", 187.780, 271.635], ["M9", 187.780, 273.635], ["M9", 187.780, 275.635], ["M9", 187.780, 277.635], ["M9", 187.780, 279.635], ["M9", 187.780, 281.635], ["M9", 187.780, 283.635], ["M9", 181.530, 267.635], ["M9", 181.530, 269.635], ["M9", 181.530, 271.635], ["M9", 181.530, 273.635], ["M9", 181.530, 275.635], ["M9", 181.530, 277.635], ["M9", 181.530, 279.635], ["M9", 181.530, 281.635], ["M9", 181.530, 283.635], ["M9", 175.280, 267.635], ["M9", 175.280, 269.635], ["M9", 175.280, 271.635], ["M9", 175.280, 273.635], ["M9", 175.280, 275.635], ["M9", 175.280, 277.635], ["M9", 175.280, 279.635], ["M9", 175.280, 281.635], ["M9", 175.280, 283.635], ["M9", 187.780, 317.635], ["M9", 187.780, 319.635], ["M9", 187.780, 321.635], ["M9", 187.780, 323.635], ["M9", 187.780, 325.635], ["M9", 187.780, 327.635], ["M9", 187.780, 329.635], ["M9", 187.780, 331.635], ["M9", 187.780, 333.635], ["M9", 181.530, 317.635], ["M9", 181.530, 319.635], ["M9", 181.530, 321.635], ["M9", 181.530, 323.635], ["M9", 181.530, 325.635], ["M9", 181.530, 327.635], ["M9", 181.530, 329.635], ["M9", 181.530, 331.635], ["M9", 181.530, 333.635], ["M9", 175.280, 317.635], ["M9", 175.280, 319.635], ["M9", 175.280, 321.635], ["M9", 175.280, 323.635], ["M9", 175.280, 325.635], ["M9", 175.280, 327.635], ["M9", 175.280, 329.635], ["M9", 175.280, 331.635], ["M9", 175.280, 333.635], ["M9", 237.780, 17.635], ["M9", 237.780, 19.635], ["M9", 237.780, 21.635], ["M9", 237.780, 23.635], ["M9", 237.780, 25.635], ["M9", 237.780, 27.635], ["M9", 237.780, 29.635], ["M9", 237.780, 31.635], ["M9", 237.780, 33.635], ["M9", 231.530, 17.635], ["M9", 231.530, 19.635], ["M9", 231.530, 21.635], ["M9", 231.530, 23.635], ["M9", 231.530, 25.635], ["M9", 231.530, 27.635], ["M9", 231.530, 29.635], ["M9", 231.530, 31.635], ["M9", 231.530, 33.635], ["M9", 225.280, 17.635], ["M9", 225.280, 19.635], ["M9", 225.280, 21.635], ["M9", 225.280, 23.635], ["M9", 225.280, 25.635], ["M9", 225.280, 27.635], ["M9", 225.280, 29.635], ["M9", 225.280, 31.635], ["M9", 225.280, 33.635], ["M9", 237.780, 67.635], ["M9", 237.780, 69.635], ["M9", 237.780, 71.635], ["M9", 237.780, 73.635], ["M9", 237.780, 75.635], ["M9", 237.780, 77.635], ["M9", 237.780, 79.635], ["M9", 237.780, 81.635], ["M9", 237.780, 83.635], ["M9", 231.530, 67.635], ["M9", 231.530, 69.635], ["M9", 231.530, 71.635], ["M9", 231.530, 73.635], ["M9", 231.530, 75.635], ["M9", 231.530, 77.635], ["M9", 231.530, 79.635], ["M9", 231.530, 81.635], ["M9", 231.530, 83.635], ["M9", 225.280, 67.635], ["M9", 225.280, 69.635], ["M9", 225.280, 71.635], ["M9", 225.280, 73.635], ["M9", 225.280, 75.635], ["M9", 225.280, 77.635], ["M9", 225.280, 79.635], ["M9", 225.280, 81.635], ["M9", 225.280, 83.635], ["M9", 237.780, 117.635], ["M9", 237.780, 119.635], ["M9", 237.780, 121.635], ["M9", 237.780, 123.635], ["M9", 237.780, 125.635], ["M9", 237.780, 127.635], ["M9", 237.780, 129.635], ["M9", 237.780, 131.635], ["M9", 237.780, 133.635], ["M9", 231.530, 117.635], ["M9", 231.530, 119.635], ["M9", 231.530, 121.635], ["M9", 231.530, 123.635], ["M9", 231.530, 125.635], ["M9", 231.530, 127.635], ["M9", 231.530, 129.635], ["M9", 231.530, 131.635], ["M9", 231.530, 133.635], ["M9", 225.280, 117.635], ["M9", 225.280, 119.635], ["M9", 225.280, 121.635], ["M9", 225.280, 123.635], ["M9", 225.280, 125.635], ["M9", 225.280, 127.635], ["M9", 225.280, 129.635], ["M9", 225.280, 131.635], ["M9", 225.280, 133.635], ["M9", 237.780, 167.635], ["M9", 237.780, 169.635], ["M9", 237.780, 171.635], ["M9", 237.780, 173.635], ["M9", 237.780, 175.635], ["M9", 237.780, 177.635], ["M9", 237.780, 179.635], ["M9", 237.780, 181.635], ["M9", 237.780, 183.635], ["M9", 231.530, 167.635], ["M9", 231.530, 169.635], ["M9", 231.530, 171.635], ["M9", 231.530, 173.635], ["M9", 231.530, 175.635], ["M9", 231.530, 177.635], ["M9", 231.530, 179.635], ["M9", 231.530, 181.635], ["M9", 231.530, 183.635], ["M9", 225.280, 167.635], ["M9", 225.280, 169.635], ["M9", 225.280, 171.635], ["M9", 225.280, 173.635], ["M9", 225.280, 175.635], ["M9", 225.280, 177.635], ["M9", 225.280, 179.635], ["M9", 225.280, 181.635], ["M9", 225.280, 183.635], ["M9", 237.780, 217.635], ["M9", 237.780, 219.635], ["M9", 237.780, 221.635], ["M9", 237.780, 223.635], ["M9", 237.780, 225.635], ["M9", 237.780, 227.635], ["M9", 237.780, 229.635], ["M9", 237.780, 231.635], ["M9", 237.780, 233.635], ["M9", 231.530, 217.635], ["M9", 231.530, 219.635], ["M9", 231.530, 221.635], ["M9", 231.530, 223.635], ["M9", 231.530, 225.635], ["M9", 231.530, 227.635], ["M9", 231.530, 229.635], ["M9", 231.530, 231.635], ["M9", 231.530, 233.635], ["M9", 225.280, 217.635], ["M9", 225.280, 219.635], ["M9", 225.280, 221.635], ["M9", 225.280, 223.635], ["M9", 225.280, 225.635], ["M9", 225.280, 227.635], ["M9", 225.280, 229.635], ["M9", 225.280, 231.635], ["M9", 225.280, 233.635], ["M9", 237.780, 267.635], ["M9", 237.780, 269.635], ["M9", 237.780, 271.635], ["M9", 237.780, 273.635], ["M9", 237.780, 275.635], ["M9", 237.780, 277.635], ["M9", 237.780, 279.635], ["M9", 237.780, 281.635], ["M9", 237.780, 283.635], ["M9", 231.530, 267.635], ["M9", 231.530, 269.635], ["M9", 231.530, 271.635], ["M9", 231.530, 273.635], ["M9", 231.530, 275.635], ["M9", 231.530, 277.635], ["M9", 231.530, 279.635], ["M9", 231.530, 281.635], ["M9", 231.530, 283.635], ["M9", 225.280, 267.635], ["M9", 225.280, 269.635], ["M9", 225.280, 271.635], ["M9", 225.280, 273.635], ["M9", 225.280, 275.635], ["M9", 225.280, 277.635], ["M9", 225.280, 279.635], ["M9", 225.280, 281.635], ["M9", 225.280, 283.635], ["M9", 237.780, 317.635], ["M9", 237.780, 319.635], ["M9", 237.780, 321.635], ["M9", 237.780, 323.635], ["M9", 237.780, 325.635], ["M9", 237.780, 327.635], ["M9", 237.780, 329.635], ["M9", 237.780, 331.635], ["M9", 237.780, 333.635], ["M9", 231.530, 317.635], ["M9", 231.530, 319.635], ["M9", 231.530, 321.635], ["M9", 231.530, 323.635], ["M9", 231.530, 325.635], ["M9", 231.530, 327.635], ["M9", 231.530, 329.635], ["M9", 231.530, 331.635], ["M9", 231.530, 333.635], ["M9", 225.280, 317.635], ["M9", 225.280, 319.635], ["M9", 225.280, 321.635], ["M9", 225.280, 323.635], ["M9", 225.280, 325.635], ["M9", 225.280, 327.635], ["M9", 225.280, 329.635], ["M9", 225.280, 331.635], ["M9", 225.280, 333.635]]
sources.VSS = [["M9", 9.655, 42.635], ["M9", 9.655, 44.635], ["M9", 9.655, 46.635], ["M9", 9.655, 48.635], ["M9", 9.655, 50.635], ["M9", 9.655, 52.635], ["M9", 9.655, 54.635], ["M9", 9.655, 56.635], ["M9", 9.655, 58.635], ["M9", 3.405, 42.635], ["M9", 3.405, 44.635], ["M9", 3.405, 46.635], ["M9", 3.405, 48.635], ["M9", 3.405, 50.635], ["M9", 3.405, 52.635], ["M9", 3.405, 54.635], ["M9", 3.405, 56.635], ["M9", 3.405, 58.635], ["M9", 9.655, 92.635], ["M9", 9.655, 94.635], ["M9", 9.655, 96.635], ["M9", 9.655, 98.635], ["M9", 9.655, 100.635], ["M9", 9.655, 102.635], ["M9", 9.655, 104.635], ["M9", 9.655, 106.635], ["M9", 9.655, 108.635], ["M9", 3.405, 92.635], ["M9", 3.405, 94.635], ["M9", 3.405, 96.635], ["M9", 3.405, 98.635], ["M9", 3.405, 100.635], ["M9", 3.405, 102.635], ["M9", 3.405, 104.635], ["M9", 3.405, 106.635], ["M9", 3.405, 108.635], ["M9", 9.655, 142.635], ["M9", 9.655, 144.635], ["M9", 9.655, 146.635], ["M9", 9.655, 148.635], ["M9", 9.655, 150.635], ["M9", 9.655, 152.635], ["M9", 9.655, 154.635], ["M9", 9.655, 156.635], ["M9", 9.655, 158.635], ["M9", 3.405, 142.635], ["M9", 3.405, 144.635], ["M9", 3.405, 146.635], ["M9", 3.405, 148.635], ["M9", 3.405, 150.635], ["M9", 3.405, 152.635], ["M9", 3.405, 154.635], ["M9", 3.405, 156.635], ["M9", 3.405, 158.635], ["M9", 9.655, 192.635], ["M9", 9.655, 194.635], ["M9", 9.655, 196.635], ["M9", 9.655, 198.635], ["M9", 9.655, 200.635], ["M9", 9.655, 202.635], ["M9", 9.655, 204.635], ["M9", 9.655, 206.635], ["M9", 9.655, 208.635], ["M9", 3.405, 192.635], ["M9", 3.405, 194.635], ["M9", 3.405, 196.635], ["M9", 3.405, 198.635], ["M9", 3.405, 200.635], ["M9", 3.405, 202.635], ["M9", 3.405, 204.635], ["M9", 3.405, 206.635], ["M9", 3.405, 208.635], ["M9", 9.655, 242.635], ["M9", 9.655, 244.635], ["M9", 9.655, 246.635], ["M9", 9.655, 248.635], ["M9", 9.655, 250.635], ["M9", 9.655, 252.635], ["M9", 9.655, 254.635], ["M9", 9.655, 256.635], ["M9", 9.655, 258.635], ["M9", 3.405, 242.635], ["M9", 3.405, 244.635], ["M9", 3.405, 246.635], ["M9", 3.405, 248.635], ["M9", 3.405, 250.635], ["M9", 3.405, 252.635], ["M9", 3.405, 254.635], ["M9", 3.405, 256.635], ["M9", 3.405, 258.635], ["M9", 9.655, 292.635], ["M9", 9.655, 294.635], ["M9", 9.655, 296.635], ["M9", 9.655, 298.635], ["M9", 9.655, 300.635], ["M9", 9.655, 302.635], ["M9", 9.655, 304.635], ["M9", 9.655, 306.635], ["M9", 9.655, 308.635], ["M9", 3.405, 292.635], ["M9", 3.405, 294.635], ["M9", 3.405, 296.635], ["M9", 3.405, 298.635], ["M9", 3.405, 300.635], ["M9", 3.405, 302.635], ["M9", 3.405, 304.635], ["M9", 3.405, 306.635], ["M9", 3.405, 308.635], ["M9", 9.655, 342.635], ["M9", 9.655, 344.635], ["M9", 9.655, 346.635], ["M9", 9.655, 348.635], ["M9", 3.405, 342.635], ["M9", 3.405, 344.635], ["M9", 3.405, 346.635], ["M9", 3.405, 348.635], ["M9", 59.655, 42.635], ["M9", 59.655, 44.635], ["M9", 59.655, 46.635], ["M9", 59.655, 48.635], ["M9", 59.655, 50.635], ["M9", 59.655, 52.635], ["M9", 59.655, 54.635], ["M9", 59.655, 56.635], ["M9", 59.655, 58.635], ["M9", 53.405, 42.635], ["M9", 53.405, 44.635], ["M9", 53.405, 46.635], ["M9", 53.405, 48.635], ["M9", 53.405, 50.635], ["M9", 53.405, 52.635], ["M9", 53.405, 54.635], ["M9", 53.405, 56.635], ["M9", 53.405, 58.635], ["M9", 59.655, 92.635], ["M9", 59.655, 94.635], ["M9", 59.655, 96.635], ["M9", 59.655, 98.635], ["M9", 59.655, 100.635], ["M9", 59.655, 102.635], ["M9", 59.655, 104.635], ["M9", 59.655, 106.635], ["M9", 59.655, 108.635], ["M9", 53.405, 92.635], ["M9", 53.405, 94.635], ["M9", 53.405, 96.635], ["M9", 53.405, 98.635], ["M9", 53.405, 100.635], ["M9", 53.405, 102.635], ["M9", 53.405, 104.635], ["M9", 53.405, 106.635], ["M9", 53.405, 108.635], ["M9", 59.655, 142.635], ["M9", 59.655, 144.635], ["M9", 59.655, 146.635], ["M9", 59.655, 148.635], ["M9", 59.655, 150.635], ["M9", 59.655, 152.635], ["M9", 59.655, 154.635], ["M9", 59.655, 156.635], ["M9", 59.655, 158.635], ["M9", 53.405, 142.635], ["M9", 53.405, 144.635], ["M9", 53.405, 146.635], ["M9", 53.405, 148.635], ["M9", 53.405, 150.635], ["M9", 53.405, 152.635], ["M9", 53.405, 154.635], ["M9", 53.405, 156.635], ["M9", 53.405, 158.635], ["M9", 59.655, 192.635], ["M9", 59.655, 194.635], ["M9", 59.655, 196.635], ["M9", 59.655, 198.635], ["M9", 59.655, 200.635], ["M9", 59.655, 202.635], ["M9", 59.655, 204.635], ["M9", 59.655, 206.635], ["M9", 59.655, 208.635], ["M9", 53.405, 192.635], ["M9", 53.405, 194.635], ["M9", 53.405, 196.635], ["M9", 53.405, 198.635], ["M9", 53.405, 200.635], ["M9", 53.405, 202.635], ["M9", 53.405, 204.635], ["M9", 53.405, 206.635], ["M9", 53.405, 208.635], ["M9", 59.655, 242.635], ["M9", 59.655, 244.635], ["M9", 59.655, 246.635], ["M9", 59.655, 248.635], ["M9", 59.655, 250.635], ["M9", 59.655, 252.635], ["M9", 59.655, 254.635], ["M9", 59.655, 256.635], ["M9", 59.655, 258.635], ["M9", 53.405, 242.635], ["M9", 53.405, 244.635], ["M9", 53.405, 246.635], ["M9", 53.405, 248.635], ["M9", 53.405, 250.635], ["M9", 53.405, 252.635], ["M9", 53.405, 254.635], ["M9", 53.405, 256.635], ["M9", 53.405, 258.635], ["M9", 59.655, 292.635], ["M9", 59.655, 294.635], ["M9", 59.655, 296.635], ["M9", 59.655, 298.635], ["M9", 59.655, 300.635], ["M9", 59.655, 302.635], ["M9", 59.655, 304.635], ["M9", 59.655, 306.635], ["M9", 59.655, 308.635], ["M9", 53.405, 292.635], ["M9", 53.405, 294.635], ["M9", 53.405, 296.635], ["M9", 53.405, 298.635], ["M9", 53.405, 300.635], ["M9", 53.405, 302.635], ["M9", 53.405, 304.635], ["M9", 53.405, 306.635], ["M9", 53.405, 308.635], ["M9", 59.655, 342.635], ["M9", 59.655, 344.635], ["M9", 59.655, 346.635], ["M9", 59.655, 348.635], ["M9", 53.405, 342.635], ["M9", 53.405, 344.635], ["M9", 53.405, 346.635], ["M9", 53.405, 348.635], ["M9", 109.655, 42.635], ["M9", 109.655, 44.635], ["M9", 109.655, 46.635], ["M9", 109.655, 48.635], ["M9", 109.655, 50.635], ["M9", 109.655, 52.635], ["M9", 109.655, 54.635], ["M9", 109.655, 56.635], ["M9", 109.655, 58.635], ["M9", 103.405, 42.635], ["M9", 103.405, 44.635], ["M9", 103.405, 46.635], ["M9", 103.405, 48.635], ["M9", 103.405, 50.635], ["M9", 103.405, 52.635], ["M9", 103.405, 54.635], ["M9", 103.405, 56.635], ["M9", 103.405, 58.635], ["M9", 109.655, 92.635], ["M9", 109.655, 94.635], ["M9", 109.655, 96.635], ["M9", 109.655, 98.635], ["M9", 109.655, 100.635], ["M9", 109.655, 102.635], ["M9", 109.655, 104.635], ["M9", 109.655, 106.635], ["M9", 109.655, 108.635], ["M9", 103.405, 92.635], ["M9", 103.405, 94.635], ["M9", 103.405, 96.635], ["M9", 103.405, 98.635], ["M9", 103.405, 100.635], ["M9", 103.405, 102.635], ["M9", 103.405, 104.635], ["M9", 103.405, 106.635], ["M9", 103.405, 108.635], ["M9", 109.655, 142.635], ["M9", 109.655, 144.635], ["M9", 109.655, 146.635], ["M9", 109.655, 148.635], ["M9", 109.655, 150.635], ["M9", 109.655, 152.635], ["M9", 109.655, 154.635], ["M9", 109.655, 156.635], ["M9", 109.655, 158.635], ["M9", 103.405, 142.635], ["M9", 103.405, 144.635], ["M9", 103.405, 146.635], ["M9", 103.405, 148.635], ["M9", 103.405, 150.635], ["M9", 103.405, 152.635], ["M9", 103.405, 154.635], ["M9", 103.405, 156.635], ["M9", 103.405, 158.635], ["M9", 109.655, 192.635], ["M9", 109.655, 194.635], ["M9", 109.655, 196.635], ["M9", 109.655, 198.635], ["M9", 109.655, 200.635], ["M9", 109.655, 202.635], ["M9", 109.655, 204.635], ["M9", 109.655, 206.635], ["M9", 109.655, 208.635], ["M9", 103.405, 192.635], ["M9", 103.405, 194.635], ["M9", 103.405, 196.635], ["M9", 103.405, 198.635], ["M9", 103.405, 200.635], ["M9", 103.405, 202.635], ["M9", 103.405, 204.635], ["M9", 103.405, 206.635], ["M9", 103.405, 208.635], ["M9", 109.655, 242.635], ["M9", 109.655, 244.635], ["M9", 109.655, 246.635], ["M9", 109.655, 248.635], ["M9", 109.655, 250.635], ["M9", 109.655, 252.635], ["M9", 109.655, 254.635], ["M9", 109.655, 256.635], ["M9", 109.655, 258.635], ["M9", 103.405, 242.635], ["M9", 103.405, 244.635], ["M9", 103.405, 246.635], ["M9", 103.405, 248.635], ["M9", 103.405, 250.635], ["M9", 103.405, 252.635], ["M9", 103.405, 254.635], ["M9", 103.405, 256.635], ["M9", 103.405, 258.635], ["M9", 109.655, 292.635], ["M9", 109.655, 294.635], ["M9", 109.655, 296.635], ["M9", 109.655, 298.635], ["M9", 109.655, 300.635], ["M9", 109.655, 302.635], ["M9", 109.655, 304.635], ["M9", 109.655, 306.635], ["M9", 109.655, 308.635], ["M9", 103.405, 292.635], ["M9", 103.405, 294.635], ["M9", 103.405, 296.635], ["M9", 103.405, 298.635], ["M9", 103.405, 300.635], ["M9", 103.405, 302.635], ["M9", 103.405, 304.635], ["M9", 103.405, 306.635], ["M9", 103.405, 308.635], ["M9", 109.655, 342.635], ["M9", 109.655, 344.635], ["M9", 109.655, 346.635], ["M9", 109.655, 348.635], ["M9", 103.405, 342.635], ["M9", 103.405, 344.635], ["M9", 103.405, 346.635], ["M9", 103.405, 348.635], ["M9", 159.655, 42.635], ["M9", 159.655, 44.635], ["M9", 159.655, 46.635], ["M9", 159.655, 48.635], ["M9", 159.655, 50.635], ["M9", 159.655, 52.635], ["M9", 159.655, 54.635], ["M9", 159.655, 56.635], ["M9", 159.655, 58.635], ["M9", 153.405, 42.635], ["M9", 153.405, 44.635], ["M9", 153.405, 46.635], ["M9", 153.405, 48.635], ["M9", 153.405, 50.635], ["M9", 153.405, 52.635], ["M9", 153.405, 54.635], ["M9", 153.405, 56.635], ["M9", 153.405, 58.635], ["M9", 159.655, 92.635], ["M9", 159.655, 94.635], ["M9", 159.655, 96.635], ["M9", 159.655, 98.635], ["M9", 159.655, 100.635], ["M9", 159.655, 102.635], ["M9", 159.655, 104.635], ["M9", 159.655, 106.635], ["M9", 159.655, 108.635], ["M9", 153.405, 92.635], ["M9", 153.405, 94.635], ["M9", 153.405, 96.635], ["M9", 153.405, 98.635], ["M9", 153.405, 100.635], ["M9", 153.405, 102.635], ["M9", 153.405, 104.635], ["M9", 153.405, 106.635], ["M9", 153.405, 108.635], ["M9", 159.655, 142.635], ["M9", 159.655, 144.635], ["M9", 159.655, 146.635], ["M9", 159.655, 148.635], ["M9", 159.655, 150.635], ["M9", 159.655, 152.635], ["M9", 159.655, 154.635], ["M9", 159.655, 156.635], ["M9", 159.655, 158.635], ["M9", 153.405, 142.635], ["M9", 153.405, 144.635], ["M9", 153.405, 146.635], ["M9", 153.405, 148.635], ["M9", 153.405, 150.635], ["M9", 153.405, 152.635], ["M9", 153.405, 154.635], ["M9", 153.405, 156.635], ["M9", 153.405, 158.635], ["M9", 159.655, 192.635], ["M9", 159.655, 194.635], ["M9", 159.655, 196.635], ["M9", 159.655, 198.635], ["M9", 159.655, 200.635], ["M9", 159.655, 202.635], ["M9", 159.655, 204.635], ["M9", 159.655, 206.635], ["M9", 159.655, 208.635], ["M9", 153.405, 192.635], ["M9", 153.405, 194.635], ["M9", 153.405, 196.635], ["M9", 153.405, 198.635], ["M9", 153.405, 200.635], ["M9", 153.405, 202.635], ["M9", 153.405, 204.635], ["M9", 153.405, 206.635], ["M9", 153.405, 208.635], ["M9", 159.655, 242.635], ["M9", 159.655, 244.635], ["M9", 159.655, 246.635], ["M9", 159.655, 248.635], ["M9", 159.655, 250.635], ["M9", 159.655, 252.635], ["M9", 159.655, 254.635], ["M9", 159.655, 256.635], ["M9", 159.655, 258.635], ["M9", 153.405, 242.635], ["M9", 153.405, 244.635], ["M9", 153.405, 246.635], ["M9", 153.405, 248.635], ["M9", 153.405, 250.635], ["M9", 153.405, 252.635], ["M9", 153.405, 254.635], ["M9", 153.405, 256.635], ["M9", 153.405, 258.635], ["M9", 159.655, 292.635], ["M9", 159.655, 294.635], ["M9", 159.655, 296.635], ["M9", 159.655, 298.635], ["M9", 159.655, 300.635], ["M9", 159.655, 302.635], ["M9", 159.655, 304.635], ["M9", 159.655, 306.635], ["M9", 159.655, 308.635], ["M9", 153.405, 292.635], ["M9", 153.405, 294.635], ["M9", 153.405, 296.635], ["M9", 153.405, 298.635], ["M9", 153.405, 300.635], ["M9", 153.405, 302.635], ["M9", 153.405, 304.635], ["M9", 153.405, 306.635], ["M9", 153.405, 308.635], ["M9", 159.655, 342.635], ["M9", 159.655, 344.635], ["M9", 159.655, 346.635], ["M9", 159.655, 348.635], ["M9", 153.405, 342.635], ["M9", 153.405, 344.635], ["M9", 153.405, 346.635], ["M9", 153.405, 348.635], ["M9", 209.655, 42.635], ["M9", 209.655, 44.635], ["M9", 209.655, 46.635], ["M9", 209.655, 48.635], ["M9", 209.655, 50.635], ["M9", 209.655, 52.635], ["M9", 209.655, 54.635], ["M9", 209.655, 56.635], ["M9", 209.655, 58.635], ["M9", 203.405, 42.635], ["M9", 203.405, 44.635], ["M9", 203.405, 46.635], ["M9", 203.405, 48.635], ["M9", 203.405, 50.635], ["M9", 203.405, 52.635], ["M9", 203.405, 54.635], ["M9", 203.405, 56.635], ["M9", 203.405, 58.635], ["M9", 209.655, 92.635], ["M9", 209.655, 94.635], ["M9", 209.655, 96.635], ["M9", 209.655, 98.635], ["M9", 209.655, 100.635], ["M9", 209.655, 102.635], ["M9", 209.655, 104.635], ["M9", 209.655, 106.635], ["M9", 209.655, 108.635], ["M9", 203.405, 92.635], ["M9", 203.405, 94.635], ["M9", 203.405, 96.635], ["M9", 203.405, 98.635], ["M9", 203.405, 100.635], ["M9", 203.405, 102.635], ["M9", 203.405, 104.635], ["M9", 203.405, 106.635], ["M9", 203.405, 108.635], ["M9", 209.655, 142.635], ["M9", 209.655, 144.635], ["M9", 209.655, 146.635], ["M9", 209.655, 148.635], ["M9", 209.655, 150.635], ["M9", 209.655, 152.635], ["M9", 209.655, 154.635], ["M9", 209.655, 156.635], ["M9", 209.655, 158.635], ["M9", 203.405, 142.635], ["M9", 203.405, 144.635], ["M9", 203.405, 146.635], ["M9", 203.405, 148.635], ["M9", 203.405, 150.635], ["M9", 203.405, 152.635], ["M9", 203.405, 154.635], ["M9", 203.405, 156.635], ["M9", 203.405, 158.635], ["M9", 209.655, 192.635], ["M9", 209.655, 194.635], ["M9", 209.655, 196.635], ["M9", 209.655, 198.635], ["M9", 209.655, 200.635], ["M9", 209.655, 202.635], ["M9", 209.655, 204.635], ["M9", 209.655, 206.635], ["M9", 209.655, 208.635], ["M9", 203.405, 192.635], ["M9", 203.405, 194.635], ["M9", 203.405, 196.635], ["M9", 203.405, 198.635], ["M9", 203.405, 200.635], ["M9", 203.405, 202.635], ["M9", 203.405, 204.635], ["M9", 203.405, 206.635], ["M9", 203.405, 208.635], ["M9", 209.655, 242.635], ["M9", 209.655, 244.635], ["M9", 209.655, 246.635], ["M9", 209.655, 248.635], ["M9", 209.655, 250.635], ["M9", 209.655, 252.635], ["M9", 209.655, 254.635], ["M9", 209.655, 256.635], ["M9", 209.655, 258.635], ["M9", 203.405, 242.635], ["M9", 203.405, 244.635], ["M9", 203.405, 246.635], ["M9", 203.405, 248.635], ["M9", 203.405, 250.635], ["M9", 203.405, 252.635], ["M9", 203.405, 254.635], ["M9", 203.405, 256.635], ["M9", 203.405, 258.635], ["M9", 209.655, 292.635], ["M9", 209.655, 294.635], ["M9", 209.655, 296.635], ["M9", 209.655, 298.635], ["M9", 209.655, 300.635], ["M9", 209.655, 302.635], ["M9", 209.655, 304.635], ["M9", 209.655, 306.635], ["M9", 209.655, 308.635], ["M9", 203.405, 292.635], ["M9", 203.405, 294.635], ["M9", 203.405, 296.635], ["M9", 203.405, 298.635], ["M9", 203.405, 300.635], ["M9", 203.405, 302.635], ["M9", 203.405, 304.635], ["M9", 203.405, 306.635], ["M9", 203.405, 308.635], ["M9", 209.655, 342.635], ["M9", 209.655, 344.635], ["M9", 209.655, 346.635], ["M9", 209.655, 348.635], ["M9", 203.405, 342.635], ["M9", 203.405, 344.635], ["M9", 203.405, 346.635], ["M9", 203.405, 348.635], ["M9", 259.655, 42.635], ["M9", 259.655, 44.635], ["M9", 259.655, 46.635], ["M9", 259.655, 48.635], ["M9", 259.655, 50.635], ["M9", 259.655, 52.635], ["M9", 259.655, 54.635], ["M9", 259.655, 56.635], ["M9", 259.655, 58.635], ["M9", 253.405, 42.635], ["M9", 253.405, 44.635], ["M9", 253.405, 46.635], ["M9", 253.405, 48.635], ["M9", 253.405, 50.635], ["M9", 253.405, 52.635], ["M9", 253.405, 54.635], ["M9", 253.405, 56.635], ["M9", 253.405, 58.635], ["M9", 259.655, 92.635], ["M9", 259.655, 94.635], ["M9", 259.655, 96.635], ["M9", 259.655, 98.635], ["M9", 259.655, 100.635], ["M9", 259.655, 102.635], ["M9", 259.655, 104.635], ["M9", 259.655, 106.635], ["M9", 259.655, 108.635], ["M9", 253.405, 92.635], ["M9", 253.405, 94.635], ["M9", 253.405, 96.635], ["M9", 253.405, 98.635], ["M9", 253.405, 100.635], ["M9", 253.405, 102.635], ["M9", 253.405, 104.635], ["M9", 253.405, 106.635], ["M9", 253.405, 108.635], ["M9", 259.655, 142.635], ["M9", 259.655, 144.635], ["M9", 259.655, 146.635], ["M9", 259.655, 148.635], ["M9", 259.655, 150.635], ["M9", 259.655, 152.635], ["M9", 259.655, 154.635], ["M9", 259.655, 156.635], ["M9", 259.655, 158.635], ["M9", 253.405, 142.635], ["M9", 253.405, 144.635], ["M9", 253.405, 146.635], ["M9", 253.405, 148.635], ["M9", 253.405, 150.635], ["M9", 253.405, 152.635], ["M9", 253.405, 154.635], ["M9", 253.405, 156.635], ["M9", 253.405, 158.635], ["M9", 259.655, 192.635], ["M9", 259.655, 194.635], ["M9", 259.655, 196.635], ["M9", 259.655, 198.635], ["M9", 259.655, 200.635], ["M9", 259.655, 202.635], ["M9", 259.655, 204.635], ["M9", 259.655, 206.635], ["M9", 259.655, 208.635], ["M9", 253.405, 192.635], ["M9", 253.405, 194.635], ["M9", 253.405, 196.635], ["M9", 253.405, 198.635], ["M9", 253.405, 200.635], ["M9", 253.405, 202.635], ["M9", 253.405, 204.635], ["M9", 253.405, 206.635], ["M9", 253.405, 208.635], ["M9", 259.655, 242.635], ["M9", 259.655, 244.635], ["M9", 259.655, 246.635], ["M9", 259.655, 248.635], ["M9", 259.655, 250.635], ["M9", 259.655, 252.635], ["M9", 259.655, 254.635], ["M9", 259.655, 256.635], ["M9", 259.655, 258.635], ["M9", 253.405, 242.635], ["M9", 253.405, 244.635], ["M9", 253.405, 246.635], ["M9", 253.405, 248.635], ["M9", 253.405, 250.635], ["M9", 253.405, 252.635], ["M9", 253.405, 254.635], ["M9", 253.405, 256.635], ["M9", 253.405, 258.635], ["M9", 259.655, 292.635], ["M9", 259.655, 294.635], ["M9", 259.655, 296.635], ["M9", 259.655, 298.635], ["M9", 259.655, 300.635], ["M9", 259.655, 302.635], ["M9", 259.655, 304.635], ["M9", 259.655, 306.635], ["M9", 259.655, 308.635], ["M9", 253.405, 292.635], ["M9", 253.405, 294.635], ["M9", 253.405, 296.635], ["M9", 253.405, 298.635], ["M9", 253.405, 300.635], ["M9", 253.405, 302.635], ["M9", 253.405, 304.635], ["M9", 253.405, 306.635], ["M9", 253.405, 308.635], ["M9", 259.655, 342.635], ["M9", 259.655, 344.635], ["M9", 259.655, 346.635], ["M9", 259.655, 348.635], ["M9", 253.405, 342.635], ["M9", 253.405, 344.635], ["M9", 253.405, 346.635], ["M9", 253.405, 348.635]]
