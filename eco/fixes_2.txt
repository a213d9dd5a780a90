# Second ECO pass, on the database and extraction of the first (flow/eco.tcl reads this list as
# ECO_LIST_2; make eco)
#
# The first pass's repairs gave the nets that they changed no wire parasitics (EST-0027, wire load
# models): they reported setup +0.057 ns at ss, and its own extraction after routing read -0.813 ns.
# Here those nets are estimated from placement.
parasitics placement
# Constant nets with one tie cell across the die had slews of 2.3 to 3.9 ns at ss at SRAM address
# and write-mask pins (sign-off holds those pins to 1.5 ns); each 100 um square of loads gets a tie
# of its own.
split _072789_ 100 sky130_fd_sc_hd__conb_1
split _027605_ 100 sky130_fd_sc_hd__conb_1
split _027604_ 100 sky130_fd_sc_hd__conb_1
split pdu_end_slot\[3\] 100 sky130_fd_sc_hd__conb_1
# Port skew: this clk_core port register was clocked 0.503 ns before the mean of the port registers
# at ss (at most 0.5 ns); a clock buffer in front of its clock pin clocks it later.
clock u_arbiter.cmd_datasn\[19\]$_DFFE_PP_/CLK sky130_fd_sc_hd__clkbuf_1
# Slew and capacitance, then setup at ss and hold at ss and ff. Setup keeps 0.15 ns for the gap
# between the placement estimates of changed nets and their extraction after routing.
repair design
repair setup 0.15
repair hold 0.05
