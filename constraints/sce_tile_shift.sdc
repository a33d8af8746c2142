source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MACRO DERATES
# The register file has a typical view only, so it is derated by the kit's own ratio of a flop's
# clock-to-Q at SS and at FF against TT (1.5 and 0.7), and by 10% on the other side and at TT.
set corner_role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
}
set register_file [get_lib_cells */fakeregfile_64x64]
switch -- $corner_role {
  fast {
    set_timing_derate -early 0.7 -cell_delay $register_file
    set_timing_derate -late 1.1 -cell_delay $register_file
  }
  typical {
    set_timing_derate -early 0.9 -cell_delay $register_file
    set_timing_derate -late 1.1 -cell_delay $register_file
  }
  default {
    set_timing_derate -early 0.9 -cell_delay $register_file
    set_timing_derate -late 1.5 -cell_delay $register_file
    set_timing_derate -late 1.5 -cell_check $register_file
  }
}

# MODE
# Shift mode holds the scan enable high, which opens every scan mux and every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high. The tile has no test-only logic behind it.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGET
# Every port gets 2 ns outside in shift, counted from the mean clock arrival at the registers.
set outside [at_mean_arrival core_clk]

# CONTROL
set control_inputs [get_ports {rst_n cfg_kernel[*] cfg_width[*] cmd_drain}]
set_input_delay {*}$outside -max 2000 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 2000 [get_ports sts_idle]
set_output_delay {*}$outside -min 0 [get_ports sts_idle]

# ACTIVATIONS
set activation_inputs [get_ports {act_valid act_last act_live[*] act_value[*] act_row[*] act_col[*]}]
set_input_delay {*}$outside -max 2000 $activation_inputs
set_input_delay {*}$outside -min 0 $activation_inputs
set_output_delay {*}$outside -max 2000 [get_ports act_credit]
set_output_delay {*}$outside -min 0 [get_ports act_credit]

# WEIGHTS
set weight_inputs [get_ports {wgt_valid wgt_last wgt_live[*] wgt_value[*] wgt_row[*] wgt_col[*]}]
set_input_delay {*}$outside -max 2000 $weight_inputs
set_input_delay {*}$outside -min 0 $weight_inputs
set_output_delay {*}$outside -max 2000 [get_ports wgt_credit]
set_output_delay {*}$outside -min 0 [get_ports wgt_credit]

# DRAIN
set_input_delay {*}$outside -max 2000 [get_ports drn_credit]
set_input_delay {*}$outside -min 0 [get_ports drn_credit]
set drain_outputs [get_ports {drn_valid drn_data[*]}]
set_output_delay {*}$outside -max 2000 $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs

# TEST
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 2000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
