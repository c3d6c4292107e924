# ============================================================================
# fal.limits.toml -- sign-off limits of the Brive-FAL block
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power at the typical corner (specification estimates)
[power]
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram7_128x64 = 2.0

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.060]

# ============================================================================
# Port budgets, functional mode
# ============================================================================

# Reader front ends
[[timing.port]]
name      = ["fe0_*", "fe1_*"]
modes     = ["func"]
input_ns  = [0.0, 0.376]

# Formatter descriptors
[[timing.port]]
name      = ["desc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Aligned samples to the joint equalizer
[[timing.port]]
name      = ["aln_*"]
modes     = ["func"]
output_ns = [0.0, 0.424]

# AHB-Lite configuration port and its reset
[[timing.port]]
name      = ["ahb_*", "fabric_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Core reset
[[timing.port]]
name      = ["core_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.470]

# Scan ports while the block runs
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Boundary drivers and loads
[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ============================================================================
# Port budgets, scan shift
# ============================================================================

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# ============================================================================
# Goals
# ============================================================================

# Aligned samples per core cycle and reader, sustained workload
[[goal]]
figure = "bench_aligned_samples_per_cycle"
min    = 2.0

# Outline fixed at RTL freeze: 158.652 x 115.560 um die (core 156.492 x
# 111.780 um, 1.4:1, 46% starting utilization)
[[goal]]
figure = "die_area_um2"
min    = 18333.0
max    = 18334.5
