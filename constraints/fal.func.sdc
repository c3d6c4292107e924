# ============================================================================
# fal.func.sdc -- functional mode constraints of the aligner
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

set core_period   941
set fabric_period 2000

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off while the block runs, so every scan mux selects D and
# every clock gate follows its functional enable
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Boundary
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports *]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they take twice the cell derate.
# Their setup and hold requirements grow by the same 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# ============================================================================
# core_clk interfaces
# ============================================================================

set core [at_mean_arrival core_clk]

# Reader front ends
set front_ends [get_ports {fe0_* fe1_*}]
set_input_delay {*}$core -max 376 $front_ends
set_input_delay {*}$core -min 0   $front_ends

# Formatter descriptors
set_input_delay  {*}$core -max 470 [get_ports {desc_valid desc_data*}]
set_input_delay  {*}$core -min 0   [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core -max 470 [get_ports desc_ready]
set_output_delay {*}$core -min 0   [get_ports desc_ready]

# Aligned samples
set_output_delay {*}$core -max 424 [get_ports aln_*]
set_output_delay {*}$core -min 0   [get_ports aln_*]

# Core reset
set_input_delay {*}$core -max 470 [get_ports core_rst_n]
set_input_delay {*}$core -min 0   [get_ports core_rst_n]

# ============================================================================
# fabric_clk interfaces
# ============================================================================

set fabric [at_mean_arrival fabric_clk]

# AHB-Lite slave
set_input_delay  {*}$fabric -max 1000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay  {*}$fabric -min 0    [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 1000 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_output_delay {*}$fabric -min 0    [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]

# Fabric reset
set_input_delay {*}$fabric -max 1000 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0    [get_ports fabric_rst_n]

# ============================================================================
# Scan ports
# ============================================================================

# Chains 0 to 7 shift on core_clk and chain 8 on fabric_clk. The enable
# reaches flops of both domains, so it carries a delay for each clock. It is
# held at 0 in this mode, so its delays here time no path, and its switch is
# timed in the shift mode.
set core_half   [expr {0.5 * $core_period}]
set fabric_half [expr {0.5 * $fabric_period}]

set_input_delay {*}$core   -max $core_half   [get_ports scan_en]
set_input_delay {*}$core   -min 0            [get_ports scan_en]
set_input_delay {*}$fabric -max $fabric_half [get_ports scan_en] -add_delay
set_input_delay {*}$fabric -min 0            [get_ports scan_en] -add_delay

set_input_delay  {*}$core   -max $core_half   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core   -min 0            [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$fabric -max $fabric_half [get_ports {scan_in[8]}]
set_input_delay  {*}$fabric -min 0            [get_ports {scan_in[8]}]
set_output_delay {*}$core   -max $core_half   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core   -min 0            [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$fabric -max $fabric_half [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0            [get_ports {scan_out[8]}]

# ============================================================================
# Clock-domain crossings
# ============================================================================

# Each crossing is bounded by one core period from the launching clock pin,
# whatever the two trees' latencies, and has no hold check because the
# clocks have no phase relation. The held data then settles before the
# synchronized level that qualifies it, two destination edges later.
set crossing_bound $core_period

# Request and restart levels enter the core's two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_pins u_regs.u_sync.meta_q*/D]
# Asynchronous levels into the core synchronizer have no hold relation
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins u_regs.u_sync.meta_q*/D]

# Address, direction and write data are held while the request is high and
# sampled only after the synchronized request
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_ahb.xfer_addr* u_ahb.xfer_write* u_ahb.xfer_wdata*}] -to [get_clocks core_clk]
# Held transfer data has no hold relation with the core clock
set_false_path -hold -from [get_cells {u_ahb.xfer_addr* u_ahb.xfer_write* u_ahb.xfer_wdata*}] -to [get_clocks core_clk]

# Acknowledge, restart, awaiting and interrupt levels enter the fabric's
# two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_ahb.u_sync.meta_q*/D]
# Asynchronous levels into the fabric synchronizer have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_ahb.u_sync.meta_q*/D]

# Read data is held while the acknowledge is high and sampled only after the
# synchronized acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_ahb.hrdata*_reg/D]
# Held read data has no hold relation with the fabric clock
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_ahb.hrdata*_reg/D]
