# Napoli-WDE

Napoli-WDE is the iSCSI Data-Out write engine of a four-port 1 GbE storage offload adapter. For every R2T, and for the
unsolicited data of a write task, it opens a burst slot, walks the task's host scatter list, reads the payload from
host memory and sends Data-Out PDUs (RFC 7143, section 11.7) with header and data digests to TCP transmit, charging
each PDU to its connection's TCP send window. It is one flat block in sky130_fd_sc_hd, restricted to the fab's
yield-approved cell subset, at 78.125 MHz, with ten OpenRAM SRAM macros from the kit.

![Fourth ECO pass's database, flow of commit 1e09f12: logic in the west region, SRAM tiers against the east edge](runs/final_1e09f12.png)

## Status

The RTL is complete at full size with all ten macros, the testbench passes on it, and the RTL is frozen at commit
df32996 with the outline that 46% starting utilization gives for its netlist (Napoli-WDE Specification, Outline).
The design is **not signed off**. The committed flow runs from a clean checkout to GDS: detailed route, antenna
diodes, final database, and four ECO passes, each with its own detailed route (0 routing violations). The whole
`signoff` run of the fourth pass's GDS (flow scripts of commit 1e09f12, recorded in runs/signoff.csv) ends SIGNOFF FAIL
(26 checks pass). Setup now holds at every corner and mode (+0.103 ns at ss), so the slack check failed only on
its pending row, which is removed; electrical (39 slew pins and 2 capacitance pins at ss, 1 SRAM output at tt) and
antenna (1 net) stay open in signoff/pending. The kit's DRC deck finds nothing in the GDS (SRAMs as black boxes;
density not checked), and LVS matches.
Figures below come from the RTL of commit df32996 (placement run 4
in runs/placement.rst) unless a row names another run.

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
- in the whole sign-off run of the fourth ECO pass's database (flow of 1e09f12), these checks pass: slack (setup
  +0.103 ns at ss and hold +0.052 ns at ff, both modes, every corner), gate simulation, equivalence, RTL match,
  structure, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics, sdc,
  constrained, exceptions and clocks, the port skew window included (and lock, design, size, bench, coverage,
  mutants, goals)
- the project's own checks on the fourth ECO pass's database and netlist (run beside the sign-off run): approved
  cells only in the synthesized, final and all four ECO netlists and the database; floorplan; hold buffers 1.31% of
  the standard-cell area (2,712 buffers, 13,578 um2); scan shift through all eight chains on the ECO netlist (12,696
  cycles of 40 ns, two seeds); four-state reset on the RTL and the synthesized netlist
- hand-off views from the same database (flow/handoff.tcl, as `make handoff` runs it): netlist, abstract LEF, SDC,
  SPEF, GDS, and one timing model for each of ss, tt and ff, each written in a session with only that corner loaded

Open:
- electrical: 39 pins over the slew limit at ss (worst _079926_/A2 and the antenna diodes on its net, 1.666 ns
  against 1.5), none at tt or ff; 2 pins over a capacitance limit at ss (_082625_/Y, place17238/X) and 1 at tt (an
  SRAM output, dout0[2] of u_intake.u_task_store_3, 27.78 fF against 27.56, which the flow's own extraction reads
  under the limit). The fourth pass left no pin over a limit on its own extraction before its route; its antenna
  round then put diodes on slow nets, and a repair after the round would need another route
- antenna: 1 net over the ratio (net24376 on met1 at a copied clock gate's SCE pin, 404.64 against 400) after the
  fourth pass's antenna round (10 after the third pass, 40 after the second)
- the ECO does not compare rerouted nets' lengths with their estimates or earlier routes; the third and fourth
  passes change nets mostly by resizing and buffers beside drivers, and the fourth pass's routed setup matched its
  pre-route reading, but no check stops a pass whose rerouted net detours (as one did in a trial on the second
  pass's database, runs/route.rst)
- standard cells are 87,440 against the planned 36,000 at the lowest accepted slot count; an area-oriented mapping
  came to 67,930 but missed placed setup by 6.8 ns (runs/trial_synthesis.rst)
- the detailed route of route run 2 (5_2_droute.odb, 7 threads), which the later stages start from, was not
  repeated from its global route to show that it repeats; a rerun was stopped in its first iteration
- every detailed route on the routed database stopped at one reset pin without an access point (DRT-1231) until
  the ECO list named that pin; a retry in the same session stalls (runs/route.rst)
- the stages were not all built by the committed scripts. The databases up to 7_eco were built by the scripts of
  fc7fd40 (later commits changed only detailed route's DRC report name and comments there), 8_eco by eco.tcl of
  a8d0a3b, 9_eco by eco.tcl of c1ef56c and 10_eco by eco.tcl of 4ad1339, which is the committed one. Each change
  to eco.tcl was marked current by hand in the build folder rather than rerunning the passes before it (about an
  hour each). The committed eco.tcl behaves differently on the earlier lists: it snaps new and resized cells to the
  nearest row foot, reads the extraction again after every repair, and has new list kinds. So `make signoff` from a
  clean checkout reruns all four passes with it, and their figures will differ from the recorded ones; that
  rebuild has not been run (runs/route.rst)
- the SDC sets no clock-path transition limit (set_max_transition applies to the design only), so the clock slew
  measurement at every tree pin that such a limit calls for does not apply; sign-off's own clock-pin slew limit
  (150 ps at tt) passes
- the global route of placement run 4 stops with the router's internal error GRT-0228 (runs/placement.rst)

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| clk_core setup at ss, 1.60 V, 100 C | 12.8 ns, 0.4 ns uncertainty, 5% OCV | +0.465 ns placed, estimated wires, ideal clocks (TNS 0); -0.026 ns at global route with the tree (route run 2); sign-off: +0.103 ns on the fourth ECO pass's database, flow of 1e09f12, met in both modes at every corner (-0.185 ns after the third pass, -0.421 ns after the second, -0.823 ns after the first) | runs/placement.rst, run 4; runs/route.rst; runs/signoff.csv |
| hold at ff, 50 ps uncertainty | no violation | +0.043 ns after the tree, estimated wires; sign-off: +0.052 ns at ff, met in both modes at every corner on the fourth ECO pass's database, flow of 1e09f12 | runs/route.rst; runs/signoff.csv |
| clk_rx | 16.0 ns | +4.58 ns placed | runs/placement.rst, run 4 |
| scan shift | 25 MHz, 40 ns | all eight chains shift in simulation of the fourth ECO pass's netlist, flow of 1e09f12 (make check-scan); shift-mode timing passes in sign-off at every corner (setup +7.72 ns at ss) | make signoff |
| port budgets | desc/sts 4.5, rdreq/rdat 5.8, rx 8.0 of 16, pdu 6.4 ns | SDC holds them (early sign-off sdc PASS) | build of the ci target |
| west-to-east data beat | at most 6 cycles | 6 (FIGURE data_latency_cycles) | bench test=workload |
| payload throughput | at least 4,000 Mb/s | 4,934 Mb/s | bench test=workload |
| 8 KB PDU with both digests | at most 1,031 cycles | 1,031 | bench test=workload |
| starting utilization | 46% at 1.5:1 | 46.0%, core 3,073.26 x 2,048.16 um, die 3,103.62 x 2,075.36 um (frozen) | runs/placement.rst, run 4 |
| standard cells | about 36,000 | 87,440 without buffers and ties (91,781 in all), BURST_SLOTS 8 | runs/placement.rst, run 4 |
| routing layers | signals li1 to met4, met5 power only | detailed route on met1 to met4 (li1 inside cells), 0 violations after each ECO pass's route; sign-off routing passes, flow of 1e09f12 | runs/route.rst; runs/signoff.csv |
| global route | no overflow | 0 after the tree, route runs 1 and 2 (38.9% of met1 to met4); the placed design's own global route of run 4 stops with GRT-0228 | runs/route.rst, runs/placement.rst |
| static IR drop | within 3% per rail, 6 mW per SRAM | sign-off ir passes (static, supplies fed over their met5 pin shapes), flow of 1e09f12 | runs/signoff.csv |
| hold buffers | under 8% of standard-cell area | 1.39% after the tree (RTL 93b9353); 1.31% (2,712 buffers, 13,578 um2) on the fourth ECO pass's database, flow of 1e09f12 (make check-hold) | runs/clock_tree.rst |
| approved cells | no other instance in any netlist or database | synthesized, final and all four ECO netlists and the fourth pass's database pass check-cells, flow of 1e09f12 | make signoff |
| sign-off | SIGNOFF PASS | not passed: the whole run of the fourth ECO pass's database (flow of 1e09f12) ends SIGNOFF FAIL on the pending row of slack, which now passes and is removed, with electrical and antenna open (listed in signoff/pending) | runs/signoff.csv |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench, SRAM test models, scan shift and four-state reset benches |
| model/ | reference model (SystemVerilog) and the two Murphi protocol models |
| constraints/ | SDC for the func and shift modes |
| flow/ | the block's Tcl flow: synthesis, floorplan, scan, power grid, placement, clock tree, routing, ECO, hand-off |
| eco/ | fix lists of the four ECO passes on the routed database (fixes.txt to fixes_4.txt), which flow/eco.tcl reads |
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
