Routing of the frozen netlist
=============================

The frozen netlist (RTL df32996) went through the clock tree of the copied gates and the route stage of the flow on
8 threads. Times are at ss (1.60 V, 100 C) with global-route parasitics.

Clock tree
----------

The gates were copied into 1,695 copies with 1,822 leaf buffers (127 gates in the netlist). After the tree, with the
constraints read again::

    clock tree: before repair, ss setup WNS -0.201 ns TNS -2.155 ns, hold WNS -0.358 ns TNS -35.758 ns
    clock tree: before repair, ff setup WNS 4.257 ns TNS 0.000 ns, hold WNS -0.205 ns TNS -45.481 ns
    clock tree: repaired, ss setup WNS 0.124 ns TNS 0.000 ns, hold WNS 0.117 ns TNS 0.000 ns
    clock tree: repaired, ff setup WNS 4.246 ns TNS 0.000 ns, hold WNS 0.043 ns TNS 0.000 ns
    after: clk_core: 580 port registers from -0.188 to +0.694 ns against the mean of 5.664 ns
    after: clk_rx: 212 port registers from -0.244 to +0.120 ns against the mean of 2.591 ns

The port-register lines are printed before the SRAM clock buffers go in and the leaf buffers are upsized for slew.
Read on the finished tree of the same database, the clk_core port registers lie from -0.310 to +0.384 ns around the
mean at ss and from -0.103 to +0.153 ns at ff. The east egress registers (pdu and skid) sit at the edge of
sign-off's window, so extraction may push them over. Repeating the late-leaf pass after the slew upsizing would give
margin, and the tree script should print the spread after repair. Every register clock pin is within 150 ps at tt on
estimated wires.

Global route and antennas
-------------------------

Global route converged with no overflow at 37.6% of the met1 to met4 resources, and 39.0% after repair and antenna
diodes. Repair on its parasitics took setup from -1.333 ns (558 endpoints, worst ``u_win_cdc.read_pointer[2]``) to
-0.037 ns, and hold repair added 119 buffers.

Antenna repair then ran five rounds with a 30% margin on the ratios and left 35 nets for the router to settle:

.. list-table::
   :header-rows: 1

   * - round
     - violations found
     - diodes inserted
     - jumpers inserted
   * - 1
     - 2,737
     - 10,468
     - 580
   * - 2
     - 657
     - 3,382
     - 90
   * - 3
     - 230
     - 1,278
     - 23
   * - 4
     - 91
     - 471
     - 7
   * - 5
     - 36
     - 284
     - 4

The 15,883 diodes load the long nets, and setup fell back to -0.340 ns (TNS -10.8 ns), at the realigner's pad
counters and the issue loop's gate enables::

    global route: overflow 0, setup WNS -0.340 ns TNS -10.794 ns at ss, hold WNS 0.006 ns TNS 0.000 ns
    u_realign.pad_rest[1]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)   16.74   17.08   -0.34 (VIOLATED)
    u_arbiter.cmd_datasn[12]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)   17.08   17.36   -0.28 (VIOLATED)
    u_arbiter.g_entry[6].u_gate.u_cell_clone_9/GATE (sky130_fd_sc_hd__sdlclkp_1)   17.15   17.41   -0.22 (VIOLATED)

The route stage then stopped at its limit of -0.2 ns. The flow was changed in two ways. The limit became -0.4 ns, so
that detailed routing starts with the diode cost known and the rest is left to the ECO on the routed database. The
stage was split at that check (route.tcl up to 5_1_grt.odb, droute.tcl for fill and detailed routing), so that a
change to detailed routing does not repeat the 90 minutes of global route, repair and antennas. The commands up to
5_1_grt.odb are unchanged by the split, so the database of this run was carried over to droute.tcl.

Open from this run: a timing repair after the antenna diodes, ahead of the check, would recover the 0.3 ns at global
route. On the placement of RTL 93b9353 it took setup from -0.488 ns back to +0.050 ns (hold +0.029 ns, overflow 0)
for 4 buffers and 22 resizes in about 5 minutes. Note that the global-route state must be rebuilt for it: guides
read back into a new session serve the detailed router, but repair_design then fails (RSZ-0074). A smaller ratio
margin would also insert fewer diodes. The repair was then tried on the frozen netlist (route run 2 below).

Detailed route, run 1 (scripts of commit 025b42f)
--------------------------------------------------

Detailed routing of that global route on 8 threads, from 5_1_grt.odb and its guides. The router's own counts::

    iteration 0   87,191 violations   (33,799 met1 shorts, 11,942 met1 spacing; 25 minutes)
    iteration 1   43,710
    ...            7,558, 891, 151, 14, 14
    last           0 violations

The routed design then had 221 antenna pin violations, and the script's first antenna round ran repair_antennas
with five iterations on the detailed routes. The tool warns against that (GRT-0121: one iteration when the routing
source is detailed routing), and each iteration took 10 to 15 minutes (891, 203, 114, 67 and 51 diodes). The
detailed route that followed started again from 36,490 violations, since the diodes' legalization moved cells
under many routed nets.

Route run 2 (scripts of commit e7ab946)
---------------------------------------

route.tcl repairs once more after the diodes (repair_design, setup repair with a 0.05 ns margin, hold repair), then
legalizes and routes the changed nets incrementally. From the same 4_cts.odb on 6 threads::

    [INFO RSZ-0034] Found 88 slew violations.
    [INFO RSZ-0038] Inserted 73 buffers in 105 nets.
    [INFO RSZ-0094] Found 149 endpoints with setup violations.
         final |       2 |      25 |       21 |      0 |     7 |    +0.0% |   -0.028 | ... | u_realign.g_buffer\[10\].u_gate.u_cell_clone_3/GATE
    [INFO RSZ-0032] Inserted 4 hold buffers.
    Total          2579763       1002633           38.87%             0 /  0 /  0
    global route: overflow 0, setup WNS -0.026 ns TNS -0.035 ns at ss, hold WNS 0.041 ns TNS 0.000 ns

Setup at global route went from -0.340 ns (TNS -10.8 ns) to -0.026 ns (TNS -0.035 ns), at a copied clock gate's
enable, for 94 buffers and 93 resizes, with no overflow. The detailed-route limit is now -0.1 ns. Detailed routing
keeps its database (5_2_droute.odb) before the antenna rounds, and each round repairs with one iteration.

Detailed route of run 2, 7 threads, from its 5_1_grt.odb::

    iteration 0   87,258 violations   (about 28 minutes)
    iteration 1   43,300              (about 28 minutes)
    iteration 2   41,256
    ...            8,825, 1,470, 287, 57, 14, 14
    last           0 violations       (about 2 hours in all)
    [INFO ANT-0002] Found 188 net violations.
    [INFO ANT-0001] Found 256 pin violations.

Run 1 had fallen to 7,558 at iteration 2, so run 2 converged more slowly over its first iterations. The database
before the antenna rounds (5_2_droute.odb) was kept; the rounds had not finished at landing.

That database was taken through finish.tcl (final database, DEF, netlist and the kit's extraction at ss with max
RC and ff with min RC), as a look at timing before the antenna rounds and the ECO; it is not the sign-off database::

    final: ss setup WNS -0.722 ns TNS -96.407 ns, hold WNS 0.087 ns TNS 0.000 ns
    final: ff setup WNS 4.043 ns TNS 0.000 ns, hold WNS 0.026 ns TNS 0.000 ns
    u_slots.g_slot[5].u_gate.u_cell_clone_2/GATE (sky130_fd_sc_hd__sdlclkp_1)   17.19   17.91   -0.72 (VIOLATED)
    u_arbiter.g_entry[7].u_gate.u_cell_clone_11/GATE (sky130_fd_sc_hd__sdlclkp_1)   17.31   18.01   -0.70 (VIOLATED)
    u_slots.g_slot[0].u_gate.u_cell_clone_26/GATE (sky130_fd_sc_hd__sdlclkp_1)   17.20   17.84   -0.64 (VIOLATED)

Setup on extracted wires is 0.7 ns worse than at global route, and the worst endpoints are the enables of copied
clock gates. The worst path (u_intake.step[2] to u_slots.g_slot[5].u_gate.u_cell_clone_2/GATE) has 11.5 ns of
logic and wire, ends in a serial chain of three load-slew buffers (buf_16, 1.47 ns together) that feeds the copies
of one gate, and its gate is clocked 0.60 ns before the launching register (4.948 ns against 5.553 ns at ss; the
skew report's 6.36 ns against 4.64 ns, quoted here before, is not what the path shows). Hold is met at both
corners on this database.

The same final report lists 3,206 pins over the slew limit. 1,886 of them are scan-enable and test-mode pins
(SCE): test_mode and scan_en are held by case analysis in each mode, repair_design skips a held net, and their
nets (over 1,800 loads each) had a slew of 68 ns. The clk_core pin's wire to the root buffer of the tree runs
1.5 mm (pin at the west edge, root buffer at 1,533 um) and has 2.1 ns of slew at ss. 695 are antenna diode pins
on such nets.

What the antenna rounds of run 1 show: fill (decaps and fillers) goes in ahead of detailed routing, and
remove_fillers takes only the fillers out, so the diodes of a round find no free sites beside the pins and the
legalizer moves neighbouring cells (303,178 cells in its summary, up to 500 sites away) under routed nets. The next
detailed route then starts again from tens of thousands of violations (36,490 at iteration 0 of run 1's second
route). Next step for the flow: keep the rows free of decaps until the antenna rounds are over (fill after them,
as the reference flow does), so that a diode takes a free site and only its own net is routed again.

Antenna stage and ECO on route run 2's detailed route (scripts of commits b611348 to 90b5f5b)
------------------------------------------------------------------------------------------------

The antenna rounds left detailed routing for a stage of their own (antenna.tcl), which reads route run 2's
database before its rounds (5_2_droute.odb; droute.tcl's commands up to that database are unchanged since commit
e7ab946, 7 threads). A rerun of that detailed route from 5_1_grt.odb, to show that it repeats, was stopped in its
first iteration to free the cores, so that it repeats is not shown.

First form of the stage, 8 threads: decaps and fill out (181,233 decaps), one repair iteration, detailed route,
fill::

    antenna: 188 nets with antenna violations after detailed route
    [INFO GRT-0012] Found 405 antenna violations.
    Total cells: 240 ... Diamond Move Success: 240 (100.00%)
    [INFO GRT-0015] Inserted 972 diodes.
        Completing 30% with 3326 violations.
        Completing 90% with 8658 violations.
    [ERROR DRT-1231] Pin u_intake.conn_configured\[124\]$_DFFE_PN0P_/RESET_B does not have access point

With free sites, the legalizer placed every diode by a short move and moved no routed cell. The router stopped
after about 10 minutes at a pin without an access point, on a net (net16346, a reset buffer's 40 loads) that the
diodes had not touched. The retry freed that net's wires and ran global route incrementally before the router.
That gave new guides to every net that the stopped route had changed, and the router's first pass then rose to
46,540 violations at 60%, a route over the whole die again. The ECO trial below met the same pin and the same
rise. Both runs were stopped. The retry now keeps the guides (reroute.tcl).

ECO trial on the final database of route run 2 before its antenna rounds (6 threads; not a flow result)::

    eco: before, extracted, ss setup WNS -0.722 ns TNS -96.407 ns, hold WNS 0.087 ns TNS 0.000 ns
    eco: 181233 decaps removed with the fill
    eco: sky130_fd_sc_hd__clkbuf_16 at port clk_core
    [INFO RSZ-0034] Found 114 slew violations.
    [INFO RSZ-0038] Inserted 35 buffers in 139 nets.
    [INFO RSZ-0051] Resized 69 instances: 69 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0049] Cloned 7 instances.
    [INFO RSZ-0032] Inserted 46 hold buffers.
    eco: after the edits, extracted and estimated, ss setup WNS 0.051 ns TNS 0.000 ns, hold WNS 0.185 ns TNS 0.000 ns
    eco: after the edits, extracted and estimated, ff setup WNS 4.031 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns
    eco: 223 instances new, resized or moved, 540 nets to route again

Repair on the extracted parasitics closes setup in a few hundred edits (estimated wires on the changed nets). The
first ECO trial, with decaps left in the rows, failed legalization (DPL-0036), so the ECO takes them out as well.
Its detailed route met DRT-1231 at the same pin as the antenna stage.

Since every detailed route of this design is a pass of the router over the whole die (one to two hours at 7 to 8
threads), the flow now routes once after the detailed route: the antenna stage only places the diodes, and the
ECO stage's detailed route wires them together with its own edits. Further antenna rounds in the ECO stage are set
by ECO_ANTENNA_ROUNDS, none by default.

Flow runs of the antenna and ECO stages (12 threads, from route run 2's 5_2_droute.odb)
-----------------------------------------------------------------------------------------

ECO run 1 (commit 90b5f5b): the antenna stage took every decap out and placed 972 diodes (16,855 in the design);
the final database had setup -0.773 ns (TNS -59.7 ns) and hold -0.195 ns at ss, -0.127 ns at ff, before the
diodes' wires were routed. The ECO's edits (277 instances, 608 nets) gave +0.057 ns estimated; its detailed route
met DRT-1231 at the same reset pin, and the retry in the same session kept the router's state from the stopped
route::

    [INFO DRT-0199]   Number of violations = 31354.
    [INFO DRT-0199]   Number of violations = 16818.
    ...                                      13277, 12806, 12691, 12689, 12683, then 12681 to iteration 64
    eco: after, extracted, ss setup WNS -0.477 ns TNS -23.345 ns, hold WNS 0.228 ns TNS 0.000 ns
    eco: after, extracted, ff setup WNS 3.797 ns TNS 0.000 ns, hold WNS 0.042 ns TNS 0.000 ns
    eco: 12681 routing violations, 29 nets with antenna violations

From iteration 10 on, each iteration took no time: the router found no work, and the 11,636 markers of its report
(10,000 shorts, 1,626 metal spacing) lay all over the die, many on the new clk_core net and the new test-pin
buffer nets. That database is not usable.

ECO run 2 (commit 0d35126) took out only the decaps beside the violating gates (5,009 beside 953 pins) and beside
the ECO's new and resized cells (687 beside 277). The router still rose to 13,284 violations in its first pass
and still stopped at the same pin (DRT-1231). So taking every decap out was not the cause of either, and the
comments of reroute.tcl and antenna.tcl that say so are wrong; the first pass over a routed and edited database
counts thousands of violations either way. The run was stopped before its retry.

ECO run 3 (commit fc7fd40) names that pin in the fix list, so its net loses its wires before the one detailed
route of the stage.

ECO run 3, results. The antenna stage took out 5,009 decaps beside 953 pins of the 188 violating nets, placed 972
diodes (326 cells legalized, all by short moves), and the ECO's one detailed route, on 12 threads, ran without a
stop::

    eco: net net16346 on u_intake.conn_configured\[124\]$_DFFE_PN0P_/RESET_B routed again
    eco: after the edits, extracted and estimated, ss setup WNS 0.057 ns TNS 0.000 ns, hold WNS 0.174 ns TNS 0.000 ns
    eco: 687 decaps removed beside 277 new or resized cells
    eco: 277 instances new, resized or moved, 609 nets to route again
    [INFO DRT-0199]   Number of violations = 19344.
    ...                                      4347, 3474, 804, 308, 110, 25, 13, 13
    [INFO DRT-0199]   Number of violations = 0.
    eco: after, extracted, ss setup WNS -0.813 ns TNS -47.428 ns, hold WNS 0.218 ns TNS 0.000 ns
    eco: after, extracted, ff setup WNS 3.804 ns TNS 0.000 ns, hold WNS 0.046 ns TNS 0.000 ns
    eco: 0 routing violations, 30 nets with antenna violations
    Design area 5504004 um^2 87% utilization.

The route took about 35 minutes. Setup on the ECO's own extraction is 0.87 ns worse than the repair's estimate:
the worst endpoints are again copied clock gates' enables (u_arbiter.g_entry[1].u_gate copies), and the worst
path ends in a rebuffer (buf_6, 0.235 pF) and a buf_16 wire buffer (0.205 pF) that the repair placed on estimated
wires. The ECO's report lists 814 pins over the slew limit (444 of them antenna diode pins, 78 SCE pins, the
wmask0 pins of u_walker.u_list_store_2 at 3.91 ns) and 23 over a capacitance limit; the test-pin nets are no longer
among the worst (68 ns before). A second ECO pass on this database's extraction, with repair_design and setup
repair, is the next step; it has not run.

Layout picture of this database: final_fc7fd40.png (flow/eco.tcl of commit fc7fd40, scripts/layout_image.tcl).

Second ECO pass (8_eco; scripts of commits d10ef2d to a8d0a3b, 12 threads, from ECO run 3's database)
--------------------------------------------------------------------------------------------------------

Why ECO run 3 read 0.87 ns better than its own extraction: right after repair_design its log says::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The extraction that the ECO reads covers the nets as routed; the nets that repair_design and repair_timing
changed lost those parasitics and had no wire at all in the repairs. The second pass (flow/eco.tcl with
ECO_FROM=7_eco, ECO_TO=8_eco, list eco/fixes_2.txt) reads the first pass's database and extraction, and its list
starts with ``parasitics placement``: every net is estimated from placement, then the extraction is read over
the estimates, so that only the nets that the repairs change keep an estimate. Its other lines:

- ``split`` on the four constant nets that one tie cell drove across the die (82 to 121 loads each; the SRAM
  wmask0 and addr1 pins at 2.3 to 3.9 ns of slew): each 100 um square of loads gets its own tie cell, which the
  split puts on the row nearest to the middle of its loads (10, 28, 11 and 14 parts)
- ``clock`` buffer (clkbuf_1) in front of u_arbiter.cmd_datasn[19]'s clock pin, for the port skew window
- repair_design, setup repair with 0.15 ns of margin, hold repair with 0.05 ns

Runs of the pass, each from the same database:

- dry run (ECO_DRY=1, commit d10ef2d, 4 threads, setup margin 0.05 ns): the first repair after the splits stopped
  with ``[ERROR EST-0104] inconsistent parasitics state``; the estimator refuses a repair after any database
  edit made outside one (taking the fill out, a split, a resize). The script now estimates after the fill comes
  out, and estimates and reads the extraction again after such edits. Then setup repair reached +0.051 ns
  estimated (10 resizes, 10 buffers, 1 clone, 7 pin swaps), and legalization failed at three repair buffers
  (DPL-0036).
- run 1 (commit 307a6e5, margin 0.15 ns): +0.128 ns estimated; legalization failed at one repair buffer
  (load_slew24601).
- run 2 (commit faadcd9, up to three retries with three times the room): each retry found no decap to take out,
  even 270 um around that buffer. It stood half a row off its row, and the room beside a cell is found by its
  row.
- run 3 (commit a8d0a3b): every new cell goes onto its nearest row's foot first (103 of them). Results::

    eco: after the edits, extracted and estimated, ss setup WNS 0.128 ns TNS 0.000 ns, hold WNS 0.218 ns TNS 0.000 ns
    eco: after the edits, extracted and estimated, ff setup WNS 3.804 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns
    eco: 103 new cells moved onto the nearest row
    eco: 814 decaps removed beside 130 new or resized cells
    [INFO DPL-0035]  load_slew24601
    eco: legalization failed at 1 cells, 6 decaps removed within 30 um of them
    eco: 130 instances new, resized or moved, 234 nets to route again
    [INFO DRT-0199]   Number of violations = 6720.
    ...                                      2573, 2383, 851, 477, 208, 117, 83, 39, 8
    [INFO DRT-0199]   Number of violations = 0.
    eco: after, extracted, ss setup WNS -0.413 ns TNS -13.856 ns, hold WNS 0.218 ns TNS 0.000 ns
    eco: after, extracted, ff setup WNS 3.807 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns
    eco: 0 routing violations, 40 nets with antenna violations

The route took about 25 minutes. Against the first pass: setup -0.813 to -0.413 ns at ss (TNS -47.4 to -13.9 ns),
slew violations in the ECO's report 814 to 279 pins and capacitance 23 to 13; the tie nets and the SRAM pins are
no longer among them. Antenna nets rose from 30 to 40 (rerouted nets, no antenna round). Still over the slew limit:
the scan-enable branch net scan_enable_branch_4_net (3.9 ns at 12 leaf buffers and their diodes), which
repair_design left as it was in both passes, a few weak gates on long nets (o21ai_0 at 2.8 ns), and antenna
diodes on slow nets.

The worst paths now end at copied clock gates' enables and at arbiter r_full registers (u_arbiter.g_entry[4],
-0.413 ns). Placement estimates still read far better than the extraction after routing: with every net of this
database estimated from placement (the platform's met1 RC), setup reads +0.762 ns at ss against -0.413 ns
extracted, so a repair that trusts the estimates of the nets it changes promises too much.

Whole sign-off run of the second pass's GDS (``make signoff SIGNOFF_ARGS=--record`` in a worktree of a8d0a3b,
8 threads; runs/signoff.csv)::

    OPEN  antenna      0 of 1 items passed, 479 s
            fail nets: 40 nets break an antenna rule: _004996_ on met3 at _081880_/B1 (ratio 411.83, at most 400.00), ...
    OPEN  electrical   9 of 19 items passed, 1046 s
            fail slew/func/ss_100C_1v60: 280 pins over; worst scan_enable_leaf_97/A 3.91 ns (at most 1.5), ...
            fail capacitance/func/ss_100C_1v60: 13 pins over; worst u_intake.job_value[8]$_DFFE_PP_/Q 425.3 fF (at most 341.5), ...
    OPEN  slack        44 of 45 items passed, 1063 s
            fail setup/func/ss_100C_1v60: -0.42079 ns (at least 0), u_intake.step[2]$_DFFE_PN0P_/Q to u_arbiter.g_entry[4].r_full$_DFF_P_/D; 96 of 35417 endpoints miss, by 14.44 ns in all
    FAIL  clocks       16 of 17 items passed, 1878 s
            fail pending/*: nothing fails under the pending row napoli_wde:clocks: remove the row
    PASS  lvs          11 of 11 items passed, 2652 s
    PASS  drc          3 of 3 items passed, 5067 s
    SIGNOFF FAIL napoli_wde (not signed off): 25 passed; failed: clocks; open: antenna, slack, electrical

The port skew window now holds (the clock buffer in front of u_arbiter.cmd_datasn[19]), so the clocks row is
removed from signoff/pending; hold is +0.050 ns. The project's own checks pass on 8_eco.v and 8_eco.odb (approved
cells, hold buffers 1.31%, scan shift through all eight chains, four-state reset), and make handoff wrote the
hand-off views from 8_eco.odb, one corner a session.

The stages before the second pass were not run again for it: its 7_eco database and those before it were built
by the scripts of fc7fd40 (detailed route of e7ab946). The later commits change, in those stages' scripts, only
the file that detailed route writes its DRC report to, comments, and in eco.tcl the stage names, the new list
kinds and the point where the extraction is read (after the fill comes out, which touches no signal net), so that
the first pass's list runs as before. Their outputs were marked current by hand in the build folder.

Layout picture of the second pass's database: final_a8d0a3b.png (flow/eco.tcl of commit a8d0a3b,
scripts/layout_image.tcl).

Trial of a third pass (not part of the flow; eco.tcl of a8d0a3b with one uncommitted change, 8 threads, from
8_eco in a scratch folder). Calibration on 8_eco first: with every net estimated from placement, setup at ss
reads +0.762 ns with the platform's met1 RC, -0.264 ns with met1 resistance and capacitance times 1.3, -1.666 ns
times 1.6 and -3.728 ns times 2.0 (-0.178 and -1.636 ns with capacitance alone times 1.3 and 1.6), against
-0.413 ns extracted. The trial estimated changed nets with met1 RC times 1.35, split scan_enable_branch_4_net
into 250 um squares (5 parts, buf_8) and repaired again::

    eco: before, extracted, ss setup WNS -0.413 ns TNS -13.856 ns, hold WNS 0.218 ns TNS 0.000 ns
    [INFO RSZ-0038] Inserted 29 buffers in 50 nets.
    [INFO RSZ-0051] Resized 35 instances: 35 up, 0 up match, 0 down, 0 VT
    eco: after the edits, extracted and estimated, ss setup WNS 0.041 ns TNS 0.000 ns, hold WNS 0.218 ns TNS 0.000 ns
    eco: 83 instances new, resized or moved, 192 nets to route again
    eco: after, extracted, ss setup WNS -2.420 ns TNS -31.175 ns, hold WNS 0.215 ns TNS 0.000 ns
    eco: 0 routing violations, 43 nets with antenna violations

The worst path crosses the net from rebuffer24297 (resized from buf_6 to clkbuf_8, and moved down one row) to
wire21137: in 8_eco its wires stay between x = 704 and 1,080 um (0.235 pF in the first pass's report), and once
rerouted they run out to x = 1,348 um (0.655 pF, 2.9 ns to the next buffer's output). So a net that the ECO routes
again can come back several hundred um longer than any estimate of it, and the repairs' gains on estimated wires
do not hold. Comparing each net's total capacitance in the two extractions (SPEF at ss, nets present in both):
from 8_eco to the trial one net, net24224, grew from 0.198 to 0.622 pF and no other by more than 0.035 pF; from
7_eco to 8_eco none grew by more than 0.055 pF (scan_enable_branch_3_net). So the second pass's own 0.54 ns gap
comes from the estimates of the nets it created or changed, not from routed nets that grew. A fault of the pass also shows here: a resized cell standing on a row boundary can be moved one
row down by the step that puts new cells onto a row (it takes the first row that holds the point), and so
loses its wires for nothing. Next for setup: limit the changed nets to short ones or resizes that keep the
footprint, check each rerouted net's length against its estimate after the route, and repair again on that
extraction.

Third ECO pass (9_eco, eco/fixes_3.txt)
---------------------------------------

The second pass's gap (+0.128 ns estimated, -0.413 ns routed) came from the nets that its repairs created or
changed, which were estimated from placement. The third pass keeps the routes: setup is repaired by cell sizing
alone (``repair_timing -sequence sizeup``, in passes), and after each pass the extraction is read again, so each
resized cell is timed with its routed nets and only its own short move is unknown. Slew and capacitance are
repaired on the extraction too, since repair_design judges each net by its placement estimate and left 279 pins
over a limit in the second pass: each violating net's driver takes its family's largest approved size (34 of
them, buf_4 and buf_8 on long nets, o21ai_0 and nor2_1 on 50 to 90 fF, inv_1 on 120 fF), SRAM outputs over
27.56 fF get a buf_2 beside them, and nets whose drivers were already at their largest are split by 250 um
squares of loads. scan_enable_branch_4_net is split into 250 um squares (5 parts, buf_8) by the list. Changed nets
are estimated at 1.35 times met1's RC. The pass ends with one antenna round.

A dry run (ECO_DRY=1, commit c1ef56c with the split of largest drivers not yet in, 8 threads) showed the
approach: 273 pins over a limit before, 93 after three rounds of upsizing, then setup::

    eco: before, extracted, ss setup WNS -0.413 ns TNS -13.856 ns, hold WNS 0.218 ns TNS 0.000 ns
    [INFO RSZ-0051] Resized 48 instances: 48 up, 0 up match, 0 down, 0 VT
    eco: sizing pass 1, extracted, ss setup WNS 0.029 ns TNS 0.000 ns, hold WNS 0.218 ns TNS 0.000 ns
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    eco: sizing pass 2, extracted, ss setup WNS 0.113 ns TNS 0.000 ns, hold WNS 0.218 ns TNS 0.000 ns

The run (eco.tcl of commit c1ef56c, 12 threads, from 8_eco)::

    eco: electrical round 1, 273 pins over a limit, 36 drivers resized, 11 nets buffered
    eco: electrical round 2, 58 pins over a limit, 0 drivers resized, 12 nets buffered
    eco: electrical round 3, 14 pins over a limit, 0 drivers resized, 4 nets buffered
    [INFO RSZ-0051] Resized 49 instances: 49 up, 0 up match, 0 down, 0 VT
    eco: sizing pass 1, extracted, ss setup WNS 0.029 ns TNS 0.000 ns, hold WNS 0.218 ns TNS 0.000 ns
    eco: sizing pass 2, extracted, ss setup WNS 0.113 ns TNS 0.000 ns, hold WNS 0.218 ns TNS 0.000 ns
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 830 decaps removed beside 125 new or resized cells
    eco: 125 instances new, resized or moved, 269 nets to route again
    [INFO DRT-0199]   Number of violations = 5344.
    ...                                      1476, 1360, 503, 158, 71, 24, 24
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 48 net violations.
    [INFO GRT-0015] Inserted 294 diodes.
    [INFO DRT-0199]   Number of violations = 10819.
    ...                                      3544, 2920, 1460, 689, 268, 69, 27, 26, 26, 6, 3, 3
    [INFO DRT-0199]   Number of violations = 0.
    eco: after, extracted, ss setup WNS -0.175 ns TNS -0.781 ns, hold WNS 0.210 ns TNS 0.000 ns
    eco: after, extracted, ff setup WNS 3.809 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns
    eco: 0 routing violations, 10 nets with antenna violations

The first detailed route took 21 minutes and the antenna round's 33. Against the second pass: setup -0.413 to
-0.175 ns at ss (TNS -13.9 to -0.8 ns, 9 endpoints, all clock gate enables), slew pins in the ECO's report 279 to
83, capacitance pins 13 to 7, antenna nets 40 to 10. Of the 0.29 ns between the edits' reading and the routed
one, the run does not tell apart the reroutes of the 125 moved cells' nets and the 294 diodes on slow nets; most
of the 83 slew pins are diodes and gates on nets that took diodes in the round (u_slots.free_avail's D net, 11
diodes, 1.94 ns). The same flip-flop nets were split in each of the three rounds (load_offset[8] four times
over), and one still had 0.42 pF on its driver after the last. The antenna round's route started from 10,819
violations, twice the first route's; its diodes were placed into rows full of decaps, which the round did not
take out first (whether that caused the count was not checked).

Whole sign-off run of the third pass's GDS (``make signoff SIGNOFF_ARGS=--record`` in a worktree of c1ef56c,
8 threads, beside the fourth pass)::

    OPEN  antenna      0 of 1 items passed, 496 s
            fail nets: 10 nets break an antenna rule: _002320_ on met3 at place17698/A (ratio 1453.64, at most 400.00), ...
    OPEN  electrical   13 of 19 items passed, 1350 s
            fail slew/func/ss_100C_1v60: 84 pins over; worst ANTENNA_16131/DIODE 1.94 ns (at most 1.5), ...
            fail capacitance/func/ss_100C_1v60: 7 pins over; worst place15497/X 251.4 fF (at most 198.7), _111561_/Y 147.8 fF (at most 130)
            fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_intake.u_task_store_3.u_macro/dout0[2] 27.78 fF (at most 27.56)
    OPEN  slack        44 of 45 items passed, 1357 s
            fail setup/func/ss_100C_1v60: -0.18511 ns (at least 0), u_intake.step[3]$_DFFE_PN0P_/Q to u_walker.g_slot[4].u_gate.u_cell_clone_36/GATE; 10 of 35417 endpoints miss, by 0.8776 ns in all
    PASS  drc          3 of 3 items passed, 5343 s
    SIGNOFF OPEN napoli_wde (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, and so did the project's own checks on 9_eco (approved cells, hold buffers 1.31%, scan
shift, four-state reset). The ECO's own extraction read -0.175 ns and 83 slew pins where sign-off reads -0.185 ns
and 84. One SRAM output that the flow read under 27.56 fF (dout0[2] of u_intake.u_task_store_3) reads 27.78 fF
at tt in sign-off, so the flow's view of that limit has no margin.

Fourth ECO pass (10_eco, eco/fixes_4.txt)
----------------------------------------

eco.tcl of commit 4ad1339: a gate or flip-flop at its largest size gets a buf_8 beside it in front of all its
loads, instead of splits, and each net gets buffers once; the antenna round takes out the decaps beside the
violating gates first. The list repeats the repairs on the third pass's extraction (no split, no scan-enable
change). From 9_eco, 8 threads::

    eco: before, extracted, ss setup WNS -0.175 ns TNS -0.781 ns, hold WNS 0.210 ns TNS 0.000 ns
    eco: net net24374, driver at its largest size, split into 5 parts
    eco: sky130_fd_sc_hd__buf_8 beside u_intake.job_value\[2\]$_DFFE_PP_/Q
    eco: electrical round 1, 83 pins over a limit, 8 drivers resized, 5 nets buffered
    eco: electrical round 2, 0 pins over a limit, 0 drivers resized, 0 nets buffered
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    eco: sizing pass 1, extracted, ss setup WNS 0.104 ns TNS 0.000 ns, hold WNS 0.210 ns TNS 0.000 ns
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: 173 decaps removed beside 25 new or resized cells
    eco: 25 instances new, resized or moved, 58 nets to route again
    [INFO DRT-0199]   Number of violations = 2037.
    ...                                      649, 561, 129, 52, 16, 16
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 10 net violations.
    eco: antenna round 1, 10 nets with antenna violations, 204 decaps removed beside 36 gate pins
    [INFO GRT-0015] Inserted 90 diodes.
    [INFO DRT-0199]   Number of violations = 3880.
    ...                                      1323, 1090, 521, 270, 175, 154, 127, 127, 101, 12, 6, 6
    [INFO DRT-0199]   Number of violations = 0.
    eco: after, extracted, ss setup WNS 0.107 ns TNS 0.000 ns, hold WNS 0.209 ns TNS 0.000 ns
    eco: after, extracted, ff setup WNS 3.810 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns
    eco: 0 routing violations, 1 nets with antenna violations

The first route took 19 minutes and the antenna round's 41 (beside the third pass's sign-off run). With only
resizes and buffers beside drivers, the routed setup (+0.107 ns) equals what the edits read (+0.104 ns). The
antenna round's route started from 3,880 violations with room made beside the gates, against 10,819 in the third
pass without it. Still in the ECO's report after the route: 38 slew pins at ss, up to 1.67 ns, on nets that took
diodes in the round (_002330_, whose driver was upsized from clkinv_1 in this pass, and place17698's net), 2
capacitance pins (_082625_/Y, place17238/X), and one antenna net. Each antenna round thus loads slow nets that
the electrical repair, which runs before it, has already passed; an electrical repair after the round would need
another route.

Neither pass reran the stages before it. The third pass ran from 8_eco as built by eco.tcl of a8d0a3b, and the
fourth from 9_eco as built by eco.tcl of c1ef56c; the fourth pass's own script (4ad1339) is the committed one. After
each change to eco.tcl, the earlier ECO stages were marked current by hand in the build folder. The committed
script would run the earlier lists differently (the row step, the extraction read again after each repair), so a
rebuild from a clean checkout gives other figures for every pass; it has not been run.

Whole sign-off run of the fourth pass's GDS (``make signoff SIGNOFF_ARGS=--record`` in a worktree of 1e09f12, 8
threads; runs/signoff.csv)::

    OPEN  antenna      0 of 1 items passed, 726 s
            fail nets: 1 nets break an antenna rule: net24376 on met1 at u_intake.g_status[0].u_gate.u_cell_clone_1/SCE (ratio 404.64, at most 400.00)
    OPEN  electrical   13 of 19 items passed, 1521 s
            fail slew/func/ss_100C_1v60: 39 pins over; worst _079926_/A2 1.666 ns (at most 1.5), ANTENNA_15920/DIODE 1.666 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst _082625_/Y 225.1 fF (at most 209.7), place17238/X 90.82 fF (at most 81.49)
            fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_intake.u_task_store_3.u_macro/dout0[2] 27.78 fF (at most 27.56)
    FAIL  slack        45 of 46 items passed, 1543 s
            fail pending/*: nothing fails under the pending row napoli_wde:slack: remove the row
    PASS  lvs          11 of 11 items passed, 3347 s
    PASS  drc          3 of 3 items passed, 5823 s
    SIGNOFF FAIL napoli_wde (not signed off): 26 passed; failed: slack; open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup is met in both modes at every corner: +0.103 ns at ss in func mode (setup.rpt of the run; +7.72 ns in shift
mode), hold +0.052 ns at ff. The slack row is removed from signoff/pending. The run's figures are in signoff.csv
(cell area 1,034,020 um2, power 135.7 mW).

Layout picture of the fourth pass's database: final_1e09f12.png (scripts/layout_image.tcl, from make signoff).
The hand-off views were written from 10_eco.odb by flow/handoff.tcl, one corner a session, as make handoff runs it.

Fifth ECO pass (11_eco, eco/fixes_5.txt)
----------------------------------------

The fourth pass's sign-off run left 39 slew pins and 2 capacitance pins at ss and one SRAM output at tt, all on
nets that its antenna round had given diodes or, for the SRAM output, at 0.8% over its limit, where the flow's ss
and ff views read it under. The extraction of 10_eco also shows 310 pins within 0.05 ns of the 1.5 ns slew limit:
the flow's repairs leave nets right at the limit, and any diode then puts them over it. eco.tcl of commit 0d3709d
adds a margin to the electrical repair ('repair electrical 0.03': a pin within 3% of its slew or capacitance limit
counts as over), repairs each driver pin once a round (an SRAM's second and third outputs had waited a round each),
and the stage takes up to two antenna rounds.

First run (eco.tcl of 0d3709d, 8 threads). A dry run of the list (ECO_DRY=1) read setup +0.107 ns at ss and no pin
over a limit after legalization. The routed result did not hold it::

    eco: electrical round 1, 328 pins over a limit (margin 0.03), 41 drivers resized, 12 nets buffered
    eco: 59 instances new, resized or moved, 152 nets to route again
    eco: antenna round 1, 8 nets with antenna violations, 655 decaps removed beside 137 gate pins
    eco: antenna round 2, 1 nets with antenna violations, 0 decaps removed beside 24 gate pins
    eco: after, extracted, ss setup WNS -0.183 ns TNS -2.420 ns, hold WNS 0.208 ns TNS 0.000 ns
    eco: 0 routing violations, 0 nets with antenna violations

and 59 slew pins (worst _082126_/C1 3.12 ns) and 6 capacitance pins in the ECO's report. Diagnosis: comparing the
components of 10_eco.def and 11_eco.def, legalization, with every unchanged cell locked, had moved eight upsized
cells 77 to 297 um (_082126_ a221oi_4 297.4 um, place17238 buf_16 285.5 um, place18514 buf_16 156.8 um, ...),
since no gap near them was wide enough. The dry run judged their nets on the extraction, where they kept their old
short routes; routed, they grew by up to 0.09 pF (total capacitance of each net in 10_eco_ss.spef and 11_eco_ss.spef:
_001865_ from 0.003 to 0.084 pF, u_arbiter.g_entry[0].r_window[21] from 0.006 to 0.093 pF).

Fix (eco.tcl of 12a0dbf): a grown cell that legalization moves more than 15 um goes back to its place, the cells
within 10 um of it (then 30, then 90) are freed to shift, and legalization runs again; a cell still far stops the
pass. Second run, from 10_eco again, 12 threads::

    eco: before, extracted, ss setup WNS 0.107 ns TNS 0.000 ns, hold WNS 0.209 ns TNS 0.000 ns
    eco: net net24373, driver at its largest size, split into 6 parts
    eco: electrical round 1, 328 pins over a limit (margin 0.03), 41 drivers resized, 12 nets buffered
    eco: electrical round 2, 2 pins over a limit (margin 0.03), 1 drivers resized, 0 nets buffered
    eco: electrical round 3, 0 pins over a limit (margin 0.03), 0 drivers resized, 0 nets buffered
    eco: sizing pass 1, extracted, ss setup WNS 0.107 ns TNS 0.000 ns, hold WNS 0.209 ns TNS 0.000 ns
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: place17238 (sky130_fd_sc_hd__buf_16) moved 285.5 um in legalization
    eco: _082126_ (sky130_fd_sc_hd__a221oi_4) moved 297.4 um in legalization
    ...                                       (six more, 77.2 to 156.8 um)
    eco: 8 cells moved more than 15 um; back to their places, with 475 cells within 10 um of them free to move
    eco: 138 instances new, resized or moved, 250 nets to route again
    [INFO DRT-0199]   Number of violations = 3462.
    ...                                      635, 566, 59, 16, 12, 12
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 7 net violations.
    [INFO GRT-0015] Inserted 46 diodes.
    ...                                      (route: 1974 down to 0 violations in 14 iterations)
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 16 diodes.
    ...                                      (route: 534, 102, 72, 0)
    [INFO ANT-0002] Found 0 net violations.
    eco: after, extracted, ss setup WNS 0.063 ns TNS 0.000 ns, hold WNS 0.208 ns TNS 0.000 ns
    eco: after, extracted, ff setup WNS 3.810 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns
    eco: 0 routing violations, 0 nets with antenna violations

All eight cells went back within the first retry; the largest move of any cell between 10_eco and 11_eco is now
15.1 um (104 cells moved, none over 20 um). The pass took 79 minutes at 12 threads. Setup lost 0.044 ns from
the pre-route reading (+0.107 to +0.063 ns), against 0.003 ns in the fourth pass, which moved no cell far; the
freed neighbours' nets were judged on their old routes as well. Still in the ECO's report after the route: 77 slew
pins at ss on four nets. Two, net24391 and net24394, each run from a clkbuf_2 hold buffer of an earlier pass
(hold24464, hold24467, at the west edge) to one scan data pin (SCD) of a u_realign flip-flop 600 um away, and now
carry 34 and 37 diodes (22 each after the fourth pass): worst 1.61 ns, and hold24467/X at 0.20 pF against 0.18.
Two are SRAM input nets with 28 and 15 diodes: net18578 to addr0[2] of u_intake.u_conn_store_0 and
u_intake.u_task_store_4 (1.84 ns), and net17595 to u_intake.u_conn_store_0's csb0 (1.51 ns). The electrical
repair ran before these nets were rerouted and given diodes; none was within 3% of a limit before the pass.

Whole sign-off run of the fifth pass's GDS (``make signoff SIGNOFF_ARGS=--record`` in a worktree of 12a0dbf, 8
threads; runs/signoff.csv)::

    FAIL  antenna      1 of 2 items passed, 482 s
            fail pending/*: nothing fails under the pending row napoli_wde:antenna: remove the row
    OPEN  electrical   15 of 19 items passed, 1264 s
            fail slew/func/ss_100C_1v60: 77 pins over; worst u_intake.u_conn_store_0.u_macro/addr0[2] 1.837 ns (at most 1.5), ANTENNA_17300/DIODE 1.609 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst hold24467/X 195.8 fF (at most 181.3), hold24464/X 182.9 fF (at most 181.3)
            (the same two in shift mode; tt and ff pass)
    PASS  slack        45 of 45 items passed, 1268 s
    PASS  lvs          11 of 11 items passed, 2581 s
    PASS  drc          3 of 3 items passed, 4859 s
    SIGNOFF FAIL napoli_wde (not signed off): 27 passed; failed: antenna; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup is met in both modes at every corner: +0.059 ns at ss in func mode (setup.rpt of the run; +7.72 ns in shift
mode), hold +0.052 ns at ff. Antenna passes (it failed only on its pending row, which is removed). The run's
figures are in signoff.csv (cell area 1,034,990 um2, power 135.7 mW). Electrical fails at ss only, on the
four nets named above (77 slew pins, worst u_intake.u_conn_store_0.u_macro/addr0[2] 1.837 ns, then hold24467's
net at 1.609 ns; hold24467/X 195.8 fF and hold24464/X 182.9 fF against 181.3). Layout picture of the fifth pass's
database: final_12a0dbf.png (scripts/layout_image.tcl, from make signoff); the hand-off views were written from
11_eco.odb by make handoff.

Clean rebuild, started in a fresh clone with the scripts of 0d3709d (those of synthesis to global route are
unchanged since before the fourth pass), NUM_THREADS=6, ``make eco``. It was stopped in the detailed route of
5_2_droute, in its first iteration, to free memory for the sixth pass. Up to there it repeats the recorded build
exactly: 1_synth.v, 3_place.odb, 4_cts.odb and 5_1_grt.odb have the same MD5 sums as those of the build folder that
the ECO passes started from, and the global route's summary line is the same::

    global route: overflow 0, setup WNS -0.026 ns TNS -0.035 ns at ss, hold WNS 0.041 ns TNS 0.000 ns

Detailed route onward, and the six ECO passes with the committed eco.tcl, have not been rebuilt.

Sixth ECO pass (12_eco, eco/fixes_6.txt)
----------------------------------------

The list repeats the fifth pass's repairs on its extraction, with the electrical repair once more after the hold
repair, so that a net that the hold repair gives a buffer is judged too. eco.tcl of 12a0dbf (the committed one),
from 11_eco, 10 threads::

    eco: before, extracted, ss setup WNS 0.063 ns TNS 0.000 ns, hold WNS 0.208 ns TNS 0.000 ns
    eco: place18578 from sky130_fd_sc_hd__buf_6 to sky130_fd_sc_hd__buf_16 for net18578
    eco: hold24467 from sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__clkbuf_16 for net24394
    eco: place17595 from sky130_fd_sc_hd__buf_4 to sky130_fd_sc_hd__buf_16 for net17595
    eco: hold24464 from sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__clkbuf_16 for net24391
    eco: _128651_ from sky130_fd_sc_hd__nor2_1 to sky130_fd_sc_hd__nor2_4 for _055356_
    eco: electrical round 1, 79 pins over a limit (margin 0.03), 5 drivers resized, 0 nets buffered
    eco: electrical round 2, 0 pins over a limit (margin 0.03), 0 drivers resized, 0 nets buffered
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    eco: sizing pass 1, extracted, ss setup WNS 0.114 ns TNS 0.000 ns, hold WNS 0.208 ns TNS 0.000 ns
    [INFO RSZ-0033] No hold violations found.
    eco: electrical round 1, 0 pins over a limit (margin 0.03), 0 drivers resized, 0 nets buffered
    eco: place18578 (sky130_fd_sc_hd__buf_16) moved 20.7 um in legalization
    eco: 1 cells moved more than 15 um; back to their places, with 21 cells within 10 um of them free to move
    eco: 12 instances new, resized or moved, 23 nets to route again
    [INFO DRT-0199]   Number of violations = 310.
    ...                                      54, 50
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    eco: after, extracted, ss setup WNS 0.114 ns TNS 0.000 ns, hold WNS 0.208 ns TNS 0.000 ns
    eco: after, extracted, ff setup WNS 3.789 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns
    eco: 0 routing violations, 0 nets with antenna violations

place18578 drives addr0[2] of both u_intake.u_conn_store_0 and u_intake.u_task_store_4 (28 diodes on the net),
place17595 u_intake.u_conn_store_0's csb0 (15 diodes), and _128651_ one gate pin within the margin. The pass took 31 minutes; it needed no antenna round, and the ECO's report after
the route lists no pin over a slew or capacitance limit (SRAM pins included). A first start of this pass was
killed by the kernel for lack of memory while the clean rebuild's detailed route and the fifth pass's sign-off run
shared the machine; it wrote nothing.

Sign-off of the sixth pass's GDS, every check but drc (``signoff run signoff/napoli_wde.toml -j 8 --only ...`` in
a worktree of f78ccb7, out of the build folder; not recorded in signoff.csv)::

    signoff 1.6d: napoli_wde (block, sky130hd); logs in /var/cache/napoli_wde/so_12eco
    FAIL  antenna      1 of 2 items passed, 347 s
            fail pending/*: nothing fails under the pending row napoli_wde:antenna: remove the row
    FAIL  electrical   19 of 20 items passed, 808 s
            fail pending/*: nothing fails under the pending row napoli_wde:electrical: remove the row
    PASS  slack        45 of 45 items passed, 814 s
    PASS  routing      6 of 6 items passed, 2445 s
    PASS  lvs          11 of 11 items passed, 2528 s
    SIGNOFF FAIL napoli_wde (not signed off): 26 passed; failed: antenna, electrical; not run: frozen, drc, rebuilt, levels, faults, record

The worktree of f78ccb7 still held the pending rows of antenna and electrical; both checks pass but for them, and
both rows are removed. Setup +0.114 ns at ss in func mode (+7.72 ns in shift mode), hold +0.052 ns at ff (setup.rpt
and hold.rpt of the run). drc was left out, since it takes about 80 minutes alone; a whole run with a verdict and
--record is still to be made. The project's own checks on 12_eco, run by hand beside it (the same commands as make
signoff): approved cells in every netlist and the database, hold buffers 1.32% (2,713 buffers, 13,623 um2), scan
shift through all eight chains in 12,696 cycles, two seeds.
