# Napoli-WDE

Napoli-WDE is the iSCSI Data-Out write engine of a four-port 1 GbE storage offload adapter. For every R2T, and for the
unsolicited data of a write task, it opens a burst slot, walks the task's host scatter list, reads the payload from
host memory and sends Data-Out PDUs (RFC 7143, section 11.7) with header and data digests to TCP transmit, charging
each PDU to its connection's TCP send window. It is one flat block in sky130_fd_sc_hd, restricted to the fab's
yield-approved cell subset, at 78.125 MHz, with ten OpenRAM SRAM macros from the kit.

![ECO database, flow of commit fc7fd40: logic in the west region, SRAM tiers against the east edge](runs/final_fc7fd40.png)

## Status

The RTL is complete at full size with all ten macros, the testbench passes on it, and the RTL is frozen at commit
df32996 with the outline that 46% starting utilization gives for its netlist (Napoli-WDE Specification, Outline).
The design is **not signed off**. The committed flow runs from a clean checkout to GDS: detailed route, antenna
diodes, final database, and one ECO pass with its own detailed route (0 routing violations). The whole `signoff`
run of that GDS (flow scripts of commit fc7fd40, recorded in runs/signoff.csv) fails four checks, which stay open
in signoff/pending: slack (setup -0.823 ns at ss, at copied clock gates' enables), electrical (813 pins over the
slew limit and 23 over a capacitance limit at ss), antenna (30 nets) and clocks (one clk_core port register 3 ps
outside the port-skew window). The kit's DRC deck finds nothing in the GDS (SRAMs as black boxes; density not
checked), and LVS matches. Figures below come from the RTL of commit df32996 (placement run 4 in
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
- in the whole sign-off run of the ECO database (flow of fc7fd40), these checks pass: gate simulation, equivalence,
  RTL match, structure, crossings, placement, macros, grid, routing, power, IR drop, LVS, corners, parasitics,
  sdc, constrained and exceptions (and lock, design, size, bench, coverage, mutants, goals)
- the project's own checks on the ECO database and netlist (run beside the sign-off run): approved cells only in
  the synthesized, final and ECO netlists and the ECO database; floorplan; hold buffers 1.31% of the standard-cell
  area (2,704 buffers, 13,533 um2); scan shift through all eight chains on the ECO netlist (12,696 cycles of
  40 ns); four-state reset
- hand-off views from the same database with `make handoff`: netlist, abstract LEF, SDC, SPEF, GDS, and one timing
  model for each of ss, tt and ff, each written in a session with only that corner loaded

Open:
- setup at ss: -0.823 ns, 212 of 35,417 endpoints, at copied clock gates' enables. The ECO's repair reached +0.057
  ns on estimated wires of the changed nets, 0.87 ns better than its own extraction after routing. Next: a second
  ECO pass on the routed extraction (runs/route.rst, ECO run 3)
- electrical: 813 pins over the slew limit and 23 over a capacitance limit at ss (444 of the slew pins are antenna
  diodes on slow nets; worst the wmask0 pins of one SRAM, 3.91 ns)
- antenna: 30 nets over the ratio after the ECO's route. Each further repair round is another pass of the router
  over the whole die (about 35 minutes on 12 threads), and the flow runs none by default
- clocks: u_arbiter.cmd_datasn[19] is clocked 0.503 ns before the clk_core mean of the port registers (at most 0.5)
- standard cells are 87,440 against the planned 36,000 at the lowest accepted slot count; an area-oriented mapping
  came to 67,930 but missed placed setup by 6.8 ns (runs/trial_synthesis.rst)
- the detailed route of route run 2 (5_2_droute.odb, 7 threads), which the later stages start from, was not
  repeated from its global route to show that it repeats; a rerun was stopped in its first iteration
- every detailed route on the routed database stopped at one reset pin without an access point (DRT-1231) until
  the ECO list named that pin; a retry in the same session stalls (runs/route.rst)
- droute.tcl names its DRC report inside braces that the command does not substitute, so that stage's report is
  written to a file named `$drc_report` in the working folder
- the comments of flow/reroute.tcl and flow/antenna.tcl say that taking every decap out caused DRT-1231 and the
  first pass's violations; ECO run 2 showed that it did not
- the SDC sets no clock-path transition limit (set_max_transition applies to the design only), so the clock slew
  measurement at every tree pin that such a limit calls for does not apply; sign-off's own clock-pin slew limit
  (150 ps at tt) passes
- the global route of placement run 4 stops with the router's internal error GRT-0228 (runs/placement.rst)

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| clk_core setup at ss, 1.60 V, 100 C | 12.8 ns, 0.4 ns uncertainty, 5% OCV | +0.465 ns placed, estimated wires, ideal clocks (TNS 0); -0.026 ns at global route with the tree (route run 2); sign-off: -0.823 ns (212 endpoints, 48.5 ns in all) on the ECO database, flow of fc7fd40 | runs/placement.rst, run 4; runs/route.rst; runs/signoff.csv |
| hold at ff, 50 ps uncertainty | no violation | +0.043 ns after the tree, estimated wires; sign-off: +0.045 ns, met in both modes at every corner on the ECO database, flow of fc7fd40 | runs/route.rst; runs/signoff.csv |
| clk_rx | 16.0 ns | +4.58 ns placed | runs/placement.rst, run 4 |
| scan shift | 25 MHz, 40 ns | all eight chains shift in simulation of the ECO netlist, flow of fc7fd40 (make check-scan); shift-mode timing is part of the sign-off slack check, which fails on func-mode setup only | make signoff |
| port budgets | desc/sts 4.5, rdreq/rdat 5.8, rx 8.0 of 16, pdu 6.4 ns | SDC holds them (early sign-off sdc PASS) | build of the ci target |
| west-to-east data beat | at most 6 cycles | 6 (FIGURE data_latency_cycles) | bench test=workload |
| payload throughput | at least 4,000 Mb/s | 4,934 Mb/s | bench test=workload |
| 8 KB PDU with both digests | at most 1,031 cycles | 1,031 | bench test=workload |
| starting utilization | 46% at 1.5:1 | 46.0%, core 3,073.26 x 2,048.16 um, die 3,103.62 x 2,075.36 um (frozen) | runs/placement.rst, run 4 |
| standard cells | about 36,000 | 87,440 without buffers and ties (91,781 in all), BURST_SLOTS 8 | runs/placement.rst, run 4 |
| routing layers | signals li1 to met4, met5 power only | detailed route on met1 to met4 (li1 inside cells), 0 violations after the ECO's route; sign-off routing passes, flow of fc7fd40 | runs/route.rst; runs/signoff.csv |
| global route | no overflow | 0 after the tree, route runs 1 and 2 (38.9% of met1 to met4); the placed design's own global route of run 4 stops with GRT-0228 | runs/route.rst, runs/placement.rst |
| static IR drop | within 3% per rail, 6 mW per SRAM | sign-off ir passes (static, supplies fed over their met5 pin shapes), flow of fc7fd40 | runs/signoff.csv |
| hold buffers | under 8% of standard-cell area | 1.39% after the tree (RTL 93b9353); 1.31% (2,704 buffers) on the ECO database, flow of fc7fd40 (make check-hold) | runs/clock_tree.rst |
| approved cells | no other instance in any netlist or database | synthesized, final and ECO netlists and the ECO database pass check-cells, flow of fc7fd40 | make signoff |
| sign-off | SIGNOFF PASS | not passed: the whole run of the ECO database (flow of fc7fd40) ends SIGNOFF FAIL on slack, electrical, antenna and clocks (listed open) and on pending rows of checks that now pass, since removed | runs/signoff.csv |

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
