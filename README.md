# Napoli-WDE

Napoli-WDE is the iSCSI Data-Out write engine of a four-port 1 GbE storage offload adapter. For every R2T, and for the
unsolicited data of a write task, it opens a burst slot, walks the task's host scatter list, reads the payload from
host memory and sends Data-Out PDUs (RFC 7143, section 11.7) with header and data digests to TCP transmit, charging
each PDU to its connection's TCP send window. It is one flat block in sky130_fd_sc_hd, restricted to the fab's
yield-approved cell subset, at 78.125 MHz, with ten OpenRAM SRAM macros from the kit.

![Sixth ECO pass's database, flow of commit f78ccb7: logic in the west region, SRAM tiers against the east edge](runs/final_f78ccb7.png)

## Status

The RTL is complete at full size with all ten macros, the testbench passes on it, and the RTL is frozen at commit
df32996 with the outline that 46% starting utilization gives for its netlist (Napoli-WDE Specification, Outline).
The whole `signoff` run of the sixth ECO pass's database (12_eco, flow of f78ccb7, run from dda735b with
--record into runs/signoff.csv) ends **SIGNOFF PASS**: 29 checks pass, DRC and LVS among them, with setup +0.113 ns
at ss and hold +0.052 ns at ff in both modes, and every own check of `make signoff` passes. The block is still
**not signed off**, because that build folder was not made by `make signoff` from a clean checkout. Its stages were
built by successive versions of the scripts and at several thread counts, and each change was marked current by
hand. A clean rebuild with the committed scripts repeats every database up to the final one (6_final) byte for
byte. Its ECO passes, rebuilt with the committed scripts, take 13 minutes to 3 hours of detailed routing a stage
and 0.7 to 3.5 hours a stage in all (the longest, the fifth pass's route stage, 3 hours 29 minutes); the
rebuild has finished the first four passes and the fifth pass's route stage (seven of the eleven ECO stages)
and has not reached the last, so a verdict on it does not exist yet (runs/route.rst).
signoff/pending lists only the cell count against the plan. Figures below come from the RTL of commit df32996
(placement run 4 in runs/placement.rst) unless a row names another run.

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
- whole sign-off run of the sixth ECO pass's database (flow of f78ccb7, run from dda735b): SIGNOFF PASS with
  all 29 checks that apply, among them slack (setup +0.113 ns at ss, hold +0.052 ns at ff, both modes, every
  corner), electrical, antenna, gate simulation, equivalence, RTL match, crossings, placement, macros, grid,
  routing, power, IR drop, DRC, LVS, parasitics, sdc, constrained, exceptions and clocks with the port skew window
  (runs/route.rst, runs/signoff.csv); the fifth pass's whole run had failed on electrical at four nets
- the project's own checks in the same make signoff: approved cells only in the synthesized, final and all six ECO
  netlists and the sixth pass's database, floorplan, hold buffers 1.32% of the standard-cell area, scan shift
  through all eight chains on its netlist (12,696 cycles of 40 ns, two seeds), and four-state reset on the RTL and
  the synthesized netlist
- metal density: the kit's density deck, which bounds each metal from above over the whole die and has no minimum,
  passes on the sixth ECO pass's GDS (drc check alone with density on, recorded build folder; cleared area 0.766 on
  met1 and 0.877 to 0.892 on met2 to met5, runs/route.rst); signoff/napoli_wde.toml now turns density on
- hand-off views from the sixth ECO pass's database (`make handoff`, flow/handoff.tcl): netlist, abstract LEF,
  SDC, SPEF, GDS, and one timing model for each of ss, tt and ff, each written in a session with only that corner
  loaded

Open:
- `make signoff` from a clean checkout has not been run to its end, so the block is not signed off (see the
  stages below and Status)
- the SRAMs are black boxes to DRC and LVS (the kit's macros; their pins, spacing and shorts to their metal are
  checked). The recorded whole run left metal density out; the kit's density deck, run alone on the same GDS,
  passes (see Closed), but no whole run has included it yet. No metal fill is inserted
- the ECO does not compare rerouted nets' lengths with their estimates or earlier routes. Since 12a0dbf it stops
  cells from moving more than 15 um in legalization (the fifth pass's first run moved eight upsized cells up to
  297 um and read -0.183 ns after its route), but the dry run and the repairs still judge moved cells' nets on
  their old routes, and the fifth pass lost 0.044 ns between its pre-route reading and its route
- standard cells are 87,440 against the planned 36,000 at the lowest accepted slot count; an area-oriented mapping
  came to 67,930 but missed placed setup by 6.8 ns (runs/trial_synthesis.rst)
- every detailed route on the routed database stopped at one reset pin without an access point (DRT-1231) until
  the ECO list named that pin; a retry in the same session stalls (runs/route.rst)
- the stages that sign-off passed were not all built by the committed scripts. The databases up to 7_eco were
  built by the scripts of fc7fd40, 8_eco by eco.tcl of a8d0a3b, 9_eco by eco.tcl of c1ef56c, 10_eco by eco.tcl of
  4ad1339, and 11_eco and 12_eco by eco.tcl of 12a0dbf at 12 and 10 threads, each with its antenna rounds in the
  same stage. Each change to eco.tcl was marked current by hand in the build folder rather than rerunning the
  passes before it. A clean rebuild with the committed scripts repeats every stage up to 6_final byte for byte
  (detailed route at 8 threads gives the database that route run 2 gave at 7). Its ECO passes differ, since the
  committed eco.tcl snaps new cells to rows, reads the extraction again after every repair and holds
  legalization moves. With the eco.tcl of ef5c101 the rebuilt first pass read -0.627 ns at ss after its route
  (recorded: -0.813 ns), the second -0.514 ns (recorded: -0.413 ns), and the third pass's route took three hours
  for 258 nets, most of it in the arbiter's crowded window (runs/route.rst), after which its antenna round's
  route would have run past six hours. The antenna rounds are now stages of their own, and the far-move guard
  retries only cells beyond 45 um after its first retry. The rebuild was restarted at the first pass with both
  (scripts of b91ddc2, unchanged since): the first pass routes 970 nets in an hour and reads -0.386 ns at ss after
  its route, the second -0.380 ns, and the third meets setup after its route (+0.115 ns) and after its antenna
  stage (+0.117 ns, hold +0.050 ns), with 85 slew pins, 3 capacitance pins and 11 antenna nets left for the
  fourth pass. The fourth pass's route stage keeps setup met (+0.110 ns) and leaves 18 slew pins, up to 1.53 ns
  on nets with diodes, and 16 antenna nets; its antenna stage inserts 121 diodes and ends at +0.106 ns, hold
  +0.050 ns, 2 antenna nets and 64 slew pins (63 on nets that took diodes, at 1.52 ns, and one SRAM address pin at
  1.58 ns against 1.50). The fifth pass's route stage repairs those pins with its 3% margin, routes 245 nets in
  3 hours 4 minutes and ends at +0.115 ns, hold +0.050 ns, no slew or capacitance pin and 24 antenna nets. Its two
  antenna stages and the sixth pass (four stages) have not run to their end with these scripts, and
  `make signoff` from a clean checkout has no verdict yet
- every detailed route of an ECO pass over the arbiter's window tears up and repairs neighbouring routes that the
  pass did not touch (3,070 of 5,091 markers after the earlier rebuild's third pass's second router iteration),
  so each route stage costs 13 minutes to 3 hours with the committed scripts (the fifth pass's 245 nets took
  3 hours 4 minutes from 21,636 markers), most of the late router iterations running on one thread; nothing in
  the placement has been changed for it
- the SDC sets no clock-path transition limit (set_max_transition applies to the design only), so the clock slew
  measurement at every tree pin that such a limit calls for does not apply; sign-off's own clock-pin slew limit
  (150 ps at tt) passes
- the global route of placement run 4 stops with the router's internal error GRT-0228 (runs/placement.rst)

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| clk_core setup at ss, 1.60 V, 100 C | 12.8 ns, 0.4 ns uncertainty, 5% OCV | +0.465 ns placed, estimated wires, ideal clocks (TNS 0); -0.026 ns at global route with the tree (route run 2); sign-off: +0.113 ns on the sixth ECO pass's database, flow of f78ccb7 (whole run), met in both modes at every corner (+0.059 ns after the fifth pass, +0.103 ns after the fourth, -0.185 ns after the third, -0.421 ns after the second, -0.823 ns after the first) | runs/placement.rst, run 4; runs/route.rst; runs/signoff.csv |
| hold at ff, 50 ps uncertainty | no violation | +0.043 ns after the tree, estimated wires; sign-off: +0.052 ns at ff, met in both modes at every corner on the sixth ECO pass's database, flow of f78ccb7 (whole run) | runs/route.rst; runs/signoff.csv |
| clk_rx | 16.0 ns | +4.58 ns placed | runs/placement.rst, run 4 |
| scan shift | 25 MHz, 40 ns | all eight chains shift in simulation of the sixth ECO pass's netlist, flow of f78ccb7 (scripts/scan_shift.py, make signoff); shift-mode timing passes in sign-off at every corner (setup +7.72 ns at ss) | make signoff; runs/route.rst |
| port budgets | desc/sts 4.5, rdreq/rdat 5.8, rx 8.0 of 16, pdu 6.4 ns | SDC holds them (early sign-off sdc PASS) | build of the ci target |
| west-to-east data beat | at most 6 cycles | 6 (FIGURE data_latency_cycles) | bench test=workload |
| payload throughput | at least 4,000 Mb/s | 4,934 Mb/s | bench test=workload |
| 8 KB PDU with both digests | at most 1,031 cycles | 1,031 | bench test=workload |
| starting utilization | 46% at 1.5:1 | 46.0%, core 3,073.26 x 2,048.16 um, die 3,103.62 x 2,075.36 um (frozen) | runs/placement.rst, run 4 |
| standard cells | about 36,000 | 87,440 without buffers and ties (91,781 in all), BURST_SLOTS 8 | runs/placement.rst, run 4 |
| routing layers | signals li1 to met4, met5 power only | detailed route on met1 to met4 (li1 inside cells), 0 violations after each ECO pass's route; sign-off routing passes, flow of f78ccb7 | runs/route.rst; runs/signoff.csv |
| global route | no overflow | 0 after the tree, route runs 1 and 2 (38.9% of met1 to met4); the placed design's own global route of run 4 stops with GRT-0228 | runs/route.rst, runs/placement.rst |
| static IR drop | within 3% per rail, 6 mW per SRAM | sign-off ir passes (static, supplies fed over their met5 pin shapes), flow of f78ccb7 | runs/route.rst |
| hold buffers | under 8% of standard-cell area | 1.39% after the tree (RTL 93b9353); 1.32% (2,713 buffers, 13,623 um2) on the sixth ECO pass's database, flow of f78ccb7 (scripts/check_hold_buffers.tcl) | runs/clock_tree.rst |
| approved cells | no other instance in any netlist or database | synthesized, final and all six ECO netlists and the sixth pass's database pass check-cells, flow of f78ccb7 | make signoff |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, on the sixth ECO pass's database (flow of f78ccb7, whole run from dda735b); not yet from `make signoff` on a clean checkout, since the recorded stages were built by earlier script versions | runs/signoff.csv; runs/route.rst |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench, SRAM test models, scan shift and four-state reset benches |
| model/ | reference model (SystemVerilog) and the two Murphi protocol models |
| constraints/ | SDC for the func and shift modes |
| flow/ | the block's Tcl flow: synthesis, floorplan, scan, power grid, placement, clock tree, routing, ECO, hand-off |
| eco/ | fix lists of the six ECO passes on the routed database (fixes.txt to fixes_6.txt) and of their antenna stages (antenna.txt), which flow/eco.tcl reads |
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
