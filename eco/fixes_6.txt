# Sixth ECO pass, on the database and extraction of the fifth (flow/eco.tcl reads this list as
# ECO_LIST_6; make eco)
#
# After the fifth pass's route and antenna rounds: setup +0.063 ns at ss, no antenna net, and 74
# slew pins at ss on two nets, net24391 and net24394: each a clkbuf_2 hold buffer of an earlier
# pass (hold24464, hold24467) at the west edge driving one scan data pin 600 um away, with 34 and
# 37 diodes (worst 1.61 ns; hold24467/X 0.20 pF against 0.18). The electrical repair runs again
# after the hold repair, so that a new hold buffer's net is judged too.
parasitics placement 1.35
repair electrical 0.03
repair setup 0.1 sizes
repair hold 0.05
repair electrical 0.03
