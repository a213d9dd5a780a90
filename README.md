# Napoli-WDE

Napoli-WDE is the iSCSI Data-Out write engine of a four-port 1 GbE storage offload adapter. For every R2T, and for the
unsolicited data of a write task, it opens a burst slot, walks the task's host scatter list, reads the payload from
host memory and sends Data-Out PDUs (RFC 7143, section 11.7) with header and data digests to TCP transmit, charging
each PDU to its connection's TCP send window. It is one flat block in sky130_fd_sc_hd, restricted to the fab's
yield-approved cell subset, at 78.125 MHz, with ten OpenRAM SRAM macros from the kit.

![The new layout (RTL c46ebdf) after the route stage: clean build with the flow of 7104d02 and the route stage of 8bcb844, logic in the west region, SRAM tiers against the east edge, read data capture registers in front of the macros](runs/grt_8bcb844.png)

The earlier layout (RTL df32996), signed off after six ECO passes with the flow of commit 9727333, is pictured in
runs/final_9727333.png.

## Status

The block is **not signed off** at its present RTL and flow. Three RTL defects found against the requirements were
mended at commit c46ebdf, each with a bench test that failed before: the window charge of a PDU dropped after a
failed read is returned, an 8 KB PDU with both digests takes 1,031 cycles from a scatter entry at any host address,
and rx_r2t_ready and rx_win_ready fall at once when rst_core_n asserts. The flow (commits 4a41f62 to 8bcb844) times the SRAM
read paths with the planned 3 ns of access and places each read data capture register in front of its macro, drives
every SRAM address and mask pin from a buffer beside the macro, and writes the hand-off SPEF of each corner and the
SDC of each mode. A new layout of that RTL, rebuilt from an empty build folder with the flow of 8bcb844, passed
global route without overflow and with timing met on the global routes, and was routed in detail without violation;
its extracted setup misses by 1.174 ns. A whole sign-off run on that final database, before its ECO pass, ended
SIGNOFF FAIL, and the ECO pass, sign-off of its database and the hand-off views are still to run (see Open).

The last signed-off layout is of the RTL before these changes (frozen at df32996): `make signoff
SIGNOFF_ARGS=--record` on a clean rebuild with the flow of commit 9727333 ended SIGNOFF PASS with 28 checks, setup
+0.096 ns at ss and hold +0.051 ns at ff, after six ECO passes on the routed database (runs/route.rst,
runs/signoff.csv and runs/final_9727333.png are from that run). Its ECO lists (eco/fixes.txt to fixes_6.txt and
eco/antenna.txt) name instances of that layout, so they run at commit bbb07ac and are no longer part of the build.
The sign-off limits now plan 36,000 standard cells, and the synthesized netlist has 93,315, which the size check
fails (signoff/pending). Figures below come from the frozen RTL (placement run 4 in runs/placement.rst) unless a row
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
- SRAM read paths with 3 ns of access meet setup on the extraction of the new layout's routed final database
  (+2.444 ns at ss and +2.624 ns at ff at worst, runs/sram_paths.rst); on the frozen netlist they had missed by up
  to 1.37 ns
- the outline frozen at RTL freeze, now fixed in the floorplan script, held by goals in signoff/napoli_wde.toml

Open:
- the new layout is not signed off. Rebuilt with the flow of 7104d02 (route stage of 8bcb844): setup +0.051 ns
  placed, +0.124 ns after the tree, hold +0.037 ns at ff; global route with 0.40 and 0.30 on met1 and met2 has no
  overflow (43.85% use), and two repair rounds on the global routes leave setup +0.026 ns at ss and hold +0.050 ns,
  with 21,530 antenna diodes. Detailed route (14 threads, 45 minutes) ends with no violation and 274 antenna nets;
  the final database's extraction, before the antenna stage's diode wires, reads setup -1.174 ns (TNS -50.7 ns) at
  ss, hold -0.362 ns at ss and -0.184 ns at ff (runs/layout_c46ebdf.rst)
- whole sign-off run on that final database, before its ECO pass (not recorded in runs/signoff.csv): SIGNOFF FAIL,
  21 checks passed; routing, lvs and parasitics fail on the 598 nets whose diodes await the ECO pass's wires; drc on
  n-well and hvtp rules where the antenna stage took 13,681 decaps out ahead of the fill, and one npc.2 spacing at
  (1180.44, 485.36); slack at -1.180 ns setup (ss) and -0.122 ns hold (ff); electrical on the diodes' open nets and
  the clk_core pin's 464 fF; clocks on port skew, 0.694 ns against 0.5 ns (74 of 592 port registers); record, since
  runs/signoff.csv is of the earlier layout; size open
- the ECO pass (eco/c46ebdf_1.txt: clkbuf_16 at the clk_core pin, clkbuf_1 at the clock pins of two early egress
  registers, repair on the extraction, every signal net routed again) has no complete result. Its edits and repairs
  read -0.375 ns setup and -0.112 ns hold at ss on extraction and estimates. Routed around the old wires, or on the
  old guides, its detailed route did not converge, since a new session's global router holds no net with wires.
  With a global route of the whole design before the edits (a416469), the detailed route was clean but 264 changed
  nets were routed round the congestion (net13684 from 734 um to 4,390 um), and its extraction read -3.511 ns setup
  at ss (3,923 pins over the slew limit), hold +0.031 ns at ss and +0.009 ns at ff, 716 antenna nets. With one
  global route after the edits (6b630af): no overflow (45.05%), a clean detailed route in 58 minutes, 720 antenna
  nets; its antenna round then stopped on 268 diodes without a site (DPL-0036), because fill cells stood in their
  way, and the stage wrote nothing. The round now takes the fill cells out (7ed8eb7, not yet run). Run again
  without a round (7ed8eb7), the pass wrote its database: routing clean, 720 antenna nets, hold +0.114 ns at ss and
  -0.001 ns at ff, but setup -6.601 ns at ss, since 251 nets are again routed more than 200 um longer than on the
  final database with the same pin bounding box (net21914 from 1,744 um to 7,095 um), with no overflow in the global
  route; the cause of these detours is not found. No sign-off run was made on it. Still to do: find and mend the
  detours, mend the antenna nets, then `make signoff SIGNOFF_ARGS=--record` and `make handoff` on the last database. Port skew on the a416469 run's extraction
  was 0.495 ns at worst (scripts/port_latency.tcl) before the two clock buffers; the npc.2 spacing is mended by no
  step and remains to be read
- the SRAMs block met1 to met4, so nets between the macro tiers go through the 40 um channels or round the tiers:
  one such net read -3.977 ns on a trial's global routes before the route stage's second repair round was added
- SRAM address and mask pins: each is driven by a buf_8 beside the pin fed from a buf_4 beside it (flow of
  7399440). On the extraction of the new layout's routed final database they read at most 0.071 ns at ss and
  0.031 ns at ff, within the flow's 0.075 ns; all 123 pins stay over the views' characterized 0.04 ns at ss, which
  the waiver in signoff/napoli_wde.toml covers (runs/sram_paths.rst). The ECO pass's database is not yet read
- standard cells are 93,315 against the planned 36,000 (size check, signoff/pending); an area-oriented mapping of
  the frozen RTL came to 67,930 but missed placed setup by 6.8 ns (runs/trial_synthesis.rst)
- the SRAMs are black boxes to DRC and LVS (the kit's macros; their pins, spacing and shorts to their metal are
  checked). No metal fill is inserted; the kit's density deck needs none
- the SDC sets no clock-path transition limit (set_max_transition applies to the design only), so the clock slew
  measurement at every tree pin that such a limit calls for does not apply; sign-off's own clock-pin slew limit
  (150 ps at tt) passed on the earlier layout
- the new crossing from rst_core_n to the rx ready flops is listed in signoff/napoli_wde.toml and judged "listed,
  not verified" by the crossings check
- the ECO engine (flow/eco.tcl) judges moved cells' nets on their old routes and does not compare rerouted nets'
  lengths with their estimates; every detailed route on the earlier routed database stopped at one reset pin
  without an access point (DRT-1231) until the ECO list named that pin (runs/route.rst)
- the global route of placement run 4 stops with the router's internal error GRT-0228 (runs/placement.rst)

## Targets and measured results

Every timing figure that includes paths through the SRAMs is an estimate, since the kit gives the macros a typical
view only. The flow and make check-sram time the read paths with the planned 3 ns of access; the sign-off command
times them with the typical view.

| target | specification | measured | from |
|---|---|---|---|
| clk_core setup at ss, 1.60 V, 100 C | 12.8 ns, 0.4 ns uncertainty, 5% OCV | new layout (RTL c46ebdf, flow of 7104d02 with the route stage of 8bcb844): +0.051 ns placed, +0.124 ns after the tree (estimated wires), +0.026 ns after two repair rounds on the global routes, -1.174 ns extracted after detailed route (sign-off's run on that database: -1.180 ns), -0.375 ns on the ECO pass's extraction and estimates after its repairs, -3.511 ns extracted after the ECO pass of a416469 and -6.601 ns after that of 7ed8eb7, in both with about 250 nets detoured (no ECO database fit for sign-off yet). Earlier layout (RTL df32996): sign-off +0.096 ns on the sixth ECO pass (flow of 9727333) | runs/layout_c46ebdf.rst; runs/route.rst; runs/signoff.csv |
| hold at ff, 50 ps uncertainty | no violation | new layout: +0.037 ns after the tree, +0.050 ns after repair on the global routes, -0.184 ns at ff (-0.362 ns at ss) extracted after detailed route (sign-off's run on that database: -0.122 ns at ff, -0.169 ns at ss); +0.009 ns at ff and +0.031 ns at ss extracted after the ECO pass of a416469. Earlier layout: sign-off +0.051 ns at ff | runs/layout_c46ebdf.rst; runs/signoff.csv |
| clk_rx | 16.0 ns | +4.58 ns placed | runs/placement.rst, run 4 |
| scan shift | 25 MHz, 40 ns | all eight chains shift in simulation of the earlier layout's signed-off netlist (12_eco_ant, flow of 9727333); the new layout's placement holds all eight chains (floorplan check) | make signoff; runs/route.rst |
| port budgets | desc/sts 4.5, rdreq/rdat 5.8, rx 8.0 of 16, pdu 6.4 ns | SDC holds them (early sign-off sdc PASS) | build of the ci target |
| west-to-east data beat | at most 6 cycles | 6 (FIGURE data_latency_cycles) | bench test=workload |
| payload throughput | at least 4,000 Mb/s | 4,934 Mb/s | bench test=workload |
| 8 KB PDU with both digests | at most 1,031 cycles | 1,031, the worst of the sustained PDUs and of one PDU from a single scatter entry at each host address modulo 8 (RTL c46ebdf); 1,032 beats in 1,032 cycles from two 4 KB entries | bench test=workload |
| starting utilization | 46% at 1.5:1 | frozen outline, core 3,073.26 x 2,048.16 um, die 3,103.62 x 2,075.36 um: 46.0% for the frozen netlist, 46.1% for RTL c46ebdf | runs/placement.rst, run 4; runs/layout_c46ebdf.rst |
| standard cells | about 36,000 (size check: at most 1.5 times) | 93,315 synthesized (88,923 without buffers and ties), RTL c46ebdf, BURST_SLOTS 8; listed miss | runs/layout_c46ebdf.rst; signoff/pending |
| routing layers | signals li1 to met4, met5 power only | earlier layout: detailed route on met1 to met4, sign-off routing passes (flow of 9727333); new layout: detailed route on met1 to met4 with no violation (flow of 8bcb844) | runs/route.rst; runs/signoff.csv; runs/layout_c46ebdf.rst |
| global route | no overflow | new layout: 0 at 43.85% of met1 to met4 after the route stage's repairs (adjustments 0.40 and 0.30 on met1 and met2; with 0.45 and 0.35 it overflowed by 101, and by 71 with routability-driven placement); earlier layout: 0 after the tree (route runs 1 and 2) | runs/layout_c46ebdf.rst, runs/route.rst |
| static IR drop | within 3% per rail, 6 mW per SRAM | earlier layout: sign-off ir passes (flow of 9727333); new layout not yet judged | runs/route.rst |
| hold buffers | under 8% of standard-cell area | earlier layout: 1.32% (2,715 buffers, 13,633 um2) on its signed-off database; new layout not yet measured | runs/clock_tree.rst; runs/route.rst |
| approved cells | no other instance in any netlist or database | earlier layout: synthesized, final and all eleven ECO netlists and the signed-off database pass check-cells (flow of 9727333); new layout's synthesized and placed netlists pass in make ci | make signoff; make ci |
| sign-off | SIGNOFF PASS | not signed off at RTL c46ebdf: a whole run on the new layout's final database before its ECO pass ended SIGNOFF FAIL (routing, drc, lvs, parasitics, slack, clocks, electrical, record; size open). Earlier layout (RTL df32996): SIGNOFF PASS, 28 checks, from `make signoff` on a clean rebuild (flow of 9727333) | runs/signoff.csv; runs/route.rst |
| SRAM read paths | setup met with 3 ns of access at ss and ff | new layout, extraction of the routed final database before its ECO pass: +2.444 to +3.315 ns at ss, +2.624 to +2.842 ns at ff (make check-sram's 3 ns access; the sign-off command's figures rest on the typical-only view and are estimates) | runs/sram_paths.rst |
| SRAM address and mask pins | views characterized to 0.04 ns; flow limit 0.075 ns | new layout, extraction of the routed final database before its ECO pass: at most 0.071 ns at ss (all 123 pins over 0.04 ns, waived) and 0.031 ns at ff (check_sram.tcl passes) | runs/sram_paths.rst |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench, SRAM test models, scan shift and four-state reset benches |
| model/ | reference model (SystemVerilog) and the two Murphi protocol models |
| constraints/ | SDC for the func and shift modes |
| flow/ | the block's Tcl flow: synthesis, floorplan, scan, power grid, placement, clock tree, routing, ECO, hand-off |
| eco/ | the new layout's ECO pass (c46ebdf_1.txt, with every net routed again), and the fix lists of the six ECO passes on the earlier layout's routed database (fixes.txt to fixes_6.txt) and of their antenna stages (antenna.txt), which name that layout's instances, run at commit bbb07ac and are not part of the build |
| scripts/ | approved cell list, cell, floorplan, hold buffer, SRAM pin and read path, port register clock arrival, and layout picture scripts |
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
| `make check-sram` | SRAM address and mask pin drive and read paths with 3 ns of access, at ss and ff, on the signed-off stage (SRAM_DB=... for another) |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run signoff/napoli_wde.toml` and the project's own checks (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make model` | the Murphi models (outside CI) |

The test command is `make ci`.
