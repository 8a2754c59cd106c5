# Didim-PBR ECO 1 sign-off configuration

include = "signoff/didim_pbr.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco1/synth/didim_pbr.v"
def = "build/eco1/final/didim_pbr.def"
gds = "build/eco1/final/didim_pbr.gds"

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
scheme = "qualified"
from = ["u_mgmt.request_we_q", "u_mgmt.request_addr_q", "u_mgmt.request_wdata_q", "u_regs.result_rdata_q", "u_regs.result_err_q"]
reason = "held by the four-phase protocol while the synchronized request or done is high"

# ECO 1 on release 1.0's routed layout
[frozen]
start = "build/final/didim_pbr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # the echo synchronizer, two new clk_mgmt registers on the register port's clock leaf
    "u_mgmt.u_echo_sync.meta_q$_DFF_P_",
    "u_mgmt.u_echo_sync.sync_q$_DFF_P_",
    # gates that the change leaves dead, removed (eco/netlist_patch.py lists them in build/eco1/patch.log)
    "rebuffer3162", "rebuffer3211", "rebuffer3387", "rebuffer3388", "remap8611",
    "u_mgmt._224_", "u_mgmt._225_", "u_mgmt._226_", "u_regs._1592_", "u_regs._1594_",
    "u_regs._1649_", "u_regs._1901_", "u_regs._1902_", "u_regs._1904_", "u_regs._1905_",
    "u_regs._1906_", "u_regs._1909_", "u_regs._1925_", "u_regs._1928_", "u_regs._1929_",
    "u_regs._2123_", "u_regs._2124_", "u_regs._2134_", "u_regs._2136_", "u_regs._2137_",
    "u_regs._2138_", "u_regs._2151_", "u_regs._2163_", "u_regs._2169_", "u_regs._2170_",
]
reason = "a functional change to the released block on its routed layout: the register port's echo synchronizer is added, and the gates left dead by the changed cones are removed"

# The change's own targets: no start cell moved or resized, only the dead gates removed, and the new cells
# of the patch. Spares taken and pins moved are in build/eco1/eco1.log; the equiv and rtl checks prove the
# layout's netlist equal to the resynthesized patched RTL and to the patched RTL.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "cells_added"
max = 31

[[goal]]
figure = "nets_rerouted"
max = 400
