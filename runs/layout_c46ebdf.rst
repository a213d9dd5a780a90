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
