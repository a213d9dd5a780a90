========================
Napoli-WDE Design Review
========================

The plan was reviewed against the requirements before design work began, and a second review covered the interface and
the issue loop. Both worked concrete cases through the plan and recomputed its budgets. Each fault found is listed below with its failing
case, its severity, the fix now in the Napoli-WDE Specification and Napoli-WDE Ports and Registers, and the test or run
that covers it. R1 to R11 come from the first review and S1 to S5 from the second. M1 and M2 are faults of the first
cut of the update path that the issue loop model found (Napoli-WDE Protocol Models, Findings). D1 and D2 were found
by reading the RTL against the specification after the bench first passed, and D3 to D8 by checking the laid-out
design against the requirements and Napoli-WDE Ports and Registers.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Utilization was counted without the macros. The core came out at 3.06 mm2 with 72% macros, and the logic beside
       the host ports needed about 114% of its pocket before scan and buffers.
     - serious
     - Utilization counts macros and cells, as the floorplan command does, which gives about 5.63 mm2. Each unit gets a
       region at no more than about 60% local density.
     - region table in the specification, make check-floorplan in CI, make groute with no overflow (run 3 of the
       placement record: overflow 0 at 34% of the met1 to met4 resources)
   * - R2
     - R2Ts and updates used one FIFO. With every slot open and every window used up, the next R2T blocked the
       updates that would free a slot, and the engine stopped.
     - serious
     - Separate R2T and update interfaces and FIFOs. A waiting R2T holds back rx_r2t_ready only.
     - make model, messages model and its BUG 4 variant (shared FIFO). test=windows with 28 R2Ts on four connections,
       test=order, in which an update that reopens a connection passes the R2Ts that wait for a slot.
   * - R3
     - A PDU could start only when the window covered all of it. With an MRDSL above the window the slot never
       qualified, and the R2T was never answered.
     - serious
     - The PDU length is fixed at its start from the window left, and a slot waits only below the 512-byte floor.
     - test=windows at one byte below a full PDU, a full PDU, below the floor and an MRDSL above the window. make model,
       messages model, in which every R2T must complete.
   * - R4
     - A core reset alone left the host sending beats against stale credits into a new PDU, and rx ready stayed high
       while its FIFO was cleared, so an R2T was lost.
     - serious
     - The host read channel shares rst_core_n and drops its credits. Beats without a credit are dropped. Both rx
       ready outputs stay low until both domains are out of reset.
     - test=resets, each reset alone in mid-traffic, at the minimum length, with an access in the first cycle after it
   * - R5
     - Six register stages met six cycles only for aligned data. With the header digest on, every beat was merged and
       took seven cycles.
     - serious
     - Five register stages for an unmerged beat, six for merged bytes.
     - test=align for every address modulo 8, FIGURE data_latency_cycles from the latency probe of test=workload
   * - R6
     - An update for a connection without a slot, or with its entry being loaded or written back, had nowhere to go
       and was dropped, leaving a zero window.
     - serious
     - Every update is a job of the context bus sequencer, ahead of other users. It goes to the window table when its
       connection has a slot and to the connection store otherwise, and it cannot meet a load or write-back halfway.
     - make model, issue_loop model and its BUG 1, 3 and 5 variants. test=updates with an update in each cycle around
       a burst open and a slot close.
   * - R7
     - No message or store carried ExpStatSN, which the Data-Out header needs.
     - moderate
     - The update message carries ExpStatSN, the connection word keeps it, and every field has a place in the task
       and connection words.
     - test=headers, test=updates for ExpStatSN read back from open slots and after their write-back
   * - R8
     - The port 1 pins of the macros faced the die edge with no room to route their ties.
     - moderate
     - Port 1 is tied by cells, and every macro face with pins keeps 10 um of clearance.
     - make check-floorplan in CI, sign-off LVS of the full layout
   * - R9
     - A list fetch between the payload reads of one PDU stalled its data by up to 48 beats, so an 8 KB PDU took about
       1,073 cycles.
     - moderate
     - List fetches fall only between PDUs, and a header waits while list beats are ahead of its data.
     - FIGURE pdu8k_cycles from test=workload, test=listrefetch with refetching lists, which prints its longest 8 KB
       PDU
   * - R10
     - A failed host read had no signal, and its beats would have left as payload with a good digest.
     - moderate
     - rdat_error marks the failed beats. The PDU leaves with zeros and an inverted data digest, and the task fails.
     - test=errors with an error beat in mid-PDU and a second burst of the task waiting
   * - R11
     - The kit gives the macros a typical view only, so the walker's half cycle and the context bus at the slow corner
       rest on an estimate.
     - moderate
     - SRAM figures are marked as estimates, and the walker captures the list entry with no logic in the half cycle.
     - make check-sram: every read path at the slow and fast corners with the planned 3 ns of access on the
       extracted layout, figures in the run record (see D8)
   * - S1
     - An 8 KB PDU over short scatter entries needed more entries than the 32 in its slot's list region (16 slots).
       List fetches are barred inside a PDU, so the PDU waited for entries that could not come and the slot hung.
     - serious
     - The PDU length is also limited by the bytes that the prefetched entries cover.
     - test=listrefetch with 128-byte entries, make model, messages model and its BUG 3 variant
   * - S2
     - Updates carried the absolute window. An update computed before the receive engine saw the latest PDUs
       overwrote their charges, and the engine sent past the peer's window.
     - serious
     - Updates carry the advance of the window's right edge, which the engine adds.
     - test=updates, test=windows, make model, messages model and its BUG 1 variant, issue_loop model and its BUG 1
       variant
   * - S3
     - Round-robin between two slots of one task interleaved their PDUs, so data of a later R2T left before an earlier
       burst had finished.
     - serious
     - A slot qualifies only when its task has no older open slot, and an unsolicited slot only when its connection
       has no older open unsolicited slot.
     - test=order, make model, messages model and its BUG 2 and BUG 5 variants
   * - S4
     - A reset in one domain cleared the other domain's FIFO pointer asynchronously. Released near the other clock's
       edge, it could leave that pointer partly cleared, with ghost or lost entries.
     - serious
     - Each side clears only its own pointer, on its own clock, after seeing the peer's reset. The pointers cross
       through three flip-flops and the reset flag through two, so the flag is never later.
     - test=resets in each cycle of a transfer between the clocks, the sign-off crossing check
   * - S5
     - With one-byte scatter entries each read returns one beat holding one byte. The realigner waited to fill a whole
       output beat, so early bytes waited up to eight beats, far past six cycles.
     - serious
     - Leftover bytes wait at most one cycle, and the beat then leaves partly filled.
     - test=align with one- and two-byte entries, FIGURE data_latency_cycles from test=workload
   * - M1
     - One connection has two slots, a window of 4 units in the table and an increment of 1 in the update stage. Slot 0
       is charged 2, so the update is held. Slot 1 still covers its charge of 2 and is picked in the next cycle, in
       which the held update must be applied, so the update is held again and waits as long as charges keep coming.
     - serious
     - The slots of a connection stay out of the pick while its update is summed and applied, so a held update never
       meets a second charge.
     - make model, issue_loop model and its BUG 6 variant. test=updates with an update every clk_rx cycle against the
       charges of two tasks on one connection.
   * - M2
     - Connection 0 has no slot and a stored window of 0. Its update enters the update stage, routed to the store, in
       the cycle in which an R2T of connection 0 is granted the idle context bus. The open loads the window of 0, the
       increment goes to the store, which is stale while the slot is open, and the write-back loses it.
     - serious
     - An update bound for the store goes from the FIFO head straight to the bus, and no burst open is granted in that
       cycle. The sequencer runs one job at a time, so an open cannot start beside an update.
     - make model, issue_loop model. test=updates with an update and an R2T of a connection without a slot swept from 10
       clk_rx cycles before each other to 10 after.
   * - D1
     - Four unsolicited bursts wait for slots on a connection whose window is closed. A fifth TASK with unsolicited
       data was held at the head of the descriptor port until one of them left, so the WINDOW_ADD behind it, which
       would open the window, was never taken and the engine stopped.
     - serious
     - The TASK is refused with TASK_BUSY, as the specification states, and the packets behind it are taken.
     - test=order, case unsolicited_queue_full (seen failing on the earlier RTL: no status within 3,000 cycles)
   * - D2
     - Three slots become ready to close while the status queue is full. The close was picked by the lowest slot
       index, so a burst that ended later could report BURST_DONE before one that ended earlier.
     - moderate
     - The slot table records, for each pair of slots, which became ready first, and closes are taken in that order.
     - test=order, case closes_meet (seen failing on the earlier RTL: BURST_DONE out of the order of last beats)
   * - D3
     - A failed payload read drops the task's PDUs whose reads were already requested, but their window charge, taken
       at the pick, was never returned. Every failed read shrank the connection's window for good, until it stopped.
     - serious
     - Each dropped PDU's charge goes back to its connection's window through the window table's update stage.
     - test=errors, eight rounds of failed reads on three connections, window 20,000 after each (seen failing on the
       earlier RTL: 16,108 after the first round)
   * - D4
     - An 8 KB PDU with both digests from a scatter entry that does not start on an 8-byte boundary took 1,032
       cycles, from an idle cycle after the header or a beat of its own for the data digest.
     - moderate
     - The packer takes the first data bytes beside the header digest and sends the data digest with the last data
       beat when they fit.
     - test=workload, one 8 KB PDU from one entry at each address modulo 8 and one from two entries (seen failing on
       the earlier RTL: 1,032 beats, and 1,034 cycles for two entries)
   * - D5
     - rx_r2t_ready and rx_win_ready stayed high for up to three clk_rx edges after rst_core_n asserted, and the
       transfers taken there were discarded.
     - moderate
     - Either reset clears both ready flops at once.
     - test=resets, core resets at each quarter of the clk_rx period with valid held on both ports
   * - D6
     - The hand-off kept only the nominal extraction and the functional constraints, where the integration notes
       give the slow and fast extractions and both modes.
     - moderate
     - make handoff writes the SPEF of each corner and one SDC for each mode.
     - make handoff on the signed-off database
   * - D7
     - The SRAM address and mask pins were held only to the design's 1.5 ns transition limit, far beyond the 0.04 ns
       range that the macros' views are characterized for.
     - moderate
     - A clkinv_16 beside each pin drives it, fed by an inv_16 and a buf_8 beside it, and the flow and sign-off
       hold these pins to the views' 0.04 ns.
     - make check-sram: transition at every address and mask pin at both corners on the extracted layout
   * - D8
     - The SRAM read paths were timed with the typical view's 0.34 to 0.48 ns of access, not the planned 3 ns. With
       3 ns the context macros' read data missed its capture registers in the logic region by up to 1.4 ns after
       placement.
     - serious
     - The flow times the read paths with 3 ns of access, and each read data capture register is placed in front of
       its macro's pin, so that only its output crosses the die, with a whole cycle.
     - make check-sram (read paths) and the flow's timing at every stage
