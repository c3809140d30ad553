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
