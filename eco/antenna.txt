# Antenna round of an ECO pass (flow/eco.tcl reads this list for the stages that end a pass; make eco).
#
# No fixes: the stage reads the pass's routed database, routes nothing new, and runs the number of
# antenna rounds that make gives it (ECO_ANTENNA_ROUNDS: diodes beside the gates of each violating
# net, then the router once more). An antenna round is a stage of its own, so that a stage holds
# at most one detailed route of the changed nets and a restart loses at most one.
