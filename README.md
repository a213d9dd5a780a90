# Napoli-WDE

Napoli-WDE is the iSCSI Data-Out write engine of a four-port 1 GbE storage offload adapter. For every R2T, and for the
unsolicited data of a write task, it opens a burst slot, walks the task's host scatter list, reads the payload from
host memory and sends Data-Out PDUs (RFC 7143, section 11.7) with header and data digests to TCP transmit, charging
each PDU to its connection's TCP send window. It is one flat block in sky130_fd_sc_hd, restricted to the fab's
yield-approved cell subset, at 78.125 MHz, with ten OpenRAM SRAM macros from the kit.

![Sixth ECO pass's antenna stage (12_eco_ant), clean rebuild, flow of commit 9727333: logic in the west region, SRAM tiers against the east edge](runs/final_9727333.png)

## Status

The RTL is complete at full size with all ten macros, the testbench passes on it, and the RTL is frozen at commit
df32996 with the outline that 46% starting utilization gives for its netlist (Napoli-WDE Specification, Outline).
`make signoff SIGNOFF_ARGS=--record` on a clean rebuild with the committed scripts (flow of 9727333) ends
**SIGNOFF PASS**: the command judged the sixth ECO pass's antenna stage (12_eco_ant) and passed 28 checks, DRC
with the kit's density deck and LVS among them, with setup +0.096 ns at ss and hold +0.051 ns at ff in both
modes; lock, which was not applicable in that run's folder, passes on its own in the repository. runs/signoff.csv
is from that run. The rebuild started from an empty build folder, repeats every stage up to the final database
(6_final) byte for byte with the earlier build, and ran the six ECO passes (eleven stages) with make in several
sittings; a stage that was stopped was started again from its beginning. The first ECO pass ran at make's 8
threads and the later stages at 14 (NUM_THREADS=14); detailed route gave equal databases at 7 and 8 threads, and
one run at a single thread count from end to end has not been made (runs/route.rst).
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
- `make signoff SIGNOFF_ARGS=--record` on the clean rebuild (flow of 9727333): SIGNOFF PASS with all 28 checks
  that apply in that run, among them slack (worst setup +0.096 ns, at ss; hold +0.051 ns at ff; both modes, every
  corner), electrical, antenna, gate simulation, equivalence, RTL match, crossings, placement, macros, grid,
  routing, power, IR drop, DRC with the kit's density deck, LVS, parasitics, sdc, constrained, exceptions and
  clocks with the port skew window (runs/route.rst, runs/signoff.csv); lock passes in a run of its own in the
  repository. The recorded build's sixth pass had passed 29 checks (lock included) in a whole run without density
- the project's own checks in the same make signoff: approved cells only in the synthesized, final and all eleven
  ECO netlists and the signed-off database, floorplan, hold buffers against 8% of the standard-cell area, scan
  shift through all eight chains on the signed-off netlist, and four-state reset on the RTL and the synthesized
  netlist (figures in runs/route.rst)
- metal density: the kit's density deck, which bounds each metal from above over the whole die and has no minimum,
  passes in the whole run above; no metal fill is needed for it, and none is inserted
- hand-off views (`make handoff`, flow/handoff.tcl): netlist, abstract LEF, SDC, SPEF, GDS, and one timing model
  for each of ss, tt and ff, each written in a session with only that corner loaded; written from the recorded
  build's sixth pass, not yet from the signed-off rebuild (see Open)

Open:
- the signed-off rebuild ran in several sittings and at two thread counts (the first ECO pass at 8, the later
  stages at 14); one uninterrupted `make signoff` from a clean checkout at one thread count has not been run, and
  detailed route is known to repeat only at 7 and 8 threads. Hand-off views have not been written from the
  signed-off database (12_eco_ant)
- the SRAMs are black boxes to DRC and LVS (the kit's macros; their pins, spacing and shorts to their metal are
  checked). No metal fill is inserted
- the ECO does not compare rerouted nets' lengths with their estimates or earlier routes. Since 12a0dbf it stops
  cells from moving more than 15 um in legalization (the fifth pass's first run moved eight upsized cells up to
  297 um and read -0.183 ns after its route), but the dry run and the repairs still judge moved cells' nets on
  their old routes, and the fifth pass lost 0.044 ns between its pre-route reading and its route
- standard cells are 87,440 against the planned 36,000 at the lowest accepted slot count; an area-oriented mapping
  came to 67,930 but missed placed setup by 6.8 ns (runs/trial_synthesis.rst)
- every detailed route on the routed database stopped at one reset pin without an access point (DRT-1231) until
  the ECO list named that pin; a retry in the same session stalls (runs/route.rst)
- the ECO chain of the signed-off rebuild (scripts of b91ddc2, the chain ending at the sixth pass's antenna stage
  since 9727333) differs from the recorded build's, whose stages were built by successive eco.tcl versions and
  marked current by hand; runs/route.rst records both. In the rebuild the first pass reads -0.386 ns at ss after
  its route, the second -0.380 ns, and setup is met from the third pass on (+0.107 to +0.117 ns in the flow);
  each antenna stage's diodes left slew pins on the nets that took them (up to 85 after the third pass, 35 on one
  hold buffer's scan data net after the fifth), which the next pass's electrical repair took back. The sixth
  pass's route stage left one antenna net and its antenna stage none, so the chain ends there
- every detailed route of an ECO pass over the arbiter's window tears up and repairs neighbouring routes that the
  pass did not touch (3,070 of 5,091 markers after the earlier rebuild's third pass's second router iteration),
  so each route stage costs 12 minutes to 3 hours with the committed scripts (the fifth pass's 245 nets took
  3 hours 4 minutes from 21,636 markers; its second antenna stage took 1 hour 7 minutes to route 20 diodes),
  most of the late router iterations running on one thread; nothing in the placement has been changed for it
- the SDC sets no clock-path transition limit (set_max_transition applies to the design only), so the clock slew
  measurement at every tree pin that such a limit calls for does not apply; sign-off's own clock-pin slew limit
  (150 ps at tt) passes
- the global route of placement run 4 stops with the router's internal error GRT-0228 (runs/placement.rst)

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| clk_core setup at ss, 1.60 V, 100 C | 12.8 ns, 0.4 ns uncertainty, 5% OCV | +0.465 ns placed, estimated wires, ideal clocks (TNS 0); -0.026 ns at global route with the tree (route run 2); sign-off: +0.096 ns on the clean rebuild's sixth ECO pass (12_eco_ant, make signoff, flow of 9727333), met in both modes at every corner; the recorded build's sixth pass read +0.113 ns (flow of f78ccb7) | runs/placement.rst, run 4; runs/route.rst; runs/signoff.csv |
| hold at ff, 50 ps uncertainty | no violation | +0.043 ns after the tree, estimated wires; sign-off: +0.051 ns at ff, met in both modes at every corner on the clean rebuild's sixth ECO pass (make signoff, flow of 9727333) | runs/route.rst; runs/signoff.csv |
| clk_rx | 16.0 ns | +4.58 ns placed | runs/placement.rst, run 4 |
| scan shift | 25 MHz, 40 ns | all eight chains shift in simulation of the signed-off netlist (12_eco_ant, flow of 9727333; scripts/scan_shift.py, make signoff); shift-mode timing passes in sign-off at every corner (setup +7.72 ns at ss) | make signoff; runs/route.rst |
| port budgets | desc/sts 4.5, rdreq/rdat 5.8, rx 8.0 of 16, pdu 6.4 ns | SDC holds them (early sign-off sdc PASS) | build of the ci target |
| west-to-east data beat | at most 6 cycles | 6 (FIGURE data_latency_cycles) | bench test=workload |
| payload throughput | at least 4,000 Mb/s | 4,934 Mb/s | bench test=workload |
| 8 KB PDU with both digests | at most 1,031 cycles | 1,031, the worst of the sustained PDUs and of one PDU from a single scatter entry at each host address modulo 8 | bench test=workload |
| starting utilization | 46% at 1.5:1 | 46.0%, core 3,073.26 x 2,048.16 um, die 3,103.62 x 2,075.36 um (frozen) | runs/placement.rst, run 4 |
| standard cells | about 36,000 | 87,440 without buffers and ties (91,781 in all), BURST_SLOTS 8 | runs/placement.rst, run 4 |
| routing layers | signals li1 to met4, met5 power only | detailed route on met1 to met4 (li1 inside cells), 0 violations after each ECO stage's route; sign-off routing passes, flow of 9727333 | runs/route.rst; runs/signoff.csv |
| global route | no overflow | 0 after the tree, route runs 1 and 2 (38.9% of met1 to met4); the placed design's own global route of run 4 stops with GRT-0228 | runs/route.rst, runs/placement.rst |
| static IR drop | within 3% per rail, 6 mW per SRAM | sign-off ir passes (static, supplies fed over their met5 pin shapes), flow of 9727333 | runs/route.rst |
| hold buffers | under 8% of standard-cell area | 1.39% after the tree (RTL 93b9353); 1.32% (2,715 buffers, 13,633 um2) on the signed-off database (12_eco_ant, make signoff, flow of 9727333; scripts/check_hold_buffers.tcl) | runs/clock_tree.rst |
| approved cells | no other instance in any netlist or database | synthesized, final and all eleven ECO netlists and the signed-off database pass check-cells, flow of 9727333 | make signoff |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (lock passes in a run of its own), from `make signoff` on the clean rebuild (flow of 9727333), built in sittings at 8 and 14 threads | runs/signoff.csv; runs/route.rst |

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
