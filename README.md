# Napoli-WDE

Napoli-WDE is the iSCSI Data-Out write engine of a four-port 1 GbE storage offload adapter. For every R2T, and for the
unsolicited data of a write task, it opens a burst slot, walks the task's host scatter list, reads the payload from
host memory and sends Data-Out PDUs (RFC 7143, section 11.7) with header and data digests to TCP transmit, charging
each PDU to its connection's TCP send window. It is one flat block in sky130_fd_sc_hd, restricted to the fab's
yield-approved cell subset, at 78.125 MHz, with ten OpenRAM SRAM macros from the kit.

![Placed design, commit 93b9353: logic in the west region, SRAM tiers against the east edge](runs/place_93b9353.png)

## Status

The RTL is complete at full size with all ten macros, the testbench passes on it, and the RTL is frozen at commit
df32996 with the outline that 46% starting utilization gives for its netlist (Napoli-WDE Specification, Outline).
The design is **not signed off**: it has been synthesized, floorplanned, scan-stitched, placed, given its clock tree
(setup met at ss, hold met at ss and ff), globally routed with no overflow and detailed-routed to no violations
(route runs 1 and 2, before their antenna rounds), but the final database, GDS and a whole `signoff` run of the frozen
netlist through the committed flow are still to come, so every layout, timing and power check of sign-off is open
(listed in signoff/pending). Figures below come from the RTL of commit df32996 (placement run 4 in
runs/placement.rst) unless a row names another run.

Closed:
- specification, interface, integration notes and review table (doc/), with the two Murphi models (`make model`)
- bench of twelve runs against a reference model, with mutants (29 of 30 and 18 of 20 caught) and coverage
  (99.8% of lines, 99.3% of branches) in `make ci`
- approved cell list derived at build time, SDC for func and shift, early sign-off of the placed database passing
  lock, sdc, constrained, exceptions and taps in both modes
- finding R1: global route of the 0.45-density floorplan converges with no overflow (placement run 3)
- the four-state reset check on the RTL and the synthesized netlist; scan shift through all eight chains on the
  placed netlist
- RTL freeze, with the outline stated in the specification and held by goals in signoff/napoli_wde.toml

Open:
- standard cells are 87,440 against the planned 36,000 at the lowest accepted slot count; an area-oriented mapping
  came to 67,930 but missed placed setup by 6.8 ns (runs/trial_synthesis.rst)
- final database, GDS, hand-off views, the ECO stage's first run and the whole sign-off run; flat timing across a
  hierarchy does not apply, because the block is one level
- antenna rounds after detailed routing are slow: the diodes' legalization moves cells under routed nets, so each
  round's detailed route starts again from tens of thousands of violations (runs/route.rst, run 1)
- setup at global route is -0.026 ns at ss with the repair after the antenna diodes, but -0.722 ns (TNS -96.4 ns) on
  extracted wires after detailed routing, at the enables of copied clock gates that are clocked early (route run 2);
  left to the ECO on the routed database and to the tree
- the SDC sets no clock-path transition limit (set_max_transition applies to the design only), so the clock slew
  measurement at every tree pin that such a limit calls for does not apply; sign-off's own clock-pin slew limit
  (150 ps at tt) stands
- clk_core port registers spread -0.31 to +0.38 ns around the clock mean at ss on the finished tree, at the edge of
  sign-off's window for the east egress registers (runs/route.rst)
- the global route of placement run 4 stops with the router's internal error GRT-0228 (runs/placement.rst)

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| clk_core setup at ss, 1.60 V, 100 C | 12.8 ns, 0.4 ns uncertainty, 5% OCV | +0.465 ns placed, estimated wires, ideal clocks (TNS 0); -0.026 ns (TNS -0.035 ns) at global route with the tree; -0.722 ns (TNS -96.4 ns) on extracted wires after detailed route, before antenna rounds and ECO; both route run 2 (scripts of e7ab946) | runs/placement.rst, run 4; runs/route.rst |
| hold at ff, 50 ps uncertainty | no violation | +0.043 ns after the tree, estimated wires; +0.041 ns (worst of ss and ff) at global route; +0.026 ns at ff on extracted wires after detailed route (before antenna rounds and ECO); route run 2 | runs/route.rst |
| clk_rx | 16.0 ns | +4.58 ns placed | runs/placement.rst, run 4 |
| scan shift | 25 MHz, 40 ns | all eight chains shift in simulation of the frozen placement (make check-scan); not timed on the routed layout | runs/placement.rst, run 4 |
| port budgets | desc/sts 4.5, rdreq/rdat 5.8, rx 8.0 of 16, pdu 6.4 ns | SDC holds them (early sign-off sdc PASS) | build of the ci target |
| west-to-east data beat | at most 6 cycles | 6 (FIGURE data_latency_cycles) | bench test=workload |
| payload throughput | at least 4,000 Mb/s | 4,934 Mb/s | bench test=workload |
| 8 KB PDU with both digests | at most 1,031 cycles | 1,031 | bench test=workload |
| starting utilization | 46% at 1.5:1 | 46.0%, core 3,073.26 x 2,048.16 um, die 3,103.62 x 2,075.36 um (frozen) | runs/placement.rst, run 4 |
| standard cells | about 36,000 | 87,440 without buffers and ties (91,781 in all), BURST_SLOTS 8 | runs/placement.rst, run 4 |
| routing layers | signals li1 to met4, met5 power only | detailed route on met1 to met4 (li1 inside cells), no violations before the antenna rounds, route run 1 | runs/route.rst |
| global route | no overflow | 0 after the tree, route runs 1 and 2 (38.9% of met1 to met4); the placed design's own global route of run 4 stops with GRT-0228 | runs/route.rst, runs/placement.rst |
| static IR drop | within 3% per rail, 6 mW per SRAM | not measured | |
| hold buffers | under 8% of standard-cell area | 1.39% after the tree (RTL 93b9353, make check-hold) | runs/clock_tree.rst |
| approved cells | no other instance in any netlist or database | synthesized netlist and placed database pass check-cells | ci target |
| sign-off | SIGNOFF PASS | not run in whole | |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench, SRAM test models, scan shift and four-state reset benches |
| model/ | reference model (SystemVerilog) and the two Murphi protocol models |
| constraints/ | SDC for the func and shift modes |
| flow/ | the block's Tcl flow: synthesis, floorplan, scan, power grid, placement, clock tree, routing, ECO, hand-off |
| scripts/ | approved cell list, cell, floorplan, hold buffer and layout picture scripts |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, ports and registers, integration notes, design review, protocol models |
| runs/ | run table and run records, with report excerpts and layout pictures |
| tests/cases/ | inputs that the project's own checks are seen failing on |

## Tools

The flow needs the tools of this machine image: Yosys (with read_slang built in), OpenROAD, KLayout, Verilator,
Icarus Verilog, and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`. Sign-off is the
installed `signoff` command; only its verdict SIGNOFF PASS signs the block off. `make model` also needs Debian's
`rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: sign-off of lock, design, bench and mutants; the flow through detailed placement with its constraint, cell and floorplan checks; the four-state reset check; early sign-off of the placed database |
| `make bench` | the testbench, every run |
| `make synth`, `floorplan`, `place`, `groute` | the flow stage by stage |
| `make cts`, `route`, `final`, `gds`, `eco`, `handoff` | the back end and the hand-off views under build/handoff |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run signoff/napoli_wde.toml` and the project's own checks (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make model` | the Murphi models (outside CI) |

The test command is `make ci`.
