========================
Napoli-WDE Specification
========================

The block and its job
=====================

Napoli-WDE is the iSCSI Data-Out write engine of a four-port 1 GbE storage offload adapter. For each R2T, and for the
unsolicited data of a task, it opens a burst slot, walks the task's host scatter list, reads the payload from host
memory and sends Data-Out PDUs (RFC 7143, section 11.7) to TCP transmit, charging every PDU to its connection's TCP send
window. The output carries one 64-bit beat per cycle at 78.125 MHz. An 8 KB PDU with both digests is 48 + 4 + 8,192 + 4
= 8,248 bytes, or 1,031 beats. The engine sends 8,192 x 8 bits every 1,031 x 12.8 ns, which is 5.0 Gb/s of payload
against the 4 Gb/s of the four ports. Burst slots bound the number of bursts in flight, not this rate.

Everything that can be seen at the ports (packet and message layouts, statuses, the PDU format, the outcome wherever
requests meet, and the resets as seen from outside) is given in Napoli-WDE Ports and Registers. This document describes
the design behind them. Napoli-WDE Integration Notes gives what the chip must supply.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - period
     - domain
   * - clk_core
     - 12.8 ns
     - everything except the write side of the two crossing FIFOs
   * - clk_rx
     - 16.0 ns
     - write side of the R2T and window update FIFOs, with rx_r2t_ready and rx_win_ready

The clocks are asynchronous to each other. The block is hardened as one flat level, napoli_wde.

Each domain has its own active-low reset. In each domain the reset goes through a wde_reset_sync of two flip-flops,
which asserts at once and releases on the domain's own clock. Every flip-flop with a reset takes it from its own
domain's synchronizer. The two ready flip-flops of clk_rx also take rst_core_n straight from its pin. SRAM contents and
the data words of queues and FIFOs have no reset, because their valid bits, pointers and the task and connection flag
registers say what is live. Each domain also passes its synchronized reset to the other through a two-flop wde_sync
whose reset value means that the peer is in reset.

A core reset alone clears the whole clk_core domain at once: every task, connection flag, slot, queue, credit and the
read side of both FIFOs. It also clears rx_r2t_ready and rx_win_ready at once, so that no R2T or update is taken while
the core is in reset. The clk_rx side sees the core reset through its synchronizer and clears its write pointers on its
own clock, and the readies stay low until the synchronizer shows the core out of reset. A receive reset alone clears the
write side of the FIFOs and both ready outputs at once. The core sees it through its synchronizer, stops reading both
FIFOs and clears its read pointers on its own clock. Open tasks, bursts and PDUs in flight are not touched. What the
host and the receive engine see is given in Napoli-WDE Ports and Registers, Resets.

The minimum length of a reset is set by the pointer clear that it must trigger in the other domain. For a receive reset,
the core needs up to three clk_core cycles to see the reset through its two-flop synchronizer (one cycle for the first
edge and two flip-flops), one more to clear its read pointer, and the cleared pointer then needs up to four clk_rx
cycles through the three-flop pointer synchronizer before the receive side may leave reset. That is 3 x 12.8 + 12.8 +
4 x 16.0 = 115.2 ns. The core reset gives the mirror image, 3 x 16.0 + 16.0 + 4 x 12.8 = 115.2 ns. The clk_core pipeline
and the reset synchronizers themselves clear at once on assertion. The pointer handshake is the longest term, and we
round it up to 128 ns, which is ten clk_core cycles and eight clk_rx cycles. Both clocks must be running for the whole
length.

Two timing modes are signed off. In func both clocks run at speed with test_mode and scan_en at 0. In shift test_mode
and scan_en are 1 and both clocks run at 40 ns. Capture uses the functional paths at the shift period and needs no mode
of its own. With test_mode at 1 every clock gate is open and every reset synchronizer passes its input straight through,
so the tester controls the asynchronous resets directly.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - unit
   * - napoli_wde
     - top level wiring
   * - wde_intake
     - descriptor port, configuration packets, task and connection lookup, R2T checks, the queue of waiting
       unsolicited bursts, the context bus sequencer (window updates, burst open and close, packets) and the status
       queue
   * - wde_rx_cdc
     - the R2T and window update FIFOs, eight entries each, with Gray pointers
   * - wde_slots
     - the burst slot table, BURST_SLOTS entries, with open order, next PDU length and charge, and close requests of
       each slot
   * - wde_arbiter
     - the issue arbiter, the window table and its update stage, and PDU setup
   * - wde_walker
     - list walker, list fetches into the list store, payload read issue and the read request port
   * - wde_header
     - PDU command queue, BHS and header digest
   * - wde_realign
     - read data buffer and credits, read tracking queue, byte realigner, pad, data digest, PDU assembly
   * - wde_egress
     - crossing stage along channel N, east skid buffer and PDU port registers
   * - wde_crc32c
     - CRC32C of one beat with a byte count, used by the header and the realigner
   * - wde_sram_256x32, wde_sram_512x32
     - SRAM wrappers
   * - wde_clock_gate, wde_sync, wde_reset_sync
     - cell wrappers for sdlclkp, two-flop synchronizers and reset synchronizers

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - store
     - macros
     - word
     - access
   * - task contexts
     - T0 to T4, sky130_sram_1kbyte_1rw1r_32x256_8
     - 160 bits x 256
     - context bus
   * - connection contexts
     - C0 and C1, same macro
     - 64 bits x 256
     - context bus
   * - list entries
     - L0 to L2, sky130_sram_2kbyte_1rw1r_32x512_8
     - 96 bits x 512
     - walker, all three in parallel

Only port 0 of each macro is used. Port 1 is held off by tie cells (csb1 high, clk1 and addr1 low), and dout1 is left
open. The task word is split over the macros as T0 for bits 31:0 up to T4 for bits 159:128, and the connection word as
C0 for bits 31:0 and C1 for bits 63:32.

.. list-table:: Task context word
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - macro
     - field
   * - 31:0
     - T0
     - ITT
   * - 63:32
     - T1
     - EDTL
   * - 127:64
     - T2, T3
     - scatter list host address
   * - 142:128
     - T4
     - scatter list entry count
   * - 150:143
     - T4
     - LUN
   * - 158:151
     - T4
     - connection index
   * - 159
     - T4
     - failed

.. list-table:: Connection context word
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - macro
     - field
   * - 31:0
     - C0
     - ExpStatSN
   * - 55:32
     - C1
     - window left in bytes
   * - 59:56
     - C1
     - MRDSL code
   * - 60
     - C1
     - HeaderDigest
   * - 61
     - C1
     - DataDigest
   * - 63:62
     - C1
     - adapter port

A list entry holds a buffer's host address in bits 63:0 and its length in bits 95:64, in L0 to L2 from low to high
bits. The 256 task valid bits and the 256 connection configured bits are flip-flops. A reset clears them at once, and
no SRAM sweep is needed.

The context bus
---------------

The seven task and connection macros share one 32-bit bus, and a word is read or written one macro per cycle. Each
macro latches its address on the rising edge and drives its read data after the falling edge. Each macro's read data
is captured at the next rising edge in a hold word of its own, enabled by a registered one-hot read select. The hold
registers are placed in front of their macro's data pins, so only the hold words cross channel S, with a whole cycle.

The bus is driven by a sequencer in wde_intake that runs one job at a time. A job starts only when the sequencer is
idle, the status queue has room and the update stage of the window table is empty. When several users wait, the next
job is chosen in this order.

.. list-table::
   :header-rows: 1
   :widths: 8 32 20 40

   * - order
     - job
     - bus cycles
     - access
   * - 1
     - window update from the FIFO head, or WINDOW_ADD
     - none with a slot, else 2 or 3
     - with a slot, the increment goes to the window table. Otherwise read C1, write C1, and write C0 for an update
   * - 2
     - slot close
     - 0 to 3
     - write C1 and C0 when the slot was its connection's last, write the failed bit in T4 when the burst failed
   * - 3
     - burst open of a waiting unsolicited burst, when a slot is free
     - 7
     - read T4, T0 to T3, C0 and C1
   * - 4
     - burst open of an R2T, when a slot is free
     - 7
     - as for 3
   * - 5
     - descriptor packet
     - 0 to 5
     - TASK writes T0 to T4, CONN_WRITE writes C0 and C1, CONN_READ reads them, TASK_CLOSE reads T0 and T4

After an update job, any other job that waits goes first, so a stream of updates can delay the other users but never
stop them. An update for a connection with a slot holds the sequencer for four cycles, its own two and the sum and
apply cycles of the update stage. A burst open holds it for 13 cycles, seven of them on the bus. R2Ts arrive far less
often than that, about one every 71 cycles even for 512-byte bursts at full rate, so opens take under a fifth of the
sequencer's time.

Every window update is taken straight from the head of its FIFO as a job of its own, and the job looks up its
connection when it starts. Because the sequencer runs one job at a time, no burst open can start in the cycle in which
an update is routed to the store, and no open or write-back of the connection can be halfway through when an update
arrives. An update that waits at the FIFO head holds nothing, so a write-back that it waits for always gets the bus.
The issue loop model needed these rules, as Napoli-WDE Protocol Models, Decisions, describes.

The burst open reads the task word, checks the R2T against it, and loads the connection word into the window table.
When the connection already has a window table entry, the new slot shares that entry and ignores the stored window,
which is stale while slots are open. Each slot owns its window table entry, and a closing slot is freed only at the end
of its write-back, so a burst open never finds a free slot without a free entry and never overlaps the write-back of
its connection. The write-back starts only when the update stage is empty and reads the window from the entry in the
cycle in which it writes it, so every update applied before the close is included.

Pipeline
========

Issue loop
----------

The issue loop has two parts. The arbiter picks the next PDU from the qualified slots, takes its charge from the
window and requalifies the other slots of its connection, all in one cycle. The issuer in the walker then sends the
PDU's payload reads, one per cycle while the read request queue and the read tracking queue have room. The arbiter picks
only while the issuer is idle, no list fetch waits to issue, the setup of the previous pick has finished, no slot is
being loaded and the PDU command queue has room. So the reads of one PDU are never split, a list fetch falls only
between PDUs, and a list fetch that is ready goes ahead of the next PDU, as Napoli-WDE Protocol Models, Decisions,
asks.

The PDU's length is formed in the cycle after the pick, and its command enters the PDU command queue two cycles after
that, so picks are at least four cycles apart. The issuer loads the slot's list position in the cycle after the pick.
It releases the first read once the length is known and either the current entry holds the rest of the PDU or the next
entry has been read ahead from the list store. The first read therefore enters the read request register three cycles
after the pick, or four when it waits for the read-ahead, and the later reads follow one per cycle. The request port
idles for those cycles between PDUs, but every PDU is at least seven beats long on the east port, so this costs no
throughput.

Each slot keeps its next PDU ready: the data length L, the charge, and whether it qualifies. A slot qualifies when it
has bytes left, its usable window A is at least min(512, R), its prefetched list covers at least one byte, and it is the
oldest open slot of its task (for an R2T) or the oldest open unsolicited slot of its connection (for unsolicited data).
Slots record their open order for this. The formulas for L, A and the charge are in Napoli-WDE Ports and Registers,
PDU length and the window. One length unit serves every slot and recomputes a slot's length and charges over five
cycles after each event that changes them (the open, a PDU's start and end, a new list position), and the terms of
eligibility that do not depend on the window are registered. A slot can therefore be picked again nine cycles after the
last read of its previous PDU.

A new PDU is picked round-robin among qualified slots. Its charge is taken from the window table entry of its
connection in the same cycle, and every other slot of that connection is requalified in that cycle against the window
that is left. Such a slot stays eligible at its full charge if that window covers it, and with a window-limited charge
(the window rounded down to a multiple of 4) if the window covers only its floor. Otherwise it waits for window. For
this each slot holds, in registers, its window less its own charge, so the loop is a round-robin pick, a
BURST_SLOTS-to-1 select of the picked remainder and two 24-bit comparators per slot. The subtractions run a cycle
later, off the loop, and no adder is on it.

The window table has one entry per slot, and slots of one connection share an entry. A window update for a connection
with an entry passes the update stage in three cycles: capture and match, sum, apply. A charge taken in the capture
cycle is already in the window that the sum reads, so when an update and a charge meet, both take effect and the update
lands two cycles after the charge. The slots of the connection stay out of the pick in the sum and apply cycles. A held
update therefore never meets a second charge on its connection in the cycle in which it is applied, which Napoli-WDE
Protocol Models, Decisions, requires. The slots requalify against the new window in the cycle after the apply.

The charge of a PDU that the realigner drops after a failed read is returned through the same stage, as an increment
that keeps ExpStatSN. It waits in one register for at most three cycles, because an update from the sequencer that
meets it goes first. While it waits, the header builder offers no PDU to the realigner, so the register is always free
for the next drop. While it waits or passes the stage, the sequencer starts no job and a burst open does not load its
slot. The connection therefore still has its window table entry when the charge is applied, since the dropped PDU's
slot can only close through a sequencer job.

When the last read of a burst has been requested, the slot stops issuing. It closes once every PDU that it started has
been packed and its list fetches have all returned. The data path reports a PDU as packed when its last beat enters the
stage 3 register, with the slot index that the PDU command carries. The close is a sequencer job. If the slot was the
last open slot of its connection, the job writes the window and ExpStatSN of the entry back to the connection store,
and the entry is freed at its end. BURST_DONE is sent at the close. Closes that wait together (behind a full status
queue, for example) are taken in the order in which their slots became ready to close, which is the order of their
last PDUs. The table keeps one order bit for each pair of slots for this, 28 flip-flops at 8 slots, and a tie goes to
the lower slot index. A task's next burst waits for that close, so it
issues its first read about one host read latency after the previous burst's last read. With several tasks in flight
this costs no throughput.

The following example has one connection with both digests on, an MRDSL of 8,192 bytes and a window of 20,000 bytes.
Slot 1 holds a 16 KB R2T of task 1, whose data is one scatter entry at host address 0x10000. Slot 2 holds an 8 KB R2T of
task 2 at 0x40000. Both slots are eligible in cycle 0. A read listed in a cycle enters the read request register at
the end of that cycle and is presented on rdreq in the next, and the window is the one at the end of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 62 15 15

   * - cycle
     - event
     - window
     - slot 2
   * - 0
     - Slot 1 is picked for a PDU of 8,192 bytes and charged 8,248.
     - 11,752
     - stays eligible (8,248 fits)
   * - 3
     - Slot 1's first read asks for 4,096 bytes at 0x10000.
     - 11,752
     - eligible
   * - 4
     - Slot 1 reads 4,096 bytes at 0x11000, the last read of its PDU.
     - 11,752
     - eligible
   * - 5
     - Slot 2 is picked for 8,192 bytes and charged 8,248. Slot 1 would need 8,248 for its next full PDU, which no
       longer fits, but the window covers its floor, so it keeps a window-limited charge of 3,504.
     - 3,504
     - picked
   * - 8
     - Slot 2 reads 4,096 bytes at 0x40000.
     - 3,504
     -
   * - 9
     - Slot 2 reads 4,096 bytes at 0x41000, its burst's last read.
     - 3,504
     - issuing done
   * - 13
     - Slot 1 is eligible again and is picked for L = 3,504 - 56 = 3,448 bytes, charged 3,504. A window update of
       8,248 is captured by the update stage in the same cycle.
     - 0
     -
   * - 14
     - The update's sum is formed. Slot 1 stays out of the pick.
     - 0
     -
   * - 15
     - The update is applied. Slot 1 stays out of the pick.
     - 8,248
     -
   * - 16
     - Slot 1 reads 3,448 bytes at 0x12000 and requalifies against the new window.
     - 8,248
     -
   * - 25
     - Slot 1 is picked with A = 8,192 and R = 4,744. L is 4,744 and the charge is 4,800.
     - 3,448
     -
   * - 28
     - Slot 1 reads 648 bytes at 0x12D78, up to the 4 KB boundary.
     - 3,448
     -
   * - 29
     - Slot 1 reads 4,096 bytes at 0x13000, its burst's last read.
     - 3,448
     -

The R2Ts that find no free slot wait in their FIFO and hold back rx_r2t_ready only. Window updates have their own FIFO
and never wait behind them.

Data path
---------

A read data beat passes five registers from the west port to the east port.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - register
     - stage
     - place
   * - 1
     - rdat port register
     - west edge
   * - 2
     - read data buffer (bypassed when empty) and realigner shift
     - west logic region
   * - 3
     - header or data select, pad, digest insert
     - west logic region
   * - 4
     - crossing stage
     - channel N
   * - 5
     - skid buffer and PDU port register
     - east edge

A beat that needs no merge leaves five cycles after it arrives. When the payload stream is not aligned to the host
address, the upper bytes of a beat wait one cycle for the next beat to fill their output beat, which makes six. The
count is taken at the last byte of each input beat. The digests run beside the stream and add no stage. With the header
digest on, the data starts in lane 4 of the seventh beat, so even data from an aligned host address is merged.

The realigner holds leftover bytes for at most one cycle. If the next input beat has not arrived, or does not fill the
output beat, the beat leaves partly filled. With scatter entries of 3 bytes, for example, each read returns one beat
with 3 bytes, and the output carries 6 bytes every second cycle, which keeps pace with the input. Such a partial beat
therefore never costs throughput, and no byte waits past the sixth cycle. Where one read ends inside a beat and the
next read starts inside one, the join can leave a partial beat even when read data arrives every cycle, which costs one
output beat (see Napoli-WDE Ports and Registers, Beats).

The header builder takes each PDU's command from the PDU command queue, which the arbiter fills three cycles after the
pick. The command holds the slot index, connection, ITT, TTT, LUN, ExpStatSN, DataSN, buffer offset, L, F and the digest
settings. The BHS and its digest take seven cycles to build, one beat per cycle into a register and then through the
CRC. They are built while the previous PDU leaves and the PDU's first read is on its way, and data that arrives sooner
waits in the read data buffer. No PDU is shorter on the east port than a header build, so back-to-back PDUs are not
slowed. A header leaves only when no list fetch read is ahead of its PDU's data, in the read tracking queue or on its
way there. List beats between a header and its data would stall the PDU, so the east port idles before the header
instead.

The crossing stage carries no backpressure. The west end sends a beat only when it holds a credit for a free entry in
the east skid buffer, and the credits return over channel N. The realigner grants rdat_credit from the free space of the
read data buffer. Every read request also pushes its kind and beat count into the read tracking queue, and each
returning beat is routed by the head of that queue, payload to the PDU stream and list data to the walker. Payload beats
only need counting, so a payload read joins the payload entry at the tail of the queue when that entry is not the head,
up to 4,096 beats. The walker stops issuing while fewer than three entries are free, since up to three reads can be on
their way from the walker to the queue. A list beat waits in the read data buffer while the walker reads ahead from the
list store.

On a failed payload read the realigner zeros the failed bytes, inverts the data digest of that PDU, marks its slot
failed, and drops every later queued PDU of the burst while taking its read data. The charge of each dropped PDU goes
back to the window (see Issue loop). The task's younger R2T slots wait behind the failed one by the open order, so they
have sent nothing. The slot table stops them, they fetch and issue nothing, and each closes after the failed slot with
R2T_REFUSED. The close of the failed slot writes the task's failed bit. A failed list fetch, or a list that ends early,
is handled in the same way. When the list of a younger burst fails while an older burst of the task is still sending,
the older burst finishes normally.

Walker and list store
=====================

The list store is divided into one region per slot of 512 / BURST_SLOTS entries, rounded down to a power of two. With 8
slots each region holds 64 entries, and a full region is 768 bytes of list in 96 beats. With 16 slots a region holds 32
entries, and with 24 slots 16.

For each burst the walker fetches the task's list from its first entry into the slot's region, 12 bytes per entry. It
skips entries that end at or before the burst offset and entries of length 0. A slot asks for a fetch when at least
half of its region is free, or when the rest of its list fits in the free part. The fetch reads as many whole entries
as fit, as one read or, across a 4 KB boundary, as two reads that leave back to back. Slots that ask are served
round-robin, and at most four fetches are in flight. The bytes that the prefetched entries cover limit the next PDU's
length, and a PDU never needs an entry that is not yet in its region. Each cycle the walker reads one whole 96-bit
entry from L0 to L2, up to four entries ahead of the issuer, which issues at most one payload read per cycle, split at
entry ends, 4 KB boundaries and PDU ends. Short entries therefore give one read per cycle. A list that ends before the
burst is covered ends the burst with LIST_ERROR.

The list store drives its read data after the falling edge. The path from the macro to the walker's capture register
has half a cycle. The entry is captured at the next rising edge with no logic in front of it, by registers placed in
front of the macro's data pins, and the walker works from the captured entry in the following cycle. Walking every list from its first entry keeps the walker simple, at the cost
of reading a long list again for each burst. With 4 KB pages an 8 KB PDU uses two entries. A region of 64 entries then
covers 32 PDUs, and a fetch of half a region, 32 entries in 48 beats, comes every 16 PDUs or about 16,500 beats, under
0.3% of the output.

Crossing FIFOs
==============

wde_rx_cdc holds two FIFOs of eight entries, one for R2Ts (136 bits) and one for window updates (72 bits), written in
clk_rx and read in clk_core. The pointers are four-bit Gray counters, and each crosses to the other domain through three
flip-flops. The data words have no reset. Each side learns of the other side's reset through a two-flop wde_sync whose
reset value means that the peer is in reset.

A side never clears its pointer asynchronously because of the other side's reset. It sees that reset through the
synchronizer, stops its transfers, and clears its own pointer on its own clock. A reset does clear its own side's
pointer at once, and that change is not a one-bit Gray step, so the other side may briefly sample a wrong pointer. The
three-flop pointer path makes sure that the two-flop reset flag always arrives no later than any pointer change caused
by the same reset, so the wrong value is never used.

rx_r2t_ready and rx_win_ready are clk_rx register outputs, and either reset clears them at once. rst_core_n clears them
straight from its pin, because through the synchronizer the core reset reaches clk_rx two or three edges late. They rise
again on clk_rx once the synchronizer shows both domains out of reset. The release of rst_core_n reaches the two
flip-flops asynchronously. This is safe, because their next value stays 0 until the core is seen out of reset. When a
ready falls just at a clk_rx edge, the port register and the write pointer may sample that edge's transfer in a changing
state. The core is in reset by then, and the write side clears both on its own clock when it sees the reset.

Sizes
=====

BURST_SLOTS is 8. Any value from 8 to 24 is accepted, and the first trial synthesis chose the one that comes nearest
36,000 standard cells, counted without buffers and ties. Even at 8 slots the count is more than twice that figure, as
the synthesized column under Regions shows, and it stands as a miss against the planned size.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - queue
     - depth
     - reason
   * - R2T FIFO, update FIFO
     - 8 each
     - covers the pointer round trip across the clocks
   * - read data buffer
     - 16 beats
     - the credit loop and the header beats, see Main sizes and margins
   * - read tracking queue
     - 32 entries
     - one entry per list fetch read or run of payload reads, three kept free for reads on their way, see Main sizes
       and margins
   * - PDU command queue
     - 8 PDUs
     - PDUs picked but not yet sent
   * - status queue
     - 4 words
     - statuses wait only while the host holds sts_ready low
   * - waiting unsolicited bursts
     - 4
     - a TASK with unsolicited data seldom finds every slot taken
   * - east skid buffer
     - 8 beats
     - the crossing credit round trip, see Main sizes and margins

Floorplan
=========

Outline
-------

Utilization is counted as the floorplan command and the sign-off figure count it, as the area of every instance of the
synthesized netlist, standard cells and macros, over the core area. The starting utilization of 46% and the aspect ratio
of 1.5 to 1 give::

    core area = (macro area + cell area) / 0.46
    width     = sqrt(1.5 x core area),  height = width / 1.5

The ten macros cover 7 x 190,713 + 3 x 284,538 = 2,188,603 um2. With the planning figure of 400,000 um2 of cells the
core is 5.63 mm2, about 2,905 um by 1,937 um, and the macros take 39% of it. The unit estimates below add up to about
555,000 um2, because the design is rich in flip-flops, which would give 5.96 mm2 and about 2,991 um by 1,994 um. The
outline is fixed from the measured cell area at RTL freeze. The sizes below are for the planning figure.

The RTL is frozen at commit df32996 (placement run 4 of the run records). Its synthesized netlist has 707,682 um2 of standard cells, which with the
macros gives the frozen outline:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area, synthesized
     - 707,682 um2
   * - macro area
     - 2,188,603 um2
   * - core
     - 3,073.26 x 2,048.16 um (6,294,528 um2)
   * - die
     - 3,103.62 x 2,075.36 um (6,441,129 um2)
   * - starting utilization
     - 46.0%

Later RTL changes need a reason from a report, a review or a failing test.

Macros
------

The macros sit in three tiers against the east edge, 40 um apart and at least 10 um from the core edge. Every macro face
with pins keeps at least 10 um of routing clearance. Most address pins lie on a macro's west face, so the 20 um between
the clearances of two macros holds rows for the buffers that drive those pins (see SRAM pin drive).

.. list-table::
   :header-rows: 1
   :widths: 25 25 10 20 20

   * - tier
     - macros from west to east
     - orientation
     - port 0 pins face
     - width
   * - north, along the north edge
     - L0, L1, L2
     - R0
     - south, channel N
     - 2,129 um
   * - middle
     - T4, C0, C1
     - R0
     - south, channel S
     - 1,519 um
   * - south, along the south edge
     - T0, T1, T2, T3
     - MX
     - north, channel S
     - 2,039 um

The list macros are 416.5 um high and the context macros 397.5 um. Channel N, about 400 um high, lies between the north
and middle tiers and faces the list store. It carries the crossing stage to the PDU port. Channel S, about 300 um high,
lies between the middle and south tiers and faces all seven context macros, and the context bus runs along it. The logic
region is about 800 um wide beside the north tier, 1,400 um beside the middle tier and 900 um beside the south tier, and
includes the west ends of both channels.

SRAM pin drive
--------------

The kit's SRAM views are characterized for at most 0.04 ns of transition on the address and write-mask inputs, and
their setup and hold tables stop there; the flow and sign-off hold these pins to that limit at both corners. The views
measure transition from 10% to 90% and the cells' views from 20% to 80%, so a cell's output transition counts 4/3
times at a macro pin, and the pin's driver must give at most 0.030 ns into the pin and its short wire. Each addr0 and
wmask0 pin is therefore driven by its own clkinv_16, placed just outside the macro's 10 um clearance in line with the
pin and fixed there, fed by an inv_16 beside it, which keeps the pin's polarity, fed in turn by a buf_8, whose output
transition hardly depends on its input, so that a far driver's slow edge does not reach the pin. Nothing else may be
placed on the three short nets, and none of the three cells is resized. The addr1 pins of the unused second port are
tied to a constant.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - side
     - pins
     - place
   * - west
     - 371
     - rdat and rdreq in the northern half, near channel N and the realigner. desc and sts in the southern half, near
       channel S and the intake. clk_core and rst_core_n in the middle.
   * - north
     - 214
     - rx_r2t, rx_win, clk_rx and rst_rx_n, west of L0, above the crossing FIFOs
   * - east
     - 83
     - every pdu pin, within the height of channel N
   * - south
     - 18
     - test_mode, scan_en, scan_in and scan_out, west of T0

The narrowest stretch is the north edge, 214 pins in about 790 um, which is still a pitch of 3.7 um.

Regions
-------

Each unit gets a region sized from its own cell area at no more than about 60% local density at the start. The slot
table and the arbiter form one compact block in the middle of the logic region, because the issue loop cannot afford
long wires. The estimates are for 16 slots and count about 28 um2 for each flip-flop after scan insertion and 6 um2 for
each other cell. The synthesized column gives the cells and cell area of each unit from the trial synthesis at 8 slots
with the area-oriented mapping, on the RTL as first written (run record Trial synthesis and the number of burst slots).
These areas no longer fit the regions below at 60%, so the regions are sized again from the synthesized netlist when
the outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 15 33 11 12 11 8 10

   * - unit
     - place
     - est. cells
     - est. area (um2)
     - region (um2)
     - density
     - synthesized
   * - wde_slots
     - middle of the logic region, one block with the arbiter
     - 9,300
     - 163,600
     - 280,000
     - 58%
     - 18,370 cells, 141,110 um2
   * - wde_arbiter
     - same block, on the side of the west read request pins
     - 4,700
     - 52,400
     - 90,000
     - 58%
     - 9,913 cells, 66,307 um2
   * - wde_walker
     - west end of channel N, below and west of L0
     - 4,000
     - 59,200
     - 100,000
     - 59%
     - 23,839 cells, 182,498 um2
   * - wde_intake
     - west end of channel S and the southern west edge
     - 4,400
     - 59,400
     - 100,000
     - 59%
     - 9,961 cells, 80,592 um2
   * - wde_rx_cdc
     - north edge, west of L0
     - 3,400
     - 57,800
     - 100,000
     - 58%
     - 4,376 cells, 55,840 um2
   * - wde_header
     - west logic region, beside the realigner toward channel N
     - 4,050
     - 60,600
     - 105,000
     - 58%
     - 5,131 cells, 58,959 um2
   * - wde_realign
     - west edge at the rdat pins
     - 5,200
     - 73,000
     - 125,000
     - 58%
     - 7,639 cells, 72,708 um2
   * - wde_egress
     - crossing stage in channel N, skid and port registers at the east end of channel N
     - 1,550
     - 28,000
     - 50,000
     - 56%
     - 1,812 cells, 21,663 um2
   * - clock gates and synchronizers
     - beside the registers they serve
     - 90
     - 1,200
     -
     -
     - inside the units
   * - total
     -
     - 36,690
     - 555,200
     - 950,000
     -
     - 81,044 cells, 679,912 um2

The regions take about 0.95 mm2 of the roughly 2 mm2 west of the macros and outside the east parts of the channels, so
the logic has room to spread where routing needs it.

If global routing overflows, the floorplan is redesigned from the congestion map. The outline moves only after three
well-founded floorplans at 46% have failed, and it then stays a listed miss.

Clocking and scan
=================

Clock gates are sky130_fd_sc_hd__sdlclkp cells inside wde_clock_gate, one for each slot and one for each wide register
group (queue entries, FIFO entries, window table entries), about 90 in all. test_mode drives the test enable of every
gate.

Each gate of the RTL drives registers spread over up to 1,400 x 960 um, so a tree below it would be several
buffer levels deep, and balancing it against the free registers would clock the gate that much earlier than the
registers that launch its enable. After placement the flow therefore copies every gate by location: its registers
are split into clusters of at most 20 within about 150 x 150 um and a leaf load of 0.09 pF, and each cluster gets its
own copy of the gate, with the same clock, enable and test enable, and one clock buffer beside it. The 127 gates of
the netlist become about 1,800. The tree then treats the copies as leaves, so a gate is clocked only about 0.65 ns
(the gate and its leaf buffer) before its registers, and the enable paths lose no more than that. The copies are
equivalent by construction, and sign-off's equivalence check proves gates as enables.

The clk_core tree is rooted at the clk_core pin in the middle of the west edge and is built from the approved clock
buffers and inverters only, since delay buffers are not approved. The clk_rx tree is rooted at the north pin and serves
the write side of the FIFOs. The SRAM clock pins are balanced against the registers that capture their read data, so
the half cycle after the falling edge is not shortened by skew, and the address and write data registers see the same
clock within the tree's skew.

There are eight scan chains, stitched by placement. Chain 7 holds the clk_rx flip-flops and chains 0 to 6 hold the
clk_core ones, balanced by length. The estimates give about 1,900 flip-flops in each clk_core chain and about 1,750 in
chain 7. A load takes about 76 us at 40 ns. No chain ends on the first stage of a synchronizer. Hold is repaired with
buffers only, because delay cells are not approved, and hold buffers must stay under 8% of the standard-cell area.

Power grid
==========

The standard cells are fed by met1 rails. Vertical met4 straps run over the logic, and horizontal met5 straps run over
the whole die and join each macro's met4 supply pins. The chip joins the met5 straps at the west and east edges, which
are the sources for the IR-drop analysis. Signals stay on li1 to met4.

We size the met5 straps for the static drop. The macros take 10 x 6 mW, and the standard cells are estimated at about
30 mW until the workload gives their activity. The block draws about 56 mA at 1.60 V. The drop limit is 3% per rail,
48 mV. Spread over the core this is about 10 mA/mm2. A met5 strap 3.2 um wide, with a sheet resistance of about
0.029 ohm per square, has about 9 ohm/mm. Fed from both ends over the 2.9 mm width and loaded evenly by a band of 0.18 mm,
its worst drop at the middle is 10 mA/mm2 x 0.18 mm x (2.9 mm)^2 / 8 x 9 ohm/mm, about 17 mV. That leaves most of the
budget for the met4 straps, the rails and the uneven load of the macros. Met5 straps of 3.2 um at 180 um pitch are the
starting point. The sign-off IR analysis decides the final pitch.

Main sizes and margins
======================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - derivation
   * - walker half cycle
     - The list store drives its data after the falling edge at 6.4 ns. The capture register at the next rising edge
       needs 0.4 ns for setup uncertainty and about 0.2 ns for setup, which leaves 5.8 ns for access and wire. The kit's
       view gives about 0.5 ns of access, but it is a typical view only, and the gate-level model puts the read 3 ns
       after the falling edge. We plan with 3 ns, which leaves 2.8 ns for the wire to the capture register and no
       logic, so the capture registers stand in front of the macro. These SRAM figures are estimates.
   * - context bus read
     - The same half cycle of 5.8 ns, less the 3 ns access estimate, leaves 2.8 ns for the hold word's enable gates
       and the short wire to its registers in front of the macro. About 1.5 mm of channel S would take most of it, so
       the hold words cross the channel in the next cycle. This figure is an estimate for the same reason.
   * - east skid depth
     - The credit loop is six cycles: the send decision at the west end, the crossing register, the skid write, the
       credit register at the east end, the credit register at the west end, and the updated credit count. Six entries
       keep one beat per cycle, and eight leave room for one more register on the return path if placement needs it.
   * - read data buffer
     - A credit leaves in cycle 0, the host sees it in cycle 1, its beat arrives in cycle 2 at the earliest and reaches
       the buffer in cycle 3, and the freed entry gives a new credit in cycle 4. With a host that takes two more cycles
       the loop is six cycles. Each PDU's header holds the data stream for up to seven cycles while beats keep arriving.
       6 + 7 = 13 entries keep the host streaming, and 16 is the next power of two.
   * - read tracking queue
     - Each list fetch read takes an entry, and a run of consecutive payload reads shares one. At most four fetches of
       two reads each are in flight, so with the payload runs between them the queue holds far fewer than 32 entries.
       Three entries are kept free for the read request register, its second entry and the register that pushes into
       the queue.
   * - window floor
     - A PDU starts only when A is at least 512 bytes or the rest of the burst. At the floor the header and digests are
       at most 56 bytes in 568, so a short window never fills the output with headers.
   * - list region
     - A fetch of a whole region, 64 entries in 96 beats at 8 slots, is the longest stall that a list fetch could cause
       inside a PDU. That is why list fetches never fall inside one, and why a header waits while list beats are ahead
       of its data.
   * - reset length
     - 115.2 ns for the pointer handshake, rounded up to ten clk_core cycles, see Clocks, resets and modes.

Verification
============

The SystemVerilog reference model is written from this specification and Napoli-WDE Ports and Registers, before the
RTL. The self-checking top-level testbench is written from the same documents by an engineer other than the RTL's
author. It drives every port, models the host memory, the receive engine and TCP transmit, and compares every PDU byte
for byte with the model. Its runs are these.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it drives and checks
   * - test=workload
     - four connections with both digests and 8 KB PDUs, two tasks on each with unsolicited data and one or two R2Ts,
       so lists are read again for a second burst, then one PDU at a time for every host address modulo 8. It prints
       the figures below and gives the activity for power.
   * - test=smoke
     - one task with unsolicited data and one R2T over scatter entries of random size
   * - test=windows
     - windows one byte below a full PDU, exactly a full PDU and below the floor, an MRDSL above the largest window,
       two slots of one connection requalified after a charge, and 28 R2Ts on four connections whose windows close
       and reopen
   * - test=align
     - every host address modulo 8, header digest on and off, and one- and two-byte scatter entries
   * - test=order
     - several R2Ts of one task, unsolicited data before R2Ts, unsolicited bursts of one connection in order, every
       slot held with the R2T queue full, and round-robin between tasks
   * - test=listrefetch
     - 128-byte entries, so PDUs need more entries than a region holds, empty entries, a list across 4 KB and a list
       that ends early. It prints the longest 8 KB PDU with both digests.
   * - test=updates
     - an update in each cycle around a burst open and a slot close, an update every clk_rx cycle against the charges
       of two tasks on one connection, an update and an R2T of a connection without a slot swept across each other,
       ACKs that add nothing, and saturation
   * - test=errors
     - failed payload reads in mid-PDU with a second burst of the task waiting, failed list fetches, refused R2Ts and
       packets, and unsolicited data beyond the EDTL
   * - test=resets
     - each reset alone and both together in mid-traffic, at the minimum length, from a random state, in each cycle of a
       transfer between the clocks, an access in the first cycle after each reset, and core resets at eight phases
       of clk_rx with both rx ports presenting
   * - test=headers
     - every BHS field, the digests and the pad against the model
   * - test=random
     - random traffic with stalls on every port, seeds 1 and 2

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - figure
     - meaning
     - target
   * - FIGURE payload_mbps
     - payload bits per second over the workload at the clk_core period
     - at least 4000
   * - FIGURE pdu8k_cycles
     - cycles from the first to the last beat of an 8 KB PDU with both digests from one scatter entry, both counted
     - at most 1031
   * - FIGURE data_latency_cycles
     - largest west-to-east crossing of a read data byte without contention
     - at most 6

Two Murphi models check the order and window rules before the RTL, and make model runs them outside CI. The messages
model covers R2Ts, updates, slots, reads and PDUs, where a message that a state does not expect is an error. The
issue_loop model follows the issue loop cycle by cycle with the window table, the slot table and the context bus. It
picks every cycle and holds an update for one cycle, where the RTL picks at least four cycles apart and takes three
cycles per update. The model therefore checks the rules of the loop rather than the RTL's timing. Both check data,
order and deadlock at the smallest size where requests collide. What they leave out, and the cases they found, are in Napoli-WDE Protocol
Models, and each counterexample is also a bench case.

Sign-off runs the testbench on RTL and netlists, coverage and mutants, equivalence, crossings, timing in both modes at
the slow and fast corners, and the layout checks. Our own scripts check utilization, hold buffer area, the approved cell
list in every netlist and in the routed database, scan shift through every chain, four-state reset behaviour and the
floorplan against this document.
