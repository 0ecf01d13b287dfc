# ==============================================================================
# func.sdc : functional mode constraints of fuzhou_mmse
# ==============================================================================

# Times in ps, capacitances in fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The core period of the grade being built or timed, set by the flow and by
# each sign-off configuration's modes
set core_period $::env(CORE_PERIOD)

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty has a typical view only, so its delays carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The last scan chain holds the pclk flip-flops, so its ports belong to pclk
set core_inputs  [get_ports {rst_n eq_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                             scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                             scan_in[14]}]
set core_outputs [get_ports {h_ready rx_ready eq_valid eq_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
                             scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# H link
set_input_delay {*}$core -max 400 [get_ports {h_valid h_data[*]}]
set_input_delay {*}$core -min 0   [get_ports {h_valid h_data[*]}]

# Received vectors
set_input_delay {*}$core -max 450 [get_ports {rx_valid rx_data[*] rx_block[*]}]
set_input_delay {*}$core -min 0   [get_ports {rx_valid rx_data[*] rx_block[*]}]

# Reset, output link and scan
set_input_delay  {*}$core -max 400 $core_inputs
set_input_delay  {*}$core -min 0   $core_inputs
set_output_delay {*}$core -max 400 $core_outputs
set_output_delay {*}$core -min 0   $core_outputs

# ------------------------------------------------------------------------------
# APB clock ports
# ------------------------------------------------------------------------------

set apb [at_mean_arrival pclk]

set apb_inputs  [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[15]}]

set_input_delay  {*}$apb -max 2500 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# Every path between the clocks ends at a synchronizer first stage or at a
# register that loads held data on a synchronized request, so its delay is
# bounded to one core period regardless of the tree and it needs no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Held data and synchronizer inputs from the core domain have no hold relation to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Configuration and request paths into the core domain, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Held data and synchronizer inputs from the APB domain have no hold relation to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
