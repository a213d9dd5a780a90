# Third ECO pass, on the database and extraction of the second (flow/eco.tcl reads this list as
# ECO_LIST_3; make eco)
#
# The second pass's repairs added buffers whose new nets were estimated from placement: they read
# setup +0.128 ns at ss, and the extraction after routing -0.413 ns. This pass repairs slew,
# capacitance and setup by sizing cells, which keeps every net's route, and judges each step on
# the extraction read again; only the splits below, SRAM output buffers and hold buffers add nets.
# Changed nets are estimated at 1.35 times the signal wire's resistance and capacitance, which on
# this design read closest to the extraction (runs/route.rst).
parasitics placement 1.35
# The scan-enable branch net across 1,185 um of one band (1.14 pF, slew 3.9 ns at ss; its driver
# is a clkbuf_16 already): a buffer for each 250 um square of its loads.
split scan_enable_branch_4_net 250 sky130_fd_sc_hd__buf_8
# Drivers of the other pins over a slew or capacitance limit (long buf_4 and buf_8 nets, weak
# gates on 50 to 90 fF, two flop outputs, SRAM outputs over 27.56 fF)
repair electrical
# Setup at ss by sizing, in passes on the extraction, then hold at ss and ff by buffers.
repair setup 0.1 sizes
repair hold 0.05
