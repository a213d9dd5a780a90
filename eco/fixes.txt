# ECO on the routed database (flow/eco.tcl reads this list; make eco)
# Timing repair on the extracted parasitics of the final database: slew and capacitance first,
# then setup at ss with a margin for sign-off's own extraction, then hold at ss and ff by buffers.
repair design
repair setup 0.05
repair hold 0.05
