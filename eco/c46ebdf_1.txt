# ECO on the routed database of the layout of RTL c46ebdf, from the final database and its
# extraction (flow/eco.tcl reads this list; make eco). It also routes the wires of the antenna
# stage's diodes and puts the fill back.
#
# Every signal net is routed again, globally in one run after the edits and then in detail: routed
# around the old wires, this pass's 1,945 changed nets started the detailed router at 157,318
# violations, and eight iterations (2.5 hours on 14 threads) left 24,685, where the first detailed
# route of all nets took 45 minutes.
route all
#
# The clock root buffer of clk_core stands 1,522 um from the pin on the west edge, as on the earlier
# layout, where that wire had 2.1 ns of slew at ss against the limit of 1.5 ns: a clock buffer goes
# in at the pin.
port clk_core sky130_fd_sc_hd__clkbuf_16
#
# Port skew: with the buffer at the clk_core pin, these two egress output registers were clocked
# 0.495 ns before the mean of clk_core's registers at ss (at most 0.5 ns), on the extraction of this
# pass's earlier run (scripts/port_latency.tcl generated the two lines): a clock buffer in front of
# each clocks it later.
clock u_egress.pdu_data\[10\]$_DFF_PN0_/CLK sky130_fd_sc_hd__clkbuf_1
clock u_egress.pdu_data\[24\]$_DFF_PN0_/CLK sky130_fd_sc_hd__clkbuf_1
# Repair on the extraction, with the nets that the repairs change estimated at 1.35 times met1's
# resistance and capacitance (the earlier layout's estimates were hopeful by up to 0.87 ns): slew
# and capacitance, setup with a 0.1 ns margin for sign-off's own extraction, hold, and slew and
# capacitance again for the hold buffers' nets.
parasitics placement 1.35
repair electrical 0.03
repair setup 0.1
repair hold 0.05
repair electrical 0.03
