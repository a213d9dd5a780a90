New layout of the mended RTL
============================

The RTL of commit c46ebdf (window charge of dropped PDUs, packer, rx readies) was laid out from an empty build folder
with `make signoff NUM_THREADS=8` and the flow of commit 4a41f62. The flow times the SRAM read paths with 3 ns of
access, places the read data capture registers in front of the macros, and drives each SRAM address and mask pin
from a buf_8 beside it (runs/sram_paths.rst). Times are at ss with 5% OCV and 0.4 ns setup uncertainty.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result
   * - synthesis
     - 2 minutes
     - 93,315 cells (88,923 without buffers and ties), 715,984 um2; the frozen RTL gave 91,781 and 707,630 um2
   * - floorplan, scan, grid
     - under 1 minute
     - the frozen outline, 46.1% starting utilization, macros 40 um apart
   * - global placement
     - 29 minutes
     - timing driven, density 0.45
   * - placement
     - 1 minute
     - -0.387 ns (TNS -1.127 ns), estimated wires and ideal clocks, at the arbiter's window entries
       (``u_arbiter.g_entry[3].r_full``); read paths +1.11 to +2.26 ns
   * - clock tree and repair
     - 15 minutes
     - +0.081 ns at ss, hold +0.041 ns at ff, estimated wires
   * - global route and repair
     - stopped
     - see below

The floorplan check passes on the placed database (every chain, the halo, 40.02 um between macros), and early
sign-off of it passes constrained, exceptions, sdc and taps.

Global route
------------

Global route of the tree's database ended with overflow, at a higher use of the resources than the frozen netlist's
placement with the same flow (43.5%, no overflow)::

    Total          2571688       1219725           47.43%             4 /  3 / 101

The overflow lies in the west logic region at x 900 to 1,060 um, among the arbiter's window entries, the intake's
load nets and the scan enable. On the global routes, setup read -3.404 ns at ss (951 endpoints) against +0.081 ns
after the tree, and repair brought it to -0.455 ns with three endpoints left at the same window entry::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.404 |     -134.9 |     -613.3 |    951 | u_arbiter.g_entry\[1\].r_full$_DFF_P_/D
    final |       2 |     295 |       80 |      1 |    31 |    +0.0% |   -0.455 |       -6.8 |       -0.5 |      3 | u_arbiter.g_entry\[1\].r_full$_DFF_P_/D

The stage then stopped in its first legalization on one wire buffer that the default search could not place::

    [INFO DPL-0035]  wire24402
    [ERROR DPL-0036] Detailed placement failed.

The frozen netlist's trial with the same flow had stopped the same way (wire23134), and commit 2f6916d makes the
route stage search again over a wider window.

With that commit the route stage, run again from the same tree database, legalized the buffer on the wider search
(it moved 318.7 um) and went on to the incremental global route, which had not finished 70 minutes later, when this
was written::

    legalize: DPL-0036, searching again over 2,000 sites and 300 rows
    max displacement          318.7 u

Routability-driven placement
----------------------------

The overflow sits where the logic is densest, so global placement was run again with the placer's routability mode
(cells inflated by its own congestion estimate, +5.97% in all), with everything else as in the flow of 7399440 (two
buffers at each SRAM pin). The placer's estimate kept about 34% of its tiles over capacity, but global route of the
tree's database came out lower on every layer:

.. list-table::
   :header-rows: 1

   * - global route after the tree
     - timing-driven placement
     - timing and routability driven
   * - use of met1 to met4
     - 47.43%
     - 45.95%
   * - overflow (met1, met2, met3, met4)
     - 101 (17, 15, 56, 13)
     - 71 (9, 16, 31, 15)
   * - placed setup at ss, estimated wires
     - -0.387 ns
     - -0.494 ns
   * - setup and hold after the tree
     - +0.081 ns, +0.041 ns
     - +0.053 ns, +0.038 ns
   * - setup on the global routes, before and after repair
     - -3.404 ns, -0.455 ns
     - -1.952 ns, +0.027 ns

::

    Total          2571640       1181562           45.95%             2 /  2 / 71

Global placement took 24 minutes and global route 25. The flow now places that way (global_place.tcl). On its global
routes setup read -1.952 ns at ss (711 endpoints) against -3.404 ns, and the same repair closed it::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.952 |      -45.3 |     -309.7 |    711 | u_realign.done_slot\[3\]$_DFFE_PN0P_/D
    final |       3 |     169 |       72 |      2 |    30 |    +0.0% |    0.027 |        0.0 |        0.0 |      4 | u_arbiter.g_entry\[1\].u_gate.u_cell_clone_2/GATE

Whether the remaining overflow clears in the stage's incremental routes, and what the antenna diodes and the second
repair leave, had not been seen when this was written. Detailed routing of the new layout has not started.

Global route adjustments
------------------------

With routability-driven placement the overflow lay in a few gcells, each over by one track (capacity 15, use 16, in
the west logic region at x 917 to 925 um, among the arbiter's window entries). Global route alone was run on the
tree's database of that trial with two other sets of layer adjustments (met1, met2, met3, met4):

.. list-table::
   :header-rows: 1

   * - adjustments
     - use of met1 to met4
     - overflow
     - run time
   * - 0.45, 0.35, 0.1, 0.1 (the flow until 6da608f)
     - 45.95%
     - 71
     - 25 minutes
   * - 0.40, 0.30, 0.1, 0.1
     - 42.18%
     - 0
     - 13 minutes
   * - 0.45, 0.30, 0.05, 0.05
     - 44.91%
     - 13
     - 19 minutes

The flow of 6da608f routes with 0.40 and 0.30 on met1 and met2, in the route stage, the early global route and the
ECO's incremental route.

Route stage trial (route.tcl of 6da608f)
----------------------------------------

The route stage of 6da608f places the antenna diodes ahead of a single timing repair (the earlier stage repaired,
placed diodes and repaired again). Run on the same tree database (4 threads)::

    Total          2694947       1136735           42.18%             0 /  0 /  0
    [INFO GRT-0015] Inserted 11765 diodes.      (then 5381, 2273, 1326 and 873 in the next four iterations)
    [INFO RSZ-0034] Found 300 slew violations.
    [INFO RSZ-0038] Inserted 327 buffers in 303 nets.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.090 |      -47.0 |     -757.3 |   1241 | u_arbiter.g_entry\[5\].u_gate.u_cell_clone_11/GATE
    final |       7 |     329 |      151 |      8 |    56 |    +0.1% |    0.025 |        0.0 |        0.0 |      3 | u_arbiter.g_entry\[4\].u_gate.u_cell_clone_16/GATE
    final |       0 |       7 |            0 |    +0.1% |   0.008 |   0.000 | u_arbiter.g_entry[6].r_remainder[12]$_DFF_P_/SCD
    legalize: DPL-0036, searching again over 2,000 sites and 300 rows
    max displacement          331.1 u
    Total          2694947       1171852           43.48%             0 /  0 /  0
    global route: overflow 0, setup WNS -3.977 ns TNS -106.014 ns at ss, hold WNS -0.019 ns TNS -0.019 ns

The repair left +0.025 ns, but after the legalization and the incremental route that follow it, setup read -3.977
ns. The worst path ends at ``u_realign.hold[1]``: the net ``hdr_data[33]`` runs from a nand2_2 at (1,611, 639) um,
south of the middle SRAM tier, to its load at (1,612, 1,210) um, north of it, and its guides go round the tier's
east end to x = 2,573 um (0.709 pF, 5.6 ns of slew at ss). The SRAMs' abstracts block met1 to met4, so a net
between the tiers can only pass through the 40 um channels between the macros or round the tiers. The stage took
74 minutes in all (global route 11 minutes).

Route stage from the clean build (route.tcl of 6da608f)
-------------------------------------------------------

The build folder of this layout was rebuilt from the flow of 7104d02 (synthesis kept, every later stage redone, 8
threads). Placement read +0.051 ns at ss on estimated wires, the tree +0.124 ns with hold +0.037 ns at ff. Global
route had no overflow (42.68% use), and the five antenna iterations placed 11,664, 5,314, 2,239, 1,276 and 1,037
diodes. The repair on the global routes then stopped inside repair_design, whose own legalization could not place
two wire buffers::

    [INFO DPL-0035]  wire24899
    [INFO DPL-0035]  wire24896
    [ERROR DPL-0036] Detailed placement failed.
    Error: route.tcl, 33 DPL-0036

The route stage of 8bcb844 therefore catches such a stop in a repair step, legalizes over the wider window, routes
the changed nets again and repeats the step, and it repairs a second time on the routes that the first repair's
legalization and incremental route leave.

Route stage of 8bcb844, from the same tree database (8 threads, 98 minutes)::

    [INFO GRT-0015] Inserted 11664 diodes.      (then 5314, 2239, 1276 and 1037; 21,530 in all)
    [ERROR DPL-0036] Detailed placement failed.
    repair: 'repair_design' stopped (DPL-0036), legalizing over 2,000 sites and 300 rows and repeating it
    max displacement          327.9 u
    [INFO RSZ-0034] Found 90 slew violations.
    [INFO RSZ-0038] Inserted 89 buffers in 39 nets.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.720 |      -61.2 |    -1204.2 |   1250 | u_arbiter.g_entry\[5\].r_window\[15\]$_DFFE_PP_/D
    final |       6 |     353 |       97 |      9 |    30 |    +0.1% |   -0.021 |       -0.0 |       -0.0 |      1 | u_arbiter.g_entry\[1\].u_gate.u_cell_clone_3/GATE
    final |       1 |       0 |            0 |    +0.0% |   0.035 |   0.000 | u_header.g_entry[3].stored[2]$_DFF_P_/D
    (second round, on the routes after the first round's legalization and incremental route)
    [INFO RSZ-0034] Found 15 slew violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.045 |       -0.1 |       -0.1 |     10 | u_arbiter.g_entry\[1\].u_gate.u_cell_clone_3/GATE
    final |       0 |       6 |        0 |      0 |     1 |    +0.0% |    0.026 |        0.0 |        0.0 |      1 | u_arbiter.g_entry\[1\].u_gate.u_cell_clone_3/GATE
    [INFO RSZ-0032] Inserted 2 hold buffers.
    Total          2694871       1181641           43.85%             0 /  0 /  0
    global route: overflow 0, setup WNS 0.026 ns TNS 0.000 ns at ss, hold WNS 0.050 ns TNS 0.000 ns

The caught stop moved a cell by 327.9 um, and the legalizations after the two rounds moved cells by at most 248.3
and 176.1 um. The stage met its limits (overflow 0, setup and hold within -0.1 and -0.05 ns), and detailed routing
started on 14 threads.

runs/grt_8bcb844.png is the database after that route stage (scripts/layout_image.tcl).

Detailed route, antenna stage and final database (flow of 8bcb844)
------------------------------------------------------------------

Detailed routing on 14 threads took 45 minutes, from 110,616 violations after the first iteration (62,759 after the
second) to none::

    [INFO DRT-0199]   Number of violations = 0.
    detailed route: 0 violations, 274 nets with antenna violations

The antenna stage took 13,681 decaps out beside the 3,259 gate pins of those nets and placed diodes (23,334 in the
design); their wires are left to the ECO pass. The final database's extraction (finish.tcl, before those wires)::

    final: ss setup WNS -1.174 ns TNS -50.695 ns, hold WNS -0.362 ns TNS -1.262 ns
    final: ff setup WNS 2.624 ns TNS 0.000 ns, hold WNS -0.184 ns TNS -1.860 ns

The worst endpoints are ``u_arbiter.cmd_itt[6]`` and ``[3]`` (-1.17 ns) and copied clock gates' enables in the walker
and the arbiter (-0.58 to -0.61 ns). Setup is 1.2 ns worse on the extraction than on the global routes (+0.026 ns).

ECO pass of eco/c46ebdf_1.txt: it put the clkbuf_16 at the clk_core pin, began the electrical repair (5,190 pins
within 3% of or over a limit, 271 drivers resized, 48 nets buffered) and then stopped::

    Error: eco.tcl, 441 repair electrical: no pin clk_core

repair_electrical took each violating pin for an instance pin, and the clk_core port is not one. The port was
listed because the extraction, read again after the first round, gave the net ``clk_core`` (cut to 5 um by the new
buffer) back its old wire from the pin to the root buffer: 1.98 ns and 0.46 pF. flow/eco.tcl (d87fea0) now reads the
extraction without the nets of port edits, which keep their placement estimates, and leaves a port in the list to
the port edit.

Whole sign-off run on the final database, before the ECO pass
-------------------------------------------------------------

`signoff run signoff/napoli_wde.toml -j 4 -D stage=6_final` (its own output folder, not recorded), on the final
database and a GDS streamed from its DEF as `make gds` does. This is not the database that sign-off is meant to read:
the antenna stage leaves the wires of its diodes, and the fill, to the ECO pass. It shows what that pass has to
mend::

    FAIL  routing      fail opens: 598 of 107167 signal nets open: desc_data[44] (hold25205/A on li1 ... does not reach port desc_data[44]) ...
    FAIL  drc          rule/hvtp.1: 5490, rule/hvtp.2: 5494, rule/nwell.1: 5490, rule/nwell.2a: 42574, rule/npc.2: 1 at (1180.44, 485.36)
    FAIL  lvs          fail opens: 599 opens: VPWR is in 3599 pieces, the smallest with _075289_/VPB (782.23, 431.12), ...
    FAIL  parasitics   598 of 107165 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  electrical   slew/func/ss_100C_1v60: 4881 pins over; worst ANTENNA_13805/DIODE 13.8 ns (at most 1.5)
                       capacitance/func/ss_100C_1v60: 131 pins over; worst clk_core 464.1 fF (at most 353.4)
    FAIL  slack        setup/func/ss_100C_1v60: -1.1801 ns, u_arbiter.current_slot[0]$_DFFE_PP_/Q to u_arbiter.cmd_itt[6]$_DFFE_PP_/D; 245 of 35451 endpoints miss
                       hold/func/ff_n40C_1v95: -0.12198 ns, scan_in[4] to u_realign.g_buffer[13].stored[33]$_DFF_P_/SCD; 31 of 35429 endpoints miss
    FAIL  clocks       port_skew/func/ss_100C_1v60/clk_core: 0.69364 ns (at most 0.5), u_egress.pdu_data[24]$_DFF_PN0_/CLK at 4.798, mean 5.491; 74 of 592 port registers over
    OPEN  size         cells: 88923 cells (at most 54000), buffers and ties aside; 36000 planned
    FAIL  record       (runs/signoff.csv is of the earlier layout)
    SIGNOFF FAIL napoli_wde (not signed off): 21 passed; failed: routing, drc, lvs, parasitics, slack, clocks, electrical, record; open: size

The 598 open nets are those of the antenna stage's diodes, and they are also the parasitics misses, the LVS opens
other than VPWR, and the diodes' slew misses. The well and implant rules and the VPWR pieces follow from the 13,681
decaps that the antenna stage took out, which left gaps in the rows' n-well until the fill goes back in. The flow's
extraction read the same setup (-1.174 ns) as sign-off's (-1.180 ns). The port skew (0.694 ns against 0.5 ns) and
the npc.2 spacing at (1180.44, 485.36) are not mended by any step of the ECO pass as it stands, and remain to be
read on its database. Checks that passed: lock, design, structure, bench, crossings, equiv, antenna, placement,
coverage, grid, corners, power, ir, macros, exceptions, constrained, sdc, gatesim, rtl, mutants, goals.

ECO pass: detailed route around the old wires
---------------------------------------------

With that fault mended, the pass of eco/c46ebdf_1.txt ran its edits and repairs in 30 minutes: three electrical
rounds (5,190, 2,195 and 30 pins within 3% of or over a limit; 277 drivers resized, 75 nets buffered), setup repair
to +0.034 ns and hold repair to +0.051 ns on the repairs' own estimates, which read -0.375 ns setup and -0.112 ns
hold at ss once the extraction was read again for the unchanged nets::

    eco: before, extracted, ss setup WNS -1.174 ns TNS -50.695 ns, hold WNS -0.362 ns TNS -1.262 ns
    eco: after the edits, extracted and estimated, ss setup WNS -0.375 ns TNS -6.027 ns, hold WNS -0.112 ns TNS -0.525 ns
    eco: after the edits, extracted and estimated, ff setup WNS 2.400 ns TNS 0.000 ns, hold WNS -0.103 ns TNS -1.171 ns
    eco: 1426 instances new, resized or moved, 1945 nets to route again

The detailed router, routing those 1,945 nets and the diodes' nets around the wires that the rest kept, did not
converge in time to serve::

    iteration 0   157,318 violations   (17 minutes)
    iteration 1    83,017
    iteration 2    73,545
    iteration 3    49,251   (23 minutes; 29,710 met1 and 7,766 met2 shorts)
    iteration 7    24,685   (2.5 hours after the route began, about 20 minutes an iteration on 14 threads)

The first detailed route of every net from the guides took 45 minutes to none. The run was stopped, and the list
now has `route all` (flow/eco.tcl): after the edits and the incremental global route, every signal net loses its
wires and the router takes them all from their guides, with the fill placed first, as the first detailed route did.

ECO pass: every net from its guides
-----------------------------------

The same pass with `route all` in its first form (flow of f4673ec: the wires of every signal net taken away after the
incremental global route, the other nets on their guides from the route stage) repeated the edits and repairs to the
same figures, took the wires of 100,614 signal nets away, placed 129,213 fill cells and started the detailed router,
again on 14 threads::

    eco: every signal net routed again from its guides (100614 nets lost their wires), fill placed first
    iteration 0   184,185 violations   (13 minutes; 98,960 met1 shorts, 25,435 met2 shorts)
    iteration 1   129,482              (12 minutes)
    iteration 2   121,910              (11 minutes)
    iteration 3    56,290              (17 minutes)
    iteration 4    33,392              (12 minutes)
    iteration 5    25,155

against 110,616, 62,759, 58,420, 12,566, 1,821 and 212 in the first detailed route. It was stopped there.

Both ECO routes started from far more violations than the first detailed route, although the edits touch 1,945
nets. The ECO session called `global_route -start_incremental` without a global route of its own, and a probe on the
final database (a new session, fill removed, the same layers and adjustments) showed why: the global router's grid
held nothing::

    [INFO GRT-0096] Final congestion report:
    Total          1539955             0            0.00%             0 /  0 /  0
    [INFO GRT-0014] Routed nets: 0

A full global route in such a session routes only the nets without wires (598 nets, 6.77% of the resources, 15
overflow), so the changed nets' guides were made as if no other net were there. `route all` (flow of a416469) now
takes every signal net's wires away before anything else, routes the whole design globally as the route stage does
(-congestion_iterations 50 -allow_congestion), makes the edits and repairs on that grid with the incremental route,
places the fill and then routes every net in detail. That run's global route, with every net on the grid::

    eco: every signal net to be routed again (106567 nets lost their wires)
    Total          2694112       1194298           44.33%             2 /  2 / 17
    [INFO GRT-0014] Routed nets: 107165

against 43.85% and no overflow after the route stage's repairs. The incremental global route of the edits stopped on
that overflow (GRT-0116) until it was given the same allowance (flow of a416469 with -allow_congestion on the incremental route's
end as well, a change not committed on its own; run again from the final database with 8 threads, 14 for the
detailed router). The detailed route then converged as the first one did, in
47 minutes::

    iteration 0   110,030 violations
    iteration 1    59,297
    iteration 2    54,301
    iteration 3    11,130
    iteration 4     1,673
    ...
    last            0          (total wire length 8,596,431 um)

    eco: after, extracted, ss setup WNS -3.511 ns TNS -103.010 ns, hold WNS 0.031 ns TNS 0.000 ns
    eco: after, extracted, ff setup WNS 2.434 ns TNS 0.000 ns, hold WNS 0.009 ns TNS 0.000 ns
    eco: 0 routing violations, 716 nets with antenna violations

Hold is met at both corners, and setup is far worse than the repairs' reading of -0.375 ns. The worst path
(u_arbiter.refund_valid to u_arbiter.setup_window[16]) passes place13684, a buf_4 loaded with 0.892 pF and 3.4 ns
of slew; the extraction has 3,923 pins over the slew limit and 117 over the capacitance limit. A comparison of each
net's routed length on the two databases (net length from the database's wires, by name) found why: 264 nets are
more than 200 um longer than on the final database, net13684 from 734 um to 4,390 um and window_slot[1] from
1,674 um to 7,718 um, with the same pin bounding box. They are nets that the edits changed, which the incremental
global route put on a grid already full with every other net (44.33% with 17 overflow edges) and sent round the
congestion. The database of this run is not kept.

With `route all`, no global route now runs before the edits; the whole design is routed globally once after them,
with the route stage's layers, adjustments and iterations (flow of 6b630af), and the pass has one antenna round. On
this run's extraction the port registers of clk_core had a mean clock arrival of 4.690 ns at ss (the buffer at the
clk_core pin took 0.8 ns off), and two egress registers stood 0.495 ns before it, against 0.5 ns; the pass's list now
puts a clkbuf_1 in front of each of their clock pins (scripts/port_latency.tcl, whose figure for the final database,
0.693 ns, matches the whole sign-off run's 0.694 ns).
ECO pass: one global route after the edits
------------------------------------------

A probe on the final database first tried to give a new session's global router the other nets without routing
them again: the route stage's guide file read back (read_guides), then an incremental global route. The grid still
held nothing (0.00% on met1 to met4, 107,165 nets read from the guides), so reading guides does not restore the
usage, and `route all` stays the way to route an ECO's changed nets among the others.

With the flow of 6b630af (one global route of the whole design after the edits, the route stage's settings, one
antenna round, and the two clock buffers of the port skew in the list), run from the final database with 8 threads
and 14 for the detailed router, the edits and repairs gave the same readings as before (1,428 instances new, resized
or moved, 1,948 nets changed; -0.375 ns setup and -0.112 ns hold at ss on extraction and estimates), and the global
route of the whole design ended without overflow::

    Total          2694102       1213683           45.05%             0 /  0 /  0
    [INFO GRT-0014] Routed nets: 107488

The detailed route took 58 minutes and ended clean (total wire length 8,563,527 um)::

    iteration 0   109,863 violations
    iteration 1    60,426
    iteration 2    56,726
    iteration 3    11,673
    iteration 4     1,844
    iteration 5       393
    ...            123, 82, 81, 81, 48, 30, 19, 19
    last                0

Its antenna check found 720 nets (987 pins) over the ratios; the route stage, which had put diodes in against its
global routes before its detailed route, had found 274. The antenna round took 9,126 decaps out beside 3,126 gate
pins, and the repair then stopped: 268 of its diodes found no site (DPL-0035, then DPL-0036, "Detailed placement
failed"), because the fill placed before the detailed route also holds fill_1 to fill_8 cells, which the round did
not take out. The stage wrote nothing, so its extraction was never read.

The antenna round now takes every fill cell out before its repair (the fill goes in again after the rounds), and
writes the routed database (7_eco_routed.odb) before the first round, so that a failing round leaves the routed
database behind. Neither change has run yet.

The first pass then ran again without an antenna round (flow of 7ed8eb7, same threads). Edits, repairs, global
route and detailed route repeated the figures above exactly (0 violations after the same iterations), and the stage
wrote its database, extraction and GDS::

    eco: after, extracted, ss setup WNS -6.601 ns TNS -377.629 ns, hold WNS 0.114 ns TNS 0.000 ns
    eco: after, extracted, ff setup WNS 2.432 ns TNS 0.000 ns, hold WNS -0.001 ns TNS -0.001 ns
    eco: 0 routing violations, 720 nets with antenna violations

Setup is worse than with the global route before the edits. The worst path (to u_intake.g_status[0].stored[19])
passes wire21968, a buf_16 loaded with 1.415 pF, and _094828_, a clkinv_4 on net21914 with 12.4 ns of delay; the
extraction has 3,771 pins over the slew limit and 115 over the capacitance limit. The same comparison of routed net
lengths against the final database finds 251 nets more than 200 um longer (net21914 from 1,744 um to 7,095 um,
net13684 from 734 um to 3,668 um) with the same pin bounding box, although the global route had no overflow. So the
detours do not come from the incremental route alone; their cause is not found yet. Total routed length is
8,565,904 um against 7,799,008 um on the final database (whose 598 diode nets were unrouted). This database is not
fit for sign-off, and no sign-off run was made on it.

Rebuild with the route stage's own antenna rounds (flow of 27078d0)
-------------------------------------------------------------------

The ECO pass is no longer part of the build. The build folder was rebuilt from empty (8 threads, 14 for the
detailed router) with four changes, each described in its commit:

- SRAM address and mask pins are held to the views' 0.04 ns (commit 15b6ff2). The views measure transition from
  10% to 90% and the cells' views from 20% to 80%, so the timer takes a cell's output transition 4/3 times into a
  macro pin (a clkinv_16 giving 0.0278 ns reads 0.0371 ns at the pin). In the kit's ss Liberty, with 9.3 fF of load
  and a sharp input, an inv_16 gives 0.0338 ns on its rising edge, a buf_16 0.045 ns and a clkinv_16 0.0276 ns; no
  buffer meets the limit. Each pin now has a clkinv_16 beside it, fed by an inv_16 and a buf_8. On the floorplan's
  estimates the pins read 0.0372 to 0.0377 ns at ss with this chain, against 0.0444 ns with an inv_16 at the pin.
  With the logic driving the pins directly, the placer's own timing repair stopped twice: first on the 0.04 ns limit
  (RSZ-2008, "wire step options empty", at u_intake.bus_mask[2]), then, with the buffer chain marked do not touch, on
  a net whose load was a fixed cell (RSZ-3006); the chain is therefore inserted, fixed, before global placement, and
  only its two inverters are marked do not touch. global_connect skips cells so marked (ODB-0383), so the placement
  stage connects their supplies.
- The route stage (droute.tcl) routes in detail from the global routes stored in 5_1_grt.odb, then runs up to three
  antenna rounds, each a repair_antennas on the detailed routes and the same router again in the same session, and
  places the fill last. A probe on the kit's small example design (ORFS gcd) showed the second router call routing
  only what changed (29 s against 98 s for the first).
- A repair after detailed routing was probed on the same example and is not part of the flow: in the routing session
  repair_timing crashed in the global router's callbacks (GlobalRouter::addDirtyNet, and a segmentation fault in the
  router's pin access from updateParasitics), and in a new session the incremental global route stopped with
  GRT-0228. The repair on the global routes therefore keeps margins of 0.3 ns for setup and 0.2 ns for hold.
- The clkbuf_16 at the clk_core pin goes in after the tree: placed before it, the tree builder skipped the net that a
  clock buffer drives (CTS-0105) and left 298 port registers on it (a mean clock arrival of 37 ns).

Stages of the rebuild (synthesis unchanged, 93,315 cells)::

    placed: worst setup slack 0.325 ns, total negative slack 0.000 ns at ss      (50% utilization)
    sram pins: drivers fixed, the farthest 20.7 um from its load
    check sram: ss, address and mask pins: worst 0.039 ns at u_intake.u_task_store_1.u_macro/addr0[3], 0 of 123 above the view's 0.04 ns
    check sram: ff, address and mask pins: worst 0.021 ns at u_intake.u_task_store_1.u_macro/addr0[3], 0 of 123 above the view's 0.04 ns
    check sram: ss, read path from u_intake.u_conn_store_0.u_macro: setup slack 1.104 ns (the worst of the ten)
    clock gates: 127 gates, 1680 copies and 1807 leaf buffers added
    clock tree: repaired, ss setup WNS 0.081 ns TNS 0.000 ns, hold WNS 0.151 ns TNS 0.000 ns
    clock tree: repaired, ff setup WNS 2.411 ns TNS 0.000 ns, hold WNS 0.035 ns TNS 0.000 ns

The tree's port balancing reported, with derates and before 53 clock buffers were upsized for slew::

    before: clk_core: 580 port registers from -0.643 to +0.519 ns against the mean of 4.832 ns
    after: clk_core: 580 port registers from -0.221 to +0.685 ns against the mean of 4.832 ns
    after: clk_rx: 212 port registers from -0.258 to +0.159 ns against the mean of 2.511 ns

scripts/port_latency.tcl, read on the tree's database with estimated wires in place of an extraction (a copy of
the script with read_spef replaced by estimate_parasitics -placement; no derates, as sign-off measures), gave::

    port latency: clk_core, 14723 registers with mean clock arrival 4.198 ns; 594 port registers, worst 0.555 ns from the mean, 4 early and 8 late beyond 0.30 ns
    port latency: clk_rx, 1918 registers with mean clock arrival 2.378 ns; 213 port registers, worst 0.245 ns from the mean, 0 early and 0 late beyond 0.30 ns

Two trials of the tree stage in a separate folder (not committed) balanced without derates, against the mean of the
registers alone (clock gates out), after the upsizing, and then also with the scan ports' paths counted (594 port
registers); both left clk_core's port registers from 0.198 ns before to 0.640 ns after the mean, and the script then
read 0.613 ns at worst (egress skid registers late). The balancing's treatment of late leaves is not yet mended.

runs/cts_27078d0.png is the tree's database (scripts/layout_image.tcl).

The route stage's global route (8 threads)::

    Total          2694701       1148651           42.63%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:14:26

The five antenna iterations (jumpers first, then diodes, each followed by an incremental global route)::

    iteration 1   2,954 violations   875 jumpers on 716 nets, 11,521 diodes, 29,760 nets routed again
    iteration 2   1,264              412 jumpers on 321 nets, 5,276 diodes, 3,975 nets routed again
    iteration 3     454              115 jumpers on 78 nets, 2,238 diodes
    iteration 4     188               43 jumpers on 21 nets, 1,173 diodes
    iteration 5     101               21 jumpers on 7 nets, 756 diodes

They took from 04:03 to about 06:00, about 30 minutes an iteration whatever the number of nets, against 98 minutes
for the whole route stage of 8bcb844. A profile of the process during the incremental route (perf, 30 s) found it
in FastRoute's maze routing and its overflow counts (mazeRouteMSMD 27%, Graph2D::getUsageRedH and V 16%). The first
repair round then read, on the global routes::

    [INFO RSZ-0038] Inserted 314 buffers in 278 nets.                       (repair_design, 272 slew violations)
       0* | ... |   -1.806 |      -74.0 |     -468.0 |   1164 | u_realign.remaining\[12\]$_DFFE_PN0P_/D
    final | ... |    0.122 |        0.0 |        0.0 |     13 | u_walker.g_slot\[4\].u_gate.u_cell_clone_33/GATE

so the setup repair stopped at +0.122 ns against its 0.3 ns margin. Its hold repair, the second round, the
detailed route with its antenna rounds and the final extraction had not run when the session ended; this rebuild
has no routed database.

Two probes of the route stage's speed ran beside it from the same tree database (4 threads, stopped after the
readings below, not committed):

- global route with 5 congestion iterations in place of 50: 224 s against 866 s (14:26), but 1,091 overflow edges
  (40.18% use); its first antenna iteration's incremental route had not ended after 30 minutes.
- repair_antennas with -diode_only (no jumpers), otherwise the stage's settings: the first iteration 973 s (13,162
  diodes, 30,047 nets routed again) and the second 964 s (1,162 violations, 6,036 diodes, 4,621 nets), about half
  the time of the stage's iterations with jumpers on 8 threads. Whether fewer jumpers cost more diodes after the
  detailed route was not seen.

Route stage with diode-only antenna iterations and hold repair on estimates (flows of d7b5797 to fed7ce0)
--------------------------------------------------------------------------------------------------------

A new machine started with no build folder, so the block was rebuilt from synthesis (8 threads). Synthesis,
floorplan, placement and the tree repeated the earlier rebuild's figures (tree: +0.081 ns setup at ss, +0.035 ns
hold at ff on estimated wires). Three runs of the route stage followed, each from the same tree database.

First run (d7b5797: two antenna iterations with diodes only, in place of five with jumpers)::

    [INFO GRT-0303] Global routing runtime = 00:17:14        (42.63%, no overflow, as before)
    [INFO GRT-0012] Found 2954 antenna violations.    [INFO GRT-0015] Inserted 13162 diodes.
    [INFO GRT-0012] Found 1162 antenna violations.    [INFO GRT-0015] Inserted 6036 diodes.
    repair: 'repair_design' stopped (DPL-0036), legalizing over 2,000 sites and 300 rows and repeating it
    [INFO RSZ-0038] Inserted 84 buffers in 43 nets.          (repair_design, 83 slew and 31 capacitance violations)
       0* | ... |   -2.155 |      -85.1 |    -1139.9 |   1496 | u_arbiter.g_entry\[1\].r_expstatsn\[19\]$_DFFE_PP_/D
    final | ... |    0.182 |        0.0 |        0.0 |     15 | u_arbiter.g_entry\[4\].r_qualified$_DFF_P_/D
    [INFO RSZ-0046] Found 8120 endpoints with hold violations.

The two antenna iterations took 27 minutes together (against about an hour for the first two with jumpers) and
found and inserted what the probe had. The setup repair stopped at +0.182 ns against its 0.3 ns margin. The hold
repair on the global routes printed its first line and then nothing for about an hour, and the run was stopped. A
profile of the process (perf, 15 s) found it in FastRoute: std::_Rb_tree_increment 64% under getOverflow2D,
getOverflow2Dmaze and FastRouteCore::run, getOverflow3D and check2DEdgesUsage 5% each. With global route
parasitics the resizer routes each new buffer's nets at once by an incremental global route, whose overflow counts
walk the whole grid; with thousands of hold buffers that is hours.

Second run (42d4d12: hold repair on placement estimates): the same figures up to the hold repair, which then found
9,271 endpoints within its margin and ended in a few minutes::

    [INFO RSZ-0046] Found 9271 endpoints with hold violations.
    final |      32 |   11089 |            0 |    +1.7% |   0.168 |   0.000 | u_walker.raw_entry[5]$_DFF_P_/SCD

The legalization that follows it, run after ``global_route -start_incremental``, then crashed::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::setOrigin(int, int)
     ...
     7# dpl::Opendp::detailedPlacement(...)

The router records the nets made while its incremental route is open; the hold buffers' nets were made before it
opened, when the resizer worked on placement estimates and did not tell the router, so moving one of those buffers
looked up a net the router did not know. fed7ce0 opens the incremental route before the hold repair. A probe on
the flow's example design (gcd of the installed flow scripts, through its tree, global route, then a hold repair on
placement estimates with a 0.65 ns margin to force 36 hold buffers, legalization and the incremental route; not
committed) crashed the same way with the incremental route opened after the repair (signal 11 in
GlobalRouter::addDirtyNet) and ran to its end with it opened before, with +0.68 ns of hold on the global routes.

Third run (fed7ce0) repeated the global route, the two antenna iterations and the first repair_design (including
its DPL-0036 and recovery) exactly, and was in its first setup repair, 67 minutes into the stage, when the session
had to end; the hold repair with the incremental route opened before it has not yet run on this design. No detailed route, final database, sign-off, SRAM reading or hand-off view of the new layout exists.

Route stage with the port-register hold margin, and the full route of the repaired placement (flows of ada3207 and d9966c2)
--------------------------------------------------------------------------------------------------------------------------

A new machine started with no build folder; synthesis to the tree (8 threads) repeated the earlier rebuilds'
figures (placed +0.325 ns at ss; tree +0.081 ns setup at ss, +0.035 ns hold at ff on estimated wires).

The route stage of fed7ce0, from a clean checkout, stops in its first repair round: the hold repair with a 0.2 ns
margin everywhere puts about 11,000 buffers in, and the incremental global route after their legalization ends
with GRT-0232 (congestion too high), so `make signoff` exits with 2 before any sign-off. On the tree's database
(placement estimates), 9,978 register data pins lie within 0.2 ns of a hold miss, nearly every scan input among
them. The registers that capture from the input ports (718, found by timing paths from the ports, with resets,
clocks, test_mode, scan_en and clock gates aside) take the change of their own clock arrival against the port
budgets' mean directly into hold; register-to-register paths share most of their clock path. ada3207 repairs hold
with 0.05 ns of margin and a clock uncertainty of 0.25 ns (the SDC's 0.05 ns and 0.2 ns more) on those registers'
clock pins for the repair only; with it, 833 data pins lie within the margin on the tree's database. A report on one
port register read +0.09 ns of hold slack with the SDC, -0.11 ns with the pin uncertainty and +0.09 ns again after
it was unset, so the pin uncertainty replaces the clock's for those registers.

The route stage of ada3207 (8 threads, 52 minutes)::

    [INFO GRT-0303] Global routing runtime = 00:09:46        (42.63%, no overflow)
    [INFO GRT-0015] Inserted 13162 diodes.   [INFO GRT-0015] Inserted 6036 diodes.
    repair: 'repair_design' stopped (DPL-0036), legalizing over 2,000 sites and 300 rows and repeating it
    final | ... |    0.182 |        0.0 |        0.0 |     15 | u_arbiter.g_entry\[4\].r_qualified$_DFF_P_/D
    [INFO RSZ-0046] Found 883 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2118 hold buffers.
    [WARNING GRT-0115] Global routing finished with congestion.       (incremental route after the legalization)
    final | ... |    0.301 |        0.0 |        0.0 |      0 | u_walker.p2_keep$_DFFE_PP_/D     (second round)
    [INFO RSZ-0032] Inserted 4 hold buffers.
    Total          2694701       1191958           44.23%            48 / 53 / 2760
    not routed: global route: overflow 2760, setup WNS -0.028 ns TNS -0.028 ns at ss, hold WNS 0.015 ns TNS 0.000 ns, against limits of -0.1 ns setup, -0.05 ns hold and 0 overflow

The hold repair and both rounds ran through, but the incremental router, which keeps the routes of the nets it does
not touch, left 2,760 overflow edges after the legalization of the hold buffers moved their neighbours (the
legalized HPWL rose 2%). d9966c2 splits the stage: route.tcl writes the repaired placement (5_0_repair.odb), and
route_check.tcl routes it again from the start with the full router and 50 congestion iterations, then applies the
unchanged check.

The route stage of d9966c2 repeated the figures above exactly up to its end (``repair: done, 180622 instances``,
5_0_repair.odb). Its check, the full route of the repaired placement (8 threads, 22 minutes)::

    Total          2694349       1190550           44.19%            63 / 83 / 2842
    not routed: global route: overflow 2842, setup WNS -0.381 ns TNS -15.255 ns at ss, hold WNS -0.001 ns TNS -0.001 ns, against limits of -0.1 ns setup, -0.05 ns hold and 0 overflow

The full router does no better than the incremental one (2,842 against 2,760). Its congestion report
(reports/5_1_grt_congestion.rpt, 531 markers, 279 horizontal and 252 vertical) puts 2,448 of their 2,831 overflow
within 200 um of the west edge, between 600 and 1,000 um up (1,278 from 600 to 800 um up, 1,170 from 800 to 1,000 um;
the next 200 um square, 600 to 800 um from the west edge along the north edge, holds 168). That box, 1.3% of the core, holds 130 of the 688 port
pins, 129 of the 426 input buffers, 4,279 other cells and 984 of the design's 4,313 hold buffers (counted on
5_0_repair.odb by name, the tree stage's hold buffers included). ``make check-hold`` on 5_0_repair.odb: hold
buffers take 2.02% of the standard-cell area (4,313 buffers, 4,307 of them clkbuf_2, 21,597 um2 of 1,071,249 um2),
within the 8% bar. The hold buffers of the port paths, which the 0.2 ns of extra margin calls for, thus crowd the
port region at the west edge. runs/repair_d9966c2.png is 5_0_repair.odb (scripts/layout_image.tcl).

Two runs beside each other, from the same tree database, of route.tcl and route_check.tcl of d9966c2 as copies
outside the build (7 threads each), with the port registers' hold uncertainty set to the SDC's 0.05 ns (no extra
margin) and to 0.15 ns (0.1 ns more)::

    no extra margin:  [INFO RSZ-0046] Found 137 endpoints with hold violations.
                      [INFO RSZ-0032] Inserted 128 hold buffers.        (no GRT-0115 in either round)
                      final | ... |    0.299 | ... | u_realign.egress_data\[23\]$_DFF_P_/D     (second setup repair)
    0.1 ns more:      [INFO RSZ-0046] Found 561 endpoints with hold violations.
                      [INFO RSZ-0032] Inserted 925 hold buffers.
                      [WARNING GRT-0115] Global routing finished with congestion.    (stopped here)

With no extra margin, the full route of the repaired placement (route_check.tcl) read::

    Total          2694352       1182907           43.90%             1 /  2 / 11
    global route: overflow 11, setup WNS -8.684 ns TNS -26.898 ns at ss, hold WNS -0.116 ns TNS -1.429 ns

while the routes that the repair left, read back from the same 5_0_repair.odb in a new session (the database holds
them; estimate_parasitics -global_routing), gave +0.267 ns of setup at ss, -0.028 ns of hold at ff and +0.025 ns of
hold at ss. The worst path on the full route runs through an a21oi_2 driving 0.645 pF with 12 ns of slew at ss: the
full router's routes differ from those the repair worked on. The router has no overflow figure for routes read
back from a database (an incremental route with nothing to do reports no usage).

7e5f68a therefore repairs hold with 0.05 ns of margin everywhere (the port-register uncertainty removed, which
with 0.05 ns is the SDC's own), and goes back to one session that ends with the incremental route's congestion
figure and the check. The run above with no extra margin is the present route stage up to that last route; the
check's overflow figure was not printed in it, so whether the present stage passes its check is not yet seen. No
detailed route, final database, sign-off, SRAM reading or hand-off view of the present flow exists.

Clean rebuild of the present flow to its first antenna round (main at 8423275, flow of 7e5f68a)
------------------------------------------------------------------------------------------------

A new machine started with no build folder; `make cts` (8 threads) and then `make signoff NUM_THREADS=8
ROUTE_THREADS=14 SIGNOFF_ARGS=--record` ran from a clean checkout of 8423275. Synthesis to the tree repeated the
earlier rebuilds' figures (placed +0.325 ns at ss; tree +0.081 ns setup at ss, +0.035 ns hold at ff on estimated
wires; 127 clock gates with 1,680 copies). The route stage took 69 minutes and passed its own check::

    [INFO GRT-0303] Global routing runtime = 00:17:48        (42.63%, no overflow)
    [INFO GRT-0015] Inserted 13162 diodes.   [INFO GRT-0015] Inserted 6036 diodes.
    repair: 'repair_design' stopped (DPL-0036), legalizing over 2,000 sites and 300 rows and repeating it
    final | ... |    0.182 |        0.0 |        0.0 |     15 | u_arbiter.g_entry\[4\].r_qualified$_DFF_P_/D
    [INFO RSZ-0032] Inserted 128 hold buffers.
    final | ... |    0.299 | ... | u_realign.egress_data\[23\]$_DFF_P_/D     (second round)
    [INFO RSZ-0033] No hold violations found.                        (second round)
    Total          2694701       1165521           43.25%             0 /  0 /  0
    global route: overflow 0, setup WNS 0.267 ns TNS 0.000 ns at ss, hold WNS -0.019 ns TNS -0.025 ns

So `make signoff` from a clean checkout no longer stops in the route stage. The detailed route (14 threads, with up to
seven threads of analysis runs beside it) took 1 hour 39 minutes and ended clean::

    iteration 0   104,299 violations   (21 minutes)
    iteration 1    55,157              (23 minutes)
    iteration 2    52,364              (22 minutes)
    iteration 3    11,151              (23 minutes)
    iteration 4     1,583
    iteration 5       219
    ...            30, 7, 7
    last                0              (total wire length 8,238,330 um: met1 2,646,808, met2 2,450,081,
                                        met3 2,177,369, met4 964,069)
    detailed route: 0 violations, 350 nets with antenna violations

The first antenna round counted 813 violations with the 30% margin (438 pins on 350 nets at the rules themselves),
put 3,289 diodes in (one GRT-0243: a net that already had diodes), and its route began again from 61,603
violations after its first iteration. The run was stopped in that route to land the records; no final database,
sign-off run, `make check-sram` or `make handoff` was reached. That route's first iteration took 14 minutes (at
the lowest scheduling priority, beside the analysis runs below). From a clean checkout to the end of the first
detailed route took 4 hours 5 minutes here; each antenna round's route (up to three) starts from over half the
first route's violations, and the whole sign-off run takes about 1.5 hours on 8 jobs (earlier layouts), so a clean
`make signoff` is estimated at 8 to 10 hours on this machine.

Extraction of the first detailed route (5_2_droute.odb, before the antenna round's diodes), with the kit's rules
as flow/finish.tcl applies them (max at ss, min at ff)::

    ss setup WNS -0.970 ns TNS -44.056 ns, hold WNS 0.079 ns TNS 0.000 ns
    ff setup WNS 2.398 ns TNS 0.000 ns, hold WNS 0.005 ns TNS 0.000 ns

Hold is met at both corners on this database. Setup at ss misses by 0.970 ns where the route stage's global routes
read +0.267 ns. scripts/path_compare.tcl dumped the 200 worst setup endpoints of each path group at ss on the
route stage's global routes (5_1_grt.odb, its own estimates) and on this extraction, and scripts/path_compare.py
compared them::

    slack: A - B mean +0.108 ns, spread 0.260 ns over 581 endpoints      (A global routes, B extraction)
    capture: A - B mean -0.020 ns, spread 0.047 ns over 581 endpoints
    endpoint (worst of B first)                          slack A  slack B  capture  arrival
    u_arbiter.cmd_final$_DFFE_PP_/D                        0.430   -0.970   +0.074   +1.473
    u_walker.g_slot[4].u_gate.u_cell_clone_33/GATE         0.466   -0.567   +0.093   +1.088
    u_walker.g_slot[7].u_gate.u_cell_clone_32/GATE         0.441   -0.560   +0.082   +1.177
    u_win_cdc.read_pointer[2]$_DFFE_PN0P_/D                0.267   -0.389   +0.014   +0.671

The clock is estimated well (the capture clock arrives 0.02 ns later on the extraction, on average). The loss lies
in the data paths, and in a few of them: over the 581 endpoints the global routes are 0.108 ns hopeful on average,
but on the worst paths 1.0 to 1.5 ns. On the worst path (u_arbiter.current_slot[2] to u_arbiter.cmd_final, 20 cells,
most of it repeated high-fanout nets from placement's buffering) each long net reads 19 to 34% more capacitance on
the extraction than on the global routes (place17203, fanout 21: 0.211 to 0.266 pF; place15896: 0.188 to
0.240 pF; u_arbiter.current_slot[2]: 0.053 to 0.071 pF), and short nets about the same.

A uniform scale of the estimates does not model that. The same dump on the global routes with every layer's
capacitance and resistance times 1.2 read the extraction's worst slack (-0.977 ns at ss) but a total of -335 ns
against -44 ns, and the capture clock 0.28 ns late on average; with the capacitance alone times 1.3, -1.590 ns and
-1,156 ns. A copy of the route stage with capacitance and resistance times 1.25 (outside the build, beside the
run) began its first setup repair from -4.337 ns and -4,067 ns of TNS on its own estimates, 3,178 endpoints, and
was stopped unfinished. A larger margin on the unscaled estimates, or scaled estimates, would thus have the
repair work on thousands of endpoints that the extraction passes, for the 268 that it misses (counted on the
extraction at ss).

``make check-hold HOLD_DB=5_2_droute.odb`` (a copy of it): hold buffers take 1.10% of the standard-cell area
(2,320 buffers, 11,622 um2 of 1,060,645 um2), within the 8% bar.

runs/droute_7e5f68a.png is 5_2_droute.odb (scripts/layout_image.tcl).
