// Napoli-WDE testbench runs, included in napoli_wde_tb

  // task indices and tags
  int next_index = 1;
  int next_ttt = 1;
  bit [31:0] open_itts[$];

  function automatic bit [31:0] new_itt();
    bit [31:0] itt;
    for (int tries = 0; tries < 256; tries++) begin
      int index = next_index;
      next_index = next_index == 255 ? 1 : next_index + 1;
      if (board.model.tasks[index] == null) begin
        bit used = 0;
        foreach (open_itts[i])
          if (open_itts[i][7:0] == index)
            used = 1;
        if (!used) begin
          itt = {random32()[23:0], 8'(index)};
          open_itts.push_back(itt);
          return itt;
        end
      end
    end
    fail("no free task index");
    return 0;
  endfunction

  function automatic bit [31:0] new_ttt();
    next_ttt++;
    return {random32()[11:0], 20'(next_ttt)};
  endfunction

  function automatic wde_burst find_burst(bit [31:0] itt, bit [31:0] ttt);
    foreach (board.model.bursts[i])
      if (board.model.bursts[i].itt == itt && board.model.bursts[i].ttt == ttt)
        return board.model.bursts[i];
    return null;
  endfunction

  task automatic close_all();
    foreach (open_itts[i])
      task_close(open_itts[i]);
    open_itts.delete();
    wait_descriptors();
  endtask

  task automatic wait_rx_cycles(int cycles);
    repeat (cycles) @(posedge clk_rx);
  endtask

  task automatic wait_r2ts_taken(int limit = 20000);
    int waited = 0;
    while (r2t_queue.size() > 0 || rx_r2t_valid) begin
      @(posedge clk_rx);
      waited++;
      if (waited > limit) begin
        fail("R2Ts not taken by the engine");
        finish_run();
      end
    end
  endtask

  task automatic start_up(realtime reset_ns = 200.0);
    reset_both(reset_ns);
    wait_cycles(8);
  endtask

  task automatic whole_burst(bit [31:0] itt, int conn, longint length, longint offset = 0);
    send_r2t(conn, itt, new_ttt(), 32'(offset), 32'(length));
  endtask

  // one 8 KB PDU alone, over scatter entries of entry_length bytes that start in lane
  task automatic single_8k_pdu(int conn, int entry_length, int lane);
    bit [31:0] itt = new_itt();
    int count = board.pdu8k_count;
    random_entries(8192, entry_length, entry_length, lane);
    make_task(itt, conn, 0);
    wait_descriptors();
    whole_burst(itt, conn, 8192);
    wait_quiet(20000, "8 KB PDU");
    close_all();
    if (board.pdu8k_count != count + 1)
      fail($sformatf("%0d PDUs of 8 KB with both digests from %0d-byte entries in lane %0d, not one", board.pdu8k_count - count,
                     entry_length, lane));
  endtask

  function automatic void test_settings();
    case (test_name)
      "workload": watchdog_ns = 4_000_000.0;
      "headers", "windows", "random": watchdog_ns = 2_000_000.0;
      default: watchdog_ns = 1_500_000.0;
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "windows": test_windows();
      "align": test_align();
      "order": test_order();
      "listrefetch": test_listrefetch();
      "updates": test_updates();
      "errors": test_errors();
      "resets": test_resets();
      "headers": test_headers();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // one task, unsolicited data then one R2T
  task automatic test_smoke();
    bit [31:0] itt;
    start_up();
    conn_write(0, 1 << 20, 4, 1, 1, 1, 32'h0000_0100);
    wait_descriptors();
    random_entries(9000, 700, 3000);
    itt = new_itt();
    make_task(itt, 0, 3, 0, 1024);
    wait_descriptors();
    whole_burst(itt, 0, 9000 - 1024, 1024);
    wait_quiet(30000, "smoke");
    check_connections(0, 0);
    close_all();
    raw_descriptor(128'h9);
    wait_descriptors();
    $display("smoke: %0d PDUs, %0d payload bytes", board.pdu_count, board.payload_bytes);
  endtask

  // sustained traffic on four connections with both digests, then the latency probe
  task automatic test_workload();
    bit [31:0] itts[$];
    longint sustained_bytes, sustained_cycles;
    real payload_mbps;
    int pdu8k_cycles;

    host_latency = 24;
    auto_ack = 1;
    ack_delay = 150;
    start_up();
    for (int conn = 0; conn < 4; conn++)
      conn_write(conn, 65536, 4, 1, 1, conn, random32());
    wait_descriptors();

    // on each connection a task on 4 KB pages (136 KB on 35 entries on two connections, 72 KB on the others) and a 24 KB task
    for (int conn = 0; conn < 4; conn++)
      for (int k = 0; k < 2; k++) begin
        bit [31:0] itt = new_itt();
        page_entries(k == 1 ? 24576 : (conn < 2 ? 139264 : 73728), 512);
        make_task(itt, conn, random_range(0, 255), 0, 8192);
        itts.push_back(itt);
      end
    wait_descriptors();
    foreach (itts[i]) begin
      wde_task context_entry = board.model.find_task(itts[i]);
      if (context_entry.edtl > 73728) begin
        send_r2t(context_entry.conn, itts[i], new_ttt(), 8192, 65536);
        send_r2t(context_entry.conn, itts[i], new_ttt(), 73728, 65536);
      end else if (context_entry.edtl > 24576) begin
        send_r2t(context_entry.conn, itts[i], new_ttt(), 8192, 65536);
      end else begin
        send_r2t(context_entry.conn, itts[i], new_ttt(), 8192, 16384);
      end
    end
    wait_quiet(300000, "sustained workload");

    sustained_bytes = board.payload_bytes;
    sustained_cycles = board.last_pdu_cycle - board.first_pdu_cycle + 1;
    payload_mbps = real'(sustained_bytes) * 8.0 / (real'(sustained_cycles) * period_ns) * 1000.0;
    pdu8k_cycles = board.pdu8k_max_cycles;
    $display("workload: %0d payload bytes in %0d cycles, %0d PDUs of 8 KB with both digests, %0d partial beats",
             sustained_bytes, sustained_cycles, board.pdu8k_count, board.partial_beats);
    close_all();

    // latency without contention: one PDU at a time, every host address mod 8, header digest on and off
    conn_write(4, 1 << 20, 4, 0, 1, 0, random32());
    wait_descriptors();
    latency_probe = 1;
    for (int conn = 0; conn <= 4; conn += 4)
      for (int lane = 0; lane < 8; lane++) begin
        bit [31:0] itt = new_itt();
        random_entries(3000, 3000, 3000, lane);
        make_task(itt, conn, 0);
        wait_descriptors();
        whole_burst(itt, conn, 3000);
        wait_quiet(20000, "latency probe");
        close_all();
      end
    latency_probe = 0;

    // 8 KB PDUs with both digests from one entry at every host address modulo 8, then from two 4 KB entries that
    // each start in lane 5. The host answers in 4 cycles, so the data is in the engine when the header leaves.
    host_latency = 4;
    conn_write(5, 24'hFFFFFF, 4, 1, 1, 1, random32());
    wait_descriptors();
    for (int lane = 0; lane < 8; lane++) begin
      single_8k_pdu(5, 8192, lane);
      $display("workload: 8 KB PDU from one entry in lane %0d, %0d beats in %0d cycles", lane, board.pdu8k_last_beats,
               board.pdu8k_last_cycles);
      if (board.pdu8k_last_beats != 1031)
        fail($sformatf("an 8 KB PDU from one entry in lane %0d took %0d beats, not 1031", lane, board.pdu8k_last_beats));
      if (board.pdu8k_last_cycles > pdu8k_cycles)
        pdu8k_cycles = board.pdu8k_last_cycles;
    end
    single_8k_pdu(5, 4096, 5);
    $display("workload: 8 KB PDU from two entries in lane 5, %0d beats in %0d cycles", board.pdu8k_last_beats,
             board.pdu8k_last_cycles);
    if (board.pdu8k_last_beats != 1032 || board.pdu8k_last_cycles != 1032)
      fail($sformatf("an 8 KB PDU from two 4 KB entries in lane 5 took %0d beats in %0d cycles, not 1032 in 1032",
                     board.pdu8k_last_beats, board.pdu8k_last_cycles));
    check_connections(0, 5);

    $display("FIGURE payload_mbps %0d", int'(payload_mbps));
    $display("FIGURE pdu8k_cycles %0d", pdu8k_cycles);
    $display("FIGURE data_latency_cycles %0d", board.latency_max);
    if (board.pdu8k_count == 0)
      fail("the workload sent no 8 KB PDU with both digests");
    if (board.latency_samples == 0)
      fail("the latency probe measured no beat");
  endtask

  // window one byte below a full PDU, exactly a full PDU, below the floor, MRDSL above the window, then 28 R2Ts
  task automatic test_windows();
    bit [31:0] itt[4];
    bit [31:0] ttt[4];
    bit [31:0] sn;

    host_latency = 16;
    auto_ack = 1;
    ack_delay = 100;
    start_up();
    conn_write(0, 8247, 4, 1, 1, 0, 32'h10);
    conn_write(1, 8248, 4, 1, 1, 1, 32'h20);
    conn_write(2, 563, 4, 1, 1, 2, 32'h30);
    conn_write(3, 65535, 9, 1, 1, 3, 32'h40);
    wait_descriptors();
    for (int conn = 0; conn < 4; conn++) begin
      itt[conn] = new_itt();
      ttt[conn] = new_ttt();
      case (conn)
        2: random_entries(3000, 500, 2000);
        3: page_entries(73728, 0);
        default: page_entries(24576, 0);
      endcase
      make_task(itt[conn], conn, conn);
    end
    wait_descriptors();
    for (int conn = 0; conn < 4; conn++)
      send_r2t(conn, itt[conn], ttt[conn], 0, conn == 2 ? 3000 : (conn == 3 ? 73728 : 24576));
    wait_cycles(3000);

    // below the floor nothing may start, one update short of it still nothing
    if (board.payload_read_count[itt[2][7:0]] != 0)
      fail("a PDU started on connection 2 with 504 usable window bytes, below the floor of 512");
    sn = 32'h31;
    send_update(2, 1, sn);
    wait_cycles(1000);
    if (board.payload_read_count[itt[2][7:0]] != 0)
      fail("a PDU started on connection 2 with 508 usable window bytes, below the floor of 512");
    send_update(2, 4, sn + 1);
    wait_cycles(1000);
    if (board.payload_read_count[itt[2][7:0]] == 0)
      fail("no PDU started on connection 2 with 512 usable window bytes");
    if (board.payload_read_count[itt[0][7:0]] == 0)
      fail("no PDU started on connection 0 with a window one byte below a full PDU");
    send_update(2, 4000, sn + 2);
    wait_quiet(100000, "windows near a full PDU");

    // with the whole list prefetched the window alone sets the first PDU's length
    begin
      wde_burst first = find_burst(itt[0], ttt[0]);
      wde_burst full = find_burst(itt[1], ttt[1]);
      if (first != null && first.first_length != 8188)
        fail($sformatf("the first PDU on a window of 8247 bytes carries %0d bytes, not 8188", first.first_length));
      if (full != null && full.first_length != 8192)
        fail($sformatf("the first PDU on a window of 8248 bytes carries %0d bytes, not 8192", full.first_length));
    end
    check_connections(0, 3);
    close_all();

    // two tasks on a window of one full PDU and 3 bytes, so the second slot is requalified after the first charge
    conn_write(9, 8251, 4, 1, 1, 1, 32'h90);
    wait_descriptors();
    for (int k = 0; k < 2; k++) begin
      itt[k] = new_itt();
      page_entries(8192, 0);
      make_task(itt[k], 9, k);
    end
    wait_descriptors();
    for (int k = 0; k < 2; k++)
      whole_burst(itt[k], 9, 8192);
    wait_quiet(20000, "two slots on one PDU of window");
    check_connections(9, 9);
    close_all();

    // slots of one connection become eligible together on a window that covers each PDU but not all of them
    auto_ack = 0;
    for (int variant = 0; variant < 6; variant++) begin
      int sizes[3];
      longint charges = 0;
      bit [31:0] tags[3];
      rdreq_stall_pct = variant % 3 == 2 ? 30 : 0;
      conn_write(8, 0, 4, 1, variant % 2, 0, 32'h50 + variant);
      wait_descriptors();
      for (int k = 0; k < 3; k++) begin
        sizes[k] = k == 0 ? random_range(2000, 8192) : random_range(300, 2000);
        charges += 48 + 4 + 4 * (variant % 2) + ((sizes[k] + 3) & ~3);
        tags[k] = new_itt();
        random_entries(sizes[k], sizes[k], sizes[k]);
        make_task(tags[k], 8, k);
      end
      wait_descriptors();
      for (int k = 0; k < 3; k++)
        whole_burst(tags[k], 8, sizes[k]);
      wait_cycles(400);
      window_add(8, 32'(charges - random_range(4, 600)));
      wait_cycles(1000);
      window_add(8, 32'(charges));
      wait_quiet(20000, "slots sharing a window");
      check_connections(8, 8);
      close_all();
    end
    rdreq_stall_pct = 0;

    // 28 R2Ts on four connections whose windows close and reopen
    auto_ack = 1;
    ack_delay = 300;
    for (int conn = 4; conn < 8; conn++)
      conn_write(conn, 9000, 3, 1, 0, conn - 4, random32());
    wait_descriptors();
    begin
      bit [31:0] itts[$];
      for (int k = 0; k < 7; k++)
        for (int conn = 4; conn < 8; conn++) begin
          bit [31:0] tag = new_itt();
          random_entries(4096, 200, 2000);
          make_task(tag, conn, k);
          itts.push_back(tag);
        end
      wait_descriptors();
      foreach (itts[i])
        whole_burst(itts[i], 4 + i % 4, 4096);
    end
    wait_quiet(100000, "28 R2Ts on closing windows");
    $display("windows: rx_r2t_ready back-pressure %s", r2t_backpressure_seen ? "seen" : "not seen");
    check_connections(4, 7);
    close_all();
  endtask

  // every host address mod 8, header digest on and off, one- and two-byte scatter entries
  task automatic test_align();
    host_latency = 20;
    latency_probe = 1;
    board.latency_limit_check = 1;
    start_up();
    conn_write(0, 1 << 23, 4, 1, 1, 0, 32'h1);
    conn_write(1, 1 << 23, 4, 0, 0, 1, 32'h2);
    wait_descriptors();
    for (int conn = 0; conn < 2; conn++)
      for (int lane = 0; lane < 8; lane++)
        for (int kind = 0; kind < 4; kind++) begin
          bit [31:0] itt = new_itt();
          longint total = 0;
          case (kind)
            0: random_entries(24, 1, 1, lane);
            1: random_entries(48, 2, 2, lane);
            2: random_entries(120, 1, 11, lane);
            default: begin
              random_entries(300, 300, 300, lane);
              for (int k = 0; k < 10; k++) begin
                entry_address.push_back(entry_address[$] + 64'(300 + 8 * k + 1));
                entry_length.push_back(1 + k % 3);
              end
            end
          endcase
          foreach (entry_length[i])
            total += entry_length[i];
          make_task(itt, conn, lane);
          wait_descriptors();
          whole_burst(itt, conn, total);
          wait_quiet(20000, "alignment case");
          close_all();
        end
    latency_probe = 0;
    check_connections(0, 1);
    if (board.latency_samples < 500)
      fail($sformatf("the latency was measured on %0d beats only, too few PDUs had their header out before their data", board.latency_samples));
    $display("align: largest crossing %0d cycles over %0d beats, %0d partial beats", board.latency_max, board.latency_samples, board.partial_beats);
  endtask

  // bursts of one task in R2T order after its unsolicited burst, unsolicited bursts of a connection in order
  task automatic test_order();
    bit [31:0] a, b, c, d, e, f;
    bit [31:0] stuck[$];

    host_latency = 12;
    list_latency_extra = 30;
    auto_ack = 1;
    ack_delay = 200;
    rdreq_stall_pct = 10;
    start_up();
    conn_write(0, 3000, 1, 1, 0, 0, 32'h500);
    wait_descriptors();
    a = new_itt();
    random_entries(20480, 300, 2500);
    make_task(a, 0, 1, 0, 4096);
    b = new_itt();
    random_entries(6000, 100, 900);
    make_task(b, 0, 2, 0, 2048);
    c = new_itt();
    random_entries(3000, 3000, 3000);
    make_task(c, 0, 3, 0, 3000);
    wait_descriptors();
    send_r2t(0, a, new_ttt(), 4096, 8192);
    send_r2t(0, a, new_ttt(), 12288, 8192);
    send_r2t(0, b, new_ttt(), 2048, 3952);
    wait_quiet(100000, "R2T order within a task");
    close_all();

    // every slot held by a stalled burst and the R2T queue full, then unsolicited data and an R2T of one task wait together
    auto_ack = 0;
    list_latency_extra = 0;
    conn_write(1, 100, 3, 0, 0, 1, 32'h600);
    conn_write(2, 100, 3, 0, 0, 2, 32'h700);
    conn_write(3, 1 << 20, 3, 1, 1, 3, 32'h800);
    wait_descriptors();
    for (int k = 0; k < 40; k++) begin
      bit [31:0] tag = new_itt();
      random_entries(2000, 500, 1500);
      make_task(tag, 1 + k % 2, k);
      stuck.push_back(tag);
    end
    wait_descriptors();
    foreach (stuck[i])
      whole_burst(stuck[i], 1 + i % 2, 2000);
    wait_cycles(2000);
    d = new_itt();
    random_entries(8192, 1000, 3000);
    make_task(d, 3, 4, 0, 2048);
    e = new_itt();
    random_entries(4096, 1000, 3000);
    make_task(e, 3, 5, 0, 1024);
    f = new_itt();
    random_entries(4096, 1000, 3000);
    make_task(f, 3, 6, 0, 1024);
    wait_descriptors();
    send_r2t(3, d, new_ttt(), 2048, 6144);
    if (board.model.find_task(e) != null)
      send_r2t(3, e, new_ttt(), 1024, 3072);
    if (board.model.find_task(f) != null)
      send_r2t(3, f, new_ttt(), 1024, 3072);
    wait_cycles(1000);

    // the update reopening connection 1 passes the R2Ts that wait for a slot
    send_update(1, 1 << 20, 32'h601);
    wait_cycles(200);
    if (updates_past_r2ts == 0)
      fail("no window update was taken while rx_r2t_ready held R2Ts back");
    $display("order: %0d window updates taken while rx_r2t_ready held R2Ts back", updates_past_r2ts);
    window_add(2, 1 << 20);
    wait_quiet(200000, "unsolicited data behind full slots");
    check_connections(0, 3);
    close_all();

    unsolicited_queue_full();
    closes_meet();
  endtask

  // Every slot and all four waiting places are taken by unsolicited bursts on a closed window. The next TASK with
  // unsolicited data is refused, and the packets behind it are served, so the WINDOW_ADD can release the bursts.
  task automatic unsolicited_queue_full();
    bit [31:0] refused, plain;
    int accepted = 0;
    int in_slots = 0;

    conn_write(4, 0, 0, 0, 0, 0, 32'h900);
    wait_descriptors();
    while (accepted - in_slots < 4) begin
      bit [31:0] tag = new_itt();
      board.descriptor_codes.delete();
      random_entries(600, 600, 600);
      make_task(tag, 4, accepted, 0, 600);
      wait_descriptors();
      if (board.descriptor_codes.size() != 1 || board.descriptor_codes[0] != ST_TASK_OPENED) begin
        fail($sformatf("TASK %0d with unsolicited data was refused while %0d of its kind waited for a slot", accepted + 1,
                       accepted - in_slots));
        return;
      end
      accepted++;

      // a burst in a slot fetches its list at once, even on a closed window
      wait_cycles(150);
      in_slots = 0;
      foreach (open_itts[i])
        if (board.model.tasks[open_itts[i][7:0]] != null && board.model.tasks[open_itts[i][7:0]].conn == 4 &&
            board.list_fetch_count[open_itts[i][7:0]] > 0)
          in_slots++;
      if (accepted > 40) begin
        fail("40 unsolicited bursts on a closed window and still fewer than four wait for a slot");
        return;
      end
    end

    board.descriptor_codes.delete();
    refused = new_itt();
    random_entries(600, 600, 600);
    make_task(refused, 4, 60, 0, 600);
    plain = new_itt();
    random_entries(600, 600, 600);
    make_task(plain, 4, 61);
    window_add(4, 1 << 20);
    wait_descriptors(3000);
    if (board.descriptor_codes.size() != 3 || board.descriptor_codes[0] != ST_TASK_BUSY ||
        board.descriptor_codes[1] != ST_TASK_OPENED || board.descriptor_codes[2] != ST_CONFIG_DONE) begin
      fail($sformatf("with %0d bursts in slots and four waiting, a TASK with unsolicited data, a TASK without and a WINDOW_ADD gave %0d statuses (%s), not TASK_BUSY, TASK_OPENED, CONFIG_DONE",
                     in_slots, board.descriptor_codes.size(), board.descriptor_codes.size() > 0 ? status_name(board.descriptor_codes[0]) : "none"));
      finish_run();
    end else begin
      $display("order: %0d unsolicited bursts in slots and four waiting, the next TASK with unsolicited data refused", in_slots);
    end
    wait_quiet(100000, "unsolicited bursts released by WINDOW_ADD");
    check_connections(4, 4);
    close_all();
  endtask

  // Three bursts of different tasks end a few cycles apart while the status port is held, so their closes wait
  // together. The slot with the most PDUs has the lowest index and ends last, and BURST_DONE must follow the ends.
  task automatic closes_meet();
    bit [31:0] tags[3];
    int lengths[3] = '{1028, 516, 4};
    int waited = 0;
    bit ended;
    realtime packets_in = -1.0;
    realtime first_end;

    conn_write(5, 0, 0, 0, 0, 1, 32'hA00);
    wait_descriptors();
    foreach (tags[i]) begin
      tags[i] = new_itt();
      random_entries(lengths[i], lengths[i], lengths[i]);
      make_task(tags[i], 5, 8 + i);
    end
    wait_descriptors();
    foreach (tags[i])
      whole_burst(tags[i], 5, lengths[i]);
    wait_r2ts_taken();
    wait_cycles(300);

    // the window opens behind a held status port, and four CONN_READs fill the status queue
    sts_hold = 1;
    window_add(5, 1 << 20);
    repeat (4)
      conn_read(5);
    do begin
      wait_cycles(1);
      waited++;
      if (packets_in < 0 && desc_queue.size() == 0)
        packets_in = $realtime;
      ended = 1;
      foreach (board.model.bursts[i])
        if (board.model.bursts[i].conn == 5 && !board.model.bursts[i].data_done)
          ended = 0;
    end while (!ended && waited < 5000);
    if (!ended) begin
      fail("three bursts on connection 5 did not end while the status port was held");
      finish_run();
    end
    first_end = burst_of_task(tags[2]).last_pdu_time;
    foreach (tags[i]) begin
      wde_burst burst = burst_of_task(tags[i]);
      $display("order: the %0d-byte burst sent %0d PDUs and ended at %0.1f ns", lengths[i], burst.pdus, burst.last_pdu_time);
      if (burst.last_pdu_time < first_end)
        first_end = burst.last_pdu_time;
    end

    // the case holds only if the status queue was full before the first close
    if (first_end - packets_in < 12.0 * period_ns)
      fail($sformatf("the last CONN_READ was taken %0.1f ns before the first of three bursts ended, too late to fill the status queue ahead of its close",
                     first_end - packets_in));
    wait_cycles(40);
    sts_hold = 0;
    wait_quiet(20000, "three closes waiting together");
    close_all();
  endtask

  // 128-byte entries, MRDSL 8192, more entries than the slot region, empty entries, a list across 4 KB
  task automatic test_listrefetch();
    bit [31:0] a, b, c, d;
    bit [63:0] list_address;

    host_latency = 20;
    auto_ack = 1;
    ack_delay = 100;
    start_up();
    conn_write(0, 1 << 21, 4, 1, 1, 2, 32'h900);
    conn_write(1, 1 << 21, 4, 0, 1, 3, 32'hA00);
    wait_descriptors();

    a = new_itt();
    random_entries(25600, 128, 128, 0);
    list_address = new_list_address(entry_address.size(), 4096 - 1204);
    write_list(list_address);
    task_open(a, 0, 1, list_address, entry_address.size(), 25600);

    b = new_itt();
    random_entries(40000, 100, 3000, -1, 10);
    make_task(b, 1, 2);

    c = new_itt();
    page_entries(139264, 256);
    make_task(c, 0, 3);

    // a list that ends before the EDTL
    d = new_itt();
    random_entries(5000, 400, 1000);
    make_task(d, 1, 4, 0, 0, 9000);
    wait_descriptors();

    whole_burst(a, 0, 25600);
    send_r2t(1, b, new_ttt(), 20000, 20000);
    send_r2t(1, b, new_ttt(), 0, 20000);
    whole_burst(c, 0, 139264);
    send_r2t(1, d, new_ttt(), 4000, 5000);
    wait_quiet(150000, "list refetch");
    check_connections(0, 1);
    close_all();
    $display("listrefetch: largest 8 KB PDU with both digests took %0d cycles", board.pdu8k_max_cycles);
  endtask

  // updates in every cycle around a burst open and a slot close, update with charge, stale ACKs, saturation
  task automatic test_updates();
    bit [31:0] itt, other, sn, ttt, other_ttt;
    wde_burst burst, other_burst;

    host_latency = 4;
    start_up();
    conn_write(0, 100000, 2, 1, 1, 1, 32'h1000);
    conn_write(8, 100000, 2, 0, 1, 2, 32'h1800);
    wait_descriptors();
    itt = new_itt();
    random_entries(400, 400, 400, 3);
    make_task(itt, 0, 9);
    other = new_itt();
    random_entries(400, 400, 400, 5);
    make_task(other, 8, 10);
    wait_descriptors();

    // on odd steps a burst of another connection opens as the update arrives
    sn = 32'h1001;
    for (int delay = -6; delay <= 44; delay++) begin
      if (delay < 0) begin
        send_update(0, 1000, sn);
        wait_rx_cycles(-delay);
        whole_burst(itt, 0, 400);
      end else begin
        whole_burst(itt, 0, 400);
        wait_r2ts_taken();
        wait_rx_cycles(delay);
        send_update(0, 1000 + delay, sn);
        if (delay % 2 == 1)
          whole_burst(other, 8, 400);
      end
      sn += 7;
      wait_quiet(20000, "update around a burst");
      check_connections(0, 0);
    end
    check_connections(8, 8);
    close_all();

    // an update every clk_rx cycle against PDU charges of two tasks, one with a single read per PDU
    conn_write(1, 2000, 0, 1, 1, 2, 32'h2000);
    wait_descriptors();
    itt = new_itt();
    random_entries(32768, 1000, 4000);
    make_task(itt, 1, 10);
    other = new_itt();
    random_entries(16384, 512, 512, 0);
    make_task(other, 1, 11);
    wait_descriptors();
    ttt = new_ttt();
    other_ttt = new_ttt();
    send_r2t(1, itt, ttt, 0, 32768);
    send_r2t(1, other, other_ttt, 0, 16384);
    sn = 32'h2001;
    for (int cycle = 0; cycle < 20000; cycle++) begin
      if (update_queue.size() < 2) begin
        send_update(1, 600, sn);
        sn++;
      end
      @(posedge clk_rx);
      burst = find_burst(itt, ttt);
      other_burst = find_burst(other, other_ttt);
      if (burst != null && burst.data_done && other_burst != null && other_burst.data_done)
        break;
    end
    if (burst == null || !burst.data_done || other_burst == null || !other_burst.data_done)
      fail($sformatf("bursts of 32 KB and 16 KB on connection 1 sent %0d and %0d bytes in 20000 clk_rx cycles with an update in every cycle",
                     burst == null ? 0 : burst.sent, other_burst == null ? 0 : other_burst.sent));
    wait_quiet(50000, "updates against charges");
    check_connections(1, 1);
    close_all();

    // an update and an R2T of a connection without a slot or window, from 10 clk_rx cycles before to 10 after
    conn_write(12, 0, 1, 0, 0, 0, 32'hC000);
    wait_descriptors();
    itt = new_itt();
    random_entries(400, 400, 400);
    make_task(itt, 12, 13);
    wait_descriptors();
    for (int offset = -10; offset <= 10; offset++) begin
      if (offset < 0) begin
        send_update(12, 448, 32'hC00B + offset);
        wait_rx_cycles(-offset);
        whole_burst(itt, 12, 400);
      end else begin
        whole_burst(itt, 12, 400);
        wait_rx_cycles(offset);
        send_update(12, 448, 32'hC00B + offset);
      end
      wait_quiet(20000, "update and R2T of a connection without a slot");
    end
    check_connections(12, 12);
    close_all();

    // unsolicited data and an R2T of one task on a window opened 100 bytes at a time, one ACK adding nothing
    conn_write(13, 0, 1, 0, 0, 1, 32'hD000);
    wait_descriptors();
    itt = new_itt();
    random_entries(2000, 500, 1000);
    make_task(itt, 13, 14, 0, 1000);
    wait_descriptors();
    whole_burst(itt, 13, 1000, 1000);
    sn = 32'hD001;
    for (int k = 0; k < 21; k++) begin
      send_update(13, k == 12 ? 0 : 100, sn);
      sn++;
    end
    wait_cycles(2000);
    send_update(13, 2000, sn);
    wait_quiet(20000, "unsolicited and solicited data on a window opened in steps");
    check_connections(13, 13);
    close_all();

    // ACKs that do not move the right edge add nothing
    conn_write(2, 10000, 3, 0, 0, 0, 32'h3000);
    wait_descriptors();
    itt = new_itt();
    random_entries(20000, 2000, 5000);
    make_task(itt, 2, 11);
    wait_descriptors();
    ttt = new_ttt();
    send_r2t(2, itt, ttt, 0, 20000);
    sn = 32'h3001;
    repeat (100) begin
      send_update(2, 0, sn);
      sn++;
      wait_rx_cycles(10);
    end
    burst = find_burst(itt, ttt);
    if (burst != null && burst.sent > 10000 - 2 * 48)
      fail($sformatf("stale ACKs let connection 2 send %0d bytes on a window of 10000", burst.sent));
    window_add(2, 20000);
    wait_quiet(50000, "stale ACKs");
    check_connections(2, 2);
    close_all();

    // saturation, an idle connection, a connection not configured
    conn_write(3, 100, 3, 1, 0, 3, 32'h4000);
    conn_write(4, 5000, 3, 1, 0, 3, 32'h5000);
    wait_descriptors();
    window_add(3, 32'hFFFF_FF00);
    for (int k = 0; k < 10; k++)
      send_update(4, 1000, 32'h5001 + k);
    send_update(3, 5, 32'h4001);
    send_update(9, 5000, 32'h9999);
    wait_quiet(20000, "idle updates");
    check_connections(3, 4);
    conn_read(9);
    window_add(9, 100);
    wait_descriptors();

    // a CONN_WRITE between bursts of an open task changes the next burst's settings
    itt = new_itt();
    random_entries(6000, 500, 3000);
    make_task(itt, 4, 12);
    wait_descriptors();
    send_r2t(4, itt, new_ttt(), 0, 3000);
    wait_quiet(20000, "burst before a CONN_WRITE");
    conn_write(4, 50000, 1, 0, 1, 2, 32'h6000);
    wait_descriptors();
    send_r2t(4, itt, new_ttt(), 3000, 3000);
    wait_quiet(20000, "burst after a CONN_WRITE");
    check_connections(0, 4);
    close_all();

    // ExpStatSN of all ones and all zeros read back from open slots and after their write-back, behind 0 and 2 held slots
    conn_write(5, 1 << 20, 0, 1, 0, 1, 32'hFFFF_FFFF);
    conn_write(6, 1 << 20, 0, 0, 1, 2, 32'h0000_0000);
    conn_write(7, 0, 0, 0, 0, 3, 32'h7700);
    wait_descriptors();
    for (int held = 0; held <= 2; held += 2) begin
      bit [31:0] ones, zeros;
      bit [31:0] stalled[$];
      for (int k = 0; k < held; k++) begin
        bit [31:0] tag = new_itt();
        random_entries(600, 600, 600);
        make_task(tag, 7, k);
        stalled.push_back(tag);
      end
      ones = new_itt();
      random_entries(6000, 1000, 3000);
      make_task(ones, 5, 20);
      zeros = new_itt();
      random_entries(6000, 1000, 3000);
      make_task(zeros, 6, 21);
      wait_descriptors();
      foreach (stalled[k])
        whole_burst(stalled[k], 7, 600);
      whole_burst(ones, 5, 5000);
      whole_burst(zeros, 6, 5000);
      wait_r2ts_taken();
      wait_cycles(250);
      conn_read(5);
      conn_read(6);
      wait_descriptors();
      window_add(7, 1 << 20);
      wait_quiet(20000, "bursts beside held slots");
      check_connections(5, 7);
      whole_burst(ones, 5, 1000, 5000);
      whole_burst(zeros, 6, 1000, 5000);
      wait_quiet(20000, "bursts after a write-back");
      close_all();
      conn_write(7, 0, 0, 0, 0, 3, 32'h7700);
      wait_descriptors();
    end
  endtask

  // failed reads and list fetches, refused R2Ts and packets
  task automatic test_errors();
    bit [31:0] a, b, c, d, stuck, itt;

    host_latency = 10;
    start_up();
    conn_write(0, 1 << 22, 3, 1, 1, 0, 32'h100);
    conn_write(1, 1 << 22, 4, 0, 0, 1, 32'h200);
    conn_write(2, 100, 3, 1, 0, 2, 32'h300);
    wait_descriptors();

    // payload read error in mid-PDU, then R2Ts for the failed task, close and reopen
    a = new_itt();
    random_entries(20000, 700, 1300);
    make_task(a, 0, 1);
    wait_descriptors();
    board.fail_payload_read[a[7:0]] = 7;
    whole_burst(a, 0, 20000);
    wait_quiet(50000, "read error");
    whole_burst(a, 0, 1000);
    wait_quiet(20000, "R2T for a failed task");
    task_close(a);
    wait_descriptors();
    board.fail_payload_read[a[7:0]] = -1;
    random_entries(20000, 700, 1300);
    make_task(a, 0, 1);
    open_itts.push_back(a);
    wait_descriptors();
    whole_burst(a, 0, 20000);
    wait_quiet(50000, "reopened task");

    // read error without digests, with a second burst of the task waiting
    b = new_itt();
    random_entries(12000, 3000, 3000);
    make_task(b, 1, 2);
    wait_descriptors();
    board.fail_payload_read[b[7:0]] = 1;
    send_r2t(1, b, new_ttt(), 0, 9000);
    send_r2t(1, b, new_ttt(), 9000, 3000);
    wait_quiet(50000, "read error with a waiting burst");

    // list fetch errors, at the first fetch and in mid-burst
    c = new_itt();
    random_entries(8000, 500, 900);
    make_task(c, 0, 3);
    d = new_itt();
    random_entries(30000, 150, 250);
    make_task(d, 1, 4);
    wait_descriptors();
    board.fail_list_fetch[c[7:0]] = 0;
    board.fail_list_fetch[d[7:0]] = 2;
    whole_burst(c, 0, 8000);
    whole_burst(d, 1, 30000);
    wait_quiet(50000, "list fetch errors");
    whole_burst(c, 0, 100);
    wait_quiet(20000, "R2T after a list error");

    // R2Ts that the checks refuse
    itt = new_itt();
    random_entries(5000, 1000, 2000);
    make_task(itt, 0, 5);
    wait_descriptors();
    send_r2t(0, {itt[31:8], 8'(itt[7:0] + 8'd100)}, new_ttt(), 0, 100);
    send_r2t(0, itt ^ 32'h0100_0000, new_ttt(), 0, 100);
    send_r2t(1, itt, new_ttt(), 0, 100);
    send_r2t(0, itt, new_ttt(), 0, 0);
    send_r2t(0, itt, new_ttt(), 4000, 1001);
    send_r2t(0, itt, new_ttt(), 32'hFFFF_FF00, 32'h200);
    send_r2t(0, itt, new_ttt(), 4000, 1000);
    wait_quiet(20000, "refused R2Ts");
    task_close(itt);
    wait_descriptors();
    void'(open_itts.pop_back());
    send_r2t(0, itt, new_ttt(), 0, 100);
    wait_quiet(20000, "R2T for a closed task");

    // packets that are refused
    stuck = new_itt();
    random_entries(3000, 1000, 2000);
    make_task(stuck, 2, 6);
    wait_descriptors();
    whole_burst(stuck, 2, 3000);
    wait_cycles(1500);
    begin
      bit [31:0] busy_itt = {random32()[23:0], stuck[7:0]};
      bit [63:0] list_address;
      random_entries(1000, 1000, 1000);
      list_address = new_list_address(1);
      write_list(list_address);
      task_open(busy_itt, 0, 0, list_address, 1, 1000);
      task_open({random32()[23:0], 8'd250}, 7, 0, 64'h7E00_0000_0000_0000, 1, 1000);
      conn_write(2, 5000, 3, 0, 0, 2, 32'h301);
      conn_write(0, 5000, 12, 0, 0, 0, 32'h101);
      task_close(stuck);
      task_close({stuck[31:8] ^ 24'h1, stuck[7:0]});
      task_close({24'h0, 8'd251});
      raw_descriptor(128'h0);
      raw_descriptor({random64(), random64()[63:4], 4'h6});
      raw_descriptor({random64(), random64()[63:4], 4'hF});
      conn_read(8);
      window_add(8, 1000);
      wait_descriptors();
    end
    window_add(2, 10000);
    wait_quiet(20000, "stalled burst released");
    conn_write(2, 5000, 3, 0, 0, 2, 32'h302);
    wait_descriptors();

    // unsolicited data beyond the EDTL is refused, the task still opens
    itt = new_itt();
    random_entries(4000, 1000, 2000);
    make_task(itt, 0, 7, 3000, 2000);
    wait_descriptors();
    wait_quiet(20000, "unsolicited data beyond the EDTL");
    check_connections(0, 2);
    close_all();

    // the charges of dropped PDUs return to the window, round after round
    host_latency = 40;
    conn_write(44, 20000, 0, 1, 1, 0, 32'h4400);
    conn_write(45, 20000, 0, 1, 1, 1, 32'h4500);
    conn_write(46, 20000, 0, 1, 1, 2, 32'h4600);
    wait_descriptors();
    for (int round = 0; round < 8; round++) begin
      dropped_charges(44, round, 0);
      dropped_charges(45, round, 1);
      dropped_charges_busy(46, round);
    end
    host_latency = 10;
  endtask

  // One R2T of 4,000 bytes on 100-byte entries, with the third to sixth payload read failed in turn,
  // so that the PDUs picked behind the failed one are dropped. The update acknowledges exactly the bytes
  // that left, while the slot is still open or after its window has been written back.
  task automatic dropped_charges(int conn, int round, bit closed_first);
    bit [31:0] itt = new_itt();
    bit [31:0] ttt = new_ttt();
    longint used = board.trackers[conn].used;
    string label;
    wde_burst burst;
    int waited = 0;

    if (closed_first)
      label = "after the slot closed";
    else
      label = "while the slot is open";
    label = $sformatf("dropped PDUs on connection %0d, round %0d, update %s", conn, round + 1, label);
    random_entries(4000, 100, 100);
    make_task(itt, conn, round);
    wait_descriptors();
    board.fail_payload_read[itt[7:0]] = 2 + round % 4;
    send_r2t(conn, itt, ttt, 0, 4000);

    // until the PDU with the failed bytes has left
    do begin
      @(posedge clk_core);
      waited++;
      burst = find_burst(itt, ttt);
    end while ((burst == null || !burst.read_failed) && waited < 20000);
    if (burst == null || !burst.read_failed) begin
      fail($sformatf("%s: no PDU with the failed read left in %0d cycles", label, waited));
      finish_run();
    end

    if (closed_first)
      wait_quiet(20000, label);
    send_update(conn, 32'(board.trackers[conn].used - used), peer_sn[conn]);
    wait_quiet(20000, label);
    check_connections(conn, conn);
    if (conn_info[conn][35:12] != 24'd20000)
      fail($sformatf("%s: CONN_INFO gives a window of %0d after every byte sent was acknowledged, not 20000", label,
                     conn_info[conn][35:12]));
    task_close(itt);
    wait_descriptors();
    void'(open_itts.pop_back());
    board.fail_payload_read[itt[7:0]] = -1;
  endtask

  // As above, with an update of one byte in every clk_rx cycle and three more bursts of the connection
  // opening while the PDUs are dropped, so that the returned charges meet updates and slot loads.
  task automatic dropped_charges_busy(int conn, int round);
    bit [31:0] itt = new_itt();
    bit [31:0] ttt = new_ttt();
    bit [31:0] others[3];
    longint used = board.trackers[conn].used;
    longint acked = 0;
    string label = $sformatf("dropped PDUs on connection %0d, round %0d, among updates and burst opens", conn, round + 1);
    wde_burst burst;
    int waited = 0;

    random_entries(4000, 100, 100);
    make_task(itt, conn, round);
    foreach (others[k]) begin
      others[k] = new_itt();
      random_entries(600, 100, 100);
      make_task(others[k], conn, 8 + k);
    end
    wait_descriptors();
    board.fail_payload_read[itt[7:0]] = 2 + round % 4;
    send_r2t(conn, itt, ttt, 0, 4000);
    do begin
      @(posedge clk_core);
      waited++;
      burst = find_burst(itt, ttt);
    end while ((burst == null || !burst.read_failed) && waited < 20000);
    if (burst == null || !burst.read_failed) begin
      fail($sformatf("%s: no PDU with the failed read left in %0d cycles", label, waited));
      finish_run();
    end

    // the opens are spread over the drops by round
    for (int cycle = 0; cycle < 400 && !burst.status_seen; cycle++) begin
      if (update_queue.size() < 2) begin
        peer_sn[conn]++;
        send_update(conn, 1, peer_sn[conn]);
        acked++;
      end
      if (cycle % 70 == 5 * round + 10 && cycle / 70 < 3)
        whole_burst(others[cycle / 70], conn, 600);
      wait_rx_cycles(1);
    end
    foreach (others[k])
      if (find_burst_of_task(others[k]) == 0)
        whole_burst(others[k], conn, 600);
    wait_quiet(20000, label);
    send_update(conn, 32'(board.trackers[conn].used - used - acked), peer_sn[conn]);
    wait_quiet(20000, label);
    check_connections(conn, conn);
    if (conn_info[conn][35:12] != 24'd20000)
      fail($sformatf("%s: CONN_INFO gives a window of %0d after every byte sent was acknowledged, not 20000", label,
                     conn_info[conn][35:12]));
    task_close(itt);
    foreach (others[k])
      task_close(others[k]);
    wait_descriptors();
    repeat (4)
      void'(open_itts.pop_back());
    board.fail_payload_read[itt[7:0]] = -1;
  endtask

  // each reset alone and both together, in mid-traffic, at the minimum length, swept across a crossing
  task automatic traffic(int conn, int bursts, longint length);
    for (int k = 0; k < bursts; k++) begin
      bit [31:0] itt = new_itt();
      random_entries(length, 300, 3000);
      make_task(itt, conn, k);
    end
    wait_descriptors();
    foreach (open_itts[i])
      if (board.model.find_task(open_itts[i]) != null && find_burst_of_task(open_itts[i]) == 0)
        whole_burst(open_itts[i], board.model.find_task(open_itts[i]).conn, board.model.find_task(open_itts[i]).edtl);
  endtask

  function automatic wde_burst burst_of_task(bit [31:0] itt);
    foreach (board.model.bursts[i])
      if (board.model.bursts[i].itt == itt)
        return board.model.bursts[i];
    return null;
  endfunction

  function automatic int find_burst_of_task(bit [31:0] itt);
    int count = 0;
    foreach (board.model.bursts[i])
      if (board.model.bursts[i].itt == itt)
        count++;
    return count;
  endfunction

  task automatic setup_connections();
    conn_write(0, 1 << 20, 3, 1, 1, 0, 32'h7000);
    conn_write(1, 1 << 20, 2, 0, 1, 1, 32'h8000);
    wait_descriptors();
  endtask

  // rising clk_core edges from the release of rst_core_n to a handshake
  longint core_release_cycle = 0;
  longint rx_release_cycle = 0;

  task automatic pulse_reset(int kind, realtime length_ns, bit present_after);
    bit core = kind != 1;
    bit rx = kind != 0;
    if (core)
      stray_beats = 1;
    if (core)
      rst_core_n = 0;
    if (rx)
      rst_rx_n = 0;
    #0.1;
    if (present_after && core) begin
      // a packet presented during the reset and from the first cycle after it
      open_itts.delete();
      conn_write(0, 1 << 20, 3, 1, 1, 0, 32'h7000);
    end
    if (present_after && rx && !core)
      send_update(1, 1000, 32'h8000);
    if (present_after && rx && core)
      send_r2t(1, 32'h0000_42FE, 32'h0004_2001, 0, 100);
    #(length_ns - 0.1);
    release_off_edges();
    if (core)
      rst_core_n = 1;
    if (rx)
      rst_rx_n = 1;
    core_release_cycle = core_cycle;
    rx_release_cycle = rx_cycle;
    first_credit_cycle = -1;
    desc_first_accept_cycle = -1;
    rx_first_accept_cycle = -1;
    @(posedge clk_core);
    #0.1;
    stray_beats = 0;
    if (core) begin
      repeat (8) @(posedge clk_core);
      if (first_credit_cycle - core_release_cycle != 3)
        fail($sformatf("the first rdat_credit after rst_core_n was seen at rising edge %0d after the release, not at edge 4",
                       first_credit_cycle < 0 ? -1 : first_credit_cycle - core_release_cycle + 1));
      if (present_after && desc_first_accept_cycle - core_release_cycle != 3)
        fail($sformatf("a packet presented from the first cycle after rst_core_n was taken at rising edge %0d after the release, not at edge 4",
                       desc_first_accept_cycle < 0 ? -1 : desc_first_accept_cycle - core_release_cycle + 1));
    end
    if (present_after && rx) begin
      repeat (10) @(posedge clk_rx);
      if (rx_first_accept_cycle < 0 || rx_first_accept_cycle - rx_release_cycle > 7)
        fail($sformatf("an R2T or update presented from the first cycle after the reset was not taken within 6 clk_rx cycles (taken at edge %0d after the release)",
                       rx_first_accept_cycle < 0 ? -1 : rx_first_accept_cycle - rx_release_cycle));
    end
  endtask

  task automatic restore_after(int kind);
    if (kind != 1) begin
      wait_descriptors();
      open_itts.delete();
      setup_connections();
    end else begin
      window_add(0, 1 << 18);
      window_add(1, 1 << 18);
      wait_descriptors();
    end
  endtask

  // Core resets asserted at eight phases of clk_rx while R2Ts of no open task and window updates are presented on
  // both rx ports. The bench's checks require both readies low 0.5 ns after the assertion and no transfer until they
  // rise at the third clk_rx edge after clk_core edge 2.
  task automatic core_reset_phases();
    realtime offsets[8] = '{0.5, 2.5, 4.5, 6.5, 8.5, 10.5, 12.5, 15.3};
    foreach (offsets[phase]) begin
      int waited = 0;
      conn_write(2, 1 << 20, 3, 0, 0, 2, 32'h9000);
      wait_descriptors();
      repeat (12) begin
        send_r2t(2, {random32()[23:0], 8'hFD}, new_ttt(), 0, 512);
        send_update(2, 64, 32'h9000);
      end

      // rst_core_n falls at the phase while both ports are ready and presenting
      do begin
        @(posedge clk_rx);
        #(offsets[phase]);
        waited++;
      end while (!(rx_r2t_valid && rx_r2t_ready && rx_win_valid && rx_win_ready) && waited < 100);
      if (waited >= 100)
        fail($sformatf("core reset at %0.1f ns into a clk_rx cycle: the rx ports were never both ready and presenting",
                       offsets[phase]));
      fork
        pulse_reset(0, 128.0, 0);
        begin
          #0.1;
          repeat (3) begin
            send_r2t(2, {random32()[23:0], 8'hFD}, new_ttt(), 0, 512);
            send_update(2, 64, 32'h9000);
          end
        end
      join
      restore_after(0);
      wait_r2ts_taken();
      while (update_queue.size() > 0 || rx_win_valid)
        @(posedge clk_rx);
      wait_quiet(20000, $sformatf("core reset at %0.1f ns into a clk_rx cycle", offsets[phase]));
    end
  endtask

  task automatic test_resets();
    host_latency = 60;
    auto_ack = 1;
    ack_delay = 80;

    // both resets at the minimum length from a random start, with random inputs
    stray_beats = 1;
    desc_valid = 1;
    desc_data = {random64(), random64()};
    rx_r2t_valid = 1;
    rx_r2t_data = {random64(), random64(), random32()[7:0]};
    rx_win_valid = 1;
    rx_win_data = {random64(), random32()[7:0]};
    #(128.0);
    release_off_edges();
    rst_core_n = 1;
    rst_rx_n = 1;
    #0.1;
    desc_valid = 0;
    rx_r2t_valid = 0;
    rx_win_valid = 0;
    stray_beats = 0;
    wait_cycles(8);
    setup_connections();

    // each reset alone and both together in mid-traffic, an R2T in the crossing
    for (int kind = 0; kind < 3; kind++) begin
      traffic(0, 2, 12000);
      traffic(1, 1, 12000);
      wait (pdus_seen > 0);
      wait_cycles(400);
      begin
        bit [31:0] itt = new_itt();
        random_entries(3000, 500, 1500);
        make_task(itt, 1, 99);
        wait_descriptors();
        whole_burst(itt, 1, 3000);
        wait_r2ts_taken();
        wait_rx_cycles(1);
      end
      pulse_reset(kind, 128.0, 1);
      restore_after(kind);
      if (kind == 1)
        wait_cycles(3000);
      wait_quiet(100000, $sformatf("traffic after reset kind %0d", kind));
      close_all();
    end

    // resets asserted and released in every cycle of an R2T crossing
    for (int step = 0; step < 36; step++) begin
      int kind = step % 3;
      bit [31:0] itt = new_itt();
      random_entries(600, 200, 400);
      make_task(itt, 0, step);
      wait_descriptors();
      whole_burst(itt, 0, 600);
      send_update(0, 100, 32'h7100 + step);
      wait_r2ts_taken();
      #(realtime'(step / 3) * 7.3);
      pulse_reset(kind, 128.0, 0);
      restore_after(kind);
      wait_cycles(kind == 1 ? 600 : 20);
      wait_quiet(20000, $sformatf("reset step %0d", step));
      close_all();
      traffic(0, 1, 800);
      wait_quiet(20000, $sformatf("burst after reset step %0d", step));
      close_all();
    end

    core_reset_phases();
    check_connections(0, 1);
  endtask

  // every header field: ITT, LUN, TTT, ExpStatSN across wrap, DataSN above 255, offsets near 2^32, digests
  task automatic test_headers();
    bit [31:0] itts[$];
    bit [31:0] big;
    bit [63:0] list_address;

    host_latency = 8;
    auto_ack = 1;
    ack_delay = 60;
    ack_sn_step = 5;
    start_up();
    conn_write(0, 1 << 22, 0, 0, 0, 0, 32'hFFFF_FFF0);
    conn_write(1, 1 << 22, 1, 1, 0, 1, random32());
    conn_write(2, 1 << 22, 3, 0, 1, 2, random32());
    conn_write(3, 1 << 22, 5, 1, 1, 3, 32'h7FFF_FFFE);
    wait_descriptors();

    for (int conn = 0; conn < 4; conn++)
      for (int k = 0; k < 3; k++) begin
        bit [31:0] itt = new_itt();
        int lun = k == 0 ? 0 : (k == 1 ? 255 : random_range(1, 254));
        random_entries(8000, 500, 4000);
        make_task(itt, conn, lun, 1000, 3000);
        itts.push_back(itt);
      end
    wait_descriptors();
    foreach (itts[i]) begin
      int conn = board.model.find_task(itts[i]).conn;
      send_r2t(conn, itts[i], new_ttt(), 4000, 2000);
      send_r2t(conn, itts[i], new_ttt(), 6000, 2000);
      send_r2t(conn, itts[i], new_ttt(), 0, 1000);
    end
    wait_quiet(150000, "header fields");
    close_all();

    // DataSN past 255 at an MRDSL of 512
    begin
      bit [31:0] itt = new_itt();
      random_entries(133120, 2000, 8000);
      make_task(itt, 0, 17);
      wait_descriptors();
      whole_burst(itt, 0, 133120);
      wait_quiet(100000, "DataSN above 255");
      close_all();
    end

    // buffer offsets near 2^32 on two very large scatter entries
    big = new_itt();
    entry_address.delete();
    entry_length.delete();
    entry_address.push_back(64'h0000_0100_0000_0000);
    entry_length.push_back(32'hFFFF_0000);
    entry_address.push_back(64'h0000_0200_0000_0004);
    entry_length.push_back(32'h0000_8000);
    list_address = new_list_address(2, 4);
    write_list(list_address);
    task_open(big, 3, 200, list_address, 2, 32'hFFFF_8000);
    wait_descriptors();
    send_r2t(3, big, new_ttt(), 32'hFFFE_F000, 32'h8000);
    send_r2t(3, big, new_ttt(), 32'hFFFF_7000, 32'h1000);
    wait_quiet(50000, "offsets near 2^32");
    check_connections(0, 3);
    close_all();

    // short PDUs with data digest
    //
    // The tail sits in one read beat behind a full PDU, so its data is in the realigner before its header ends and
    // joins the header with the digest right behind it.
    for (int k = 0; k < 4; k++) begin
      bit [31:0] itt = new_itt();
      int tail = 4 - k;
      random_entries(4096 + tail, 4096 + tail, 4096 + tail, 8 - tail);
      make_task(itt, 2, 40 + k);
      wait_descriptors();
      whole_burst(itt, 2, 4096 + tail);
      wait_quiet(20000, "short last PDU with the data digest");
      close_all();
    end
    check_connections(2, 2);
  endtask

  // random traffic with stalls on every port
  task automatic test_random();
    int connections = random_range(3, 6);
    host_latency = random_range(1, 40);
    host_latency_jitter = random_range(0, 10);
    rdreq_stall_pct = random_range(0, 30);
    pdu_stall_pct = random_range(0, 30);
    sts_stall_pct = random_range(0, 40);
    rdat_gap_pct = random_range(0, 15);
    desc_gap_pct = random_range(0, 20);
    rx_gap_pct = random_range(0, 20);
    auto_ack = 1;
    ack_delay = random_range(40, 400);
    ack_sn_step = 3;
    $display("random: %0d connections, host latency %0d+%0d, stalls rdreq %0d pdu %0d sts %0d rdat %0d desc %0d rx %0d, ACK delay %0d",
             connections, host_latency, host_latency_jitter, rdreq_stall_pct, pdu_stall_pct, sts_stall_pct, rdat_gap_pct, desc_gap_pct,
             rx_gap_pct, ack_delay);
    start_up();
    for (int conn = 0; conn < connections; conn++)
      conn_write(conn, random_range(2000, 200000), random_range(0, 5), random32()[0], random32()[0], random_range(0, 3), random32());
    wait_descriptors();

    for (int round = 0; round < 3; round++) begin
      bit [31:0] itts[$];
      for (int k = 0; k < 8; k++) begin
        bit [31:0] itt = new_itt();
        int conn = random_range(0, connections - 1);
        longint total = random_range(1, 16000);
        int unsolicited = chance(50) ? random_range(1, int'(total)) : 0;
        random_entries(total, 1, random_range(1, 6000), -1, 5);
        make_task(itt, conn, random_range(0, 255), 0, unsolicited);
        itts.push_back(itt);
        if (chance(20))
          conn_read(random_range(0, connections - 1));
        if (chance(10))
          raw_descriptor({random64(), random64()[63:4], 4'(random_range(6, 15))});
      end
      wait_descriptors();
      foreach (itts[i]) begin
        wde_task context_entry = board.model.find_task(itts[i]);
        longint start, stop;
        if (context_entry == null)
          continue;
        start = 0;
        foreach (board.model.bursts[j])
          if (board.model.bursts[j].itt == itts[i] && board.model.bursts[j].unsolicited)
            start = board.model.bursts[j].length;
        while (start < context_entry.edtl) begin
          stop = start + random_range(1, 20000);
          if (stop > context_entry.edtl)
            stop = context_entry.edtl;
          send_r2t(context_entry.conn, itts[i], new_ttt(), 32'(start), 32'(stop - start));
          start = stop;
        end
      end
      wait_quiet(200000, $sformatf("random round %0d", round));
      check_connections(0, connections - 1);
      close_all();
    end
  endtask
