# Napoli-WDE

Napoli-WDE is the iSCSI Data-Out write engine of a four-port 1 GbE storage offload adapter. For every R2T, and for the
unsolicited data of a write task, it opens a burst slot, walks the task's host scatter list, reads the payload from
host memory and sends Data-Out PDUs (RFC 7143, section 11.7) with header and data digests to TCP transmit, charging
each PDU to its connection's TCP send window. It is one flat block in sky130_fd_sc_hd, restricted to the fab's
yield-approved cell subset, at 78.125 MHz, with ten OpenRAM SRAM macros from the kit.

![The layout of RTL c46ebdf after its first detailed route, flow of 7e5f68a in a clean rebuild of 8423275 (5_2_droute.odb, before the antenna rounds; scripts/layout_image.tcl): logic in the west region, SRAM tiers against the east edge](runs/droute_7e5f68a.png)

The earlier layout (RTL df32996), signed off after six ECO passes with the flow of commit 9727333, is pictured in
runs/final_9727333.png.

## Status

The block is **not signed off** at its present RTL (c46ebdf) and flow (7e5f68a). A clean rebuild from a checkout of
8423275 (runs/layout_c46ebdf.rst, "Clean rebuild of the present flow") reached the second antenna round of the
detailed route, and no final database, sign-off run, `make check-sram` or `make handoff` of the present layout
exists. runs/signoff.csv holds the figures of the last signed-off layout, of the RTL before c46ebdf (see below), not
of the present one.

The flow (8 threads, 14 for the detailed router) synthesizes 93,315 cells in about 3 minutes, places with +0.325 ns
of setup at ss, and builds the tree with +0.081 ns of setup at ss and +0.035 ns of hold at ff on estimated wires,
in about 70 minutes together. The route stage (69 minutes) routes globally without overflow (42.63% of met1 to
met4), puts 19,198 antenna diodes in over two diode-only iterations, repairs twice on the global routes (setup with
0.3 ns of margin, hold on placement estimates with 0.05 ns; 128 hold buffers), and passes its own check on the
last incremental route: no overflow (43.25%), setup +0.267 ns at ss, hold -0.019 ns, within the check's -0.1 and
-0.05 ns. The detailed route took 1 hour 39 minutes to no violation, with 350 nets over the antenna rules; the
first antenna round put 3,289 diodes in, and its route began again from 61,603 violations and ended clean after
1 hour 16 minutes, with 92 nets still over the rules. The extraction of that
first detailed route reads setup -0.970 ns (TNS -44.056 ns) at ss and hold +0.005 ns at ff: the setup repair on the
global routes does not cover what extraction adds on 268 long data paths (see Open).

The last signed-off layout is of the RTL before c46ebdf (frozen at df32996): `make signoff SIGNOFF_ARGS=--record` on
a clean rebuild with the flow of commit 9727333 ended SIGNOFF PASS with 28 checks, setup +0.096 ns at ss and hold
+0.051 ns at ff, after six ECO passes on the routed database (runs/route.rst, runs/signoff.csv and
runs/final_9727333.png are from that run). Its ECO lists (eco/fixes.txt to fixes_6.txt and eco/antenna.txt) name
instances of that layout, so they run at commit bbb07ac and are no longer part of the build; the list
eco/c46ebdf_1.txt, an ECO pass on the routed database of the flow of 8bcb844, runs at commit 99d2f74. The sign-off
limits now plan 36,000 standard cells, and the synthesized netlist has 93,315, which the size check fails
(signoff/pending). Figures below come from the frozen RTL (placement run 4 in runs/placement.rst) unless a row
names another run.

Closed:
- specification, interface, integration notes and review table (doc/), with the two Murphi models (`make model`)
- bench of twelve runs against a reference model, with mutants (29 of 30 and 18 of 20 caught on the RTL of
  c46ebdf, the three survivors shown equivalent) and coverage (99.8% of lines, 99.3% of branches) in `make ci`
- the window charge of dropped PDUs, the 8 KB PDU at unaligned addresses and the rx readies in a core reset
  (Napoli-WDE Design Review, D3 to D5), each with a test that failed on the earlier RTL
- approved cell list derived at build time, SDC for func and shift, early sign-off of the placed database passing
  constrained, exceptions, sdc and taps in both modes (new layout, flow of 4a41f62)
- the four-state reset check on the RTL and the synthesized netlist; scan shift through all eight chains on the
  placed netlist; the floorplan check on the new layout's placement (all chains, halo, 40 um macro spacing)
- the outline frozen at RTL freeze, now fixed in the floorplan script, held by goals in signoff/napoli_wde.toml

Open:
- the present layout is not signed off: a clean `make signoff` ends the first of up to three antenna rounds after
  5 hours 45 minutes here (350 antenna nets after the first detailed route, 92 after the first round), and with the
  other rounds, the final database and the sign-off run, is estimated at 8 to 10 hours; no final database, sign-off run, `make check-sram` or `make handoff`
  of the present layout exists. The SRAM address
  and mask pins read at most 0.039 ns at ss and 0.021 ns at ff on the placed database's estimates (make
  check-sram), within the views' 0.04 ns by 1 ps at ss; the SRAM read paths with 3 ns of access read +1.104 ns at
  ss and +2.268 ns at ff there. Neither is read on an extraction of this layout
- hold at the port registers: their input paths have 0 ns of minimum input delay against the mean clock arrival at
  the port registers, so each register's own arrival against that mean goes straight into its hold. The route
  stage repairs them with the 0.05 ns margin of every endpoint, since 0.1 or 0.2 ns more there made the global
  routes overflow. The extraction of the present layout's first detailed route reads +0.005 ns of hold at ff (before
  the antenna rounds' diodes); the last layout of this RTL (flow of 8bcb844) read -0.122 ns at ff in sign-off (31 of
  35,429 endpoints, the worst from scan_in[4])
- the only whole sign-off run on a layout of this RTL, on the final database of the flow of 8bcb844 before its ECO
  pass, ended SIGNOFF FAIL (routing, drc, lvs, parasitics, slack, clocks, electrical, record; size open), with setup
  -1.180 ns at ss and hold -0.122 ns at ff on extraction against +0.026 and +0.050 ns on the global routes, port
  skew 0.694 ns against 0.5 ns, and one npc.2 spacing at (1180.44, 485.36) between an and2_0 and a decap_12
  (runs/layout_c46ebdf.rst)
- setup after detailed routing: no repair runs after the detailed route (a probe of one crashed the tools,
  runs/layout_c46ebdf.rst), and the repair on the global routes keeps 0.3 ns of setup margin. The present layout's
  first detailed route reads -0.970 ns (TNS -44.056 ns) at ss on extraction where its global routes read +0.267 ns.
  The loss lies in the data paths, not the clock (the capture clock 0.02 ns later on average), and in few of them:
  the global routes are 0.108 ns hopeful on average over 581 of the worst endpoints but 1.0 to 1.5 ns on the
  worst, whose long nets read 19 to 34% more capacitance extracted (scripts/path_compare.tcl and .py). A uniform
  scale of the estimates' resistance and capacitance that matches the worst slack (1.2) makes the total 335 ns
  against 44, so neither a larger margin nor scaled estimates serves. A probe of a sizing-only repair on that
  extraction (outside the build) reached +0.101 ns at ss with 158 cells sized up and hold unchanged, on the old
  wires; its legalization and detailed route were not run to the end, and no stage of the flow runs it
- port skew: the tree's port balancing leaves the port registers of clk_core from 0.555 ns before to 0.349 ns after
  their mean at ss on the tree's estimates, without derates, as sign-off measures them (scripts/port_latency.tcl
  read on the tree's database with estimated wires), against sign-off's 0.5 ns. The balancing counts 580 port
  registers, leaving out the scan ports' paths, where that script and sign-off count 594; it reported its own from
  0.221 ns before to 0.685 ns after their mean (with derates, before 53 clock buffers were upsized for slew), so the
  four earliest (0.538 to 0.555 ns) lie outside what it balanced. On the last layout the routed skew was 0.694 ns
- the SRAMs block met1 to met4, so nets between the macro tiers go through the 40 um channels or round the tiers:
  one such net read -3.977 ns on a trial's global routes before the route stage's second repair round was added
- standard cells are 93,315 against the planned 36,000 (size check, signoff/pending); an area-oriented mapping of
  the frozen RTL came to 67,930 but missed placed setup by 6.8 ns (runs/trial_synthesis.rst)
- the SRAMs are black boxes to DRC and LVS (the kit's macros; their pins, spacing and shorts to their metal are
  checked). No metal fill is inserted; the kit's density deck needs none
- the SDC sets no clock-path transition limit (set_max_transition applies to the design only), so the clock slew
  measurement at every tree pin that such a limit calls for does not apply; sign-off's own clock-pin slew limit
  (150 ps at tt) passed on the earlier layout
- the new crossing from rst_core_n to the rx ready flops is listed in signoff/napoli_wde.toml and judged "listed,
  not verified" by the crossings check
- the ECO engine (flow/eco.tcl, outside the build) judges moved cells' nets on their old routes and does not compare
  rerouted nets' lengths with their estimates; on the routed database of the flow of 8bcb844 its passes detoured about
  250 changed nets for a cause not found (runs/layout_c46ebdf.rst)
- the global route of placement run 4 stops with the router's internal error GRT-0228 (runs/placement.rst)

## Targets and measured results

Every timing figure that includes paths through the SRAMs is an estimate, since the kit gives the macros a typical
view only. The flow and make check-sram time the read paths with the planned 3 ns of access; the sign-off command
times them with the typical view.

| target | specification | measured | from |
|---|---|---|---|
| clk_core setup at ss, 1.60 V, 100 C | 12.8 ns, 0.4 ns uncertainty, 5% OCV | present layout (RTL c46ebdf, clean rebuild of 8423275): +0.325 ns placed, +0.081 ns after the tree (estimated wires), +0.267 ns on the repaired global routes (route stage check), -0.970 ns extracted after the first detailed route (before the antenna rounds; 268 endpoints miss); listed in Open. Last layout of this RTL (flow of 8bcb844): -1.174 ns extracted after detailed route (sign-off: -1.180 ns). Earlier layout (RTL df32996): sign-off +0.096 ns (flow of 9727333) | runs/layout_c46ebdf.rst; runs/route.rst; runs/signoff.csv |
| hold at ff, 50 ps uncertainty | no violation | present layout (clean rebuild of 8423275): +0.035 ns after the tree; -0.019 ns on the repaired global routes (route stage check); +0.005 ns extracted after the first detailed route (+0.079 ns at ss). Last layout of this RTL (flow of 8bcb844): -0.184 ns extracted (sign-off: -0.122 ns). Earlier layout: sign-off +0.051 ns at ff | runs/layout_c46ebdf.rst; runs/signoff.csv |
| clk_rx | 16.0 ns | +4.58 ns placed | runs/placement.rst, run 4 |
| scan shift | 25 MHz, 40 ns | all eight chains shift in simulation of the earlier layout's signed-off netlist (12_eco_ant, flow of 9727333); the new layout's placement holds all eight chains (floorplan check) | make signoff; runs/route.rst |
| port budgets | desc/sts 4.5, rdreq/rdat 5.8, rx 8.0 of 16, pdu 6.4 ns | SDC holds them (early sign-off sdc PASS) | build of the ci target |
| west-to-east data beat | at most 6 cycles | 6 (FIGURE data_latency_cycles) | bench test=workload |
| payload throughput | at least 4,000 Mb/s | 4,934 Mb/s | bench test=workload |
| 8 KB PDU with both digests | at most 1,031 cycles | 1,031, the worst of the sustained PDUs and of one PDU from a single scatter entry at each host address modulo 8 (RTL c46ebdf); 1,032 beats in 1,032 cycles from two 4 KB entries | bench test=workload |
| starting utilization | 46% at 1.5:1 | frozen outline, core 3,073.26 x 2,048.16 um, die 3,103.62 x 2,075.36 um: 46.0% for the frozen netlist, 46.1% for RTL c46ebdf | runs/placement.rst, run 4; runs/layout_c46ebdf.rst |
| standard cells | about 36,000 (size check: at most 1.5 times) | 93,315 synthesized (88,923 without buffers and ties), RTL c46ebdf, BURST_SLOTS 8; listed miss | runs/layout_c46ebdf.rst; signoff/pending |
| routing layers | signals li1 to met4, met5 power only | earlier layout: detailed route on met1 to met4, sign-off routing passes (flow of 9727333); new layout: detailed route on met1 to met4 with no violation (flow of 8bcb844; present flow in the clean rebuild of 8423275, before the antenna rounds) | runs/route.rst; runs/signoff.csv; runs/layout_c46ebdf.rst |
| global route | no overflow | present layout (clean rebuild of 8423275): 0 at 42.63% of met1 to met4 before the route stage's repairs, 0 at 43.25% on the check's last incremental route; with 0.2 ns more hold margin at the port registers (flow of ada3207), 2,760. Earlier layout: 0 after the tree (route runs 1 and 2) | runs/layout_c46ebdf.rst, runs/route.rst |
| static IR drop | within 3% per rail, 6 mW per SRAM | earlier layout: sign-off ir passes (flow of 9727333); new layout not yet judged | runs/route.rst |
| hold buffers | under 8% of standard-cell area | earlier layout: 1.32% (2,715 buffers, 13,633 um2) on its signed-off database; present RTL with 0.2 ns more hold margin at the port registers (flow of d9966c2): 2.02% (4,313 buffers, 21,597 um2) on the repaired placement (make check-hold); present layout (clean rebuild of 8423275): 1.10% (2,320 buffers, 11,622 um2) on the first detailed route's database, before the antenna rounds | runs/clock_tree.rst; runs/route.rst; runs/layout_c46ebdf.rst |
| approved cells | no other instance in any netlist or database | earlier layout: synthesized, final and all eleven ECO netlists and the signed-off database pass check-cells (flow of 9727333); new layout's synthesized and placed netlists pass in make ci | make signoff; make ci |
| sign-off | SIGNOFF PASS | not signed off at RTL c46ebdf: no sign-off run on a database of the present flow (7e5f68a), whose clean rebuild was stopped at the second antenna round of its detailed route; a whole run on the final database of the flow of 8bcb844, before its ECO pass, ended SIGNOFF FAIL (routing, drc, lvs, parasitics, slack, clocks, electrical, record; size open). Earlier layout (RTL df32996): SIGNOFF PASS, 28 checks, from `make signoff` on a clean rebuild (flow of 9727333) | runs/signoff.csv; runs/route.rst |
| SRAM read paths | setup met with 3 ns of access at ss and ff | new layout (flow of 27078d0), placement estimates: +1.104 ns at ss, +2.268 ns at ff at worst (make check-sram). Last layout of this RTL, extraction of its routed final database (flow of 8bcb844): +2.444 ns at ss, +2.624 ns at ff. The signed-off layout of df32996 (flow of 9727333) was timed with the typical view's access only and its read paths were never read with 3 ns of access; the sign-off command's figures rest on the typical-only view and are estimates | runs/layout_c46ebdf.rst; runs/sram_paths.rst |
| SRAM address and mask pins | at most 0.04 ns, the views' characterized range, at ss and ff | new layout (flow of 27078d0, clkinv_16 at each pin), placement estimates: at most 0.039 ns at ss and 0.021 ns at ff (make check-sram PASS). Not yet read on an extraction of this layout. Last layout of this RTL (buf_8 at each pin): 0.071 ns at ss on extraction. The signed-off layout of df32996 (flow of 9727333) passed sign-off with these pins held only to the SDC's 1.5 ns, not to the views' 0.04 ns; the worst figure on its signed-off database was not recorded, and the whole sign-off run of the same RTL's sixth ECO pass before that rebuild read 1.419 ns at ss (u_walker.u_list_store_2.u_macro/addr0[5]) | runs/layout_c46ebdf.rst; runs/sram_paths.rst |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench, SRAM test models, scan shift and four-state reset benches |
| model/ | reference model (SystemVerilog) and the two Murphi protocol models |
| constraints/ | SDC for the func and shift modes |
| flow/ | the block's Tcl flow: synthesis, floorplan, scan, power grid, placement, clock tree, routing with antenna rounds and fill, final views, hand-off; and the ECO engine (eco.tcl, reroute.tcl), which the build no longer runs |
| eco/ | ECO lists of earlier layouts, none part of the build: c46ebdf_1.txt, a pass on the routed database of the flow of 8bcb844, which runs at commit 99d2f74; fixes.txt to fixes_6.txt and antenna.txt, the six passes on the earlier layout's routed database and their antenna stages, which run at commit bbb07ac |
| scripts/ | approved cell list, cell, floorplan, hold buffer, SRAM pin and read path, port register clock arrival, setup path comparison (global routes against extraction), and layout picture scripts |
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
| `make cts`, `route`, `final`, `gds`, `handoff` | the back end and the hand-off views under build/handoff (`make eco` runs the ECO chain in flow/backend.mk, which is empty) |
| `make check-sram` | SRAM address and mask pin drive and read paths with 3 ns of access, at ss and ff, on the signed-off stage (SRAM_DB=... for another) |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run signoff/napoli_wde.toml` and the project's own checks (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `openroad scripts/path_compare.tcl`, `python3 scripts/path_compare.py` | setup endpoints at ss on a database's global routes or extraction (PATHS_DB, PATHS_PARASITICS, PATHS_OUT), and the comparison of two such dumps |
| `make model` | the Murphi models (outside CI) |

The test command is `make ci`.
