source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# NOC CLOCK
create_clock -name noc_clk -period 10000 [get_ports noc_clk]
set_clock_uncertainty -setup 40 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks noc_clk]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TILE BOUNDARY OCV
# The tile's timing views are nominal: write_timing_model leaves set_timing_derate out (tile-r09's
# fast view written with and without the derates is the same file), while the top's derates reach
# only the views' arcs. The checks at a tile's pins therefore miss the 5% of the tile's own clock and
# data paths, which flat timing counts: into u_tile1/wgt_value_q[0] the view gave +9.7 ps of hold
# at FF and flat timing -1.5 ps on top-r09 (runs/top-r09.rst). That 5% is added as uncertainty on
# the tiles' clock pins, from the views of tile-r09: hold at FF 0.05 x (165.9 ps, the latest
# register after the pin, + 86 ps, the longest data path behind an input with a hold arc) = 12.6 ps,
# rounded up to 13; setup at SS 0.05 x (257.5 + 210) = 23.4 ps, rounded up to 24. A pin's
# uncertainty replaces the clock's, so the clock's own figure is added. Flat timing reads the tile
# as a module with its own derates, and leaves this out.
if {[llength [get_lib_cells -quiet */sce_tile]]} {
  set tile_clock_pins [get_pins u_tile*/core_clk]
  set_clock_uncertainty -setup [expr {30 + 24}] $tile_clock_pins
  set_clock_uncertainty -hold [expr {8 + 13}] $tile_clock_pins
}

# SLEW LIMIT
# The tile's timing view carries no transition limit on its pins, so the kit's 320 ps is set for
# the whole design. Without it, repair left the nets into the tiles at up to 2.0 ns at global
# route (top-g12).
set_max_transition 320 [current_design]

# MACRO DERATES
# The RAM has a typical view only, so it is derated by the kit's own ratio of a flop's clock-to-Q
# at SS and at FF against TT (1.5 and 0.7), and by 10% on the other side and at TT.
set corner_role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
}
set ram [get_lib_cells */fakeram_256x64]
switch -- $corner_role {
  fast {
    set_timing_derate -early 0.7 -cell_delay $ram
    set_timing_derate -late 1.1 -cell_delay $ram
  }
  typical {
    set_timing_derate -early 0.9 -cell_delay $ram
    set_timing_derate -late 1.1 -cell_delay $ram
  }
  default {
    set_timing_derate -early 0.9 -cell_delay $ram
    set_timing_derate -late 1.5 -cell_delay $ram
    set_timing_derate -late 1.5 -cell_check $ram
  }
}

# MODE
# Shift mode holds the scan enable high, which opens every scan mux and every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high, so the raw reset ports bypass the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port gets 2 ns outside in shift, counted from the mean clock arrival at the registers.
set core_outside [at_mean_arrival core_clk]
set noc_outside [at_mean_arrival noc_clk]

# STREAM PORTS
set stream_inputs [get_ports {in_valid in_data[*] in_first out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*]}]
set_input_delay {*}$noc_outside -max 2000 $stream_inputs
set_input_delay {*}$noc_outside -min 0 $stream_inputs
set_output_delay {*}$noc_outside -max 2000 $stream_outputs
set_output_delay {*}$noc_outside -min 0 $stream_outputs

# RESET PORTS
# With test_mode high each reset reaches the flops of both domains directly, but only at their D
# pins and the clock gates' enables, which the scan enable overrides, and at the four
# synchronizers, whose outputs test_mode bypasses and which are in no chain. No shifted bit
# depends on a reset port, so the ports stay asynchronous as in functional mode, bounded by one
# shift cycle and with no hold or removal check.
set reset_inputs [get_ports {core_rst_n noc_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# SCAN PORTS
# Chains 0 to 9 run on core_clk (0 to 7 through the tiles), chain 10 on noc_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$noc_outside -max 2000 [get_ports {scan_in[10]}]
set_input_delay {*}$noc_outside -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$noc_outside -max 2000 [get_ports {scan_out[10]}]
set_output_delay {*}$noc_outside -min 0 [get_ports {scan_out[10]}]

# CROSSINGS
# The clocks stay asynchronous in shift. The functional paths across keep the bounds of the
# functional mode, with the same reasons.
# Gray-coded FIFO pointers and the ready flag reach the other domain through a two-flop synchronizer.
set core_to_noc [get_pins {u_in_fifo.u_sync_read_pointer.stage1*/D u_out_fifo.u_sync_write_pointer.stage1*/D \
  u_sync_ready.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_noc
set_false_path -hold -from [get_clocks core_clk] -to $core_to_noc
set noc_to_core [get_pins {u_in_fifo.u_sync_write_pointer.stage1*/D u_out_fifo.u_sync_read_pointer.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks noc_clk] -to $noc_to_core
set_false_path -hold -from [get_clocks noc_clk] -to $noc_to_core

# A FIFO word is read in the other domain only after its write pointer has passed the synchronizer.
set input_words [get_cells {u_in_fifo.g_row*.word*}]
set_max_delay 1000 -ignore_clock_latency -from $input_words -to [get_clocks core_clk]
set_false_path -hold -from $input_words -to [get_clocks core_clk]
set output_words [get_cells {u_out_fifo.g_row*.word*}]
set_max_delay 1250 -ignore_clock_latency -from $output_words -to [get_clocks noc_clk]
set_false_path -hold -from $output_words -to [get_clocks noc_clk]

