Bench, coverage and mutants
===========================

``signoff run signoff/napoli_wde.toml --only lock,design,bench,mutants,coverage -j 4`` on the pipelined RTL and the
strengthened bench (commit 3 of the bench, after the reset-release and credit checks) gave::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_payload_mbps=4934 bench_pdu8k_cycles=1031 bench_data_latency_cycles=6

Coverage is 99.8% of lines and 99.2% of branches. The first mutant run, on the earlier bench, left five survivors.
Two were real gaps: a reset synchronizer bypassed in functional mode (the core left reset two edges early) and a
credit counter that granted only 8 credits after reset. The bench now pins the exact edge at which every ready and
the first credit rise after each reset, and that exactly 16 credits are held whenever the buffer is empty, and both
mutants fail every run. A third mutant (ExpStatSN bit 17 lost at write-back) surfaced when the reset timing moved the
random runs, and CONN_READ now checks ExpStatSN exactly on busy connections.

The same command with ``--only bench,mutants,coverage`` on the RTL of commit c46ebdf (returned window charge of
dropped PDUs, packer, rx readies cleared in a core reset) and the bench that adds short last PDUs with the data digest
only gave::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_payload_mbps=4934 bench_pdu8k_cycles=1031 bench_data_latency_cycles=6

The run caught 29 of 30 mutants of the whole design and 18 of 20 of the control logic, against a bar of 26 of 30 and
14 of 20. One control mutant, ``setup_2`` stuck at 1 for ``cmd_final``, was set aside by the check's rule and redrawn.
Coverage is 99.8% of lines and 99.3% of branches. The four short PDUs in test=headers cover the header end at which
the whole payload joins the header and the data digest follows at once. The walker's branch that empties the current
entry while the read-ahead queue is empty stays uncovered. Reading the RTL, the read-ahead has the next entry of a
started PDU in the queue by the time the current one is used up, so the branch looks unreachable, but that is not
proven.

Three survivors remain:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - intake, ``~conn_open`` stuck at 0 in the bus selection of a close
     - Every close then writes the window to the connection store, not only the last close of the connection. While
       another slot of the connection is open, no read uses that word. An update stops at the open-slot check, a
       burst open copies the window table entry, and CONN_READ reports the table entry. The last close writes the
       word again before the connection has no slot.
   * - realign, ``done_slot`` load condition inverted
     - ``done_slot`` then loads in every cycle except the one that ends a PDU, so with ``done_valid`` it holds
       ``pdu_slot`` of the cycle before. ``pdu_slot`` changes only at a PDU start, and a PDU ends two cycles later at
       the earliest, since HEADER lasts five more beats and DROP waits while ``data_open`` is set. The slot table uses
       ``done_slot`` only with ``done_valid``.
   * - arbiter, ``setup_2`` inverted for ``cmd_expstatsn``
     - ``cmd_expstatsn`` then takes the slot's ExpStatSN in the ``setup_1`` cycle instead of the ``setup_2`` cycle,
       and the header queue reads it only with ``cmd_valid``. The entry could differ only through an update applied at
       the end of the ``setup_1`` cycle. That update is in its sum stage in the pick cycle, where ``update_hold``
       keeps the connection's slots out of the pick.

Each survivor was built by hand from a copy of the RTL and run through all twelve bench runs with verbose traces,
with zero and with random initial state, while every output port was logged at each clock edge. Every packet, read,
update, charge and PDU (1,231, 7,215, 3,725, 1,655 and 1,655 in each set) and every port value was identical to the
clean design, although the mutated signal departed from the clean one at 240 closes, in 176,434 cycles and in 95,104 to
95,700 cycles. They are taken as equivalent mutants.
