include = ["signoff/thurso_spm8.limits.toml", "signoff/thurso_spm8_feeds.toml"]
design = "design8.json"

[files]
synth = "build/thurso_spm8/flow/synth/thurso_spm8.v"
def = "build/thurso_spm8/flow/final/thurso_spm8.def"
gds = "build/thurso_spm8/flow/final/thurso_spm8.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/thurso_spm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thurso_spm_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
reason = "scan_mode routes each reset port around its synchroniser in shift, and the tester holds the resets steady while it shifts"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, each taken only by two-flop synchronisers, core_rst_n by one in the core domain and one in the ring node"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ring.request_toggle*", "u_control.u_ring.ring_flag*", "u_control.u_ring.core_flag_ack*"]
reason = "the ring's request toggle, reset flag and acknowledge of the core's flag, each through a two-flop synchroniser into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_regs.reply_toggle*", "u_control.u_regs.core_flag*", "u_control.u_regs.ring_flag_delay[2]*"]
reason = "the core's reply toggle, reset flag and acknowledge of the ring's flag, each through a two-flop synchroniser into the ring"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring.request_write", "u_control.u_ring.request_address", "u_control.u_ring.request_data"]
reason = "the held request, read by the core only after the synchronised request toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regs.reply_error", "u_control.u_regs.reply_data"]
reason = "the held reply, read by the ring only after the synchronised reply toggle has changed"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
    "refill_data[41]", "refill_data[42]", "refill_data[43]", "refill_data[44]", "refill_data[45]",
    "refill_data[46]", "refill_data[47]", "refill_data[48]", "refill_data[49]", "refill_data[50]",
    "refill_data[51]", "refill_data[52]", "refill_data[53]", "refill_data[54]", "refill_data[55]",
    "refill_data[56]", "refill_data[57]", "refill_data[58]", "refill_data[59]",
]
reason = "the refill word's reserved field, which the interface note fixes at 0 and ignores"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops at the floorplan and stitched into chains after global placement"

# POWER
# The chip's TopMetal2 straps are taken as a VSS and VDD pair every 302.4 um,
# as for the four-lane block, so each feed point is one crossing of such a
# strap with a TopMetal1 strap of the same net. The points are written by
# scripts/power_sources.py from the floorplan's straps.

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/thurso_spm8/thurso_spm8.lef"
built = "build/thurso_spm8/flow/handoff/thurso_spm8.lef"

[[rebuilt]]
committed = "views/thurso_spm8/thurso_spm8_slow.lib"
built = "build/thurso_spm8/flow/handoff/thurso_spm8_slow.lib"

[[rebuilt]]
committed = "views/thurso_spm8/thurso_spm8_typ.lib"
built = "build/thurso_spm8/flow/handoff/thurso_spm8_typ.lib"

[[rebuilt]]
committed = "views/thurso_spm8/thurso_spm8_fast.lib"
built = "build/thurso_spm8/flow/handoff/thurso_spm8_fast.lib"

[[rebuilt]]
committed = "views/thurso_spm8/thurso_spm8.sdc"
built = "build/thurso_spm8/flow/handoff/thurso_spm8.sdc"

[[rebuilt]]
committed = "views/thurso_spm8/thurso_spm8_shift.sdc"
built = "build/thurso_spm8/flow/handoff/thurso_spm8_shift.sdc"

[[rebuilt]]
committed = "views/thurso_spm8/pin_order.tcl"
built = "build/thurso_spm8/flow/handoff/pin_order.tcl"

[[rebuilt]]
committed = "views/thurso_spm8/thurso_spm8_scan.txt"
built = "build/thurso_spm8/flow/handoff/thurso_spm8_scan.txt"

[[rebuilt]]
committed = "views/thurso_spm8/thurso_spm8_spares.txt"
built = "build/thurso_spm8/flow/handoff/thurso_spm8_spares.txt"

