==============================
Napoli-WDE Ports and Registers
==============================

Napoli-WDE sends the Data-Out PDUs of iSCSI write tasks. The host posts tasks and connection settings as packets on
the descriptor port and gets one status for each packet on the status port. The receive engine passes on the R2Ts and
the TCP window updates of each connection. For every R2T, and for the unsolicited data of a task, the engine reads the
payload from host memory through the task's scatter list and sends Data-Out PDUs (RFC 7143, section 11.7) to TCP
transmit. This document gives everything that can be seen at the ports, and the block is verified from it.
The design behind the ports is in the Napoli-WDE Specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - clock
     - use
   * - clk_core
     - in
     - 1
     -
     - core clock, 78.125 MHz
   * - rst_core_n
     - in
     - 1
     -
     - core reset, active low
   * - clk_rx
     - in
     - 1
     -
     - receive engine clock, 62.5 MHz, asynchronous to clk_core
   * - rst_rx_n
     - in
     - 1
     -
     - receive side reset, active low
   * - desc_valid
     - in
     - 1
     - clk_core
     - descriptor or configuration beat valid
   * - desc_ready
     - out
     - 1
     - clk_core
     - descriptor beat accepted
   * - desc_data
     - in
     - 128
     - clk_core
     - descriptor or configuration beat
   * - sts_valid
     - out
     - 1
     - clk_core
     - status valid
   * - sts_ready
     - in
     - 1
     - clk_core
     - status accepted
   * - sts_data
     - out
     - 64
     - clk_core
     - status word
   * - rdreq_valid
     - out
     - 1
     - clk_core
     - host read request valid
   * - rdreq_ready
     - in
     - 1
     - clk_core
     - host read request accepted
   * - rdreq_data
     - out
     - 96
     - clk_core
     - host read request
   * - rdat_valid
     - in
     - 1
     - clk_core
     - read data beat, sent against a credit
   * - rdat_data
     - in
     - 64
     - clk_core
     - read data
   * - rdat_be
     - in
     - 8
     - clk_core
     - byte enables of the read data
   * - rdat_error
     - in
     - 1
     - clk_core
     - the beat belongs to a failed read
   * - rdat_credit
     - out
     - 1
     - clk_core
     - one read data credit for the host
   * - rx_r2t_valid
     - in
     - 1
     - clk_rx
     - R2T valid
   * - rx_r2t_ready
     - out
     - 1
     - clk_rx
     - R2T accepted
   * - rx_r2t_data
     - in
     - 136
     - clk_rx
     - R2T message
   * - rx_win_valid
     - in
     - 1
     - clk_rx
     - window update valid
   * - rx_win_ready
     - out
     - 1
     - clk_rx
     - window update accepted
   * - rx_win_data
     - in
     - 72
     - clk_rx
     - window update message
   * - pdu_valid
     - out
     - 1
     - clk_core
     - PDU beat valid
   * - pdu_ready
     - in
     - 1
     - clk_core
     - PDU beat accepted
   * - pdu_data
     - out
     - 64
     - clk_core
     - PDU bytes
   * - pdu_keep
     - out
     - 8
     - clk_core
     - lanes of pdu_data that carry PDU bytes
   * - pdu_last
     - out
     - 1
     - clk_core
     - last beat of a PDU
   * - pdu_conn
     - out
     - 8
     - clk_core
     - connection index of the PDU
   * - test_mode
     - in
     - 1
     - static
     - 1 in scan shift and capture, 0 in functional operation
   * - scan_en
     - in
     - 1
     - shift
     - 1 while the scan chains shift
   * - scan_in
     - in
     - 8
     - shift
     - scan chain inputs, bit i feeds chain i
   * - scan_out
     - out
     - 8
     - shift
     - scan chain outputs, bit i ends chain i; in functional operation they follow the last flip-flop of each chain

Every bit of every port is used. The budgets of each interface are given in the Napoli-WDE Integration Notes.

Transfers and byte order
========================

A transfer on a valid/ready port takes place on a rising clock edge at which valid and ready are both 1. Once valid is
raised, it stays high with the data unchanged until the transfer. This holds in both directions on every valid/ready
port. Ready may rise and fall at any time, and it may wait for valid. The read data port has no ready. The host sends a
beat only against a credit, as described in Host reads.

Every data and handshake input is captured in a register at the port, and every output is driven from a register. No
input reaches an output in the same cycle.

On each 64-bit data port, lane i is bits 8i+7 to 8i. The host memory byte at address A travels in lane A mod 8. A PDU is
a stream of bytes whose byte 0 leaves first, in lane 0 of the PDU's first beat. Multi-byte iSCSI header fields are
big-endian in that stream. Multi-byte fields in host memory, which are the scatter list entries, are little-endian.

Descriptors and configuration
=============================

The host writes tasks and connection settings as packets on the descriptor port. The opcode is in desc_data[3:0]. A
TASK packet takes two beats and every other packet takes one. Reserved bits are ignored and should be written as 0.
Every packet, TASK included, produces exactly one status, and statuses of packets leave in packet order.

TASK
----

A TASK makes a task known to the engine. Its task index is ITT[7:0]. The host may have 256 tasks open at once, and two
open tasks cannot share the low byte of their ITT.

.. list-table:: TASK, beat 0
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 3:0
     - opcode, 1
   * - 18:4
     - number of scatter list entries
   * - 26:19
     - LUN (0 to 255)
   * - 34:27
     - connection index
   * - 58:35
     - unsolicited offset in bytes, which is the immediate data length
   * - 82:59
     - unsolicited length in bytes, 0 when the task has no unsolicited data
   * - 127:83
     - reserved

.. list-table:: TASK, beat 1
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 63:0
     - host address of the scatter list, a multiple of 4
   * - 95:64
     - expected data transfer length (EDTL)
   * - 127:96
     - ITT

The second beat is the next transfer on the port after the first, with any number of idle cycles between them. The
scatter list is an array of 12-byte entries in host memory. Each entry holds the host address of a buffer in bytes 0 to 7
and its length in bytes 8 to 11, both little-endian. The task's data is the concatenation of the buffers in list order,
and entries of length 0 are skipped.

A TASK is refused with TASK_BUSY when its task index is already open, and otherwise with CONN_UNKNOWN when its
connection has not been configured. A TASK with unsolicited data that passes both checks is still refused with
TASK_BUSY while four unsolicited bursts are waiting (see below). In each case nothing changes. Otherwise the task is
opened and TASK_OPENED is sent.

When the unsolicited length is not 0, the task also gets an unsolicited burst at the unsolicited offset, with TTT
0xFFFFFFFF. It is checked like an R2T (see R2Ts and window updates) and runs like one. It waits in the engine until a
burst slot is free, and it takes a free slot ahead of any waiting R2T, so the unsolicited data of a task always leaves
before its solicited data. At most four unsolicited bursts can wait for a slot. A TASK with unsolicited data that
arrives while four are waiting is refused with TASK_BUSY, and the host sends it again later. Waiting bursts never hold
back the descriptor port, so a TASK without unsolicited data and every other packet are taken as usual.

Connection packets and TASK_CLOSE
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - packet
     - opcode
     - fields
   * - CONN_WRITE
     - 2
     - [11:4] connection, [43:12] ExpStatSN, [67:44] window in bytes, [71:68] MRDSL code, [72] HeaderDigest,
       [73] DataDigest, [75:74] adapter port
   * - CONN_READ
     - 3
     - [11:4] connection
   * - WINDOW_ADD
     - 4
     - [11:4] connection, [43:12] window increment in bytes
   * - TASK_CLOSE
     - 5
     - [35:4] ITT

The MaxRecvDataSegmentLength of a connection (MRDSL below) is 512 bytes shifted left by the MRDSL code, so codes 0 to 9
give 512 bytes to 256 KB. HeaderDigest and DataDigest are 1 when CRC32C is negotiated for that digest. The adapter port
only goes out with the connection's read requests.

A CONN_WRITE sets the whole connection state and marks the connection as configured. It is refused with CONFIG_REFUSED
when the connection has an open burst slot or when the MRDSL code is above 9, and nothing changes. Tasks that are open on
the connection are not checked, and their later bursts use the new settings. CONN_READ answers with CONN_INFO, which
holds the connection's stored settings with its current window and ExpStatSN. While the connection has an open slot,
these two come from the engine's window table and include every charge and update applied so far. WINDOW_ADD adds the
increment to the connection's window in the same way as a window update, and leaves ExpStatSN as it is. It is accepted
whether or not the connection has open slots, and the host uses it to restore windows after rst_rx_n. CONN_READ and
WINDOW_ADD of a connection that is not configured answer CONN_UNKNOWN and change nothing.

TASK_CLOSE closes the task whose index is ITT[7:0], and its checks run in this order. When the index is not open, or
its stored ITT differs from the packet's, the answer is TASK_UNKNOWN. Otherwise, when the task has an open slot or an
unsolicited burst waiting for one, the answer is TASK_BUSY and the task stays open. Otherwise the task is closed and
TASK_CLOSED is sent. A failed task is closed in the same way.

Any other opcode, 0 included, is answered with BAD_OPCODE.

Task and connection state
-------------------------

The host sees the engine's state through these packets and their statuses. After rst_core_n every task is closed and no
connection is configured.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - state
     - set by
     - cleared or changed by
   * - task open
     - TASK_OPENED
     - TASK_CLOSED, rst_core_n
   * - task failed
     - READ_ERROR, LIST_ERROR
     - TASK_CLOSED, rst_core_n
   * - connection configured
     - CONN_WRITE
     - rst_core_n
   * - connection window
     - CONN_WRITE
     - each PDU's charge, window updates, WINDOW_ADD
   * - connection ExpStatSN
     - CONN_WRITE
     - window updates

The window is held in 24 bits, and additions saturate at 16,777,215 bytes.

Status
======

Every status word has the same first fields, and CONN_INFO has a layout of its own, given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 3:0
     - status code
   * - 11:4
     - connection index
   * - 43:12
     - ITT
   * - 63:44
     - depends on the code, see below

.. list-table::
   :header-rows: 1
   :widths: 8 20 42 30

   * - code
     - name
     - sent for
     - bits 63:44
   * - 1
     - TASK_OPENED
     - an accepted TASK
     - 0
   * - 2
     - TASK_CLOSED
     - an accepted TASK_CLOSE
     - 0
   * - 3
     - TASK_BUSY
     - a refused TASK or TASK_CLOSE
     - 0
   * - 4
     - TASK_UNKNOWN
     - a TASK_CLOSE of a task that is not open
     - 0
   * - 5
     - CONN_UNKNOWN
     - a packet for a connection that is not configured
     - 0
   * - 6
     - CONFIG_DONE
     - an accepted CONN_WRITE or WINDOW_ADD
     - 0
   * - 7
     - CONFIG_REFUSED
     - a refused CONN_WRITE
     - 0
   * - 8
     - CONN_INFO
     - a CONN_READ
     - ExpStatSN[19:0]
   * - 9
     - BURST_DONE
     - a burst whose PDUs have all left
     - number of PDUs of the burst, modulo 2^20
   * - 10
     - R2T_REFUSED
     - a refused R2T or unsolicited burst, or an open burst of a failed task
     - TTT[19:0]
   * - 11
     - READ_ERROR
     - the first failed payload read of a task
     - DataSN of the PDU that carried the failed bytes
   * - 12
     - LIST_ERROR
     - a failed list fetch, or a list too short for the burst
     - 0
   * - 13
     - BAD_OPCODE
     - a packet with an unknown opcode
     - 0

.. list-table:: CONN_INFO
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 3:0
     - 8
   * - 11:4
     - connection index
   * - 35:12
     - window in bytes
   * - 39:36
     - MRDSL code
   * - 40
     - HeaderDigest
   * - 41
     - DataDigest
   * - 43:42
     - adapter port
   * - 63:44
     - ExpStatSN[19:0]

For a TASK the connection field is the packet's connection, and for TASK_CLOSED or TASK_BUSY after a TASK_CLOSE it is
the task's. For connection packets it is the packet's connection, and for TASK_UNKNOWN and BAD_OPCODE it is 0. For
R2T_REFUSED of an R2T it is the R2T's connection, and for an unsolicited burst and every burst end it is the task's. The ITT
field carries the ITT of a TASK or TASK_CLOSE packet, the ITT of the R2T or burst for the statuses of R2Ts and bursts,
and 0 otherwise.

Statuses come from three sources: packets, R2T checks and burst ends (BURST_DONE, READ_ERROR, LIST_ERROR, and
R2T_REFUSED for the other bursts of a failed task). Each source keeps its own order. Burst ends leave in the order in
which the bursts' last PDUs left the east port, and a burst that ends without a PDU because its task failed ends after
the failed burst. Statuses of different sources may interleave in any order. The status queue holds 4 words. While it
is full, the descriptor port takes at most two more packets and then holds desc_ready low, the R2T checks and window
updates wait, and no burst ends. No status is ever dropped.

Host reads
==========

Read requests
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of rdreq_data
     - field
   * - 63:0
     - host address
   * - 76:64
     - byte count, 1 to 4096
   * - 77
     - kind, 0 for payload and 1 for a list fetch
   * - 85:78
     - connection index
   * - 87:86
     - adapter port of the connection
   * - 95:88
     - task index, ITT[7:0]

A read never crosses a 4 KB boundary of host addresses, and never crosses the end of a scatter entry. A payload read
never crosses a PDU boundary. The payload reads of one PDU cover its data bytes in order and leave back to back, one per
cycle while rdreq_ready is high and the engine's read tracking queue has room. That queue is full only while 30 or more
reads are in flight, counted from their transfer on rdreq until their last beat has left the read data buffer. No
other read, list fetches included, falls between the reads of one PDU, and a list fetch that is ready goes ahead of the
next PDU. The port may idle for a few cycles between two PDUs. List fetches read the scatter list in whole 12-byte
entries, split only at 4 KB boundaries, and never reach past the list's last entry. A fetch split at a 4 KB boundary
leaves as two reads back to back. The engine reads the list again from its first entry for every burst. The size and
timing of list fetches depend on how far the engine has prefetched, and the bench should not predict them.

Read data and credits
---------------------

The host completes reads in request order. For a read of N bytes at address A it returns exactly
ceil(((A mod 8) + N) / 8) beats. rdat_be marks the requested bytes. The first beat starts at lane A mod 8, the last ends
at lane (A + N - 1) mod 8, and all beats between are full. For example, a read of 20 bytes at 0x1003 returns three beats
with rdat_be 0xF8, 0xFF and 0x7F.

Each cycle in which rdat_credit is 1 gives the host one credit, and the host may send one beat (rdat_valid = 1) for each
credit. There is no ready. The engine has 16 credits, which is the size of its read data buffer. After rst_core_n the
host holds none, and the engine grants all 16 in consecutive cycles. A beat returns its credit when it leaves the
buffer, and the credit goes back to the host on rdat_credit, one per cycle. The host therefore never holds more than 16
credits, and it holds all 16 whenever every beat that it has sent has left the buffer. A beat that arrives while the
engine has no credit outstanding is dropped. This can only happen when the host breaks the credit rule, for example by
keeping credits across a reset.

Failed reads
------------

A host read that fails still returns all of its beats, each with rdat_error = 1. Its data is ignored.

When a payload read fails, the PDU that holds its bytes is sent at its full length, with the failed bytes as zeros. Its
data digest, when DataDigest is on, is sent inverted (every bit flipped), so that the target discards the PDU. Without
DataDigest nothing marks the PDU, so on READ_ERROR the host must treat the write as failed, whatever the target
reports. The PDU
keeps the F bit it would have had. No later PDU of that task leaves the engine. PDUs of the task whose reads were already
requested are dropped inside the engine, and their read data is taken and discarded. The burst ends with READ_ERROR
instead of BURST_DONE, and the task is marked failed. Any other open burst of the task is younger and waits for the
failed one (see PDU order), so it has sent nothing. It ends without a PDU, with R2T_REFUSED, after the failed burst has
ended. A failed task refuses later R2Ts until the host closes it and opens it again.

When a list fetch fails, the burst starts no further PDU. PDUs that had started before the failure was seen finish
normally, and no PDU uses an entry from the failed fetch. The burst ends with LIST_ERROR and the task is marked failed,
with the other open bursts of the task handled as for a failed payload read. A scatter list that ends before the burst
is covered ends the burst in the same way. A younger burst prefetches its list while an older burst of its task is
still sending. When that younger burst's list fails, the older burst finishes normally and ends with BURST_DONE, which
may come after the younger burst's LIST_ERROR. If an older burst of the task fails as well, the younger burst ends
with either LIST_ERROR or R2T_REFUSED.

R2Ts and window updates
=======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits of rx_r2t_data (R = 136)
     - field
   * - 7:0
     - connection index
   * - 39:8
     - ITT
   * - 71:40
     - TTT
   * - 103:72
     - buffer offset
   * - 135:104
     - desired data transfer length

R2Ts wait in the engine in arrival order until a burst slot is free, and each is then checked. It is accepted when its
task index is open, the task's ITT and connection equal the R2T's, the task has not failed, the length is above 0 and
the offset plus the length is no more than the EDTL, counted without wrap. An accepted R2T opens a burst in the free
slot. A refused one is dropped with R2T_REFUSED and leaves the slot free. The engine holds eight waiting R2Ts, and
rx_r2t_ready falls when they fill its queue. Window updates never wait behind R2Ts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits of rx_win_data (U = 72)
     - field
   * - 7:0
     - connection index
   * - 39:8
     - window increment in bytes
   * - 71:40
     - ExpStatSN

The window increment is the advance of the connection's send window right edge (acknowledged sequence number plus
advertised window) since the previous update for that connection, counted in the bytes of this engine's Data-Out PDUs.
The engine adds it to the connection's window, saturating at 16,777,215, and replaces the connection's ExpStatSN. An
ACK that does not move the right edge gives an increment of 0. Because only advances are sent, an update can never undo a
charge that the receive engine has not yet seen. For example, with a window of 20,000 bytes the engine sends two PDUs of
8,248 bytes and has 3,504 left. An ACK for the first PDU that keeps the advertised window at 20,000 bytes moves the right
edge by 8,248, so the window becomes 11,752. An update for a connection that is not configured is dropped.

An update normally takes effect at most 12 clk_core cycles after its transfer on rx_win. It can wait longer behind other
updates, behind a packet, burst open or burst end that the engine is already processing, behind the charge of a dropped
PDU on its way back, or while the status queue is full (see Where requests meet). A PDU header or window check made in
the meantime uses the older value.

Data-Out PDUs
=============

Each PDU is the 48-byte basic header segment (BHS), then the header digest when HeaderDigest is on, the L data bytes,
zero pad up to a multiple of 4 bytes, and the data digest when DataDigest is on.

.. list-table:: BHS
   :header-rows: 1
   :widths: 20 80

   * - bytes
     - content
   * - 0
     - 0x05 (SCSI Data-Out)
   * - 1
     - 0x80 when F is set, else 0x00
   * - 2 to 4
     - 0
   * - 5 to 7
     - DataSegmentLength, which is L
   * - 8 to 15
     - LUN, as 0x00, the task's LUN, then six bytes of 0x00
   * - 16 to 19
     - ITT
   * - 20 to 23
     - TTT of the R2T, 0xFFFFFFFF for unsolicited data
   * - 24 to 27
     - 0
   * - 28 to 31
     - ExpStatSN of the connection
   * - 32 to 35
     - 0
   * - 36 to 39
     - DataSN
   * - 40 to 43
     - buffer offset
   * - 44 to 47
     - 0

DataSN starts at 0 in each burst and counts its PDUs. The buffer offset of a burst's first PDU is the R2T's buffer
offset, or the unsolicited offset, and it grows by L for each PDU. F is set on the last PDU of the burst. The ExpStatSN
is the connection's value two cycles after L is fixed (see PDU length and the window), at least two cycles before the
PDU's first payload read is presented on rdreq.

Both digests are CRC32C and are sent least significant byte first. The header digest covers the BHS, and the data
digest covers the data and the pad. As a check value, the digest of 32 zero bytes goes out as the bytes AA 36 91 8A.

Beats
-----

pdu_keep is contiguous from lane 0 (0x01, 0x03, up to 0xFF) and never 0. pdu_last is 1 on the last beat of each PDU, and
pdu_conn carries the PDU's connection index on every beat. The beats of one PDU leave as one piece. PDUs of different
bursts interleave only at PDU boundaries.

Beats are packed densely, and normally every beat of a PDU but the last is full. A beat may leave partly filled anywhere
in a PDU when the next payload bytes have not yet arrived. The engine holds a leftover byte for at most one cycle,
because holding it longer would break the latency bound below. TCP transmit must accept partial beats in any position.
The bench therefore compares the bytes of each PDU (the lanes that pdu_keep marks, in order) and does not check beat
boundaries.

When a PDU's first read data is in the engine by the time its header leaves, and read data then arrives every cycle in
full beats, the beats are full and leave in consecutive cycles while pdu_ready is high. The exception is a join where one read ends
inside a beat and the next read starts inside one, which can leave one partial beat or one idle cycle. An 8 KB PDU with both digests from
one scatter entry is then 8,248 bytes in exactly 1,031 beats and 1,031 cycles, at any host address. Beats 0 to 5 carry
the BHS, beat 6 carries the header digest in lanes 0 to 3 and data bytes 0 to 3 in lanes 4 to 7, and beat 1,030 carries
data bytes 8,188 to 8,191 and the data digest. From two scatter entries of 4,096 bytes that each start in lane 5, the
same PDU takes 1,032 beats in 1,032 cycles.

A byte that arrives on rdat_data in cycle n leaves on pdu_data in cycle n + 5, or in cycle n + 6 when it has to wait to
be merged with the next beat. This holds when pdu_ready is high and no header or other data is ahead of the byte, and it
is the specification's six-cycle latency. A PDU's header waits while list fetch data is ahead of the PDU's data on
rdat, so the east port then idles before the header rather than inside the PDU.

PDU length and the window
-------------------------

The data length L of a PDU is fixed when the engine picks the PDU, at least four cycles before its first payload read
is presented on rdreq. It is the smallest of these:

* the connection's MRDSL,
* the bytes left in the burst,
* the bytes described by the scatter entries that the engine has prefetched for the burst,
* the usable window A, which is the connection's window less 48, less 4 for each digest that is on, rounded down to a
  multiple of 4.

A PDU is charged its full size on the wire, 48 + 4 * HeaderDigest + L rounded up to a multiple of 4 + 4 * DataDigest
bytes, when L is fixed. A PDU that is dropped after a failed read (see Failed reads) gets its charge back, which is
added to the connection's window like an update. A started PDU never waits for window. A burst starts its next PDU
only when A is at least 512 bytes or at least the bytes left in the burst, whichever is smaller. For example, on a
connection with both digests, an MRDSL of 8,192 and a window of 8,247 bytes, A is 8,188 and the PDU carries 8,188
bytes.

PDUs shorter than the MRDSL and the rest of the burst are legal and appear whenever the window or the prefetched list is
short. The bench need not predict them. It checks that the bursts' bytes arrive in order, exactly once, with correct
headers, and that on every connection the bytes of the PDUs (the lanes that pdu_keep marks) never exceed the window
set by CONN_WRITE plus the increments that were accepted, on rx_win or by WINDOW_ADD, before each PDU's first read
request.

PDU order
---------

PDUs leave in the order of their first payload reads on the read request port. Within a task, the bursts run in the
order in which their R2Ts arrived, after the task's unsolicited burst, and one burst's PDUs all leave before the next
burst's first. On one connection, unsolicited bursts also run one at a time in the order in which they were opened.
Bursts of different tasks share the engine round-robin, one PDU at a time.

A burst ends once the last beat of its last PDU has been packed into the output register ahead of the east crossing,
and every list fetch of the burst has returned. Its slot is then free, and BURST_DONE is sent. The status can therefore
reach sts_data a few cycles before that beat is accepted on the east port, and any time earlier while pdu_ready is held
low, but never before the beat has been packed.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - A window update and a PDU charge on one connection in the same cycle
     - The charge is taken in that cycle and the update lands two cycles later. No other PDU of the connection is
       charged until the update has landed. Both take effect, so the window ends at the old window less the charge plus
       the increment, saturated.
   * - A window update while its connection's state is being loaded for a new burst, or written back as its last open
       slot closes
     - The update waits until the load or write-back ends, and is then applied. Nothing is lost.
   * - A window update for a connection without a slot and an R2T of that connection close together in time
     - Either the update reaches the connection store first and the burst loads the window with the increment, or the
       burst opens first and the update is added to the window that it loaded. Nothing is lost.
   * - An R2T when every slot is taken
     - The R2T waits, and rx_r2t_ready falls when the R2T queue is full. Updates keep flowing.
   * - An R2T for a task that is not open, was closed, has another ITT or another connection, or has failed
     - R2T_REFUSED. Nothing else changes.
   * - An R2T and a TASK_CLOSE of one task close together in time
     - Either order is allowed. If the R2T is checked first it runs and the TASK_CLOSE gets TASK_BUSY. Otherwise the
       task closes and the R2T is refused.
   * - A TASK for a task index that is open, with or without open slots
     - TASK_BUSY. The open task is unchanged.
   * - A TASK with unsolicited data while four unsolicited bursts wait for a slot
     - TASK_BUSY. Nothing changes, and later packets are not held back.
   * - A TASK_CLOSE while the task has an open slot or a waiting unsolicited burst
     - TASK_BUSY. The task stays open.
   * - A CONN_WRITE for a connection with an open slot
     - CONFIG_REFUSED. Nothing changes.
   * - A CONN_WRITE for a connection with open tasks but no open slot
     - CONFIG_DONE. Later bursts of those tasks use the new settings.
   * - A CONN_WRITE and a window update for one connection close together in time
     - Either order is allowed. The result is the CONN_WRITE's window and ExpStatSN, or those with the increment added
       and the update's ExpStatSN.
   * - A WINDOW_ADD and a window update for one connection
     - Both are added, in either order.
   * - Users of the task and connection store in the same cycle
     - They are served one at a time. A window update goes first, then a slot close with its write-back or failure
       mark, then the load for a new burst (a waiting unsolicited burst before an R2T), then a packet. After an update,
       any other user that waits goes first. Order of outcomes between users is otherwise free.
   * - A slot frees while an unsolicited burst and an R2T wait
     - The unsolicited burst takes it.
   * - Several bursts ready to start a PDU
     - Round-robin among them, subject to the order rules in PDU order.
   * - A list fetch and a payload read
     - List fetches wait for the PDU in progress to finish its reads, and a list fetch that is ready goes ahead of the
       next PDU.
   * - A status from each source in the same cycle
     - Any order, each source keeping its own order.
   * - A failed payload read or list fetch
     - As described in Failed reads.

Resets
======

Each clock domain has its own active-low reset. Asserting either reset takes effect at once, without a clock edge.
Release is synchronized to the domain's own clock. Both clocks must be running during a reset, and each reset must be
held low for at least 128 ns, which is ten cycles of clk_core and eight of clk_rx. The two resets may be asserted
together, apart, or overlapping, in any order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect when asserted alone
   * - rst_core_n
     - Every task is closed, every connection is unconfigured, every burst and queued status is lost and the read data
       buffer is emptied. desc_ready, sts_valid, rdreq_valid, rdat_credit and pdu_valid fall at once and stay low. A PDU
       that was leaving is cut without pdu_last. Read data beats are dropped. The R2Ts and window updates already
       accepted are discarded, and rx_r2t_ready and rx_win_ready fall at once and stay low until the core is out of
       reset.
   * - rst_rx_n
     - rx_r2t_ready and rx_win_ready fall at once. R2Ts and window updates that the core has not yet taken in are lost.
       Open tasks, connections and running bursts are kept, and PDUs keep leaving. A lost update can only leave a
       window smaller than the peer allows, and the host restores it with WINDOW_ADD. A lost R2T is not answered.

The host side of the read channel shares rst_core_n. On that reset the host drops every outstanding read and every
credit, and after it the host sends no beat until it has received a new credit.

Each release passes the two synchronizer flip-flops of its domain. Below, edge 1 of a clock is its first rising edge at
which the reset of its domain is high. After rst_core_n, desc_ready and rdat_credit rise at clk_core edge 3, so a
descriptor that is presented from the first cycle after the reset, or earlier, is taken at edge 4. rx_r2t_ready and
rx_win_ready rise at clk_rx edge 5 after rst_rx_n, and after rst_core_n at the third rising edge of clk_rx that follows
clk_core edge 2. After both resets the later of the two applies. A clk_rx edge that coincides with that clk_core edge
may count either way, as may a release that coincides with an edge of its own clock. A clk_rx edge that coincides with
the assertion of rst_core_n may still take an R2T or update, which is then discarded. An R2T or update presented in the
first cycle after the reset is taken at the first clk_rx edge at which the readies are high. sts_valid, rdreq_valid and
pdu_valid stay low until there is something to send. Every valid and ready output, rdat_credit, pdu_keep and pdu_last
are 0 during and after a reset and are never unknown. sts_data, rdreq_data, pdu_data and pdu_conn may be unknown until
their first transfer, and they carry no meaning while their valid is low.

Test ports
==========

In functional operation test_mode and scan_en are 0 and scan_in is ignored. Scan shift holds test_mode and scan_en at 1
and runs both clocks at 25 MHz. The eight scan chains are stitched by the flow. Chain 7 holds the clk_rx flip-flops and
chains 0 to 6 the clk_core ones. Chain i runs from scan_in[i] to scan_out[i] and shifts on the rising edge of its clock.
While test_mode is 1 every clock gate is open and each reset synchronizer passes its reset input straight through, so
rst_core_n and rst_rx_n act directly on the flip-flops. Both resets are held high while the chains shift. In shift the
functional outputs toggle and must be ignored.
