SRAM read paths and pin drive
=============================

The SRAMs have a typical view only, which gives 0.34 to 0.48 ns from the falling clock edge to read data. The
Specification plans the read paths with 3 ns of access, and the macros' address and mask inputs are characterized only
up to 0.04 ns of transition. Both were checked on the frozen netlist (RTL df32996) with the flow of commit 4a41f62, on
the placement of that run (global placement of the earlier flow, with 30 um between macros), at ss with estimated wires
and ideal clocks. These SRAM figures are estimates.

Read paths with 3 ns of access
------------------------------

The flow now assigns 3 ns to every clock-to-dout arc of the macros for setup at both corners (read_constraints in the
flow setup; the SDC that sign-off reads keeps the typical view). With the capture registers where placement had put
them, the context macros' read data missed its hold words by up to 1.37 ns. The read data crossed from the macros to
the logic region west of them in half a cycle, through ten wire buffers::

    u_intake.u_conn_store_1.u_macro/dout0[31] (sky130_sram_1kbyte_1rw1r_32x256_8)   3.300    9.700
    wire20840/X (sky130_fd_sc_hd__buf_4) ... place18199/X (sky130_fd_sc_hd__buf_6)            12.540
    _102031_/X (sky130_fd_sc_hd__mux2_1)                                               0.714   13.283
    u_intake.hold[223]$_DFFE_PP_/D  required 11.916                                           -1.367 (VIOLATED)

The 3 ns are derated by the macros' own 10%, so the read data leaves 3.3 ns after the falling edge. Each macro's read
data is captured in a hold word or list entry register of its own, with at most six gates in front of it, so
flow/sram_capture.tcl moves those registers and gates in front of their pins before legalization (783 cells for the
320 read data pins). Only the registers' outputs then cross the die, with a whole cycle.

.. list-table::
   :header-rows: 1

   * - read path setup slack at ss, placed
     - capture registers where placed
     - capture registers in front of the pins
   * - C0, C1
     - -0.892, -1.367 ns
     - +1.340, +1.111 ns
   * - T0 to T4
     - -0.223 to -1.162 ns
     - +1.261 to +1.793 ns
   * - L0 to L2
     - +1.432, +1.697, -0.273 ns
     - +2.249 to +2.255 ns
   * - worst setup of the whole design (TNS)
     - -1.367 ns (-73.3 ns)
     - +0.465 ns (0)

The first try of the move left -2.19 ns on the hold words' outputs: the parasitics were estimated before the cells
moved, so repair_design did not see the new long nets. place.tcl now estimates them again after the move.

Address and mask pins
---------------------

flow/sram_pins.tcl drives each of the 123 addr0 and wmask0 pins from a buf_8 placed just outside the macro's halo in
line with the pin, and makes the net to the pin dont_touch. The first version also made the buffer dont_touch, and
repair_design stopped (RSZ-3006) because it could not buffer the buffer's input net. Most address pins lie on a
macro's west face, and with 30 um between the macros no row lies there, so those buffers were legalized up to
219 um from their pins, and make check-sram failed on that placement::

    FAIL u_intake.u_conn_store_0.u_macro/addr0[7]: its buffer u_intake_u_conn_store_0_u_macro_addr0_7_buffer19541 is 198.5 um away (at most 25)
    check sram: ss, address and mask pins: worst 0.182 ns at u_walker.u_list_store_2.u_macro/addr0[8], 123 of 123 above the view's 0.04 ns
    check sram: ff, address and mask pins: worst 0.090 ns at u_walker.u_list_store_2.u_macro/addr0[8], 72 of 123 above the view's 0.04 ns
    check sram: FAIL, 221 items

The floorplan now leaves 40 um between the macros of a tier, so that 20 um of rows lie between their halos.

New layout
----------

On the placement of the new layout (RTL c46ebdf, flow of 2f6916d) every pin buffer lay within 20.9 um of its pin, and
the read paths met setup by +1.11 to +2.26 ns at ss. The pins read 0.064 to 0.085 ns at ss, over the flow's limit of
0.06 ns then, because the far drivers left the buffers' inputs at up to 0.84 ns. A buf_4 beside each buffer, on a
short dont_touch net of its own (flow of 7399440), was tried on the same global placement::

    sram pins: buffers fixed, the farthest 20.9 um from its load
    check sram: ss, address and mask pins: worst 0.069 ns at u_intake.u_conn_store_1.u_macro/wmask0[3], 123 of 123 above the view's 0.04 ns
    check sram: ff, address and mask pins: worst 0.031 ns at u_intake.u_conn_store_1.u_macro/wmask0[3], 0 of 123 above the view's 0.04 ns
    check sram: PASS

.. list-table::
   :header-rows: 1

   * - worst address or mask pin, placed, estimated wires
     - ss
     - ff
   * - one buf_8 beside the pin
     - 0.085 ns
     - 0.052 ns
   * - buf_8 driven by a buf_4 beside it
     - 0.069 ns
     - 0.031 ns

The flow and make check-sram then held these pins to 0.075 ns, and a sign-off waiver covered what lay above the
views' 0.04 ns at ss. With SRAM_PIN_LIMIT_NS=0.01 the check failed on all 246 pin and corner items.

After the route stage of the clean build
----------------------------------------

`make check-sram SRAM_DB=build/flow/5_1_grt.odb` on the new layout's database after the route stage (flow of 7104d02,
route stage of 8bcb844), with placement estimates, since the stage writes no extraction::

    check sram: ss, address and mask pins: worst 0.069 ns at u_intake.u_task_store_1.u_macro/wmask0[0], 123 of 123 above the view's 0.04 ns
    check sram: ff, address and mask pins: worst 0.031 ns at u_intake.u_task_store_1.u_macro/wmask0[0], 0 of 123 above the view's 0.04 ns
    check sram: ss, read path from u_intake.u_task_store_2.u_macro: setup slack 1.283 ns at u_intake.hold[95]$_DFFE_PP_/D
    check sram: ss, read path from u_walker.u_list_store_1.u_macro: setup slack 2.251 ns at u_walker.raw_entry[32]$_DFF_P_/D
    check sram: PASS

The read paths have +1.283 to +2.251 ns at ss and +2.303 to +2.582 ns at ff with the planned 3 ns of access. These
are still estimates: extracted figures need the routed database.

On the extraction of the routed final database
----------------------------------------------

scripts/check_sram.tcl run by hand on the new layout's final database (CHECK_DB=build/flow/6_final.odb, with its
6_final_ss.spef and 6_final_ff.spef beside it; flow of 7104d02, route stage of 8bcb844), before the ECO pass. That
extraction lacks the wires of 598 nets whose antenna diodes the antenna stage placed for the ECO pass to route; no SRAM
address, mask or read data net is among the paths below::

    check sram: build/flow/6_final.odb, extraction (6_final_ss.spef, _ff.spef), pin limit 0.075 ns, access 3.0 ns
    check sram: ss, address and mask pins: worst 0.071 ns at u_intake.u_task_store_1.u_macro/addr0[0], 123 of 123 above the view's 0.04 ns
    check sram: ff, address and mask pins: worst 0.031 ns at u_intake.u_task_store_1.u_macro/addr0[0], 0 of 123 above the view's 0.04 ns
    check sram: ss, read path from u_intake.u_task_store_2.u_macro: setup slack 2.444 ns at u_intake.hold[95]$_DFFE_PP_/D
    check sram: ss, read path from u_walker.u_list_store_2.u_macro: setup slack 3.315 ns at u_walker.raw_entry[64]$_DFF_P_/D
    check sram: ff, read path from u_intake.u_task_store_2.u_macro: setup slack 2.624 ns at u_intake.hold[95]$_DFFE_PP_/D
    check sram: ff, read path from u_walker.u_list_store_2.u_macro: setup slack 2.842 ns at u_walker.raw_entry[64]$_DFF_P_/D
    check sram: PASS

.. list-table::
   :header-rows: 1

   * - extracted, final database before the ECO pass
     - ss
     - ff
   * - worst address or mask pin slew
     - 0.071 ns (123 of 123 pins above 0.04 ns)
     - 0.031 ns (none above 0.04 ns)
   * - SRAM read paths, 3 ns access, setup slack
     - +2.444 to +3.315 ns
     - +2.624 to +2.842 ns

The pins stayed within that flow's 0.075 ns and over the views' characterized 0.04 ns at ss on all 123 pins. The read
paths met setup with the planned access at both corners, with more slack than the placement estimates gave (+1.283
ns at ss). This database failed sign-off, and its ECO pass never gave a database fit for it.

Pins held to the views' 0.04 ns (flow of 15b6ff2 and later)
-----------------------------------------------------------

The views measure transition from 10% to 90% and the cells' views from 20% to 80%, so the timer takes a cell's
output transition 4/3 times into a macro pin: 0.071 ns at a pin is 0.053 ns at the output that drives it. In the kit's ss
Liberty, into 9.3 fF from a sharp input, an inv_16 gives 0.0338 ns on its rising edge (0.045 ns at the pin), a
buf_16 0.045 ns and a clkinv_16 0.0276 ns (0.0368 ns at the pin). Each pin now has a clkinv_16 beside it, fed by an
inv_16 and a buf_8, the views keep the kit's 0.04 ns, make check-sram holds the pins to it, and signoff/napoli_wde.toml
no longer lists addr0 and wmask0 under [[timing.macro_pin]]. On the rebuild with the flow of 27078d0, placed database,
placement estimates (`make check-sram SRAM_DB=build/flow/3_place.odb`)::

    check sram: build/flow/3_place.odb, placement estimates, pin limit 0.04 ns, access 3.0 ns
    check sram: ss, address and mask pins: worst 0.039 ns at u_intake.u_task_store_1.u_macro/addr0[3], 0 of 123 above the view's 0.04 ns
    check sram: ff, address and mask pins: worst 0.021 ns at u_intake.u_task_store_1.u_macro/addr0[3], 0 of 123 above the view's 0.04 ns
    check sram: ss, read path from u_intake.u_conn_store_0.u_macro: setup slack 1.104 ns at u_intake.hold[170]$_DFFE_PP_/D
    check sram: ff, read path from u_intake.u_conn_store_0.u_macro: setup slack 2.268 ns at u_intake.hold[170]$_DFFE_PP_/D
    check sram: PASS

The margin at ss is 1 ps on these estimates; the extraction of this layout has not been read. With
SRAM_PIN_LIMIT_NS=0.01 the same check fails (exit 2, "check sram: FAIL, 246 items").
