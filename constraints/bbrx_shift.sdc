# ----------------------------------------------------------------------
# bbrx_shift.sdc : scan shift mode constraints of bbrx
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

# The tester drives one 25 MHz clock into all three clock ports.
create_clock -name scan_clk -period 40.0 [get_ports {clk_core clk_adc clk_cfg}]

set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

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

# Every flop shifts its scan input.
set_case_analysis 1 [get_ports scan_en]

# Domain resets come straight from their ports through the test bypass.
set_case_analysis 1 [get_ports test_mode]

# Resets are held inactive for the whole shift.
set_case_analysis 1 [get_ports rst_core_n]
# Held inactive, as rst_core_n.
set_case_analysis 1 [get_ports rst_adc_n]
# Held inactive, as rst_core_n.
set_case_analysis 1 [get_ports rst_cfg_n]

# Functional data inputs
# With scan_en at 1 every scan flop takes SCD through its own input
# multiplexer, but the Liberty gives the D setup and hold checks no
# condition on SCE. Their checks are disabled here, because the
# functional paths that end at D are not captured in this mode.
set_disable_timing -from CLK -to D [get_lib_cells */sg13g2_sdf*]

# ======================================================================
# Port environment
# ======================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ======================================================================
# scan_clk
# ======================================================================

set scan_outside [at_mean_arrival scan_clk]

# Scan chains (north)
# The tester and the chip's pads take 16 ns of the 40 ns period on
# either side, which leaves the block 24 ns less uncertainty.
set_input_delay  {*}$scan_outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0  [get_ports {scan_out[*]}]

# Functional ports
# The tester holds the functional inputs still and ignores the functional
# outputs during shift. The inputs take the budget of scan_in and reach
# only D pins, whose checks are disabled above.
set functional_inputs [get_ports {adc_data[*] adc_valid llr_ready cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set functional_outputs [get_ports {llr_data[*] llr_valid cfg_rdata[*] cfg_ack tw_word[*] tw_strobe}]
set_input_delay {*}$scan_outside -max 16.0 $functional_inputs
set_input_delay {*}$scan_outside -min 0.0  $functional_inputs
# Not observed during shift, bounded by one scan period.
set_max_delay -ignore_clock_latency -to $functional_outputs 40.0
# Not observed during shift, no hold relation.
set_false_path -hold -to $functional_outputs
