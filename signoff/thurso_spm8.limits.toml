kind = "block"
kit = "ihp-sg13g2"
cells = 142800                     # twice the 71,400 cells of the eight-lane first synthesis

[limits]
ir_drop_pct = 3.0                  # static drop on each rail
size_ratio = 1.0                   # the cell figure above is the ceiling itself

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # the grid uses Metal5 and TopMetal1; TopMetal2 belongs to the chip

[timing]
max_delay_ns = 8.51                # crossings and asynchronous inputs: one core period at most

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51                   # 117.5 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, pass-through bus only
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0                   # 20 MHz register ring
uncertainty_ns = [0.05, 0.25]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0                   # every clock port shifts at 20 MHz
uncertainty_ns = [0.05, 0.25]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "grad_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]             # grad_ready, held to the interface's figure

[[timing.port]]
name = "refill_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]             # refill_ready, held to the interface's figure

[[timing.port]]
name = "rf_*"
modes = ["func"]
output_ns = [0.0, 4.3]             # the upconverter is across the die

[[timing.port]]
name = "rx_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "rx_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]             # the ring's budget at the same 20 MHz
output_ns = [0.0, 20.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT AND LATENCY, FROM THE WORKLOAD RUN
[[goal]]
figure = "bench_sample_cycles"     # FIGURE sample_cycles: longest interval between rf_valid pulses
max = 24

[[goal]]
figure = "bench_lanes"             # FIGURE lanes: eight lanes, one channel each
min = 8

[[goal]]
figure = "bench_grad_latency_cycles"   # FIGURE grad_latency_cycles: gradient handshake to first rf_valid that uses it
max = 48

# ALL FOURTEEN SRAMS IN PLACE
[[goal]]
figure = "macro_area_um2"          # twelve 512x32, one 256x64 and one 256x32
min = 1099000

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"            # 2715.36 x 1693.44 um, 1.603:1, 52.0% starting utilization on the scan-swapped netlist
min = 4598199
max = 4598399

# CORNERS
# The kit's three corners, with their extraction corners.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# POWER, ON THE WORKLOAD RUN
# Measured on the final netlist with its parasitics, at the typical corner, in
# the functional mode, over the whole of the bench's workload run. The
# specification sets no power figure for the derivative: reported, no goal.
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"
from_ns = 0.0

[[goal]]
figure = "workload_ns"             # the whole run at eight lanes: 341,733 ns from 0 ns at RTL freeze
min = 339000
