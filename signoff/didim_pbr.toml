# Didim-PBR sign-off configuration

include = "signoff/didim_pbr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/didim_pbr.v"
def = "build/final/didim_pbr.def"
gds = "build/final/didim_pbr.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched in the layout and held off in functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Release 2.0 is a new layout of new RTL, but the top level takes it in release 1.3's place, so its ports,
# pin shapes, pin order and outline stay those of release 1.3's floorplan (make baseline).
[frozen]
start = "build/baseline/didim_pbr_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top level's wiring to the block is release 1.3's"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mgmt_n"]
modes = ["func"]
reason = "each reset pin passes through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.request_q", "u_regs.done_q"]
reason = "four-phase request and done of the register port"
gated_by = ["u_regs.ready_q"]

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.u_request_sync.sync_q"]
reason = "the core's synchronized request, echoed back into the register-port clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_q"]
reason = "the core's synchronized reset, seen by the register port through a clk_mgmt synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ready_q"]
reason = "the core's ready, low through the reset and the table clear, seen by the register port through a clk_mgmt synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.request_we_q", "u_mgmt.request_addr_q", "u_mgmt.request_wdata_q", "u_regs.result_rdata_q", "u_regs.result_err_q"]
reason = "held by the four-phase protocol while the synchronized request or done is high"

# Own targets: cell area and workload power below release 1.1's (10,206.3 um2 and 71.38 mW on the same
# bench run), which routed clean in the same outline. Release 2.1's reservation slots add about 200 um2 of
# synthesized cells to release 2.0's 9,705.8 um2, so its area goal is 10,000 um2. The hold cell count is
# held by the cell breakdown (make cell-breakdown, at most 4,000).
[[goal]]
figure = "cell_area_um2"
max = 10000

[[goal]]
figure = "power_mw"
max = 70.68

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005
