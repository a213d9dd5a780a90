# Napoli-WDE

Napoli-WDE is the iSCSI Data-Out write engine of a four-port 1 GbE storage offload adapter. For every R2T, and for the
unsolicited data of a write task, it opens a burst slot, walks the task's host scatter list, reads the payload from
host memory and sends Data-Out PDUs (RFC 7143, section 11.7) with header and data digests to TCP transmit, charging
each PDU to its connection's TCP send window. It is one flat block in sky130_fd_sc_hd, restricted to the fab's
yield-approved cell subset, at 78.125 MHz, with ten OpenRAM SRAM macros from the kit.

![Second ECO pass's database, flow of commit a8d0a3b: logic in the west region, SRAM tiers against the east edge](runs/final_a8d0a3b.png)

## Status

The RTL is complete at full size with all ten macros, the testbench passes on it, and the RTL is frozen at commit
df32996 with the outline that 46% starting utilization gives for its netlist (Napoli-WDE Specification, Outline).
The design is **not signed off**. The committed flow runs from a clean checkout to GDS: detailed route, antenna
diodes, final database, and two ECO passes, each with its own detailed route (0 routing violations). The whole
`signoff` run of the second pass's GDS (flow scripts of commit a8d0a3b, recorded in runs/signoff.csv) fails three
checks, which stay open in signoff/pending: slack (setup -0.421 ns at ss, 96 endpoints), electrical (280 pins over
the slew limit at ss, 13 over a capacitance limit) and antenna (40 nets). The clocks check finds no miss (it
failed only on its pending row, since removed). The kit's DRC deck finds nothing in the GDS (SRAMs as black
boxes; density not checked), and LVS matches. Figures below come from the RTL of commit df32996 (placement run 4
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
- in the whole sign-off run of the second ECO pass's database (flow of a8d0a3b), these checks pass: gate
  simulation, equivalence, RTL match, structure, crossings, placement, macros, grid, routing, power, IR drop, DRC,
  LVS, corners, parasitics, sdc, constrained, exceptions and clocks, the port skew window included (and lock,
  design, size, bench, coverage, mutants, goals)
- the project's own checks on the second ECO pass's database and netlist (run beside the sign-off run): approved
  cells only in the synthesized, final and both ECO netlists and the database; floorplan; hold buffers 1.31% of the
  standard-cell area (2,709 buffers, 13,563 um2); scan shift through all eight chains on the ECO netlist (12,696
  cycles of 40 ns); four-state reset
- hand-off views from the same database with `make handoff`: netlist, abstract LEF, SDC, SPEF, GDS, and one timing
  model for each of ss, tt and ff, each written in a session with only that corner loaded

Open:
- setup at ss: -0.421 ns, 96 of 35,417 endpoints (14.4 ns in all), at arbiter r_full registers and copied clock
  gates' enables. The second ECO pass repaired on placement estimates of the nets it changed and read +0.128 ns;
  with every net estimated from placement, this design reads about 1.2 ns better than its extraction (runs/route.rst)
- electrical: 280 pins over the slew limit at ss and 12 at tt and ff (worst the scan-enable branch net
  scan_enable_branch_4_net, 3.91 ns, which repair_design left as it was; antenna diodes on slow nets), 13 pins over
  a capacitance limit at ss and 5 at tt (SRAM dout0 pins)
- antenna: 40 nets over the ratio after the second pass's route (30 after the first). Each repair round is another
  pass of the router over the whole die, and the flow runs none by default
- a trial third pass (not in the flow) repaired to +0.041 ns on estimates and read -2.420 ns once routed: a net
  that the ECO routed again came back several hundred um longer than before (runs/route.rst). The ECO does not
  check rerouted nets' lengths, and its step that puts new cells onto a row can move a resized cell that stands on
  a row boundary one row down, which reroutes its nets for nothing
- standard cells are 87,440 against the planned 36,000 at the lowest accepted slot count; an area-oriented mapping
  came to 67,930 but missed placed setup by 6.8 ns (runs/trial_synthesis.rst)
- the detailed route of route run 2 (5_2_droute.odb, 7 threads), which the later stages start from, was not
  repeated from its global route to show that it repeats; a rerun was stopped in its first iteration
- every detailed route on the routed database stopped at one reset pin without an access point (DRT-1231) until
  the ECO list named that pin; a retry in the same session stalls (runs/route.rst)
- the databases that the ECO passes start from were built by the scripts of fc7fd40; later commits changed only
  the name of detailed route's DRC report and comments in droute.tcl, antenna.tcl and reroute.tcl, and added the
  second pass's list kinds to eco.tcl, so those stages were not run again (runs/route.rst)
- the SDC sets no clock-path transition limit (set_max_transition applies to the design only), so the clock slew
  measurement at every tree pin that such a limit calls for does not apply; sign-off's own clock-pin slew limit
  (150 ps at tt) passes
- the global route of placement run 4 stops with the router's internal error GRT-0228 (runs/placement.rst)

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| clk_core setup at ss, 1.60 V, 100 C | 12.8 ns, 0.4 ns uncertainty, 5% OCV | +0.465 ns placed, estimated wires, ideal clocks (TNS 0); -0.026 ns at global route with the tree (route run 2); sign-off: -0.421 ns (96 endpoints, 14.4 ns in all) on the second ECO pass's database, flow of a8d0a3b (-0.823 ns after the first pass, flow of fc7fd40) | runs/placement.rst, run 4; runs/route.rst; runs/signoff.csv |
| hold at ff, 50 ps uncertainty | no violation | +0.043 ns after the tree, estimated wires; sign-off: +0.050 ns, met in both modes at every corner on the second ECO pass's database, flow of a8d0a3b | runs/route.rst; runs/signoff.csv |
| clk_rx | 16.0 ns | +4.58 ns placed | runs/placement.rst, run 4 |
| scan shift | 25 MHz, 40 ns | all eight chains shift in simulation of the second ECO pass's netlist, flow of a8d0a3b (make check-scan); shift-mode timing is part of the sign-off slack check, which fails on func-mode setup only | make signoff |
| port budgets | desc/sts 4.5, rdreq/rdat 5.8, rx 8.0 of 16, pdu 6.4 ns | SDC holds them (early sign-off sdc PASS) | build of the ci target |
| west-to-east data beat | at most 6 cycles | 6 (FIGURE data_latency_cycles) | bench test=workload |
| payload throughput | at least 4,000 Mb/s | 4,934 Mb/s | bench test=workload |
| 8 KB PDU with both digests | at most 1,031 cycles | 1,031 | bench test=workload |
| starting utilization | 46% at 1.5:1 | 46.0%, core 3,073.26 x 2,048.16 um, die 3,103.62 x 2,075.36 um (frozen) | runs/placement.rst, run 4 |
| standard cells | about 36,000 | 87,440 without buffers and ties (91,781 in all), BURST_SLOTS 8 | runs/placement.rst, run 4 |
| routing layers | signals li1 to met4, met5 power only | detailed route on met1 to met4 (li1 inside cells), 0 violations after each ECO pass's route; sign-off routing passes, flow of a8d0a3b | runs/route.rst; runs/signoff.csv |
| global route | no overflow | 0 after the tree, route runs 1 and 2 (38.9% of met1 to met4); the placed design's own global route of run 4 stops with GRT-0228 | runs/route.rst, runs/placement.rst |
| static IR drop | within 3% per rail, 6 mW per SRAM | sign-off ir passes (static, supplies fed over their met5 pin shapes), flow of a8d0a3b | runs/signoff.csv |
| hold buffers | under 8% of standard-cell area | 1.39% after the tree (RTL 93b9353); 1.31% (2,709 buffers, 13,563 um2) on the second ECO pass's database, flow of a8d0a3b (make check-hold) | runs/clock_tree.rst |
| approved cells | no other instance in any netlist or database | synthesized, final and both ECO netlists and the second pass's database pass check-cells, flow of a8d0a3b | make signoff |
| sign-off | SIGNOFF PASS | not passed: the whole run of the second ECO pass's database (flow of a8d0a3b) ends SIGNOFF FAIL on slack, electrical and antenna (listed open) and on the pending row of clocks, which now passes, since removed | runs/signoff.csv |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench, SRAM test models, scan shift and four-state reset benches |
| model/ | reference model (SystemVerilog) and the two Murphi protocol models |
| constraints/ | SDC for the func and shift modes |
| flow/ | the block's Tcl flow: synthesis, floorplan, scan, power grid, placement, clock tree, routing, ECO, hand-off |
| eco/ | fix lists of the two ECO passes on the routed database (fixes.txt, fixes_2.txt), which flow/eco.tcl reads |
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
