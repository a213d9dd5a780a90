# Napoli-WDE constraints, read once for each mode: SIGNOFF_MODE is func or shift

set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} { error "SIGNOFF_MODE must be func or shift, not $mode" }
set shift [expr {$mode eq "shift"}]

# clk_core
create_clock -name clk_core -period [expr {$shift ? 40.0 : 12.8}] [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_rx
create_clock -name clk_rx -period [expr {$shift ? 40.0 : 16.0}] [get_ports clk_rx]
set_clock_uncertainty -setup 0.4 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_rx]

# Test pins are static in each mode: the clock gates pass the clock and the scan flops shift in
# shift mode, and neither is active in func mode.
set_case_analysis $shift [get_ports test_mode]
set_case_analysis $shift [get_ports scan_en]

# environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set rx [at_mean_arrival clk_rx]

# descriptors and status, west
set_input_delay {*}$core -max 4.5 [get_ports {desc_valid desc_data[*] sts_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {desc_valid desc_data[*] sts_ready}]
set_output_delay {*}$core -max 4.5 [get_ports {desc_ready sts_valid sts_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {desc_ready sts_valid sts_data[*]}]

# read requests, read data and credits, west
set_input_delay {*}$core -max 5.8 [get_ports {rdreq_ready rdat_valid rdat_data[*] rdat_be[*] rdat_error}]
set_input_delay {*}$core -min 0.0 [get_ports {rdreq_ready rdat_valid rdat_data[*] rdat_be[*] rdat_error}]
set_output_delay {*}$core -max 5.8 [get_ports {rdreq_valid rdreq_data[*] rdat_credit}]
set_output_delay {*}$core -min 0.0 [get_ports {rdreq_valid rdreq_data[*] rdat_credit}]

# R2Ts and window updates, north
set_input_delay {*}$rx -max 8.0 [get_ports {rx_r2t_valid rx_r2t_data[*] rx_win_valid rx_win_data[*]}]
set_input_delay {*}$rx -min 0.0 [get_ports {rx_r2t_valid rx_r2t_data[*] rx_win_valid rx_win_data[*]}]
set_output_delay {*}$rx -max 8.0 [get_ports {rx_r2t_ready rx_win_ready}]
set_output_delay {*}$rx -min 0.0 [get_ports {rx_r2t_ready rx_win_ready}]

# PDU stream, east
set_input_delay {*}$core -max 6.4 [get_ports pdu_ready]
set_input_delay {*}$core -min 0.0 [get_ports pdu_ready]
set_output_delay {*}$core -max 6.4 [get_ports {pdu_valid pdu_data[*] pdu_keep[*] pdu_last pdu_conn[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {pdu_valid pdu_data[*] pdu_keep[*] pdu_last pdu_conn[*]}]

# scan chains, south: a quarter of the period outside, chain 7 on clk_rx
set scan_budget [expr {$shift ? 10.0 : 3.2}]
set core_scan_in [get_ports [lmap bit {0 1 2 3 4 5 6} { format "scan_in\[%d\]" $bit }]]
set core_scan_out [get_ports [lmap bit {0 1 2 3 4 5 6} { format "scan_out\[%d\]" $bit }]]
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$rx -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$rx -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$rx -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$rx -min 0.0 [get_ports {scan_out[7]}]

# The resets assert asynchronously and reach the reset synchronizers, and through their clear arcs
# every register of the domain. rst_core_n also clears the two rx ready flops directly. One clk_core
# period bounds each assertion.
set_max_delay 12.8 -from [get_ports {rst_core_n rst_rx_n}]
# The reset release is timed by the synchronizers, so the raw input has no hold relation.
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n}]

# The clocks are asynchronous. Every path between them is a Gray pointer or peer-reset flag into a
# synchronizer, or a FIFO word that a synchronized pointer qualifies, so each is bounded by the
# shorter period instead of being timed against an arbitrary edge pair.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
# A synchronizer samples a changing value by design, so the crossings have no hold relation.
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
