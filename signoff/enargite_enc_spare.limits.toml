# ==================================================================
# enargite_enc_spare.limits.toml : limits of the spare-cell variant
# ==================================================================

# The low-power compact variant with spare cells in its base layers,
# which the chip tapes out in place of it, so that a later functional
# change can be made in the metal layers alone. Its function, outline
# and pins are those of the low-power variant, and so is every limit
# but the power, which may not rise by more than the spare cells and
# a new layout account for.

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

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.25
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

# Intake and output streams, abutting the stream switch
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

# The placed cells, taps and macros of release 1.0 (27,489 um2) at 65%
# of the core: a core of about 42,300 um2 inside a die of at most
# 44,100 um2, against 52,589 um2 for releases 1.0 and 1.1
[[goal]]
figure = "die_area_um2"
max    = 44100

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Workload power at TT, at most 39.5 mW: the low-power variant's
# 38.50 mW (run F32) with room for the spare cells and a new layout,
# which moved the figure by 0.55 mW between its layouts L19 and L20
[[goal]]
figure = "power_mw"
max    = 39.5

# Leakage at TT, at most release 1.1's 1.240 mW (run F13)
[[goal]]
figure = "leakage_power_mw"
max    = 1.24
