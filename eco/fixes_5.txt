# Fifth ECO pass, on the database and extraction of the fourth (flow/eco.tcl reads this list as
# ECO_LIST_5; make eco)
#
# After the fourth pass's route and antenna round: setup +0.107 ns at ss, 38 pins over the slew
# limit at ss (the gates and diodes of nets that the antenna round gave diodes, worst 1.67 ns
# against 1.5), 2 over a capacitance limit, an SRAM output 0.8% over its capacitance limit at tt,
# and 1 net over an antenna ratio. Pins within 3% of their slew or capacitance limit count as over
# (328 pins on the fourth pass's extraction), so that the nets that this pass routes again keep
# room for the diodes of its antenna rounds, and the SRAM outputs for the typical corner's loads.
# A dry run of this list read setup +0.107 ns at ss and no pin over a limit before routing.
parasitics placement 1.35
repair electrical 0.03
repair setup 0.1 sizes
repair hold 0.05
