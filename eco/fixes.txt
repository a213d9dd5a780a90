# ECO on the routed database (flow/eco.tcl reads this list; make eco)
# The clock root buffer stands 1.5 mm from the clk_core pin, and the pin's wire took 2.1 ns of
# slew at ss (limit 1.5 ns): a clock buffer goes in at the pin.
port clk_core sky130_fd_sc_hd__clkbuf_16
# Every detailed route on the routed database stopped at this pin (DRT-1231, no access point) while
# its net kept the wires of route run 2; a retry in the same session stalled at 12,681 violations.
reroute u_intake.conn_configured\[124\]$_DFFE_PN0P_/RESET_B
# Timing repair on the extracted parasitics of the final database: slew and capacitance first,
# then setup at ss with a margin for sign-off's own extraction, then hold at ss and ff by buffers.
repair design
repair setup 0.05
repair hold 0.05
