# Didim-PBR ECO 2 sign-off configuration: release 1.2's layout after the register-port change

include = "signoff/didim_pbr.limits.toml"
design = "eco/eco2/design.json"
patience = 3

[files]
synth = "build/eco2/synth/didim_pbr.v"
def = "build/eco2/final/didim_pbr.def"
gds = "build/eco2/final/didim_pbr.gds"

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

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mgmt_n"]
modes = ["func"]
reason = "each reset pin passes through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.request_q", "u_regs.done_q"]
reason = "four-phase request and done of the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.u_request_sync.sync_q"]
reason = "the core's synchronized request, echoed back into the register-port clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_q"]
reason = "the core's synchronized reset, taken through its buffers into a clk_mgmt synchronizer of two spare scan flops"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.request_we_q", "u_mgmt.request_addr_q", "u_mgmt.request_wdata_q", "u_regs.result_rdata_q", "u_regs.result_err_q"]
reason = "held by the four-phase protocol while the synchronized request or done is high"

# ECO 2 on release 1.2's routed layout, metal-only
[frozen]
start = "build/final/didim_pbr.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
except = [
    # the abandoned flag and the two stages of the core-reset synchronizer: spare scan flops moved by metal
    # from their regions' gated clk_core leaves to the clk_mgmt root net
    "spare_port3_13", "spare_port2_13", "spare_port2_14",
]
reason = "a functional change made in metal on the released layout: three spare scan flops leave clk_core for clk_mgmt"

# The change's own targets: no cell added, removed, moved or resized, and release 1.2's goals. The router
# redraws the 38 nets whose pins the edits move (build/eco2/nets.txt) and the neighbours it must move to
# reach them: 49 nets in all on the development layout (run r16).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 55

[[goal]]
figure = "cell_area_um2"
max = 9800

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
