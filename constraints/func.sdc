# core clock, in ps: release 1.2's 889 unless a speed grade's constraints set clk_period_ps first
if {![info exists ::clk_period_ps]} {
    set ::clk_period_ps 889
}
create_clock -name clk -period $::clk_period_ps [get_ports clk]

# control clock
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 2 [get_ports ctl_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# ctl_clk reaches its port 0 to 60 ps after clk reaches its own, at every corner.
# the window goes into the uncertainty between the two clocks on the side where it hurts (hold into ctl_clk, setup into clk),
# since a source latency on a generated clock would replace the latency that the timer traces.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ctl_clk] -setup 27
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ctl_clk] -hold 68
set_clock_uncertainty -from [get_clocks ctl_clk] -to [get_clocks clk] -setup 87
set_clock_uncertainty -from [get_clocks ctl_clk] -to [get_clocks clk] -hold 8

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram_256x64 has a typical view only, so its delays carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
# its setup and hold times come from the same typical view, so they grow by the same 10%
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# test mode
# scan_mode is low in functional use, so both reset synchronizers stay in the reset paths
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low outside shift, so every clock gate follows its functional enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {rt_* act_* wgt_* res_*}]
set_load 10 [get_ports csr_*]
set_load 4 [get_ports scan_out*]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# routing, activation, weight and result streams
set stream_inputs [get_ports -filter "direction == input" {rt_* act_* wgt_* res_*}]
set stream_outputs [get_ports -filter "direction == output" {rt_* act_* wgt_* res_*}]
set_input_delay {*}$core -max 355 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 355 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# control port
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$control -max 980 $csr_inputs
set_input_delay {*}$control -min 0 $csr_inputs
set_output_delay {*}$control -max 980 $csr_outputs
set_output_delay {*}$control -min 0 $csr_outputs

# scan chains
# once the chains are stitched, scan_in and scan_out are register paths in functional use too.
# they keep the streams' 355 ps outside the block, so that no chain end is unconstrained.
set_input_delay {*}$core -max 355 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 355 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# resets
# rst_n and ctl_rst_n are asynchronous and enter their three-flop synchronizers.
# their wires are bounded to one core period, and hold is not checked at the first stage.
set_max_delay $::clk_period_ps -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
