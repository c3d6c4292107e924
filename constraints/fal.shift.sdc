# ============================================================================
# fal.shift.sdc -- scan shift mode constraints of the aligner
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

set core_period   10000
set fabric_period 10000

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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
# core_clk ports
# ============================================================================

set core      [at_mean_arrival core_clk]
set core_half [expr {0.5 * $core_period}]

set core_inputs [get_ports {fe0_* fe1_* desc_valid desc_data* core_rst_n}]
set_input_delay {*}$core -max $core_half $core_inputs
set_input_delay {*}$core -min 0          $core_inputs

set core_outputs [get_ports {desc_ready aln_*}]
set_output_delay {*}$core -max $core_half $core_outputs
set_output_delay {*}$core -min 0          $core_outputs

# ============================================================================
# fabric_clk ports
# ============================================================================

set fabric      [at_mean_arrival fabric_clk]
set fabric_half [expr {0.5 * $fabric_period}]

set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fabric_rst_n}]
set_input_delay {*}$fabric -max $fabric_half $fabric_inputs
set_input_delay {*}$fabric -min 0            $fabric_inputs

set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_output_delay {*}$fabric -max $fabric_half $fabric_outputs
set_output_delay {*}$fabric -min 0            $fabric_outputs

# ============================================================================
# Scan ports
# ============================================================================

# Chains 0 to 7 shift on core_clk and chain 8 on fabric_clk. The enable
# reaches flops and clock gates of both domains, so it carries a delay for
# each clock. It is left free in this mode, so that its switch between shift
# and capture is timed into every SE pin. The kit's scan flop checks D and SI
# whatever SE holds, and a clock gate with SE free passes both clock edges.
set_input_delay {*}$core   -max $core_half   [get_ports scan_en]
set_input_delay {*}$core   -min 0            [get_ports scan_en]
set_input_delay {*}$fabric -max $fabric_half [get_ports scan_en] -add_delay
set_input_delay {*}$fabric -min 0            [get_ports scan_en] -add_delay

# Each delay bounds the enable against the registers of its own clock. A
# path from the delay of one clock to the registers of the other is bounded
# by one shift period from the launching clock pin, as if the two clocks'
# edges coincided, and has no hold check because the clocks have no phase
# relation.
set scan_enable_bound $core_period

# Enable against fabric_clk into the core registers
set_max_delay $scan_enable_bound -ignore_clock_latency -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
# No hold relation between fabric_clk and the core registers
set_false_path -hold -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# Enable against core_clk into the fabric registers
set_max_delay $scan_enable_bound -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
# No hold relation between core_clk and the fabric registers
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]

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

# Each crossing keeps its functional bound of one core period (941 ps) from
# the launching clock pin, whatever the two trees' latencies, and has no
# hold check because the clocks have no phase relation.
set crossing_bound 941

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
