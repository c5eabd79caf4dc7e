# Fillet-CTA revision A sign-off
include = ["signoff/fillet_cta.limits.toml", "signoff/power_sources.toml"]
design = "designs/fillet_cta.json"
patience = 4

[files]
synth = "build/fillet_cta/1_synth.v"
odb = "build/fillet_cta/6_final.odb"
gds = "build/fillet_cta/6_final.gds"

# Kit SRAMs
[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the 16 chains stitched by location after synthesis"

# Scan ports, timed from the tester on the clock of their chain
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Functional ports keep their budgets in shift
[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "fb_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "mmu_*"
modes = ["shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Clock-domain crossings of the register bridge (four-phase handshake between pclk and clk) and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb_slave.req_q", "u_regs.u_bridge.ack_q"]
reason = "the bridge's request (pclk to clk) and acknowledge (clk to pclk), each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
to = ["u_regs.u_apb_slave.u_core_reset_sync.stage1"]
reason = "the core reset's state, read on pclk through a two-stage synchronizer so that the APB side answers no access while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb_slave.write_q", "u_regs.u_apb_slave.wdata_q", "u_regs.u_apb_slave.addr_q"]
to = ["u_regs.u_bridge.write_q", "u_regs.u_bridge.wdata_q", "u_regs.u_bridge.addr_q"]
reason = "held on pclk from the request's rise until the acknowledge has fallen; the bridge loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.error_q", "u_regs.u_bridge.rdata_q"]
to = ["u_regs.u_apb_slave.pslverr_q", "u_regs.u_apb_slave.prdata_q"]
reason = "held on clk while the acknowledge is high; the APB side loads them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "port_stage"]
reason = "the core reset, asserted asynchronously and released through its two-stage synchronizer, and the copy that gates the ready and valid outputs, asserted by rst_n and loaded from the synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "the APB reset, asserted asynchronously and released through its two-stage synchronizer"

# Inputs that the specification leaves unread, and outputs that it holds constant
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are word aligned and apb_paddr[1:0] is ignored (interface, APB port)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field above bit 27; the widest, BASE, is [27:0] (interface, register map)"

[[allow]]
what = "unread_input"
names = ["l2_req_data[52]", "l2_req_data[53]", "l2_req_data[54]", "l2_req_data[55]", "l2_req_data[56]", "l2_req_data[57]", "l2_req_data[58]", "l2_req_data[59]", "l2_req_data[60]", "l2_req_data[61]", "l2_req_data[62]", "l2_req_data[63]"]
reason = "reserved bits of the L2 request, ignored (interface, l2_req_data)"

[[allow]]
what = "unread_input"
names = ["mmu_req_data[34]", "mmu_req_data[35]", "mmu_req_data[36]", "mmu_req_data[37]", "mmu_req_data[38]", "mmu_req_data[39]", "mmu_req_data[40]", "mmu_req_data[41]", "mmu_req_data[42]", "mmu_req_data[43]", "mmu_req_data[44]", "mmu_req_data[45]", "mmu_req_data[46]", "mmu_req_data[47]"]
reason = "reserved bits of the MMU request, ignored (interface, mmu_req_data)"

[[allow]]
what = "unread_input"
names = ["mmu_req_data[28]", "mmu_req_data[29]", "mmu_req_data[30]", "mmu_req_data[31]"]
reason = "the requesting context, which revision A ignores (interface, mmu_req_data)"

[[allow]]
what = "constant_output"
names = ["mmu_rsp_data[14]", "mmu_rsp_data[15]"]
reason = "the response status takes only the values 0 to 2, so its two upper bits are always 0 (interface, mmu_rsp_data)"

[[allow]]
what = "constant_output"
names = ["fb_rd_req_id[4]"]
reason = "read ids name fill-table entries 0 to FILL_ENTRIES-1, and with FILL_ENTRIES = 16 the top bit of the 5-bit id is always 0 (interface, frame-buffer read channel)"
