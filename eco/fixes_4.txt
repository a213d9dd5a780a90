# Fourth ECO pass, on the database and extraction of the third (flow/eco.tcl reads this list as
# ECO_LIST_4; make eco)
#
# After the third pass's route and antenna round: setup -0.175 ns at ss (TNS -0.78 ns), 83 pins
# over the slew limit (most of them on slow nets that took antenna diodes), 7 over a capacitance
# limit, and 10 nets over an antenna ratio. The same repairs run again on that extraction: drivers
# sized up, a buffer beside a gate or flip-flop at its largest size, splits of buffer-driven nets,
# setup by sizing, hold by buffers; then one antenna round, with room made beside the gates first.
parasitics placement 1.35
repair electrical
repair setup 0.1 sizes
repair hold 0.05
