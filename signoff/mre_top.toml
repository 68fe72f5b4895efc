include = "signoff/mre_top.limits.toml"
design = "designs/mre_top.json"
patience = 4

# The hand-off is the top after the second round of its routing ECO, with
# the slice's hand-off, its first round, merged in (make
# top-integrate-final3).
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
slice_stage = "eco_route"
slice_variant = "eco_route"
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
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains, through the slices, are stitched after global placement; the RTL ties the slices' scan inputs to 0, the chains drive them from the top's segments, and a slice reads them only while scan_en is high"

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
sources.VDD = [["M9", 31.530, 13.315], ["M9", 31.530, 15.315], ["M9", 31.530, 17.315], ["M9", 31.530, 19.315], ["M9", 31.530, 21.315], ["M9", 31.530, 23.315], ["M9", 31.530, 25.315], ["M9", 31.530, 27.315], ["M9", 31.530, 29.315], ["M9", 25.280, 13.315], ["M9", 25.280, 15.315], ["M9", 25.280, 17.315], ["M9", 25.280, 19.315], ["M9", 25.280, 21.315], ["M9", 25.280, 23.315], ["M9", 25.280, 25.315], ["M9", 25.280, 27.315], ["M9", 25.280, 29.315], ["M9", 31.530, 63.315], ["M9", 31.530, 65.315], ["M9", 31.530, 67.315], ["M9", 31.530, 69.315], ["M9", 31.530, 71.315], ["M9", 31.530, 73.315], ["M9", 31.530, 75.315], ["M9", 31.530, 77.315], ["M9", 31.530, 79.315], ["M9", 25.280, 63.315], ["M9", 25.280, 65.315], ["M9", 25.280, 67.315], ["M9", 25.280, 69.315], ["M9", 25.280, 71.315], ["M9", 25.280, 73.315], ["M9", 25.280, 75.315], ["M9", 25.280, 77.315], ["M9", 25.280, 79.315], ["M9", 31.530, 113.315], ["M9", 31.530, 115.315], ["M9", 31.530, 117.315], ["M9", 31.530, 119.315], ["M9", 31.530, 121.315], ["M9", 31.530, 123.315], ["M9", 31.530, 125.315], ["M9", 31.530, 127.315], ["M9", 31.530, 129.315], ["M9", 25.280, 113.315], ["M9", 25.280, 115.315], ["M9", 25.280, 117.315], ["M9", 25.280, 119.315], ["M9", 25.280, 121.315], ["M9", 25.280, 123.315], ["M9", 25.280, 125.315], ["M9", 25.280, 127.315], ["M9", 25.280, 129.315], ["M9", 31.530, 163.315], ["M9", 31.530, 165.315], ["M9", 31.530, 167.315], ["M9", 31.530, 169.315], ["M9", 31.530, 171.315], ["M9", 31.530, 173.315], ["M9", 31.530, 175.315], ["M9", 31.530, 177.315], ["M9", 31.530, 179.315], ["M9", 25.280, 163.315], ["M9", 25.280, 165.315], ["M9", 25.280, 167.315], ["M9", 25.280, 169.315], ["M9", 25.280, 171.315], ["M9", 25.280, 173.315], ["M9", 25.280, 175.315], ["M9", 25.280, 177.315], ["M9", 25.280, 179.315], ["M9", 31.530, 213.315], ["M9", 31.530, 215.315], ["M9", 31.530, 217.315], ["M9", 31.530, 219.315], ["M9", 31.530, 221.315], ["M9", 31.530, 223.315], ["M9", 31.530, 225.315], ["M9", 31.530, 227.315], ["M9", 31.530, 229.315], ["M9", 25.280, 213.315], ["M9", 25.280, 215.315], ["M9", 25.280, 217.315], ["M9", 25.280, 219.315], ["M9", 25.280, 221.315], ["M9", 25.280, 223.315], ["M9", 25.280, 225.315], ["M9", 25.280, 227.315], ["M9", 25.280, 229.315], ["M9", 31.530, 263.315], ["M9", 31.530, 265.315], ["M9", 31.530, 267.315], ["M9", 31.530, 269.315], ["M9", 31.530, 271.315], ["M9", 31.530, 273.315], ["M9", 31.530, 275.315], ["M9", 31.530, 277.315], ["M9", 31.530, 279.315], ["M9", 25.280, 263.315], ["M9", 25.280, 265.315], ["M9", 25.280, 267.315], ["M9", 25.280, 269.315], ["M9", 25.280, 271.315], ["M9", 25.280, 273.315], ["M9", 25.280, 275.315], ["M9", 25.280, 277.315], ["M9", 25.280, 279.315], ["M9", 31.530, 313.315], ["M9", 31.530, 315.315], ["M9", 31.530, 317.315], ["M9", 31.530, 319.315], ["M9", 31.530, 321.315], ["M9", 31.530, 323.315], ["M9", 31.530, 325.315], ["M9", 31.530, 327.315], ["M9", 31.530, 329.315], ["M9", 25.280, 313.315], ["M9", 25.280, 315.315], ["M9", 25.280, 317.315], ["M9", 25.280, 319.315], ["M9", 25.280, 321.315], ["M9", 25.280, 323.315], ["M9", 25.280, 325.315], ["M9", 25.280, 327.315], ["M9", 25.280, 329.315], ["M9", 81.530, 13.315], ["M9", 81.530, 15.315], ["M9", 81.530, 17.315], ["M9", 81.530, 19.315], ["M9", 81.530, 21.315], ["M9", 81.530, 23.315], ["M9", 81.530, 25.315], ["M9", 81.530, 27.315], ["M9", 81.530, 29.315], ["M9", 75.280, 13.315], ["M9", 75.280, 15.315], ["M9", 75.280, 17.315], ["M9", 75.280, 19.315], ["M9", 75.280, 21.315], ["M9", 75.280, 23.315], ["M9", 75.280, 25.315], ["M9", 75.280, 27.315], ["M9", 75.280, 29.315], ["M9", 81.530, 63.315], ["M9", 81.530, 65.315], ["M9", 81.530, 67.315], ["M9", 81.530, 69.315], ["M9", 81.530, 71.315], ["M9", 81.530, 73.315], ["M9", 81.530, 75.315], ["M9", 81.530, 77.315], ["M9", 81.530, 79.315], ["M9", 75.280, 63.315], ["M9", 75.280, 65.315], ["M9", 75.280, 67.315], ["M9", 75.280, 69.315], ["M9", 75.280, 71.315], ["M9", 75.280, 73.315], ["M9", 75.280, 75.315], ["M9", 75.280, 77.315], ["M9", 75.280, 79.315], ["M9", 81.530, 113.315], ["M9", 81.530, 115.315], ["M9", 81.530, 117.315], ["M9", 81.530, 119.315], ["M9", 81.530, 121.315], ["M9", 81.530, 123.315], ["M9", 81.530, 125.315], ["M9", 81.530, 127.315], ["M9", 81.530, 129.315], ["M9", 75.280, 113.315], ["M9", 75.280, 115.315], ["M9", 75.280, 117.315], ["M9", 75.280, 119.315], ["M9", 75.280, 121.315], ["M9", 75.280, 123.315], ["M9", 75.280, 125.315], ["M9", 75.280, 127.315], ["M9", 75.280, 129.315], ["M9", 81.530, 163.315], ["M9", 81.530, 165.315], ["M9", 81.530, 167.315], ["M9", 81.530, 169.315], ["M9", 81.530, 171.315], ["M9", 81.530, 173.315], ["M9", 81.530, 175.315], ["M9", 81.530, 177.315], ["M9", 81.530, 179.315], ["M9", 75.280, 163.315], ["M9", 75.280, 165.315], ["M9", 75.280, 167.315], ["M9", 75.280, 169.315], ["M9", 75.280, 171.315], ["M9", 75.280, 173.315], ["M9", 75.280, 175.315], ["M9", 75.280, 177.315], ["M9", 75.280, 179.315], ["M9", 81.530, 213.315], ["M9", 81.530, 215.315], ["M9", 81.530, 217.315], ["M9", 81.530, 219.315], ["M9", 81.530, 221.315], ["M9", 81.530, 223.315], ["M9", 81.530, 225.315], ["M9", 81.530, 227.315], ["M9", 81.530, 229.315], ["M9", 75.280, 213.315], ["M9", 75.280, 215.315], ["M9", 75.280, 217.315], ["M9", 75.280, 219.315], ["M9", 75.280, 221.315], ["M9", 75.280, 223.315], ["M9", 75.280, 225.315], ["M9", 75.280, 227.315], ["M9", 75.280, 229.315], ["M9", 81.530, 263.315], ["M9", 81.530, 265.315], ["M9", 81.530, 267.315], ["M9", 81.530, 269.315], ["M9", 81.530, 271.315], ["M9", 81.530, 273.315], ["M9", 81.530, 275.315], ["M9", 81.530, 277.315], ["M9", 81.530, 279.315], ["M9", 75.280, 263.315], ["M9", 75.280, 265.315], ["M9", 75.280, 267.315], ["M9", 75.280, 269.315], ["M9", 75.280, 271.315], ["M9", 75.280, 273.315], ["M9", 75.280, 275.315], ["M9", 75.280, 277.315], ["M9", 75.280, 279.315], ["M9", 81.530, 313.315], ["M9", 81.530, 315.315], ["M9", 81.530, 317.315], ["M9", 81.530, 319.315], ["M9", 81.530, 321.315], ["M9", 81.530, 323.315], ["M9", 81.530, 325.315], ["M9", 81.530, 327.315], ["M9", 81.530, 329.315], ["M9", 75.280, 313.315], ["M9", 75.280, 315.315], ["M9", 75.280, 317.315], ["M9", 75.280, 319.315], ["M9", 75.280, 321.315], ["M9", 75.280, 323.315], ["M9", 75.280, 325.315], ["M9", 75.280, 327.315], ["M9", 75.280, 329.315], ["M9", 131.530, 13.315], ["M9", 131.530, 15.315], ["M9", 131.530, 17.315], ["M9", 131.530, 19.315], ["M9", 131.530, 21.315], ["M9", 131.530, 23.315], ["M9", 131.530, 25.315], ["M9", 131.530, 27.315], ["M9", 131.530, 29.315], ["M9", 125.280, 13.315], ["M9", 125.280, 15.315], ["M9", 125.280, 17.315], ["M9", 125.280, 19.315], ["M9", 125.280, 21.315], ["M9", 125.280, 23.315], ["M9", 125.280, 25.315], ["M9", 125.280, 27.315], ["M9", 125.280, 29.315], ["M9", 131.530, 63.315], ["M9", 131.530, 65.315], ["M9", 131.530, 67.315], ["M9", 131.530, 69.315], ["M9", 131.530, 71.315], ["M9", 131.530, 73.315], ["M9", 131.530, 75.315], ["M9", 131.530, 77.315], ["M9", 131.530, 79.315], ["M9", 125.280, 63.315], ["M9", 125.280, 65.315], ["M9", 125.280, 67.315], ["M9", 125.280, 69.315], ["M9", 125.280, 71.315], ["M9", 125.280, 73.315], ["M9", 125.280, 75.315], ["M9", 125.280, 77.315], ["M9", 125.280, 79.315], ["M9", 131.530, 113.315], ["M9", 131.530, 115.315], ["M9", 131.530, 117.315], ["M9", 131.530, 119.315], ["M9", 131.530, 121.315], ["M9", 131.530, 123.315], ["M9", 131.530, 125.315], ["M9", 131.530, 127.315], ["M9", 131.530, 129.315], ["M9", 125.280, 113.315], ["M9", 125.280, 115.315], ["M9", 125.280, 117.315], ["M9", 125.280, 119.315], ["M9", 125.280, 121.315], ["M9", 125.280, 123.315], ["M9", 125.280, 125.315], ["M9", 125.280, 127.315], ["M9", 125.280, 129.315], ["M9", 131.530, 163.315], ["M9", 131.530, 165.315], ["M9", 131.530, 167.315], ["M9", 131.530, 169.315], ["M9", 131.530, 171.315], ["M9", 131.530, 173.315], ["M9", 131.530, 175.315], ["M9", 131.530, 177.315], ["M9", 131.530, 179.315], ["M9", 125.280, 163.315], ["M9", 125.280, 165.315], ["M9", 125.280, 167.315], ["M9", 125.280, 169.315], ["M9", 125.280, 171.315], ["M9", 125.280, 173.315], ["M9", 125.280, 175.315], ["M9", 125.280, 177.315], ["M9", 125.280, 179.315], ["M9", 131.530, 213.315], ["M9", 131.530, 215.315], ["M9", 131.530, 217.315], ["M9", 131.530, 219.315], ["M9", 131.530, 221.315], ["M9", 131.530, 223.315], ["M9", 131.530, 225.315], ["M9", 131.530, 227.315], ["M9", 131.530, 229.315], ["M9", 125.280, 213.315], ["M9", 125.280, 215.315], ["M9", 125.280, 217.315], ["M9", 125.280, 219.315], ["M9", 125.280, 221.315], ["M9", 125.280, 223.315], ["M9", 125.280, 225.315], ["M9", 125.280, 227.315], ["M9", 125.280, 229.315], ["M9", 131.530, 263.315], ["M9", 131.530, 265.315], ["M9", 131.530, 267.315], ["M9", 131.530, 269.315], ["M9", 131.530, 271.315], ["M9", 131.530, 273.315], ["M9", 131.530, 275.315], ["M9", 131.530, 277.315], ["M9", 131.530, 279.315], ["M9", 125.280, 263.315], ["M9", 125.280, 265.315], ["M9", 125.280, 267.315], ["M9", 125.280, 269.315], ["M9", 125.280, 271.315], ["M9", 125.280, 273.315], ["M9", 125.280, 275.315], ["M9", 125.280, 277.315], ["M9", 125.280, 279.315], ["M9", 131.530, 313.315], ["M9", 131.530, 315.315], ["M9", 131.530, 317.315], ["M9", 131.530, 319.315], ["M9", 131.530, 321.315], ["M9", 131.530, 323.315], ["M9", 131.530, 325.315], ["M9", 131.530, 327.315], ["M9", 131.530, 329.315], ["M9", 125.280, 313.315], ["M9", 125.280, 315.315], ["M9", 125.280, 317.315], ["M9", 125.280, 319.315], ["M9", 125.280, 321.315], ["M9", 125.280, 323.315], ["M9", 125.280, 325.315], ["M9", 125.280, 327.315], ["M9", 125.280, 329.315], ["M9", 181.530, 13.315], ["M9", 181.530, 15.315], ["M9", 181.530, 17.315], ["M9", 181.530, 19.315], ["M9", 181.530, 21.315], ["M9", 181.530, 23.315], ["M9", 181.530, 25.315], ["M9", 181.530, 27.315], ["M9", 181.530, 29.315], ["M9", 175.280, 13.315], ["M9", 175.280, 15.315], ["M9", 175.280, 17.315], ["M9", 175.280, 19.315], ["M9", 175.280, 21.315], ["M9", 175.280, 23.315], ["M9", 175.280, 25.315], ["M9", 175.280, 27.315], ["M9", 175.280, 29.315], ["M9", 181.530, 63.315], ["M9", 181.530, 65.315], ["M9", 181.530, 67.315], ["M9", 181.530, 69.315], ["M9", 181.530, 71.315], ["M9", 181.530, 73.315], ["M9", 181.530, 75.315], ["M9", 181.530, 77.315], ["M9", 181.530, 79.315], ["M9", 175.280, 63.315], ["M9", 175.280, 65.315], ["M9", 175.280, 67.315], ["M9", 175.280, 69.315], ["M9", 175.280, 71.315], ["M9", 175.280, 73.315], ["M9", 175.280, 75.315], ["M9", 175.280, 77.315], ["M9", 175.280, 79.315], ["M9", 181.530, 113.315], ["M9", 181.530, 115.315], ["M9", 181.530, 117.315], ["M9", 181.530, 119.315], ["M9", 181.530, 121.315], ["M9", 181.530, 123.315], ["M9", 181.530, 125.315], ["M9", 181.530, 127.315], ["M9", 181.530, 129.315], ["M9", 175.280, 113.315], ["M9", 175.280, 115.315], ["M9", 175.280, 117.315], ["M9", 175.280, 119.315], ["M9", 175.280, 121.315], ["M9", 175.280, 123.315], ["M9", 175.280, 125.315], ["M9", 175.280, 127.315], ["M9", 175.280, 129.315], ["M9", 181.530, 163.315], ["M9", 181.530, 165.315], ["M9", 181.530, 167.315], ["M9", 181.530, 169.315], ["M9", 181.530, 171.315], ["M9", 181.530, 173.315], ["M9", 181.530, 175.315], ["M9", 181.530, 177.315], ["M9", 181.530, 179.315], ["M9", 175.280, 163.315], ["M9", 175.280, 165.315], ["M9", 175.280, 167.315], ["M9", 175.280, 169.315], ["M9", 175.280, 171.315], ["M9", 175.280, 173.315], ["M9", 175.280, 175.315], ["M9", 175.280, 177.315], ["M9", 175.280, 179.315], ["M9", 181.530, 213.315], ["M9", 181.530, 215.315], ["M9", 181.530, 217.315], ["M9", 181.530, 219.315], ["M9", 181.530, 221.315], ["M9", 181.530, 223.315], ["M9", 181.530, 225.315], ["M9", 181.530, 227.315], ["M9", 181.530, 229.315], ["M9", 175.280, 213.315], ["M9", 175.280, 215.315], ["M9", 175.280, 217.315], ["M9", 175.280, 219.315], ["M9", 175.280, 221.315], ["M9", 175.280, 223.315], ["M9", 175.280, 225.315], ["M9", 175.280, 227.315], ["M9", 175.280, 229.315], ["M9", 181.530, 263.315], ["M9", 181.530, 265.315], ["M9", 181.530, 267.315], ["M9", 181.530, 269.315], ["M9", 181.530, 271.315], ["M9", 181.530, 273.315], ["M9", 181.530, 275.315], ["M9", 181.530, 277.315], ["M9", 181.530, 279.315], ["M9", 175.280, 263.315], ["M9", 175.280, 265.315], ["M9", 175.280, 267.315], ["M9", 175.280, 269.315], ["M9", 175.280, 271.315], ["M9", 175.280, 273.315], ["M9", 175.280, 275.315], ["M9", 175.280, 277.315], ["M9", 175.280, 279.315], ["M9", 181.530, 313.315], ["M9", 181.530, 315.315], ["M9", 181.530, 317.315], ["M9", 181.530, 319.315], ["M9", 181.530, 321.315], ["M9", 181.530, 323.315], ["M9", 181.530, 325.315], ["M9", 181.530, 327.315], ["M9", 181.530, 329.315], ["M9", 175.280, 313.315], ["M9", 175.280, 315.315], ["M9", 175.280, 317.315], ["M9", 175.280, 319.315], ["M9", 175.280, 321.315], ["M9", 175.280, 323.315], ["M9", 175.280, 325.315], ["M9", 175.280, 327.315], ["M9", 175.280, 329.315], ["M9", 231.530, 13.315], ["M9", 231.530, 15.315], ["M9", 231.530, 17.315], ["M9", 231.530, 19.315], ["M9", 231.530, 21.315], ["M9", 231.530, 23.315], ["M9", 231.530, 25.315], ["M9", 231.530, 27.315], ["M9", 231.530, 29.315], ["M9", 225.280, 13.315], ["M9", 225.280, 15.315], ["M9", 225.280, 17.315], ["M9", 225.280, 19.315], ["M9", 225.280, 21.315], ["M9", 225.280, 23.315], ["M9", 225.280, 25.315], ["M9", 225.280, 27.315], ["M9", 225.280, 29.315], ["M9", 231.530, 63.315], ["M9", 231.530, 65.315], ["M9", 231.530, 67.315], ["M9", 231.530, 69.315], ["M9", 231.530, 71.315], ["M9", 231.530, 73.315], ["M9", 231.530, 75.315], ["M9", 231.530, 77.315], ["M9", 231.530, 79.315], ["M9", 225.280, 63.315], ["M9", 225.280, 65.315], ["M9", 225.280, 67.315], ["M9", 225.280, 69.315], ["M9", 225.280, 71.315], ["M9", 225.280, 73.315], ["M9", 225.280, 75.315], ["M9", 225.280, 77.315], ["M9", 225.280, 79.315], ["M9", 231.530, 113.315], ["M9", 231.530, 115.315], ["M9", 231.530, 117.315], ["M9", 231.530, 119.315], ["M9", 231.530, 121.315], ["M9", 231.530, 123.315], ["M9", 231.530, 125.315], ["M9", 231.530, 127.315], ["M9", 231.530, 129.315], ["M9", 225.280, 113.315], ["M9", 225.280, 115.315], ["M9", 225.280, 117.315], ["M9", 225.280, 119.315], ["M9", 225.280, 121.315], ["M9", 225.280, 123.315], ["M9", 225.280, 125.315], ["M9", 225.280, 127.315], ["M9", 225.280, 129.315], ["M9", 231.530, 163.315], ["M9", 231.530, 165.315], ["M9", 231.530, 167.315], ["M9", 231.530, 169.315], ["M9", 231.530, 171.315], ["M9", 231.530, 173.315], ["M9", 231.530, 175.315], ["M9", 231.530, 177.315], ["M9", 231.530, 179.315], ["M9", 225.280, 163.315], ["M9", 225.280, 165.315], ["M9", 225.280, 167.315], ["M9", 225.280, 169.315], ["M9", 225.280, 171.315], ["M9", 225.280, 173.315], ["M9", 225.280, 175.315], ["M9", 225.280, 177.315], ["M9", 225.280, 179.315], ["M9", 231.530, 213.315], ["M9", 231.530, 215.315], ["M9", 231.530, 217.315], ["M9", 231.530, 219.315], ["M9", 231.530, 221.315], ["M9", 231.530, 223.315], ["M9", 231.530, 225.315], ["M9", 231.530, 227.315], ["M9", 231.530, 229.315], ["M9", 225.280, 213.315], ["M9", 225.280, 215.315], ["M9", 225.280, 217.315], ["M9", 225.280, 219.315], ["M9", 225.280, 221.315], ["M9", 225.280, 223.315], ["M9", 225.280, 225.315], ["M9", 225.280, 227.315], ["M9", 225.280, 229.315], ["M9", 231.530, 263.315], ["M9", 231.530, 265.315], ["M9", 231.530, 267.315], ["M9", 231.530, 269.315], ["M9", 231.530, 271.315], ["M9", 231.530, 273.315], ["M9", 231.530, 275.315], ["M9", 231.530, 277.315], ["M9", 231.530, 279.315], ["M9", 225.280, 263.315], ["M9", 225.280, 265.315], ["M9", 225.280, 267.315], ["M9", 225.280, 269.315], ["M9", 225.280, 271.315], ["M9", 225.280, 273.315], ["M9", 225.280, 275.315], ["M9", 225.280, 277.315], ["M9", 225.280, 279.315], ["M9", 231.530, 313.315], ["M9", 231.530, 315.315], ["M9", 231.530, 317.315], ["M9", 231.530, 319.315], ["M9", 231.530, 321.315], ["M9", 231.530, 323.315], ["M9", 231.530, 325.315], ["M9", 231.530, 327.315], ["M9", 231.530, 329.315], ["M9", 225.280, 313.315], ["M9", 225.280, 315.315], ["M9", 225.280, 317.315], ["M9", 225.280, 319.315], ["M9", 225.280, 321.315], ["M9", 225.280, 323.315], ["M9", 225.280, 325.315], ["M9", 225.280, 327.315], ["M9", 225.280, 329.315]]
sources.VSS = [["M9", 9.655, 38.315], ["M9", 9.655, 40.315], ["M9", 9.655, 42.315], ["M9", 9.655, 44.315], ["M9", 9.655, 46.315], ["M9", 9.655, 48.315], ["M9", 9.655, 50.315], ["M9", 9.655, 52.315], ["M9", 9.655, 54.315], ["M9", 3.405, 38.315], ["M9", 3.405, 40.315], ["M9", 3.405, 42.315], ["M9", 3.405, 44.315], ["M9", 3.405, 46.315], ["M9", 3.405, 48.315], ["M9", 3.405, 50.315], ["M9", 3.405, 52.315], ["M9", 3.405, 54.315], ["M9", 9.655, 88.315], ["M9", 9.655, 90.315], ["M9", 9.655, 92.315], ["M9", 9.655, 94.315], ["M9", 9.655, 96.315], ["M9", 9.655, 98.315], ["M9", 9.655, 100.315], ["M9", 9.655, 102.315], ["M9", 9.655, 104.315], ["M9", 3.405, 88.315], ["M9", 3.405, 90.315], ["M9", 3.405, 92.315], ["M9", 3.405, 94.315], ["M9", 3.405, 96.315], ["M9", 3.405, 98.315], ["M9", 3.405, 100.315], ["M9", 3.405, 102.315], ["M9", 3.405, 104.315], ["M9", 9.655, 138.315], ["M9", 9.655, 140.315], ["M9", 9.655, 142.315], ["M9", 9.655, 144.315], ["M9", 9.655, 146.315], ["M9", 9.655, 148.315], ["M9", 9.655, 150.315], ["M9", 9.655, 152.315], ["M9", 9.655, 154.315], ["M9", 3.405, 138.315], ["M9", 3.405, 140.315], ["M9", 3.405, 142.315], ["M9", 3.405, 144.315], ["M9", 3.405, 146.315], ["M9", 3.405, 148.315], ["M9", 3.405, 150.315], ["M9", 3.405, 152.315], ["M9", 3.405, 154.315], ["M9", 9.655, 188.315], ["M9", 9.655, 190.315], ["M9", 9.655, 192.315], ["M9", 9.655, 194.315], ["M9", 9.655, 196.315], ["M9", 9.655, 198.315], ["M9", 9.655, 200.315], ["M9", 9.655, 202.315], ["M9", 9.655, 204.315], ["M9", 3.405, 188.315], ["M9", 3.405, 190.315], ["M9", 3.405, 192.315], ["M9", 3.405, 194.315], ["M9", 3.405, 196.315], ["M9", 3.405, 198.315], ["M9", 3.405, 200.315], ["M9", 3.405, 202.315], ["M9", 3.405, 204.315], ["M9", 9.655, 238.315], ["M9", 9.655, 240.315], ["M9", 9.655, 242.315], ["M9", 9.655, 244.315], ["M9", 9.655, 246.315], ["M9", 9.655, 248.315], ["M9", 9.655, 250.315], ["M9", 9.655, 252.315], ["M9", 9.655, 254.315], ["M9", 3.405, 238.315], ["M9", 3.405, 240.315], ["M9", 3.405, 242.315], ["M9", 3.405, 244.315], ["M9", 3.405, 246.315], ["M9", 3.405, 248.315], ["M9", 3.405, 250.315], ["M9", 3.405, 252.315], ["M9", 3.405, 254.315], ["M9", 9.655, 288.315], ["M9", 9.655, 290.315], ["M9", 9.655, 292.315], ["M9", 9.655, 294.315], ["M9", 9.655, 296.315], ["M9", 9.655, 298.315], ["M9", 9.655, 300.315], ["M9", 9.655, 302.315], ["M9", 9.655, 304.315], ["M9", 3.405, 288.315], ["M9", 3.405, 290.315], ["M9", 3.405, 292.315], ["M9", 3.405, 294.315], ["M9", 3.405, 296.315], ["M9", 3.405, 298.315], ["M9", 3.405, 300.315], ["M9", 3.405, 302.315], ["M9", 3.405, 304.315], ["M9", 59.655, 38.315], ["M9", 59.655, 40.315], ["M9", 59.655, 42.315], ["M9", 59.655, 44.315], ["M9", 59.655, 46.315], ["M9", 59.655, 48.315], ["M9", 59.655, 50.315], ["M9", 59.655, 52.315], ["M9", 59.655, 54.315], ["M9", 53.405, 38.315], ["M9", 53.405, 40.315], ["M9", 53.405, 42.315], ["M9", 53.405, 44.315], ["M9", 53.405, 46.315], ["M9", 53.405, 48.315], ["M9", 53.405, 50.315], ["M9", 53.405, 52.315], ["M9", 53.405, 54.315], ["M9", 47.155, 38.315], ["M9", 47.155, 40.315], ["M9", 47.155, 42.315], ["M9", 47.155, 44.315], ["M9", 47.155, 46.315], ["M9", 47.155, 48.315], ["M9", 47.155, 50.315], ["M9", 47.155, 52.315], ["M9", 47.155, 54.315], ["M9", 59.655, 88.315], ["M9", 59.655, 90.315], ["M9", 59.655, 92.315], ["M9", 59.655, 94.315], ["M9", 59.655, 96.315], ["M9", 59.655, 98.315], ["M9", 59.655, 100.315], ["M9", 59.655, 102.315], ["M9", 59.655, 104.315], ["M9", 53.405, 88.315], ["M9", 53.405, 90.315], ["M9", 53.405, 92.315], ["M9", 53.405, 94.315], ["M9", 53.405, 96.315], ["M9", 53.405, 98.315], ["M9", 53.405, 100.315], ["M9", 53.405, 102.315], ["M9", 53.405, 104.315], ["M9", 47.155, 88.315], ["M9", 47.155, 90.315], ["M9", 47.155, 92.315], ["M9", 47.155, 94.315], ["M9", 47.155, 96.315], ["M9", 47.155, 98.315], ["M9", 47.155, 100.315], ["M9", 47.155, 102.315], ["M9", 47.155, 104.315], ["M9", 59.655, 138.315], ["M9", 59.655, 140.315], ["M9", 59.655, 142.315], ["M9", 59.655, 144.315], ["M9", 59.655, 146.315], ["M9", 59.655, 148.315], ["M9", 59.655, 150.315], ["M9", 59.655, 152.315], ["M9", 59.655, 154.315], ["M9", 53.405, 138.315], ["M9", 53.405, 140.315], ["M9", 53.405, 142.315], ["M9", 53.405, 144.315], ["M9", 53.405, 146.315], ["M9", 53.405, 148.315], ["M9", 53.405, 150.315], ["M9", 53.405, 152.315], ["M9", 53.405, 154.315], ["M9", 47.155, 138.315], ["M9", 47.155, 140.315], ["M9", 47.155, 142.315], ["M9", 47.155, 144.315], ["M9", 47.155, 146.315], ["M9", 47.155, 148.315], ["M9", 47.155, 150.315], ["M9", 47.155, 152.315], ["M9", 47.155, 154.315], ["M9", 59.655, 188.315], ["M9", 59.655, 190.315], ["M9", 59.655, 192.315], ["M9", 59.655, 194.315], ["M9", 59.655, 196.315], ["M9", 59.655, 198.315], ["M9", 59.655, 200.315], ["M9", 59.655, 202.315], ["M9", 59.655, 204.315], ["M9", 53.405, 188.315], ["M9", 53.405, 190.315], ["M9", 53.405, 192.315], ["M9", 53.405, 194.315], ["M9", 53.405, 196.315], ["M9", 53.405, 198.315], ["M9", 53.405, 200.315], ["M9", 53.405, 202.315], ["M9", 53.405, 204.315], ["M9", 47.155, 188.315], ["M9", 47.155, 190.315], ["M9", 47.155, 192.315], ["M9", 47.155, 194.315], ["M9", 47.155, 196.315], ["M9", 47.155, 198.315], ["M9", 47.155, 200.315], ["M9", 47.155, 202.315], ["M9", 47.155, 204.315], ["M9", 59.655, 238.315], ["M9", 59.655, 240.315], ["M9", 59.655, 242.315], ["M9", 59.655, 244.315], ["M9", 59.655, 246.315], ["M9", 59.655, 248.315], ["M9", 59.655, 250.315], ["M9", 59.655, 252.315], ["M9", 59.655, 254.315], ["M9", 53.405, 238.315], ["M9", 53.405, 240.315], ["M9", 53.405, 242.315], ["M9", 53.405, 244.315], ["M9", 53.405, 246.315], ["M9", 53.405, 248.315], ["M9", 53.405, 250.315], ["M9", 53.405, 252.315], ["M9", 53.405, 254.315], ["M9", 47.155, 238.315], ["M9", 47.155, 240.315], ["M9", 47.155, 242.315], ["M9", 47.155, 244.315], ["M9", 47.155, 246.315], ["M9", 47.155, 248.315], ["M9", 47.155, 250.315], ["M9", 47.155, 252.315], ["M9", 47.155, 254.315], ["M9", 59.655, 288.315], ["M9", 59.655, 290.315], ["M9", 59.655, 292.315], ["M9", 59.655, 294.315], ["M9", 59.655, 296.315], ["M9", 59.655, 298.315], ["M9", 59.655, 300.315], ["M9", 59.655, 302.315], ["M9", 59.655, 304.315], ["M9", 53.405, 288.315], ["M9", 53.405, 290.315], ["M9", 53.405, 292.315], ["M9", 53.405, 294.315], ["M9", 53.405, 296.315], ["M9", 53.405, 298.315], ["M9", 53.405, 300.315], ["M9", 53.405, 302.315], ["M9", 53.405, 304.315], ["M9", 47.155, 288.315], ["M9", 47.155, 290.315], ["M9", 47.155, 292.315], ["M9", 47.155, 294.315], ["M9", 47.155, 296.315], ["M9", 47.155, 298.315], ["M9", 47.155, 300.315], ["M9", 47.155, 302.315], ["M9", 47.155, 304.315], ["M9", 109.655, 38.315], ["M9", 109.655, 40.315], ["M9", 109.655, 42.315], ["M9", 109.655, 44.315], ["M9", 109.655, 46.315], ["M9", 109.655, 48.315], ["M9", 109.655, 50.315], ["M9", 109.655, 52.315], ["M9", 109.655, 54.315], ["M9", 103.405, 38.315], ["M9", 103.405, 40.315], ["M9", 103.405, 42.315], ["M9", 103.405, 44.315], ["M9", 103.405, 46.315], ["M9", 103.405, 48.315], ["M9", 103.405, 50.315], ["M9", 103.405, 52.315], ["M9", 103.405, 54.315], ["M9", 97.155, 38.315], ["M9", 97.155, 40.315], ["M9", 97.155, 42.315], ["M9", 97.155, 44.315], ["M9", 97.155, 46.315], ["M9", 97.155, 48.315], ["M9", 97.155, 50.315], ["M9", 97.155, 52.315], ["M9", 97.155, 54.315], ["M9", 109.655, 88.315], ["M9", 109.655, 90.315], ["M9", 109.655, 92.315], ["M9", 109.655, 94.315], ["M9", 109.655, 96.315], ["M9", 109.655, 98.315], ["M9", 109.655, 100.315], ["M9", 109.655, 102.315], ["M9", 109.655, 104.315], ["M9", 103.405, 88.315], ["M9", 103.405, 90.315], ["M9", 103.405, 92.315], ["M9", 103.405, 94.315], ["M9", 103.405, 96.315], ["M9", 103.405, 98.315], ["M9", 103.405, 100.315], ["M9", 103.405, 102.315], ["M9", 103.405, 104.315], ["M9", 97.155, 88.315], ["M9", 97.155, 90.315], ["M9", 97.155, 92.315], ["M9", 97.155, 94.315], ["M9", 97.155, 96.315], ["M9", 97.155, 98.315], ["M9", 97.155, 100.315], ["M9", 97.155, 102.315], ["M9", 97.155, 104.315], ["M9", 109.655, 138.315], ["M9", 109.655, 140.315], ["M9", 109.655, 142.315], ["M9", 109.655, 144.315], ["M9", 109.655, 146.315], ["M9", 109.655, 148.315], ["M9", 109.655, 150.315], ["M9", 109.655, 152.315], ["M9", 109.655, 154.315], ["M9", 103.405, 138.315], ["M9", 103.405, 140.315], ["M9", 103.405, 142.315], ["M9", 103.405, 144.315], ["M9", 103.405, 146.315], ["M9", 103.405, 148.315], ["M9", 103.405, 150.315], ["M9", 103.405, 152.315], ["M9", 103.405, 154.315], ["M9", 97.155, 138.315], ["M9", 97.155, 140.315], ["M9", 97.155, 142.315], ["M9", 97.155, 144.315], ["M9", 97.155, 146.315], ["M9", 97.155, 148.315], ["M9", 97.155, 150.315], ["M9", 97.155, 152.315], ["M9", 97.155, 154.315], ["M9", 109.655, 188.315], ["M9", 109.655, 190.315], ["M9", 109.655, 192.315], ["M9", 109.655, 194.315], ["M9", 109.655, 196.315], ["M9", 109.655, 198.315], ["M9", 109.655, 200.315], ["M9", 109.655, 202.315], ["M9", 109.655, 204.315], ["M9", 103.405, 188.315], ["M9", 103.405, 190.315], ["M9", 103.405, 192.315], ["M9", 103.405, 194.315], ["M9", 103.405, 196.315], ["M9", 103.405, 198.315], ["M9", 103.405, 200.315], ["M9", 103.405, 202.315], ["M9", 103.405, 204.315], ["M9", 97.155, 188.315], ["M9", 97.155, 190.315], ["M9", 97.155, 192.315], ["M9", 97.155, 194.315], ["M9", 97.155, 196.315], ["M9", 97.155, 198.315], ["M9", 97.155, 200.315], ["M9", 97.155, 202.315], ["M9", 97.155, 204.315], ["M9", 109.655, 238.315], ["M9", 109.655, 240.315], ["M9", 109.655, 242.315], ["M9", 109.655, 244.315], ["M9", 109.655, 246.315], ["M9", 109.655, 248.315], ["M9", 109.655, 250.315], ["M9", 109.655, 252.315], ["M9", 109.655, 254.315], ["M9", 103.405, 238.315], ["M9", 103.405, 240.315], ["M9", 103.405, 242.315], ["M9", 103.405, 244.315], ["M9", 103.405, 246.315], ["M9", 103.405, 248.315], ["M9", 103.405, 250.315], ["M9", 103.405, 252.315], ["M9", 103.405, 254.315], ["M9", 97.155, 238.315], ["M9", 97.155, 240.315], ["M9", 97.155, 242.315], ["M9", 97.155, 244.315], ["M9", 97.155, 246.315], ["M9", 97.155, 248.315], ["M9", 97.155, 250.315], ["M9", 97.155, 252.315], ["M9", 97.155, 254.315], ["M9", 109.655, 288.315], ["M9", 109.655, 290.315], ["M9", 109.655, 292.315], ["M9", 109.655, 294.315], ["M9", 109.655, 296.315], ["M9", 109.655, 298.315], ["M9", 109.655, 300.315], ["M9", 109.655, 302.315], ["M9", 109.655, 304.315], ["M9", 103.405, 288.315], ["M9", 103.405, 290.315], ["M9", 103.405, 292.315], ["M9", 103.405, 294.315], ["M9", 103.405, 296.315], ["M9", 103.405, 298.315], ["M9", 103.405, 300.315], ["M9", 103.405, 302.315], ["M9", 103.405, 304.315], ["M9", 97.155, 288.315], ["M9", 97.155, 290.315], ["M9", 97.155, 292.315], ["M9", 97.155, 294.315], ["M9", 97.155, 296.315], ["M9", 97.155, 298.315], ["M9", 97.155, 300.315], ["M9", 97.155, 302.315], ["M9", 97.155, 304.315], ["M9", 159.655, 38.315], ["M9", 159.655, 40.315], ["M9", 159.655, 42.315], ["M9", 159.655, 44.315], ["M9", 159.655, 46.315], ["M9", 159.655, 48.315], ["M9", 159.655, 50.315], ["M9", 159.655, 52.315], ["M9", 159.655, 54.315], ["M9", 153.405, 38.315], ["M9", 153.405, 40.315], ["M9", 153.405, 42.315], ["M9", 153.405, 44.315], ["M9", 153.405, 46.315], ["M9", 153.405, 48.315], ["M9", 153.405, 50.315], ["M9", 153.405, 52.315], ["M9", 153.405, 54.315], ["M9", 147.155, 38.315], ["M9", 147.155, 40.315], ["M9", 147.155, 42.315], ["M9", 147.155, 44.315], ["M9", 147.155, 46.315], ["M9", 147.155, 48.315], ["M9", 147.155, 50.315], ["M9", 147.155, 52.315], ["M9", 147.155, 54.315], ["M9", 159.655, 88.315], ["M9", 159.655, 90.315], ["M9", 159.655, 92.315], ["M9", 159.655, 94.315], ["M9", 159.655, 96.315], ["M9", 159.655, 98.315], ["M9", 159.655, 100.315], ["M9", 159.655, 102.315], ["M9", 159.655, 104.315], ["M9", 153.405, 88.315], ["M9", 153.405, 90.315], ["M9", 153.405, 92.315], ["M9", 153.405, 94.315], ["M9", 153.405, 96.315], ["M9", 153.405, 98.315], ["M9", 153.405, 100.315], ["M9", 153.405, 102.315], ["M9", 153.405, 104.315], ["M9", 147.155, 88.315], ["M9", 147.155, 90.315], ["M9", 147.155, 92.315], ["M9", 147.155, 94.315], ["M9", 147.155, 96.315], ["M9", 147.155, 98.315], ["M9", 147.155, 100.315], ["M9", 147.155, 102.315], ["M9", 147.155, 104.315], ["M9", 159.655, 138.315], ["M9", 159.655, 140.315], ["M9", 159.655, 142.315], ["M9", 159.655, 144.315], ["M9", 159.655, 146.315], ["M9", 159.655, 148.315], ["M9", 159.655, 150.315], ["M9", 159.655, 152.315], ["M9", 159.655, 154.315], ["M9", 153.405, 138.315], ["M9", 153.405, 140.315], ["M9", 153.405, 142.315], ["M9", 153.405, 144.315], ["M9", 153.405, 146.315], ["M9", 153.405, 148.315], ["M9", 153.405, 150.315], ["M9", 153.405, 152.315], ["M9", 153.405, 154.315], ["M9", 147.155, 138.315], ["M9", 147.155, 140.315], ["M9", 147.155, 142.315], ["M9", 147.155, 144.315], ["M9", 147.155, 146.315], ["M9", 147.155, 148.315], ["M9", 147.155, 150.315], ["M9", 147.155, 152.315], ["M9", 147.155, 154.315], ["M9", 159.655, 188.315], ["M9", 159.655, 190.315], ["M9", 159.655, 192.315], ["M9", 159.655, 194.315], ["M9", 159.655, 196.315], ["M9", 159.655, 198.315], ["M9", 159.655, 200.315], ["M9", 159.655, 202.315], ["M9", 159.655, 204.315], ["M9", 153.405, 188.315], ["M9", 153.405, 190.315], ["M9", 153.405, 192.315], ["M9", 153.405, 194.315], ["M9", 153.405, 196.315], ["M9", 153.405, 198.315], ["M9", 153.405, 200.315], ["M9", 153.405, 202.315], ["M9", 153.405, 204.315], ["M9", 147.155, 188.315], ["M9", 147.155, 190.315], ["M9", 147.155, 192.315], ["M9", 147.155, 194.315], ["M9", 147.155, 196.315], ["M9", 147.155, 198.315], ["M9", 147.155, 200.315], ["M9", 147.155, 202.315], ["M9", 147.155, 204.315], ["M9", 159.655, 238.315], ["M9", 159.655, 240.315], ["M9", 159.655, 242.315], ["M9", 159.655, 244.315], ["M9", 159.655, 246.315], ["M9", 159.655, 248.315], ["M9", 159.655, 250.315], ["M9", 159.655, 252.315], ["M9", 159.655, 254.315], ["M9", 153.405, 238.315], ["M9", 153.405, 240.315], ["M9", 153.405, 242.315], ["M9", 153.405, 244.315], ["M9", 153.405, 246.315], ["M9", 153.405, 248.315], ["M9", 153.405, 250.315], ["M9", 153.405, 252.315], ["M9", 153.405, 254.315], ["M9", 147.155, 238.315], ["M9", 147.155, 240.315], ["M9", 147.155, 242.315], ["M9", 147.155, 244.315], ["M9", 147.155, 246.315], ["M9", 147.155, 248.315], ["M9", 147.155, 250.315], ["M9", 147.155, 252.315], ["M9", 147.155, 254.315], ["M9", 159.655, 288.315], ["M9", 159.655, 290.315], ["M9", 159.655, 292.315], ["M9", 159.655, 294.315], ["M9", 159.655, 296.315], ["M9", 159.655, 298.315], ["M9", 159.655, 300.315], ["M9", 159.655, 302.315], ["M9", 159.655, 304.315], ["M9", 153.405, 288.315], ["M9", 153.405, 290.315], ["M9", 153.405, 292.315], ["M9", 153.405, 294.315], ["M9", 153.405, 296.315], ["M9", 153.405, 298.315], ["M9", 153.405, 300.315], ["M9", 153.405, 302.315], ["M9", 153.405, 304.315], ["M9", 147.155, 288.315], ["M9", 147.155, 290.315], ["M9", 147.155, 292.315], ["M9", 147.155, 294.315], ["M9", 147.155, 296.315], ["M9", 147.155, 298.315], ["M9", 147.155, 300.315], ["M9", 147.155, 302.315], ["M9", 147.155, 304.315], ["M9", 209.655, 38.315], ["M9", 209.655, 40.315], ["M9", 209.655, 42.315], ["M9", 209.655, 44.315], ["M9", 209.655, 46.315], ["M9", 209.655, 48.315], ["M9", 209.655, 50.315], ["M9", 209.655, 52.315], ["M9", 209.655, 54.315], ["M9", 203.405, 38.315], ["M9", 203.405, 40.315], ["M9", 203.405, 42.315], ["M9", 203.405, 44.315], ["M9", 203.405, 46.315], ["M9", 203.405, 48.315], ["M9", 203.405, 50.315], ["M9", 203.405, 52.315], ["M9", 203.405, 54.315], ["M9", 197.155, 38.315], ["M9", 197.155, 40.315], ["M9", 197.155, 42.315], ["M9", 197.155, 44.315], ["M9", 197.155, 46.315], ["M9", 197.155, 48.315], ["M9", 197.155, 50.315], ["M9", 197.155, 52.315], ["M9", 197.155, 54.315], ["M9", 209.655, 88.315], ["M9", 209.655, 90.315], ["M9", 209.655, 92.315], ["M9", 209.655, 94.315], ["M9", 209.655, 96.315], ["M9", 209.655, 98.315], ["M9", 209.655, 100.315], ["M9", 209.655, 102.315], ["M9", 209.655, 104.315], ["M9", 203.405, 88.315], ["M9", 203.405, 90.315], ["M9", 203.405, 92.315], ["M9", 203.405, 94.315], ["M9", 203.405, 96.315], ["M9", 203.405, 98.315], ["M9", 203.405, 100.315], ["M9", 203.405, 102.315], ["M9", 203.405, 104.315], ["M9", 197.155, 88.315], ["M9", 197.155, 90.315], ["M9", 197.155, 92.315], ["M9", 197.155, 94.315], ["M9", 197.155, 96.315], ["M9", 197.155, 98.315], ["M9", 197.155, 100.315], ["M9", 197.155, 102.315], ["M9", 197.155, 104.315], ["M9", 209.655, 138.315], ["M9", 209.655, 140.315], ["M9", 209.655, 142.315], ["M9", 209.655, 144.315], ["M9", 209.655, 146.315], ["M9", 209.655, 148.315], ["M9", 209.655, 150.315], ["M9", 209.655, 152.315], ["M9", 209.655, 154.315], ["M9", 203.405, 138.315], ["M9", 203.405, 140.315], ["M9", 203.405, 142.315], ["M9", 203.405, 144.315], ["M9", 203.405, 146.315], ["M9", 203.405, 148.315], ["M9", 203.405, 150.315], ["M9", 203.405, 152.315], ["M9", 203.405, 154.315], ["M9", 197.155, 138.315], ["M9", 197.155, 140.315], ["M9", 197.155, 142.315], ["M9", 197.155, 144.315], ["M9", 197.155, 146.315], ["M9", 197.155, 148.315], ["M9", 197.155, 150.315], ["M9", 197.155, 152.315], ["M9", 197.155, 154.315], ["M9", 209.655, 188.315], ["M9", 209.655, 190.315], ["M9", 209.655, 192.315], ["M9", 209.655, 194.315], ["M9", 209.655, 196.315], ["M9", 209.655, 198.315], ["M9", 209.655, 200.315], ["M9", 209.655, 202.315], ["M9", 209.655, 204.315], ["M9", 203.405, 188.315], ["M9", 203.405, 190.315], ["M9", 203.405, 192.315], ["M9", 203.405, 194.315], ["M9", 203.405, 196.315], ["M9", 203.405, 198.315], ["M9", 203.405, 200.315], ["M9", 203.405, 202.315], ["M9", 203.405, 204.315], ["M9", 197.155, 188.315], ["M9", 197.155, 190.315], ["M9", 197.155, 192.315], ["M9", 197.155, 194.315], ["M9", 197.155, 196.315], ["M9", 197.155, 198.315], ["M9", 197.155, 200.315], ["M9", 197.155, 202.315], ["M9", 197.155, 204.315], ["M9", 209.655, 238.315], ["M9", 209.655, 240.315], ["M9", 209.655, 242.315], ["M9", 209.655, 244.315], ["M9", 209.655, 246.315], ["M9", 209.655, 248.315], ["M9", 209.655, 250.315], ["M9", 209.655, 252.315], ["M9", 209.655, 254.315], ["M9", 203.405, 238.315], ["M9", 203.405, 240.315], ["M9", 203.405, 242.315], ["M9", 203.405, 244.315], ["M9", 203.405, 246.315], ["M9", 203.405, 248.315], ["M9", 203.405, 250.315], ["M9", 203.405, 252.315], ["M9", 203.405, 254.315], ["M9", 197.155, 238.315], ["M9", 197.155, 240.315], ["M9", 197.155, 242.315], ["M9", 197.155, 244.315], ["M9", 197.155, 246.315], ["M9", 197.155, 248.315], ["M9", 197.155, 250.315], ["M9", 197.155, 252.315], ["M9", 197.155, 254.315], ["M9", 209.655, 288.315], ["M9", 209.655, 290.315], ["M9", 209.655, 292.315], ["M9", 209.655, 294.315], ["M9", 209.655, 296.315], ["M9", 209.655, 298.315], ["M9", 209.655, 300.315], ["M9", 209.655, 302.315], ["M9", 209.655, 304.315], ["M9", 203.405, 288.315], ["M9", 203.405, 290.315], ["M9", 203.405, 292.315], ["M9", 203.405, 294.315], ["M9", 203.405, 296.315], ["M9", 203.405, 298.315], ["M9", 203.405, 300.315], ["M9", 203.405, 302.315], ["M9", 203.405, 304.315], ["M9", 197.155, 288.315], ["M9", 197.155, 290.315], ["M9", 197.155, 292.315], ["M9", 197.155, 294.315], ["M9", 197.155, 296.315], ["M9", 197.155, 298.315], ["M9", 197.155, 300.315], ["M9", 197.155, 302.315], ["M9", 197.155, 304.315], ["M9", 253.405, 38.315], ["M9", 253.405, 40.315], ["M9", 253.405, 42.315], ["M9", 253.405, 44.315], ["M9", 253.405, 46.315], ["M9", 253.405, 48.315], ["M9", 253.405, 50.315], ["M9", 253.405, 52.315], ["M9", 253.405, 54.315], ["M9", 247.155, 38.315], ["M9", 247.155, 40.315], ["M9", 247.155, 42.315], ["M9", 247.155, 44.315], ["M9", 247.155, 46.315], ["M9", 247.155, 48.315], ["M9", 247.155, 50.315], ["M9", 247.155, 52.315], ["M9", 247.155, 54.315], ["M9", 253.405, 88.315], ["M9", 253.405, 90.315], ["M9", 253.405, 92.315], ["M9", 253.405, 94.315], ["M9", 253.405, 96.315], ["M9", 253.405, 98.315], ["M9", 253.405, 100.315], ["M9", 253.405, 102.315], ["M9", 253.405, 104.315], ["M9", 247.155, 88.315], ["M9", 247.155, 90.315], ["M9", 247.155, 92.315], ["M9", 247.155, 94.315], ["M9", 247.155, 96.315], ["M9", 247.155, 98.315], ["M9", 247.155, 100.315], ["M9", 247.155, 102.315], ["M9", 247.155, 104.315], ["M9", 253.405, 138.315], ["M9", 253.405, 140.315], ["M9", 253.405, 142.315], ["M9", 253.405, 144.315], ["M9", 253.405, 146.315], ["M9", 253.405, 148.315], ["M9", 253.405, 150.315], ["M9", 253.405, 152.315], ["M9", 253.405, 154.315], ["M9", 247.155, 138.315], ["M9", 247.155, 140.315], ["M9", 247.155, 142.315], ["M9", 247.155, 144.315], ["M9", 247.155, 146.315], ["M9", 247.155, 148.315], ["M9", 247.155, 150.315], ["M9", 247.155, 152.315], ["M9", 247.155, 154.315], ["M9", 253.405, 188.315], ["M9", 253.405, 190.315], ["M9", 253.405, 192.315], ["M9", 253.405, 194.315], ["M9", 253.405, 196.315], ["M9", 253.405, 198.315], ["M9", 253.405, 200.315], ["M9", 253.405, 202.315], ["M9", 253.405, 204.315], ["M9", 247.155, 188.315], ["M9", 247.155, 190.315], ["M9", 247.155, 192.315], ["M9", 247.155, 194.315], ["M9", 247.155, 196.315], ["M9", 247.155, 198.315], ["M9", 247.155, 200.315], ["M9", 247.155, 202.315], ["M9", 247.155, 204.315], ["M9", 253.405, 238.315], ["M9", 253.405, 240.315], ["M9", 253.405, 242.315], ["M9", 253.405, 244.315], ["M9", 253.405, 246.315], ["M9", 253.405, 248.315], ["M9", 253.405, 250.315], ["M9", 253.405, 252.315], ["M9", 253.405, 254.315], ["M9", 247.155, 238.315], ["M9", 247.155, 240.315], ["M9", 247.155, 242.315], ["M9", 247.155, 244.315], ["M9", 247.155, 246.315], ["M9", 247.155, 248.315], ["M9", 247.155, 250.315], ["M9", 247.155, 252.315], ["M9", 247.155, 254.315], ["M9", 253.405, 288.315], ["M9", 253.405, 290.315], ["M9", 253.405, 292.315], ["M9", 253.405, 294.315], ["M9", 253.405, 296.315], ["M9", 253.405, 298.315], ["M9", 253.405, 300.315], ["M9", 253.405, 302.315], ["M9", 253.405, 304.315], ["M9", 247.155, 288.315], ["M9", 247.155, 290.315], ["M9", 247.155, 292.315], ["M9", 247.155, 294.315], ["M9", 247.155, 296.315], ["M9", 247.155, 298.315], ["M9", 247.155, 300.315], ["M9", 247.155, 302.315], ["M9", 247.155, 304.315]]
