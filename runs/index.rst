Runs
====

One row for each run that decided something. Times are at ss (1.60 V, 100 C) with 5% OCV and 0.4 ns setup
uncertainty; placed figures use estimated wires and ideal clocks. A dash means the run did not reach that stage.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, 16 and 8 slots
     - 9f621f7
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 1,042,387 / 734,929
     - trial_synthesis.rst
   * - first placement, repair stall
     - 9f621f7
     - global placement (stopped)
     - -
     - -
     - -
     - -
     - -
     - 734,929
     - placement_repair_stall.rst
   * - plain placement with scan enable split
     - 9f621f7
     - repair_design
     - -11.37
     - -10,262
     - -
     - -
     - -
     - 734,929 before repair
     - placement_repair_stall.rst
   * - placement run 1
     - 055d0ef
     - global route (3 iterations)
     - -2.61
     - -910
     - -
     - 21,435
     - -
     - not recorded
     - placement.rst
   * - placement run 2
     - 93b9353
     - global route (stopped at 16 of 50 iterations)
     - +0.665
     - 0
     - -
     - not reached
     - -
     - 708,673 synthesized, 50% placed
     - placement.rst
   * - placement run 3, density 0.45
     - 93b9353
     - global route
     - +0.430 placed, -0.878 at global route
     - 0 placed, -51 at global route
     - -
     - 0
     - -
     - 708,673 synthesized
     - placement.rst
   * - area mapping, ABC's own script
     - 93b9353
     - global route
     - -6.769 placed
     - -3,863 placed
     - -
     - 0
     - -
     - 646,296 synthesized
     - trial_synthesis.rst
   * - placement run 4, RTL freeze
     - df32996
     - global route (stopped by GRT-0228)
     - +0.465 placed
     - 0 placed
     - -
     - not reached
     - -
     - 707,630 synthesized
     - placement.rst
   * - first clock tree, builder's gate balancing
     - 93b9353
     - clock tree (repair stopped)
     - -6.931
     - -1,628
     - -
     - -
     - -
     - -
     - clock_tree.rst
   * - clock tree with copied gates
     - 93b9353
     - clock tree
     - +0.122
     - 0
     - +0.207 ss, +0.035 ff
     - -
     - -
     - 979,532 placed
     - clock_tree.rst
   * - bench, coverage and mutants
     - pipelined RTL
     - sign-off function group
     - -
     - -
     - -
     - -
     - -
     - -
     - bench_and_mutants.rst
   * - route run 1, frozen netlist (scripts of 025b42f)
     - df32996
     - detailed route (antenna rounds not finished)
     - -0.340 at global route
     - -10.794 at global route
     - +0.006
     - 0
     - 0 before the antenna rounds; 221 antenna pin violations
     - -
     - route.rst
   * - route run 2, repair after the diodes (scripts of e7ab946)
     - df32996
     - detailed route (antenna rounds not finished)
     - -0.026 at global route; -0.722 extracted
     - -0.035 at global route; -96.4 extracted
     - +0.041; +0.026 extracted
     - 0
     - 0 before the antenna rounds; 256 antenna pin violations
     - -
     - route.rst
   * - ECO run 1, every decap out, retry after DRT-1231 (scripts of 90b5f5b)
     - df32996
     - ECO detailed route (stalled)
     - -0.477 extracted
     - -23.3 extracted
     - +0.042 at ff
     - -
     - 12,681 router violations; 29 antenna nets
     - -
     - route.rst
   * - ECO run 3 and whole sign-off run (scripts of fc7fd40)
     - df32996
     - GDS, sign-off
     - -0.823 (sign-off, ss)
     - -48.5 (sign-off, ss)
     - met (sign-off); +0.046 at ff in the flow
     - -
     - 0 router violations; 30 antenna nets; sign-off DRC and LVS pass
     - 1,030,770 (sign-off); 5,504,004 with fill, decaps and diodes in the flow
     - route.rst, signoff.csv
   * - second ECO pass and whole sign-off run (scripts of a8d0a3b)
     - df32996
     - GDS, sign-off
     - -0.421 (sign-off, ss)
     - -14.4 (sign-off, ss)
     - +0.050 (sign-off)
     - -
     - 0 router violations; 40 antenna nets; sign-off DRC and LVS pass
     - 1,031,510 (sign-off)
     - route.rst, signoff.csv
   * - third ECO pass (sizing on the extraction) and whole sign-off run (scripts of c1ef56c)
     - df32996
     - GDS, sign-off
     - -0.185 (sign-off, ss); -0.175 in the flow
     - -0.878 (sign-off, ss)
     - +0.050 (sign-off)
     - -
     - 0 router violations; 10 antenna nets; sign-off DRC and LVS pass
     - 1,033,510 (sign-off)
     - route.rst
   * - fourth ECO pass and whole sign-off run (scripts of 1e09f12)
     - df32996
     - GDS, sign-off
     - +0.103 (sign-off, ss); +0.107 in the flow
     - 0 (sign-off, ss)
     - +0.052 (sign-off)
     - -
     - 0 router violations; 1 antenna net; sign-off DRC and LVS pass
     - 1,034,020 (sign-off)
     - route.rst, signoff.csv
   * - fifth ECO pass (electrical margin, legalization moves held within 15 um) and whole sign-off run (scripts of 12a0dbf)
     - df32996
     - GDS, sign-off
     - +0.059 (sign-off, ss); +0.063 in the flow
     - 0 (sign-off, ss)
     - +0.052 (sign-off)
     - -
     - 0 router violations; 0 antenna nets; sign-off DRC and LVS pass; electrical open (77 slew pins)
     - 1,034,990 (sign-off)
     - route.rst, signoff.csv
   * - sixth ECO pass (drivers of the fifth pass's four slow nets) and whole sign-off run (scripts of f78ccb7, run from dda735b)
     - df32996
     - GDS, sign-off
     - +0.113 (sign-off, ss); +0.114 in the flow
     - 0 (sign-off, ss)
     - +0.052 (sign-off)
     - -
     - 0 router violations; 0 antenna nets; SIGNOFF PASS, 29 checks, DRC and LVS among them
     - 1,035,080 (sign-off)
     - route.rst, signoff.csv
   * - clean rebuild of the ECO chain (scripts of b91ddc2, chain ending at the sixth pass's antenna stage) and make signoff (9727333)
     - df32996
     - GDS, sign-off
     - +0.096 (sign-off); +0.107 in the flow, ss
     - 0 (sign-off, ss)
     - +0.051 (sign-off)
     - -
     - 0 router violations; 0 antenna nets; SIGNOFF PASS, 28 checks, DRC with density and LVS among them
     - 1,035,460 (sign-off)
     - route.rst, signoff.csv
   * - frozen netlist with the flow of 4a41f62 (trial of the SRAM read capture and pin buffers, old 30 um spacing)
     - df32996
     - global route repair (stopped in legalization)
     - -1.367 placed before the capture move, +0.465 after; +0.143 after the tree; -1.544 to +0.044 on the global routes
     - -73.3 placed before the move, 0 after
     - +0.045 (tree, ff)
     - 0
     - -
     - -
     - sram_paths.rst
   * - new layout, make signoff from an empty build folder (flow of 4a41f62), route stage again with 2f6916d
     - c46ebdf
     - global route and repair
     - -0.387 placed; +0.081 after the tree; -3.404 to -0.455 on the global routes
     - -1.127 placed; -6.8 after repair on the global routes
     - +0.041 (tree, ff); +0.043 (global routes)
     - 101
     - -
     - 3,242,276 with the macros, after the tree
     - layout_c46ebdf.rst
   * - new layout, routability-driven global placement (trial, flow of 7399440 with that one change)
     - c46ebdf
     - global route repair
     - -0.494 placed; +0.053 after the tree; -1.952 to +0.027 on the global routes
     - -1.172 placed; 0 after repair on the global routes
     - +0.038 (tree, ff)
     - 71
     - -
     - -
     - layout_c46ebdf.rst
   * - new layout, global route alone with adjustments 0.40 and 0.30 on met1 and met2 (trial on the routability-driven tree database)
     - c46ebdf
     - global route
     - -
     - -
     - -
     - 0 (13 with 0.45, 0.30, 0.05, 0.05)
     - -
     - -
     - layout_c46ebdf.rst
   * - new layout, route stage of 6da608f (trial on the same tree database)
     - c46ebdf
     - global route repair (stopped at the check)
     - +0.025 after repair; -3.977 after legalization and incremental route
     - -106.0
     - -0.019
     - 0
     - -
     - -
     - layout_c46ebdf.rst
   * - new layout, clean build with the flow of 7104d02, route stage of 8bcb844
     - c46ebdf
     - final database (ECO pass stopped)
     - +0.051 placed; +0.124 after the tree; +0.026 on the global routes after two repairs; -1.174 extracted after detailed route
     - -50.7 extracted
     - +0.050 (global routes); -0.184 (ff), -0.362 (ss) extracted
     - 0
     - 0 violations, 274 antenna nets
     - -
     - layout_c46ebdf.rst
   * - new layout, whole sign-off run on the final database before the ECO pass (flow of 8bcb844)
     - c46ebdf
     - sign-off (SIGNOFF FAIL; not recorded)
     - -1.180
     - -51.2
     - -0.122 (ff), -0.169 (ss)
     - 0
     - hvtp, nwell (decap gaps before fill), 1 npc.2; 598 diode nets open
     - 1,064,800
     - layout_c46ebdf.rst
   * - new layout, ECO pass of eco/c46ebdf_1.txt (flow of d87fea0, then f4673ec with route all)
     - c46ebdf
     - detailed route of the ECO pass (not finished)
     - -0.375 extracted and estimated after the repairs
     - -6.0
     - -0.112 (ss), -0.103 (ff), same reading
     - -
     - 24,685 after 8 iterations keeping the old wires; 25,155 after 6 iterations routing all nets from the old guides (both stopped)
     - -
     - layout_c46ebdf.rst
   * - new layout, ECO pass with a global route of the whole design before the edits (flow of a416469)
     - c46ebdf
     - ECO pass, detailed route and extraction
     - -3.511 extracted (264 changed nets detoured)
     - -103.0
     - +0.031 (ss), +0.009 (ff)
     - 17 edges
     - 0 violations, 716 antenna nets
     - -
     - layout_c46ebdf.rst
   * - new layout, ECO pass with one global route after the edits and an antenna round (flow of 6b630af)
     - c46ebdf
     - antenna round of the ECO pass (stopped, DPL-0036)
     - -0.375 extracted and estimated after the repairs
     - -6.0
     - -0.112 (ss), -0.103 (ff), same reading
     - 0
     - 0 violations, 720 antenna nets
     - -
     - layout_c46ebdf.rst
   * - new layout, ECO pass with one global route after the edits, no antenna round (flow of 7ed8eb7)
     - c46ebdf
     - ECO pass, detailed route and extraction
     - -6.601 extracted (251 nets detoured)
     - -377.6
     - +0.114 (ss), -0.001 (ff)
     - 0
     - 0 violations, 720 antenna nets
     - -
     - layout_c46ebdf.rst
   * - new layout, rebuild with the route stage's own antenna rounds (flow of 27078d0)
     - c46ebdf
     - route stage, first repair round on the global routes (stopped by the session's end)
     - +0.122 after the first setup repair (global routes; +0.081 after the tree)
     - 0.0
     - +0.035 (ff) after the tree
     - 0 before the route stage's repairs
     - -
     - -
     - layout_c46ebdf.rst
   * - new layout, route stage with two diode-only antenna iterations (flow of d7b5797)
     - c46ebdf
     - route stage, hold repair on the global routes (stopped after an hour without progress)
     - +0.182 after the first setup repair (global routes)
     - 0.0
     - +0.035 (ff) after the tree
     - 0 before the route stage's repairs
     - -
     - -
     - layout_c46ebdf.rst
   * - new layout, route stage with hold repair on placement estimates (flow of 42d4d12)
     - c46ebdf
     - route stage, legalization after the hold repair (crash in the global router, signal 11)
     - +0.182 after the first setup repair (global routes)
     - 0.0
     - hold repair ended at +0.168 on estimates (11,089 buffers)
     - 0 before the route stage's repairs
     - -
     - -
     - layout_c46ebdf.rst
   * - present layout, route stage with 0.2 ns more hold margin at the port registers (flow of ada3207)
     - c46ebdf
     - route stage check (not routed: overflow)
     - -0.028 on the incremental global routes
     - -0.028
     - +0.015 on the global routes (2,118 hold buffers)
     - 2,760
     - -
     - -
     - layout_c46ebdf.rst
   * - present layout, repaired placement routed again by the full router (flow of d9966c2)
     - c46ebdf
     - route stage check (not routed: overflow)
     - -0.381 on the full global route
     - -15.255
     - -0.001 on the full global route
     - 2,842
     - -
     - 1,071,249 (standard cells, 5_0_repair.odb)
     - layout_c46ebdf.rst
   * - present layout, route stage repairs with 0.05 ns of hold margin everywhere (settings of 7e5f68a, run as a copy)
     - c46ebdf
     - route stage repairs (the check's overflow figure not printed; full reroute of d9966c2: 11 overflow)
     - +0.267 on the repair's global routes (-8.684 on the full reroute)
     - 0.0 on the repair's global routes
     - -0.028 (ff) on the repair's global routes (128 hold buffers)
     - none reported by the repairs' incremental routes
     - -
     - -
     - layout_c46ebdf.rst
   * - present layout, clean rebuild of 8423275 (flow of 7e5f68a), stopped at the second antenna round
     - c46ebdf
     - detailed route (route stage check passed; first detailed route clean, 350 antenna nets; 92 after the first round)
     - +0.267 on the global routes; -0.970 extracted after the first detailed route
     - 0.0; -44.056 extracted
     - -0.019 on the global routes; +0.005 (ff) extracted
     - 0
     - 0 (detailed router)
     - 1,060,645 (standard cells, 5_2_droute.odb)
     - layout_c46ebdf.rst
