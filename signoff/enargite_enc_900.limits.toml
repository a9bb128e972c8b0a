# ==================================================================
# enargite_enc_900.limits.toml : sign-off limits of the 900 MHz grade
# ==================================================================

# The 900 MHz speed grade of enargite_enc: the function of release 1.1
# with core_clk at the DDR5-7200 controller clock at 1:4. Every other
# limit is that of the 800 MHz block, and the grade keeps its outline.

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Static power assumed for each SRAM macro
[power.macro_mw]
fakeram7_2048x39 = 2.5
fakeram7_256x256 = 2.5
fakeram_256x128  = 2.5
fakeram7_64x256  = 2.5
fakeram7_128x64  = 2.5

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# 900 MHz at SS, 0.63 V, 100 C
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Intake and output streams, abutting the stream switch, whose own
# delays stay as at 800 MHz
[[timing.port]]
name      = ["in_*", "out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.56]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Configuration and status ring
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Clocks, resets and scan pins in functional mode
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

# Every pin in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# Mean cycles per 4 KB block over the sustained workload
[[goal]]
figure = "bench_block_cycles"
max    = 10240

# Cycles per 4 KB block on the worst-case block, at the same bound
[[goal]]
figure = "bench_block_cycles_worst"
max    = 10240

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The outline of the 800 MHz block, 241.056 x 218.160 um, so that the
# grade takes the same site on the chip
[[goal]]
figure = "die_area_um2"
max    = 52590
