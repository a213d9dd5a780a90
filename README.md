# Napoli-WDE

Napoli-WDE is the iSCSI Data-Out write engine of a four-port 1 GbE storage offload adapter. For every R2T, and for the
unsolicited data of a write task, it opens a burst slot, walks the task's host scatter list, reads the payload from
host memory and sends Data-Out PDUs (RFC 7143, section 11.7) with header and data digests to TCP transmit, charging
each PDU to its connection's TCP send window. It is one flat block in sky130_fd_sc_hd, restricted to the fab's
yield-approved cell subset, at 78.125 MHz, with ten OpenRAM SRAM macros from the kit.

![Fifth ECO pass's database, flow of commit 12a0dbf: logic in the west region, SRAM tiers against the east edge](runs/final_12a0dbf.png)

## Status

The RTL is complete at full size with all ten macros, the testbench passes on it, and the RTL is frozen at commit
df32996 with the outline that 46% starting utilization gives for its netlist (Napoli-WDE Specification, Outline).
The design is **not signed off**: no whole `signoff` run of the stage that it judges exists yet. The committed flow
runs from a clean checkout to GDS: detailed route, antenna diodes, final database, and six ECO passes, each with its
own detailed route (0 routing violations); sign-off judges the sixth (12_eco). The last whole run is of the fifth
pass's GDS (flow scripts of commit 12a0dbf, recorded in runs/signoff.csv): SIGNOFF FAIL with 27 checks passing,
DRC and LVS among them; antenna failed only on its pending row, now removed, and electrical stayed open on four nets
at ss (77 slew pins, 2 capacitance pins). The sixth pass upsized the drivers of those four nets. Sign-off of its GDS
with every check but drc (flow of f78ccb7, runs/route.rst) ends SIGNOFF FAIL only on the obsolete pending rows of
antenna and electrical, both removed: the 26 other checks pass, LVS among them, with setup +0.114 ns at ss and hold
+0.052 ns at ff. Its DRC has not been run, so SIGNOFF PASS is not claimed. signoff/pending now lists only the cell
count against the plan. Figures below come from the RTL of commit df32996 (placement run 4 in runs/placement.rst)
unless a row names another run.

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
- in the whole sign-off run of the fifth ECO pass's database (flow of 12a0dbf), these checks pass: slack (setup
  +0.059 ns at ss and hold +0.052 ns at ff, both modes, every corner), antenna (but for its pending row), gate
  simulation, equivalence, RTL match, structure, crossings, placement, macros, grid, routing, power, IR drop, DRC,
  LVS, corners, parasitics, sdc, constrained, exceptions and clocks, the port skew window included (and lock,
  design, size, bench, coverage, mutants, goals); electrical was open
- in the sign-off run of the sixth pass's database without drc (flow of f78ccb7): slack (setup +0.114 ns at ss, hold +0.052 ns at ff), electrical and antenna (but for their obsolete pending rows), LVS, routing, and every other check of the whole run but DRC
- the project's own checks: on the sixth pass, approved cells only in the synthesized, final and all six ECO
  netlists and its database, hold buffers 1.32% of the standard-cell area, and scan shift through all eight chains
  on its netlist (12,696 cycles of 40 ns, two seeds); in make signoff of the fifth pass, these and floorplan and
  four-state reset on the RTL and the synthesized netlist (make signoff failed only on the verdict)
- hand-off views from the fifth ECO pass's database (`make handoff`, flow/handoff.tcl): netlist, abstract LEF,
  SDC, SPEF, GDS, and one timing model for each of ss, tt and ff, each written in a session with only that corner
  loaded; they were not written again from the sixth pass's

Open:
- the sixth pass's DRC, and a whole sign-off run of it with a verdict and --record (about 90 minutes, most of it
  DRC); the fifth pass's DRC passed, and the sixth changes five cells and 23 nets, which the router left with no
  violation
- the ECO does not compare rerouted nets' lengths with their estimates or earlier routes. Since 12a0dbf it stops
  cells from moving more than 15 um in legalization (the fifth pass's first run moved eight upsized cells up to
  297 um and read -0.183 ns after its route), but the dry run and the repairs still judge moved cells' nets on
  their old routes, and the fifth pass lost 0.044 ns between its pre-route reading and its route
- standard cells are 87,440 against the planned 36,000 at the lowest accepted slot count; an area-oriented mapping
  came to 67,930 but missed placed setup by 6.8 ns (runs/trial_synthesis.rst)
- the detailed route of route run 2 (5_2_droute.odb, 7 threads), which the later stages start from, was not
  repeated from its global route to show that it repeats; a rerun was stopped in its first iteration
- every detailed route on the routed database stopped at one reset pin without an access point (DRT-1231) until
  the ECO list named that pin; a retry in the same session stalls (runs/route.rst)
- the stages were not all built by the committed scripts. The databases up to 7_eco were built by the scripts of
  fc7fd40 (later commits changed only detailed route's DRC report name and comments there), 8_eco by eco.tcl of
  a8d0a3b, 9_eco by eco.tcl of c1ef56c, 10_eco by eco.tcl of 4ad1339, and 11_eco and 12_eco by eco.tcl of 12a0dbf,
  which is the committed one, at 12 and 10 threads (make's default is 8). Each change to eco.tcl was marked current
  by hand in the build folder rather than rerunning the passes before it (about an hour each). The committed eco.tcl behaves
  differently on the earlier lists: it snaps new and resized cells to the nearest row foot, reads the extraction
  again after every repair, keeps legalization moves within 15 um, and has new list kinds. So `make signoff` from
  a clean checkout reruns all six passes with it, and their figures will differ from the recorded ones. A clean
  rebuild repeated synthesis, placement, the clock tree and global route exactly (the same databases, byte for
  byte) and was stopped in detailed route to free memory; detailed route and the ECO passes have not been rebuilt
  (runs/route.rst)
- the SDC sets no clock-path transition limit (set_max_transition applies to the design only), so the clock slew
  measurement at every tree pin that such a limit calls for does not apply; sign-off's own clock-pin slew limit
  (150 ps at tt) passes
- the global route of placement run 4 stops with the router's internal error GRT-0228 (runs/placement.rst)

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| clk_core setup at ss, 1.60 V, 100 C | 12.8 ns, 0.4 ns uncertainty, 5% OCV | +0.465 ns placed, estimated wires, ideal clocks (TNS 0); -0.026 ns at global route with the tree (route run 2); sign-off: +0.114 ns on the sixth ECO pass's database, flow of f78ccb7 (run without drc), and +0.059 ns on the fifth pass's, flow of 12a0dbf (whole run), met in both modes at every corner (+0.103 ns after the fourth pass, -0.185 ns after the third, -0.421 ns after the second, -0.823 ns after the first) | runs/placement.rst, run 4; runs/route.rst; runs/signoff.csv |
| hold at ff, 50 ps uncertainty | no violation | +0.043 ns after the tree, estimated wires; sign-off: +0.052 ns at ff, met in both modes at every corner on the fifth and sixth ECO passes' databases (flows of 12a0dbf and f78ccb7) | runs/route.rst; runs/signoff.csv |
| clk_rx | 16.0 ns | +4.58 ns placed | runs/placement.rst, run 4 |
| scan shift | 25 MHz, 40 ns | all eight chains shift in simulation of the fifth and sixth ECO passes' netlists, flows of 12a0dbf and f78ccb7 (scripts/scan_shift.py); shift-mode timing passes in sign-off at every corner (setup +7.72 ns at ss) | make signoff |
| port budgets | desc/sts 4.5, rdreq/rdat 5.8, rx 8.0 of 16, pdu 6.4 ns | SDC holds them (early sign-off sdc PASS) | build of the ci target |
| west-to-east data beat | at most 6 cycles | 6 (FIGURE data_latency_cycles) | bench test=workload |
| payload throughput | at least 4,000 Mb/s | 4,934 Mb/s | bench test=workload |
| 8 KB PDU with both digests | at most 1,031 cycles | 1,031 | bench test=workload |
| starting utilization | 46% at 1.5:1 | 46.0%, core 3,073.26 x 2,048.16 um, die 3,103.62 x 2,075.36 um (frozen) | runs/placement.rst, run 4 |
| standard cells | about 36,000 | 87,440 without buffers and ties (91,781 in all), BURST_SLOTS 8 | runs/placement.rst, run 4 |
| routing layers | signals li1 to met4, met5 power only | detailed route on met1 to met4 (li1 inside cells), 0 violations after each ECO pass's route; sign-off routing passes, flow of 12a0dbf | runs/route.rst; runs/signoff.csv |
| global route | no overflow | 0 after the tree, route runs 1 and 2 (38.9% of met1 to met4); the placed design's own global route of run 4 stops with GRT-0228 | runs/route.rst, runs/placement.rst |
| static IR drop | within 3% per rail, 6 mW per SRAM | sign-off ir passes (static, supplies fed over their met5 pin shapes), flow of 12a0dbf | runs/signoff.csv |
| hold buffers | under 8% of standard-cell area | 1.39% after the tree (RTL 93b9353); 1.32% (2,713 buffers, 13,623 um2) on the sixth ECO pass's database, flow of f78ccb7 (scripts/check_hold_buffers.tcl) | runs/clock_tree.rst |
| approved cells | no other instance in any netlist or database | synthesized, final and all six ECO netlists and the sixth pass's database pass check-cells, flow of f78ccb7 | make signoff |
| sign-off | SIGNOFF PASS | not passed: the whole run of the fifth ECO pass's database (flow of 12a0dbf) ends SIGNOFF FAIL, on antenna's obsolete pending row and on electrical (4 nets at ss); the sixth pass's run without drc (flow of f78ccb7) passes every check that it ran but for the obsolete pending rows of antenna and electrical; its drc and a whole run have not been run | runs/signoff.csv; runs/route.rst |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench, SRAM test models, scan shift and four-state reset benches |
| model/ | reference model (SystemVerilog) and the two Murphi protocol models |
| constraints/ | SDC for the func and shift modes |
| flow/ | the block's Tcl flow: synthesis, floorplan, scan, power grid, placement, clock tree, routing, ECO, hand-off |
| eco/ | fix lists of the six ECO passes on the routed database (fixes.txt to fixes_6.txt), which flow/eco.tcl reads |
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
