# Sign-off configuration of the kit-update ECO, held to the frozen design's limits
include = "signoff/satun_wf.limits.toml"
design = "design.json"
patience = 3

# The ECO's build folder, the kit update's output and the frozen final views, as the Makefile writes them
[vars]
eco = "build/flow/eco"
kit = "build/flow/kit_update"
frozen = "build/flow/finish"

[files]
synth = "build/flow/synth/satun_wf.v"
odb = "$eco/finish/satun_wf.odb"
gds = "$eco/finish/satun_wf.gds"

# Extraction at the kit update's rules, met1 to met3 capacitance raised 12% at every corner
[[corner]]
name = "ss_100C_1v60"
rcx = "$kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "$kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "$kit/rules.openrcx.sky130A.min.calibre"

# Against the frozen final database. The netlist, placement and base layers are not kept, because the
# swaps, the repair and the incremental route change them by design; the share of changed instances is
# judged against 5% by the ECO's own check (eco/checks/changes.tcl).
[frozen]
start = "$frozen/satun_wf.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the kit-update ECO swaps banned cells one for one, repairs at the new RC and routes the changed nets again, so cells, connections, places and wires change; ports, logic, clock tree, pins, pin order and outline stay"

# modes
[[mode]]
name = "func"
sdc = ["constraints/satun_wf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/satun_wf_shift.sdc"]

# memories
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# The model's 0.04 ns limit on the address and mask pins is met by no cell at the slow corner.
[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the SRAM model's 0.04 ns input slew limit is met by no cell at the slow corner, so these pins are held to the SDC's design limit"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells replace the flops after floorplan and the chains are stitched by location after placement"

# structure
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register bus answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0 (interface description, register bus)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words and bits 1:0 of an address are ignored (interface description, register map)"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through wf_reset_sync in each clock that they reach"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "scan_mode bypasses every reset synchronizer so that the tester drives the flops' resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["*u_reg_cdc.request"]
to = ["*u_request_sync.stage1"]
reason = "request level of the four-phase register crossing into clk"

[[crossing]]
scheme = "synchroniser"
from = ["*u_reg_cdc.acknowledge"]
to = ["*u_acknowledge_sync.stage1"]
reason = "acknowledge level of the four-phase register crossing into s_axil_aclk"

[[crossing]]
scheme = "qualified"
from = ["*u_reg_cdc.held_write", "*u_reg_cdc.held_address", "*u_reg_cdc.held_wdata", "*u_reg_cdc.held_wstrb"]
reason = "the access is held unchanged while the request is high, and the core reads it on the strobe after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["*u_reg_cdc.held_rdata", "*u_reg_cdc.held_error"]
reason = "the response is held unchanged while the acknowledge is high, and the slave loads it after the synchronized acknowledge"

# power
[power]
mode = "func"
workload = "test=workload"
