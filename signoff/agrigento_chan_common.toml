# delay buffer banks and channel phase tables
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and the chains are stitched after placement, while the RTL ties scan_out low and leaves scan_in unread"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q*"]
to = ["u_regs.u_req_sync.stage1_q*"]
reason = "request level from axi_clk into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q*"]
to = ["u_bridge.u_ack_sync.stage1_q*"]
reason = "acknowledge level from core_clk into the bridge's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_bridge.u_core_ready_sync.stage1_q*"]
reason = "the core reset read as data in axi_clk, so that the bridge closes its port during a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_write*", "u_bridge.req_addr*", "u_bridge.req_wdata*", "u_bridge.req_wstrb*"]
gated_by = ["u_regs.u_req_sync.stage2_q*"]
reason = "held request, loaded only while the handshake is idle and read by the core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata_q*", "u_regs.rsp_err_q*"]
gated_by = ["u_bridge.u_ack_sync.stage2_q*"]
reason = "held response, loaded before the acknowledge rises and taken by the bridge only behind the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "a strap, constant in each mode, held by case analysis"

# structure
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers only OKAY (00) or SLVERR (10)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to the next"
