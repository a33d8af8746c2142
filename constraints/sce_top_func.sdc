source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# NOC CLOCK
create_clock -name noc_clk -period 1250 [get_ports noc_clk]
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
# Functional mode holds the scan enable low, which closes every scan mux and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low, so the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# STREAM PORTS
# The SoC takes 500 ps of each noc_clk cycle outside, counted from the mean clock arrival at the registers.
set noc_outside [at_mean_arrival noc_clk]
set stream_inputs [get_ports {in_valid in_data[*] in_first out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*]}]
set_input_delay {*}$noc_outside -max 500 $stream_inputs
set_input_delay {*}$noc_outside -min 0 $stream_inputs
set_output_delay {*}$noc_outside -max 500 $stream_outputs
set_output_delay {*}$noc_outside -min 0 $stream_outputs

# RESET PORTS
# Both resets are asserted asynchronously and reach only the capture stages of their close copies,
# so their paths get a bound of one core cycle instead of a clock, and no hold check. The release is
# timed from the synchronizers' third stage.
set reset_inputs [get_ports {core_rst_n noc_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# SCAN PORTS
# The chains are idle while scan_en is 0, so these ports get a nominal 250 ps outside, which leaves
# the far tile's chain output the length of the strip. Chains 0 to 9 run on core_clk, 10 on noc_clk.
set core_outside [at_mean_arrival core_clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 250 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 250 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$noc_outside -max 250 [get_ports {scan_in[10]}]
set_input_delay {*}$noc_outside -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$noc_outside -max 250 [get_ports {scan_out[10]}]
set_output_delay {*}$noc_outside -min 0 [get_ports {scan_out[10]}]

# CROSSINGS
# Gray-coded FIFO pointers and the ready flag reach the other domain through a two-flop synchronizer.
# The bound of one core cycle keeps the bits of a pointer within one code step of each other.
set core_to_noc [get_pins {u_in_fifo.u_sync_read_pointer.stage1*/D u_out_fifo.u_sync_write_pointer.stage1*/D \
  u_sync_ready.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_noc
set_false_path -hold -from [get_clocks core_clk] -to $core_to_noc
set noc_to_core [get_pins {u_in_fifo.u_sync_write_pointer.stage1*/D u_out_fifo.u_sync_read_pointer.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks noc_clk] -to $noc_to_core
set_false_path -hold -from [get_clocks noc_clk] -to $noc_to_core

# A FIFO word is read in the other domain only after its write pointer has passed the synchronizer, two
# reading cycles later at least, so a bound of one reading cycle leaves it settled.
set input_words [get_cells {u_in_fifo.g_row*.word*}]
set_max_delay 1000 -ignore_clock_latency -from $input_words -to [get_clocks core_clk]
set_false_path -hold -from $input_words -to [get_clocks core_clk]
set output_words [get_cells {u_out_fifo.g_row*.word*}]
set_max_delay 1250 -ignore_clock_latency -from $output_words -to [get_clocks noc_clk]
set_false_path -hold -from $output_words -to [get_clocks noc_clk]

# RESET CHAIN
# The close copy sets the capture stage of the core copy, and the core copy sets the capture stage of
# the NoC logic copy, each through its asynchronous pin from the other clock. Like the reset ports,
# these paths get a bound of one core cycle instead of a clock, and no hold check, because the two
# stages behind each capture stage take the release.
set chain_sources [get_cells {u_core_reset_close.u_stage3 u_noc_reset_close.u_stage3 \
  u_core_reset_core.u_stage3 u_noc_reset_core.u_stage3}]
set chain_captures [get_pins {u_core_reset_core.u_stage1/RESETN u_noc_reset_core.u_stage1/RESETN \
  u_core_reset_noc.u_stage1/RESETN u_noc_reset_noc.u_stage1/RESETN}]
set_max_delay 1000 -ignore_clock_latency -from $chain_sources -to $chain_captures
set_false_path -hold -from $chain_sources -to $chain_captures
