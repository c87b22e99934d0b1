include = ["signoff/thurso_spm.limits.toml", "build/eco/frozen.toml"]
name = "thurso_spm_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/thurso_spm.v"
def = "build/eco/final/thurso_spm.def"
gds = "build/eco/final/thurso_spm.gds"

# FROZEN BASE
# The ECO script rewires spare cells of the routed base, so every cell,
# fill included, stands where it was, with the same master: only wires and
# vias change. The spare flops that take the new registers were sinks of
# the clock tree from the start. The script writes build/eco/frozen.toml
# with the exceptions that it needed, which are none when no cell changed.
[frozen]
start = "build/flow/final/thurso_spm.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "a metal-only change: the patched logic is wired onto spare gates and spare flops of the base, which were placed, tied and clocked in the base, so no cell is added, moved, removed or resized"

[[goal]]
figure = "eco_cells"               # cells the ECO adds or moves, hold buffers included
value = "cells_added + cells_moved"
max = 300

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
# on the block's own 75.6 um strap pitch, so each feed point is one crossing
# of such a strap with a TopMetal1 strap of the same net. Two straps, in the
# corridors between SRAM columns, run only beside rows A and D, so their
# other crossings are left out.
[power]
sources.VDD = [
    ["TopMetal1", 71.56, 71.56], ["TopMetal1", 147.16, 71.56], ["TopMetal1", 222.76, 71.56], ["TopMetal1", 298.36, 71.56],
    ["TopMetal1", 373.96, 71.56], ["TopMetal1", 449.56, 71.56], ["TopMetal1", 525.16, 71.56], ["TopMetal1", 600.76, 71.56],
    ["TopMetal1", 676.36, 71.56], ["TopMetal1", 751.96, 71.56], ["TopMetal1", 827.56, 71.56], ["TopMetal1", 903.16, 71.56],
    ["TopMetal1", 978.76, 71.56], ["TopMetal1", 1054.36, 71.56], ["TopMetal1", 1077.62, 71.56], ["TopMetal1", 1129.96, 71.56],
    ["TopMetal1", 1205.56, 71.56], ["TopMetal1", 1281.16, 71.56], ["TopMetal1", 1356.76, 71.56], ["TopMetal1", 1432.36, 71.56],
    ["TopMetal1", 1507.96, 71.56], ["TopMetal1", 1583.56, 71.56], ["TopMetal1", 1659.16, 71.56], ["TopMetal1", 1734.76, 71.56],
    ["TopMetal1", 1810.36, 71.56], ["TopMetal1", 1885.96, 71.56], ["TopMetal1", 1961.56, 71.56], ["TopMetal1", 2037.16, 71.56],
    ["TopMetal1", 2112.76, 71.56], ["TopMetal1", 2188.36, 71.56], ["TopMetal1", 2263.96, 71.56], ["TopMetal1", 2339.56, 71.56],
    ["TopMetal1", 2415.16, 71.56], ["TopMetal1", 2490.76, 71.56], ["TopMetal1", 71.56, 373.96], ["TopMetal1", 147.16, 373.96],
    ["TopMetal1", 222.76, 373.96], ["TopMetal1", 298.36, 373.96], ["TopMetal1", 373.96, 373.96], ["TopMetal1", 449.56, 373.96],
    ["TopMetal1", 525.16, 373.96], ["TopMetal1", 600.76, 373.96], ["TopMetal1", 676.36, 373.96], ["TopMetal1", 751.96, 373.96],
    ["TopMetal1", 827.56, 373.96], ["TopMetal1", 903.16, 373.96], ["TopMetal1", 978.76, 373.96], ["TopMetal1", 1054.36, 373.96],
    ["TopMetal1", 1129.96, 373.96], ["TopMetal1", 1205.56, 373.96], ["TopMetal1", 1281.16, 373.96], ["TopMetal1", 1356.76, 373.96],
    ["TopMetal1", 1432.36, 373.96], ["TopMetal1", 1507.96, 373.96], ["TopMetal1", 1583.56, 373.96], ["TopMetal1", 1659.16, 373.96],
    ["TopMetal1", 1734.76, 373.96], ["TopMetal1", 1810.36, 373.96], ["TopMetal1", 1885.96, 373.96], ["TopMetal1", 1961.56, 373.96],
    ["TopMetal1", 2037.16, 373.96], ["TopMetal1", 2112.76, 373.96], ["TopMetal1", 2188.36, 373.96], ["TopMetal1", 2263.96, 373.96],
    ["TopMetal1", 2339.56, 373.96], ["TopMetal1", 2415.16, 373.96], ["TopMetal1", 2490.76, 373.96], ["TopMetal1", 71.56, 676.36],
    ["TopMetal1", 147.16, 676.36], ["TopMetal1", 222.76, 676.36], ["TopMetal1", 298.36, 676.36], ["TopMetal1", 373.96, 676.36],
    ["TopMetal1", 449.56, 676.36], ["TopMetal1", 525.16, 676.36], ["TopMetal1", 600.76, 676.36], ["TopMetal1", 676.36, 676.36],
    ["TopMetal1", 751.96, 676.36], ["TopMetal1", 827.56, 676.36], ["TopMetal1", 903.16, 676.36], ["TopMetal1", 978.76, 676.36],
    ["TopMetal1", 1054.36, 676.36], ["TopMetal1", 1129.96, 676.36], ["TopMetal1", 1205.56, 676.36], ["TopMetal1", 1281.16, 676.36],
    ["TopMetal1", 1356.76, 676.36], ["TopMetal1", 1432.36, 676.36], ["TopMetal1", 1507.96, 676.36], ["TopMetal1", 1583.56, 676.36],
    ["TopMetal1", 1659.16, 676.36], ["TopMetal1", 1734.76, 676.36], ["TopMetal1", 1810.36, 676.36], ["TopMetal1", 1885.96, 676.36],
    ["TopMetal1", 1961.56, 676.36], ["TopMetal1", 2037.16, 676.36], ["TopMetal1", 2112.76, 676.36], ["TopMetal1", 2188.36, 676.36],
    ["TopMetal1", 2263.96, 676.36], ["TopMetal1", 2339.56, 676.36], ["TopMetal1", 2415.16, 676.36], ["TopMetal1", 2490.76, 676.36],
    ["TopMetal1", 71.56, 978.76], ["TopMetal1", 147.16, 978.76], ["TopMetal1", 222.76, 978.76], ["TopMetal1", 298.36, 978.76],
    ["TopMetal1", 373.96, 978.76], ["TopMetal1", 449.56, 978.76], ["TopMetal1", 525.16, 978.76], ["TopMetal1", 600.76, 978.76],
    ["TopMetal1", 676.36, 978.76], ["TopMetal1", 751.96, 978.76], ["TopMetal1", 827.56, 978.76], ["TopMetal1", 903.16, 978.76],
    ["TopMetal1", 978.76, 978.76], ["TopMetal1", 1054.36, 978.76], ["TopMetal1", 1129.96, 978.76], ["TopMetal1", 1205.56, 978.76],
    ["TopMetal1", 1281.16, 978.76], ["TopMetal1", 1356.76, 978.76], ["TopMetal1", 1432.36, 978.76], ["TopMetal1", 1507.96, 978.76],
    ["TopMetal1", 1583.56, 978.76], ["TopMetal1", 1659.16, 978.76], ["TopMetal1", 1734.76, 978.76], ["TopMetal1", 1810.36, 978.76],
    ["TopMetal1", 1885.96, 978.76], ["TopMetal1", 1961.56, 978.76], ["TopMetal1", 2037.16, 978.76], ["TopMetal1", 2112.76, 978.76],
    ["TopMetal1", 2188.36, 978.76], ["TopMetal1", 2263.96, 978.76], ["TopMetal1", 2339.56, 978.76], ["TopMetal1", 2415.16, 978.76],
    ["TopMetal1", 2490.76, 978.76], ["TopMetal1", 71.56, 1281.16], ["TopMetal1", 147.16, 1281.16], ["TopMetal1", 222.76, 1281.16],
    ["TopMetal1", 298.36, 1281.16], ["TopMetal1", 373.96, 1281.16], ["TopMetal1", 449.56, 1281.16], ["TopMetal1", 525.16, 1281.16],
    ["TopMetal1", 600.76, 1281.16], ["TopMetal1", 676.36, 1281.16], ["TopMetal1", 751.96, 1281.16], ["TopMetal1", 827.56, 1281.16],
    ["TopMetal1", 903.16, 1281.16], ["TopMetal1", 978.76, 1281.16], ["TopMetal1", 1054.36, 1281.16], ["TopMetal1", 1129.96, 1281.16],
    ["TopMetal1", 1205.56, 1281.16], ["TopMetal1", 1281.16, 1281.16], ["TopMetal1", 1356.76, 1281.16], ["TopMetal1", 1432.36, 1281.16],
    ["TopMetal1", 1507.96, 1281.16], ["TopMetal1", 1583.56, 1281.16], ["TopMetal1", 1659.16, 1281.16], ["TopMetal1", 1734.76, 1281.16],
    ["TopMetal1", 1810.36, 1281.16], ["TopMetal1", 1885.96, 1281.16], ["TopMetal1", 1961.56, 1281.16], ["TopMetal1", 2037.16, 1281.16],
    ["TopMetal1", 2112.76, 1281.16], ["TopMetal1", 2188.36, 1281.16], ["TopMetal1", 2263.96, 1281.16], ["TopMetal1", 2339.56, 1281.16],
    ["TopMetal1", 2415.16, 1281.16], ["TopMetal1", 2490.76, 1281.16],
]
sources.VSS = [
    ["TopMetal1", 33.76, 33.76], ["TopMetal1", 109.36, 33.76], ["TopMetal1", 184.96, 33.76], ["TopMetal1", 260.56, 33.76],
    ["TopMetal1", 336.16, 33.76], ["TopMetal1", 411.76, 33.76], ["TopMetal1", 487.36, 33.76], ["TopMetal1", 562.96, 33.76],
    ["TopMetal1", 638.56, 33.76], ["TopMetal1", 714.16, 33.76], ["TopMetal1", 789.76, 33.76], ["TopMetal1", 865.36, 33.76],
    ["TopMetal1", 940.96, 33.76], ["TopMetal1", 1016.56, 33.76], ["TopMetal1", 1092.16, 33.76], ["TopMetal1", 1167.76, 33.76],
    ["TopMetal1", 1243.36, 33.76], ["TopMetal1", 1318.96, 33.76], ["TopMetal1", 1394.56, 33.76], ["TopMetal1", 1470.16, 33.76],
    ["TopMetal1", 1545.76, 33.76], ["TopMetal1", 1576.94, 33.76], ["TopMetal1", 1621.36, 33.76], ["TopMetal1", 1696.96, 33.76],
    ["TopMetal1", 1772.56, 33.76], ["TopMetal1", 1848.16, 33.76], ["TopMetal1", 1923.76, 33.76], ["TopMetal1", 1999.36, 33.76],
    ["TopMetal1", 2074.96, 33.76], ["TopMetal1", 2150.56, 33.76], ["TopMetal1", 2226.16, 33.76], ["TopMetal1", 2301.76, 33.76],
    ["TopMetal1", 2377.36, 33.76], ["TopMetal1", 2452.96, 33.76], ["TopMetal1", 33.76, 336.16], ["TopMetal1", 109.36, 336.16],
    ["TopMetal1", 184.96, 336.16], ["TopMetal1", 260.56, 336.16], ["TopMetal1", 336.16, 336.16], ["TopMetal1", 411.76, 336.16],
    ["TopMetal1", 487.36, 336.16], ["TopMetal1", 562.96, 336.16], ["TopMetal1", 638.56, 336.16], ["TopMetal1", 714.16, 336.16],
    ["TopMetal1", 789.76, 336.16], ["TopMetal1", 865.36, 336.16], ["TopMetal1", 940.96, 336.16], ["TopMetal1", 1016.56, 336.16],
    ["TopMetal1", 1092.16, 336.16], ["TopMetal1", 1167.76, 336.16], ["TopMetal1", 1243.36, 336.16], ["TopMetal1", 1318.96, 336.16],
    ["TopMetal1", 1394.56, 336.16], ["TopMetal1", 1470.16, 336.16], ["TopMetal1", 1545.76, 336.16], ["TopMetal1", 1621.36, 336.16],
    ["TopMetal1", 1696.96, 336.16], ["TopMetal1", 1772.56, 336.16], ["TopMetal1", 1848.16, 336.16], ["TopMetal1", 1923.76, 336.16],
    ["TopMetal1", 1999.36, 336.16], ["TopMetal1", 2074.96, 336.16], ["TopMetal1", 2150.56, 336.16], ["TopMetal1", 2226.16, 336.16],
    ["TopMetal1", 2301.76, 336.16], ["TopMetal1", 2377.36, 336.16], ["TopMetal1", 2452.96, 336.16], ["TopMetal1", 33.76, 638.56],
    ["TopMetal1", 109.36, 638.56], ["TopMetal1", 184.96, 638.56], ["TopMetal1", 260.56, 638.56], ["TopMetal1", 336.16, 638.56],
    ["TopMetal1", 411.76, 638.56], ["TopMetal1", 487.36, 638.56], ["TopMetal1", 562.96, 638.56], ["TopMetal1", 638.56, 638.56],
    ["TopMetal1", 714.16, 638.56], ["TopMetal1", 789.76, 638.56], ["TopMetal1", 865.36, 638.56], ["TopMetal1", 940.96, 638.56],
    ["TopMetal1", 1016.56, 638.56], ["TopMetal1", 1092.16, 638.56], ["TopMetal1", 1167.76, 638.56], ["TopMetal1", 1243.36, 638.56],
    ["TopMetal1", 1318.96, 638.56], ["TopMetal1", 1394.56, 638.56], ["TopMetal1", 1470.16, 638.56], ["TopMetal1", 1545.76, 638.56],
    ["TopMetal1", 1621.36, 638.56], ["TopMetal1", 1696.96, 638.56], ["TopMetal1", 1772.56, 638.56], ["TopMetal1", 1848.16, 638.56],
    ["TopMetal1", 1923.76, 638.56], ["TopMetal1", 1999.36, 638.56], ["TopMetal1", 2074.96, 638.56], ["TopMetal1", 2150.56, 638.56],
    ["TopMetal1", 2226.16, 638.56], ["TopMetal1", 2301.76, 638.56], ["TopMetal1", 2377.36, 638.56], ["TopMetal1", 2452.96, 638.56],
    ["TopMetal1", 33.76, 940.96], ["TopMetal1", 109.36, 940.96], ["TopMetal1", 184.96, 940.96], ["TopMetal1", 260.56, 940.96],
    ["TopMetal1", 336.16, 940.96], ["TopMetal1", 411.76, 940.96], ["TopMetal1", 487.36, 940.96], ["TopMetal1", 562.96, 940.96],
    ["TopMetal1", 638.56, 940.96], ["TopMetal1", 714.16, 940.96], ["TopMetal1", 789.76, 940.96], ["TopMetal1", 865.36, 940.96],
    ["TopMetal1", 940.96, 940.96], ["TopMetal1", 1016.56, 940.96], ["TopMetal1", 1092.16, 940.96], ["TopMetal1", 1167.76, 940.96],
    ["TopMetal1", 1243.36, 940.96], ["TopMetal1", 1318.96, 940.96], ["TopMetal1", 1394.56, 940.96], ["TopMetal1", 1470.16, 940.96],
    ["TopMetal1", 1545.76, 940.96], ["TopMetal1", 1621.36, 940.96], ["TopMetal1", 1696.96, 940.96], ["TopMetal1", 1772.56, 940.96],
    ["TopMetal1", 1848.16, 940.96], ["TopMetal1", 1923.76, 940.96], ["TopMetal1", 1999.36, 940.96], ["TopMetal1", 2074.96, 940.96],
    ["TopMetal1", 2150.56, 940.96], ["TopMetal1", 2226.16, 940.96], ["TopMetal1", 2301.76, 940.96], ["TopMetal1", 2377.36, 940.96],
    ["TopMetal1", 2452.96, 940.96], ["TopMetal1", 33.76, 1243.36], ["TopMetal1", 109.36, 1243.36], ["TopMetal1", 184.96, 1243.36],
    ["TopMetal1", 260.56, 1243.36], ["TopMetal1", 336.16, 1243.36], ["TopMetal1", 411.76, 1243.36], ["TopMetal1", 487.36, 1243.36],
    ["TopMetal1", 562.96, 1243.36], ["TopMetal1", 638.56, 1243.36], ["TopMetal1", 714.16, 1243.36], ["TopMetal1", 789.76, 1243.36],
    ["TopMetal1", 865.36, 1243.36], ["TopMetal1", 940.96, 1243.36], ["TopMetal1", 1016.56, 1243.36], ["TopMetal1", 1092.16, 1243.36],
    ["TopMetal1", 1167.76, 1243.36], ["TopMetal1", 1243.36, 1243.36], ["TopMetal1", 1318.96, 1243.36], ["TopMetal1", 1394.56, 1243.36],
    ["TopMetal1", 1470.16, 1243.36], ["TopMetal1", 1545.76, 1243.36], ["TopMetal1", 1621.36, 1243.36], ["TopMetal1", 1696.96, 1243.36],
    ["TopMetal1", 1772.56, 1243.36], ["TopMetal1", 1848.16, 1243.36], ["TopMetal1", 1923.76, 1243.36], ["TopMetal1", 1999.36, 1243.36],
    ["TopMetal1", 2074.96, 1243.36], ["TopMetal1", 2150.56, 1243.36], ["TopMetal1", 2226.16, 1243.36], ["TopMetal1", 2301.76, 1243.36],
    ["TopMetal1", 2377.36, 1243.36], ["TopMetal1", 2452.96, 1243.36], ["TopMetal1", 33.76, 1545.76], ["TopMetal1", 109.36, 1545.76],
    ["TopMetal1", 184.96, 1545.76], ["TopMetal1", 260.56, 1545.76], ["TopMetal1", 336.16, 1545.76], ["TopMetal1", 411.76, 1545.76],
    ["TopMetal1", 487.36, 1545.76], ["TopMetal1", 562.96, 1545.76], ["TopMetal1", 638.56, 1545.76], ["TopMetal1", 714.16, 1545.76],
    ["TopMetal1", 789.76, 1545.76], ["TopMetal1", 865.36, 1545.76], ["TopMetal1", 940.96, 1545.76], ["TopMetal1", 1016.56, 1545.76],
    ["TopMetal1", 1092.16, 1545.76], ["TopMetal1", 1167.76, 1545.76], ["TopMetal1", 1243.36, 1545.76], ["TopMetal1", 1318.96, 1545.76],
    ["TopMetal1", 1394.56, 1545.76], ["TopMetal1", 1470.16, 1545.76], ["TopMetal1", 1545.76, 1545.76], ["TopMetal1", 1576.94, 1545.76],
    ["TopMetal1", 1621.36, 1545.76], ["TopMetal1", 1696.96, 1545.76], ["TopMetal1", 1772.56, 1545.76], ["TopMetal1", 1848.16, 1545.76],
    ["TopMetal1", 1923.76, 1545.76], ["TopMetal1", 1999.36, 1545.76], ["TopMetal1", 2074.96, 1545.76], ["TopMetal1", 2150.56, 1545.76],
    ["TopMetal1", 2226.16, 1545.76], ["TopMetal1", 2301.76, 1545.76], ["TopMetal1", 2377.36, 1545.76], ["TopMetal1", 2452.96, 1545.76],
]

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/thurso_spm_eco/thurso_spm.lef"
built = "build/eco/handoff/thurso_spm.lef"

[[rebuilt]]
committed = "views/thurso_spm_eco/thurso_spm_slow.lib"
built = "build/eco/handoff/thurso_spm_slow.lib"

[[rebuilt]]
committed = "views/thurso_spm_eco/thurso_spm_typ.lib"
built = "build/eco/handoff/thurso_spm_typ.lib"

[[rebuilt]]
committed = "views/thurso_spm_eco/thurso_spm_fast.lib"
built = "build/eco/handoff/thurso_spm_fast.lib"

[[rebuilt]]
committed = "views/thurso_spm_eco/thurso_spm.sdc"
built = "build/eco/handoff/thurso_spm.sdc"

[[rebuilt]]
committed = "views/thurso_spm_eco/thurso_spm_shift.sdc"
built = "build/eco/handoff/thurso_spm_shift.sdc"

[[rebuilt]]
committed = "views/thurso_spm_eco/pin_order.tcl"
built = "build/eco/handoff/pin_order.tcl"

[[rebuilt]]
committed = "views/thurso_spm_eco/thurso_spm_scan.txt"
built = "build/eco/handoff/thurso_spm_scan.txt"

[[rebuilt]]
committed = "views/thurso_spm_eco/thurso_spm_spares.txt"
built = "build/eco/handoff/thurso_spm_spares.txt"
