=============================
Napoli-WDE Integration Notes
=============================

Napoli-WDE is hardened as one flat block, napoli_wde, with ten SRAM macros inside. It sits between the host interface
on its west edge, the receive engine on its north edge and TCP transmit on its east edge. These notes give what the
chip must supply and what its neighbours must do. The ports and their behaviour are specified in Napoli-WDE Ports and
Registers, and the design in the Napoli-WDE Specification.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - pin
     - supply
   * - clk_core
     - 78.125 MHz, the clock of the host interface and of TCP transmit
   * - clk_rx
     - 62.5 MHz, the receive engine's clock, with no phase relation to clk_core
   * - rst_core_n
     - active low, asserted asynchronously, also the reset of the host side of the read channel
   * - rst_rx_n
     - active low, asserted asynchronously, from the receive engine's reset
   * - test_mode, scan_en
     - 0 in functional operation, 1 in scan shift
   * - scan_in, scan_out
     - eight scan chains, tied off or left open in functional operation

In scan shift both clock pins are driven at 25 MHz. Each reset must be held for the minimum length given in Napoli-WDE
Ports and Registers, Resets, with both clocks running. The resets may come in any order. The block synchronizes their
release itself, so the chip needs no reset synchronizer in front of them.

Host side
=========

The host side of the read channel shares rst_core_n. On that reset the host must drop every outstanding read and every
credit it holds, and it must send no read data beat until the block has granted it a new credit. This keeps a read
issued before the reset from landing in a PDU built after it. The block drops any beat that arrives without a credit,
but a host that keeps its credits across the reset can still put stale data into the first beats after it.

The host completes reads in request order and returns exactly the beats that each read asks for, also when the read
fails. It returns one beat per credit and does not need a ready. Descriptor packets are answered one for one on the
status port, and the host should keep sts_ready high so that descriptors, R2T checks and window updates never wait
for status space.

Receive engine
==============

The receive engine sends each R2T of an iSCSI connection that this adapter writes on, and a window update whenever the
right edge of a connection's TCP send window advances. Each update carries the increment of the right edge since the
previous update for that connection, and the connection's current ExpStatSN, which goes into every Data-Out header. The
increment counts only the window that this engine may use. When other PDUs (commands, NOP-Out and the like) are sent on
the same connection, the receive engine or the host must take their bytes out of the increments, because the engine
charges its own PDUs only.

After rst_rx_n the updates and R2Ts that had not yet reached the core are lost. Windows can then only be smaller than
the peer allows. The host restores them with WINDOW_ADD, and it must resolve any R2T that was lost, for example by
aborting the task.

TCP transmit
============

TCP transmit takes one beat per cycle while it holds pdu_ready high. It must accept partial beats anywhere in a PDU,
not only at its end, because the block sends a beat partly filled rather than hold payload bytes for more than one
cycle. pdu_conn gives the connection of each PDU, and pdu_last its end. A PDU that is cut by rst_core_n has no pdu_last,
and TCP transmit must discard it.

Port budgets
============

Every signal of an interface carries that interface's budget, in both directions, counted from the mean clock arrival at
the block's port registers. In functional mode the minimum input and output delay is 0 ns. The ports are timed as
driven by sky130_fd_sc_hd__buf_4 and loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 38 22 20 20

   * - interface
     - signals
     - clock
     - budget
   * - descriptors and status
     - desc_*, sts_*
     - clk_core, 12.8 ns
     - 4.5 ns
   * - read requests, read data and credits
     - rdreq_*, rdat_*
     - clk_core, 12.8 ns
     - 5.8 ns
   * - R2Ts and window updates
     - rx_r2t_*, rx_win_*
     - clk_rx, 16.0 ns
     - 8.0 ns
   * - PDU stream
     - pdu_*
     - clk_core, 12.8 ns
     - 6.4 ns
   * - test
     - scan_in, scan_out
     - shift, 40 ns
     - 10 ns

The budget is the part of the period that the chip spends outside the block. The rest belongs to the block, from its
port register to the pin or back. test_mode and scan_en are static in each mode (0 in func, 1 in shift) and are timed
by case analysis, not by a budget.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - side
     - pins
   * - west
     - rdat_* and rdreq_* in the northern half, clk_core and rst_core_n in the middle, desc_* and sts_* in the southern
       half
   * - north
     - rx_r2t_*, rx_win_*, clk_rx and rst_rx_n, within about 800 um of the west corner
   * - east
     - pdu_*, within the height of the routing channel between the list macros and the context macros
   * - south
     - test_mode, scan_en, scan_in and scan_out, near the west corner

The macros fill most of the east side, so only the PDU stream leaves there. The pin positions are in the LEF.

Power
=====

The block has one supply pair, VPWR and VGND, which also feeds the macros' vccd1 and vssd1. The supply is brought in on
horizontal met5 straps that span the die from the west edge to the east edge. The chip must join these straps at both
edges, because the block's IR-drop figure assumes both as sources. Signals stay on li1 to met4, and met5 carries power
only, so the chip may route its own met5 over the block only where it joins the straps.

Hand-off views
==============

make handoff builds the views into build/handoff/ from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - content
   * - GDS
     - the full layout, with the macros' layout merged in
   * - LEF
     - the abstract, with pins, obstructions up to met4 and the met5 power straps
   * - Liberty
     - the block's timing model at the slow corner (ss, 1.60 V, 100 C) and at the fast corner used for hold
   * - netlist
     - the final Verilog netlist, with scan chains and the macros as instances
   * - SPEF
     - parasitics of the final layout at the slow, nominal and fast extraction corners, one file each
   * - SDC
     - the constraints of both modes, func and shift, one file each, with the port budgets resolved against the
       slow corner's clock arrival and without the port driving cell

The kit gives the SRAM macros a typical view only, so every path through a macro in these views rests on an estimate.
The README gives the sign-off state of the views.
