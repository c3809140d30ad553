include = "signoff/drx_top.limits.toml"
design = "design.json"
# Four partitions and the top read flat: every tool gets four times its usual time.
patience = 4

# The partition's own sign-off run, which the levels check reads
[vars]
rx_report = "build/signoff/drx_rx/report.json"

[files]
synth = "build/drx_top/synth.v"
odb = "build/drx_top/final.odb"
gds = "build/drx_top/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "drx_rx"
lef = "build/drx_rx/drx_rx_final.lef"
gds = "build/drx_rx/final.gds"
lib = { slow = "build/drx_rx/drx_rx_final_slow.lib", typical = "build/drx_rx/drx_rx_final_typ.lib", fast = "build/drx_rx/drx_rx_final_fast.lib" }
report = "$rx_report"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, with scan_en low in functional mode"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
  "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
  "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
  "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the register map spans 4 KB and the bus decoder selects the block by ahb_hsel; bursts, protection and sequential transfers are served as single transfers (interface note, bus port group)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bus_request", "u_link_queue.flush_ack", "u_link_queue.flush_request", "u_link_queue.link_flag",
  "u_link_queue.publish_gray", "u_link_queue.publish_pointer[9]", "u_link_queue.read_gray", "u_link_queue.read_pointer[9]",
  "u_regs.bus_ack"]
reason = "queue Gray pointers, flag and flush handshake between clk_h and clk_link, and the bus bridge's four-phase request and acknowledge between clk_ahb and clk_q, each through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bus_offset", "u_ahb_slave.bus_wdata", "u_ahb_slave.bus_write"]
reason = "bus bridge: address, data and direction stay still from before the request rises until the acknowledge is seen, so clk_q takes them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_rdata", "u_regs.bus_error"]
reason = "bus bridge: read data and error stay still from before the acknowledge rises until the request falls, so clk_ahb takes them only behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_ctrl.u_core_request.stage1"]
reason = "core reset request: synchronized to clk_core before the dividers stop and the core is cleared"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_link_n"]
to = ["u_reset_ctrl.u_link_reset.stage1", "u_reset_ctrl.u_link_reset.stage2"]
reason = "link reset: asserted asynchronously, released through a two-register reset synchronizer on clk_link"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ahb_n"]
to = ["u_reset_ctrl.u_ahb_reset.stage1", "u_reset_ctrl.u_ahb_reset.stage2"]
reason = "bus reset: asserted asynchronously, released through a two-register reset synchronizer on clk_ahb"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_ctrl.core_reset_n"]
reason = "core reset register: the core state that the bus reads passes a synchronizer on clk_ahb (core_ready_ahb), which the bus reset does not clear"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_rx*.scan_in"]
reason = "scan inputs: in the functional mode they reach only the scan data pins of the partitions' chains, which scan_en at 0 deselects, so the SDC cuts them there; the shift mode times them on clk_core"

# CLOCK ROOT
[[timing.offset]]
name = ["u_clock_gen/sync_retimed*", "u_reset_ctrl/u_core_request/stage1*"]
reason = "the SYNC capture and the core reset request's first stage are clock root registers, clocked at the clk_core root ahead of the balanced trees so that every path into the dividers starts there (specification, clock plan; review case C4); in shift, where every input counts from the mean arrival of all registers, they sit about the common latency before it"

# MODES AND PORT BUDGETS
[[mode]]
name = "func"
sdc = ["constraints/drx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drx_top_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# DECKS
# The kit's extra rules are left out of the top's DRC, as sign-off's release leaves them out above 10,000 cells: on
# the top they run for over five hours on one core (the latch-up rule LU.c the longest), longer than a build and its
# sign-off can take together. The partition's DRC runs them.
[decks]
extra_rules = false
