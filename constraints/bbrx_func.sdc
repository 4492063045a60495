# ----------------------------------------------------------------------
# bbrx_func.sdc : functional mode constraints of bbrx
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_adc  -period 8.333 [get_ports clk_adc]
create_clock -name clk_cfg  -period 20.0  [get_ports clk_cfg]

set_clock_uncertainty -setup 0.25 [get_clocks {clk_core clk_adc}]
set_clock_uncertainty -setup 0.6  [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ======================================================================
# Mode
# ======================================================================

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Resets come through their synchronizers, not the test bypass.
set_case_analysis 0 [get_ports test_mode]

# ======================================================================
# Port environment
# ======================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ======================================================================
# clk_adc
# ======================================================================

# Sample bus (west)
# The bus is source-synchronous with clk_adc, so its window is timed
# against the clock pin and not against the mean register arrival.
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay -clock clk_adc -max 3.75 $adc_inputs
set_input_delay -clock clk_adc -min 0.5  $adc_inputs

# ======================================================================
# clk_core
# ======================================================================

set core_outside [at_mean_arrival clk_core]

# LLR bus (east)
set llr_outputs [get_ports {llr_data[*] llr_valid}]
set_output_delay {*}$core_outside -max 4.2 $llr_outputs
set_output_delay {*}$core_outside -min 0.0 $llr_outputs
set_input_delay  {*}$core_outside -max 4.2 [get_ports llr_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports llr_ready]

# Timing word (north)
set tw_outputs [get_ports {tw_word[*] tw_strobe}]
set_output_delay {*}$core_outside -max 3.3 $tw_outputs
set_output_delay {*}$core_outside -min 0.0 $tw_outputs

# ======================================================================
# clk_cfg
# ======================================================================

set cfg_outside [at_mean_arrival clk_cfg]

# Register port (north)
set cfg_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_rdata[*] cfg_ack}]
set_input_delay  {*}$cfg_outside -max 9.0 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 9.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# ======================================================================
# Scan ports
# ======================================================================

# scan_in reaches only the scan inputs of the flops, which scan_en
# deselects in functional operation, so its budget times no path here.
# Chains 0 and 3 start on the clk_adc and the clk_cfg run and the others
# on clk_core flops. The port takes 40% of the clk_core period so that it
# is constrained.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -max 3.333 $scan_inputs
set_input_delay {*}$core_outside -min 0.0   $scan_inputs

# Each scan_out is held low by its gate while scan_en is 0, so no path
# reaches it here. It gets the budget of the other clk_core outputs so
# that the port is constrained.
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max 4.2 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# ======================================================================
# Clock-domain crossings
# ======================================================================

# clk_adc to clk_core: symbol-ready toggle and slot flags into sync_2ff.
# Asynchronous clocks, so the path is bounded by one clk_core period,
# which keeps the held flags ahead of the synchronized toggle.
set_max_delay -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core] 8.333
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]

# clk_core to clk_adc: buffer release toggle and reset state.
# Asynchronous clocks, bounded by one clk_adc period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc] 8.333
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

# clk_cfg to clk_core: register handshake toggle over held settings.
# Asynchronous clocks, bounded by one clk_core period so that the held
# bus settles before the toggle is seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core] 8.333
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# clk_core to clk_cfg: acknowledge toggle, read data and reset state.
# Asynchronous clocks, bounded by one clk_cfg period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg] 20.0
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# clk_cfg to clk_adc: front-end settings toggle over held settings.
# Asynchronous clocks, bounded by one clk_adc period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_adc] 8.333
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_adc]

# clk_adc to clk_cfg: settings acknowledge and reset state.
# Asynchronous clocks, bounded by one clk_cfg period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_cfg] 20.0
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_cfg]

# ======================================================================
# Asynchronous inputs
# ======================================================================

# The resets are captured asynchronously by their reset synchronizers,
# so they carry no input delay. Each is bounded by 8.333 ns, the
# shortest functional period, which is one period or less of any
# domain it reaches.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 8.333
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_core_n]

# Bounded as rst_core_n.
set_max_delay -ignore_clock_latency -from [get_ports rst_adc_n] 8.333
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_adc_n]

# Bounded as rst_core_n.
set_max_delay -ignore_clock_latency -from [get_ports rst_cfg_n] 8.333
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_cfg_n]
