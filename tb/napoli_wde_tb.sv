// Napoli-WDE self-checking top-level testbench
`timescale 1ns / 1ps

module napoli_wde_tb;
  import wde_model_pkg::*;
  import wde_bench_pkg::*;

  // clocks and resets
  realtime period_ns = 12.8;
  realtime rx_period_ns = 16.0;
  logic clk_core = 0;
  logic clk_rx = 0;
  logic rst_core_n = 0;
  logic rst_rx_n = 0;

  // ports
  logic desc_valid = 0;
  logic desc_ready;
  logic [127:0] desc_data = 0;
  logic sts_valid;
  logic sts_ready = 0;
  logic [63:0] sts_data;
  logic rdreq_valid;
  logic rdreq_ready = 0;
  logic [95:0] rdreq_data;
  logic rdat_valid = 0;
  logic [63:0] rdat_data = 0;
  logic [7:0] rdat_be = 0;
  logic rdat_error = 0;
  logic rdat_credit;
  logic rx_r2t_valid = 0;
  logic rx_r2t_ready;
  logic [135:0] rx_r2t_data = 0;
  logic rx_win_valid = 0;
  logic rx_win_ready;
  logic [71:0] rx_win_data = 0;
  logic pdu_valid;
  logic pdu_ready = 0;
  logic [63:0] pdu_data;
  logic [7:0] pdu_keep;
  logic pdu_last;
  logic [7:0] pdu_conn;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  napoli_wde dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_rx(clk_rx),
    .rst_rx_n(rst_rx_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .sts_data(sts_data),
    .rdreq_valid(rdreq_valid),
    .rdreq_ready(rdreq_ready),
    .rdreq_data(rdreq_data),
    .rdat_valid(rdat_valid),
    .rdat_data(rdat_data),
    .rdat_be(rdat_be),
    .rdat_error(rdat_error),
    .rdat_credit(rdat_credit),
    .rx_r2t_valid(rx_r2t_valid),
    .rx_r2t_ready(rx_r2t_ready),
    .rx_r2t_data(rx_r2t_data),
    .rx_win_valid(rx_win_valid),
    .rx_win_ready(rx_win_ready),
    .rx_win_data(rx_win_data),
    .pdu_valid(pdu_valid),
    .pdu_ready(pdu_ready),
    .pdu_data(pdu_data),
    .pdu_keep(pdu_keep),
    .pdu_last(pdu_last),
    .pdu_conn(pdu_conn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "smoke";
  int unsigned seed = 1;
  wde_scoreboard board;
  longint core_cycle = 0;
  longint rx_cycle = 0;
  realtime watchdog_ns = 2_000_000.0;

  // traffic knobs
  int host_latency = 20;
  int list_latency_extra = 0;
  int host_latency_jitter = 0;
  int rdreq_stall_pct = 0;
  int pdu_stall_pct = 0;
  int sts_stall_pct = 0;
  bit sts_hold = 0;
  int rdat_gap_pct = 0;
  int desc_gap_pct = 0;
  int rx_gap_pct = 0;
  bit latency_probe = 0;
  bit stray_beats = 0;

  // random streams: the test's own and one for each agent
  random_stream test_stream;
  random_stream desc_random;
  random_stream sts_random;
  random_stream host_random;
  random_stream east_random;
  random_stream rx_random;

  function automatic bit [31:0] random32();
    return test_stream.next32();
  endfunction

  function automatic bit [63:0] random64();
    return test_stream.next64();
  endfunction

  function automatic int random_range(int low, int high);
    return test_stream.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return test_stream.chance(percent);
  endfunction

  // clocks start at a phase drawn from the seed, at least 1 ns in
  function automatic realtime clock_phase(int salt, realtime period);
    int unsigned value = 1;
    void'($value$plusargs("seed=%d", value));
    value = value * 32'h9E37_79B9 + salt * 32'h85EB_CA6B;
    value ^= value >> 15;
    value *= 32'h2C1B_3C6D;
    value ^= value >> 12;
    return 1.0 + realtime'(value % 1000) / 1000.0 * period;
  endfunction

  initial begin
    #(clock_phase(1, period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(clock_phase(2, rx_period_ns));
    forever #(rx_period_ns / 2.0) clk_rx = ~clk_rx;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_rx)
    rx_cycle <= rx_cycle + 1;

  // rx edges since the last assertion of rst_core_n
  int core_assert_age = 100;
  bit core_reset_fell = 0;
  realtime core_fall_time = 0;

  always @(negedge rst_core_n) begin
    core_reset_fell = 1;
    core_fall_time = $realtime;
  end

  always @(posedge clk_rx) begin
    if (core_reset_fell)
      core_assert_age = 1;
    else if (core_assert_age < 100)
      core_assert_age = core_assert_age + 1;
    core_reset_fell = 0;
  end

  // An R2T or update taken while rst_core_n is low fails below, and the scoreboard skips it.
  function automatic bit rx_discard();
    return !rst_core_n;
  endfunction

  // descriptor port
  bit [127:0] desc_queue[$];
  bit [127:0] desc_first_beat;
  bit desc_second_pending = 0;
  longint desc_first_accept_cycle = -1;

  always @(posedge clk_core) begin
    automatic bit accepted = desc_valid && desc_ready && rst_core_n;
    if (accepted) begin
      if (desc_first_accept_cycle < 0)
        desc_first_accept_cycle = core_cycle;
      if (desc_second_pending) begin
        board.descriptor(desc_first_beat, desc_data, $realtime);
        desc_second_pending = 0;
      end else if (desc_data[3:0] == OP_TASK) begin
        desc_first_beat = desc_data;
        desc_second_pending = 1;
      end else begin
        board.descriptor(desc_data, 128'h0, $realtime);
      end
      void'(desc_queue.pop_front());
    end
    if (!desc_valid || accepted) begin
      if (desc_queue.size() > 0 && !desc_random.chance(desc_gap_pct)) begin
        desc_valid <= 1;
        desc_data <= desc_queue[0];
      end else begin
        desc_valid <= 0;
        desc_data <= {desc_random.next64(), desc_random.next64()};
      end
    end
  end

  // status port, with the last CONN_INFO of each connection
  bit [63:0] conn_info[256];

  always @(posedge clk_core) begin
    if (rst_core_n && sts_valid && sts_ready) begin
      board.status(sts_data, $realtime);
      if (sts_data[3:0] == ST_CONN_INFO)
        conn_info[sts_data[11:4]] = sts_data;
    end
    sts_ready <= !sts_hold && !sts_random.chance(sts_stall_pct);
  end

  // host: read requests, read data against credits
  host_read host_reads[$];
  int host_credits = 0;
  longint first_credit_cycle = -1;
  realtime rdreq_present_time = 0;
  bit rdreq_waiting = 0;
  int rdreq_idle = 0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (rdreq_valid && !rdreq_waiting) begin
        rdreq_present_time = $realtime - period_ns;
        rdreq_waiting = 1;
      end
      if (rdreq_valid && rdreq_ready) begin
        automatic host_read read = board.read_request(rdreq_data, rdreq_present_time, $realtime, core_cycle);
        read.ready_cycle = core_cycle + host_latency + host_random.range(0, host_latency_jitter);
        if (read.list_fetch)
          read.ready_cycle += list_latency_extra;
        if (host_reads.size() > 0 && read.ready_cycle < host_reads[$].ready_cycle)
          read.ready_cycle = host_reads[$].ready_cycle;
        host_reads.push_back(read);
        read.idle_before = rdreq_idle;
        rdreq_waiting = 0;
        rdreq_idle = 0;
      end else if (rdreq_ready && !rdreq_valid && host_reads.size() < 8) begin
        // with few reads outstanding the engine's read tracking queue has room
        rdreq_idle++;
      end
      if (rdat_credit) begin
        host_credits++;
        if (first_credit_cycle < 0)
          first_credit_cycle = core_cycle;
        if (host_credits > 16)
          fail($sformatf("the engine granted %0d credits outstanding, the read data buffer holds 16", host_credits));
      end
    end

    rdat_valid <= 0;
    rdat_error <= 0;
    rdat_be <= host_random.next32();
    rdat_data <= host_random.next64();
    if (!rst_core_n || stray_beats) begin
      // a host that breaks the credit rule across a reset
      if (stray_beats) begin
        rdat_valid <= 1;
        rdat_be <= 8'hFF;
      end
    end else if (host_reads.size() > 0 && host_reads[0].ready_cycle <= core_cycle && host_credits > 0 && !host_random.chance(rdat_gap_pct)) begin
      automatic host_read read = host_reads[0];
      automatic bit [63:0] base = (read.address & ~64'h7) + 64'(8 * read.beats_sent);
      automatic bit [63:0] data = host_random.next64();
      automatic bit [7:0] enables = 0;
      for (int lane = 0; lane < 8; lane++) begin
        automatic bit [63:0] address = base + 64'(lane);
        if (address >= read.address && address < read.address + 64'(read.count)) begin
          enables[lane] = 1;
          if (!read.error)
            data[8*lane +: 8] = board.model.memory.read(address);
        end
      end
      rdat_valid <= 1;
      rdat_data <= data;
      rdat_be <= enables;
      rdat_error <= read.error;
      host_credits--;
      read.beat_cycle.push_back(core_cycle + 1);
      read.beat_probe.push_back(latency_probe);
      read.beats_sent++;
      if (read.beats_sent == read.beats)
        void'(host_reads.pop_front());
    end
    rdreq_ready <= !host_random.chance(rdreq_stall_pct);
  end

  // TCP transmit sink
  byte_queue_t east_bytes;
  longint east_cycles[$];
  int east_counts[$];
  bit [7:0] east_conn;
  longint pdus_seen = 0;

  // window feedback from the receive engine: each PDU's wire bytes return after a delay
  bit auto_ack = 0;
  int ack_delay = 100;
  int ack_sn_step = 1;
  longint ack_pending[256];
  longint ack_due[256];
  bit [31:0] peer_sn[256];

  always @(posedge clk_core) begin
    if (rst_core_n && pdu_valid && pdu_ready) begin
      automatic int count = 0;
      while (count < 8 && pdu_keep[count])
        count++;
      if (pdu_keep == 0 || (pdu_keep & (pdu_keep + 8'h1)) != 0)
        fail($sformatf("pdu_keep %02h is not contiguous from lane 0", pdu_keep));
      if (east_bytes.size() > 0 && pdu_conn != east_conn)
        fail($sformatf("pdu_conn changes from %0d to %0d inside a PDU", east_conn, pdu_conn));
      east_conn = pdu_conn;
      for (int lane = 0; lane < count; lane++)
        east_bytes.push_back(pdu_data[8*lane +: 8]);
      east_cycles.push_back(core_cycle);
      east_counts.push_back(count);
      if (count < 8 && !pdu_last)
        board.partial_beats++;
      if (pdu_last) begin
        pdus_seen++;
        board.pdu(east_bytes, east_cycles, east_counts, east_conn, $realtime);
        if (auto_ack) begin
          if (ack_pending[east_conn] == 0)
            ack_due[east_conn] = core_cycle + ack_delay;
          ack_pending[east_conn] += east_bytes.size();
        end
        east_bytes.delete();
        east_cycles.delete();
        east_counts.delete();
      end
    end
    pdu_ready <= !east_random.chance(pdu_stall_pct);
  end

  // receive engine: R2Ts and window updates
  bit [135:0] r2t_queue[$];
  bit [71:0] update_queue[$];
  bit r2t_backpressure_seen = 0;
  int updates_past_r2ts = 0;
  longint rx_first_accept_cycle = -1;

  always @(posedge clk_rx) begin
    automatic bit r2t_taken = rx_r2t_valid && rx_r2t_ready && rst_rx_n;
    automatic bit update_taken = rx_win_valid && rx_win_ready && rst_rx_n;
    if (rx_r2t_valid && !rx_r2t_ready && rst_rx_n && rst_core_n && core_assert_age > 8) begin
      r2t_backpressure_seen = 1;
      if (update_taken)
        updates_past_r2ts++;
    end
    if (r2t_taken) begin
      if (rx_first_accept_cycle < 0)
        rx_first_accept_cycle = rx_cycle;
      board.r2t(rx_r2t_data, $realtime, rx_discard());
      void'(r2t_queue.pop_front());
    end
    if (update_taken) begin
      if (rx_first_accept_cycle < 0)
        rx_first_accept_cycle = rx_cycle;
      board.update(rx_win_data, $realtime, rx_discard());
      void'(update_queue.pop_front());
    end
    if (!rx_r2t_valid || r2t_taken) begin
      if (r2t_queue.size() > 0 && !rx_random.chance(rx_gap_pct)) begin
        rx_r2t_valid <= 1;
        rx_r2t_data <= r2t_queue[0];
      end else begin
        rx_r2t_valid <= 0;
        rx_r2t_data <= {rx_random.next64(), rx_random.next64(), rx_random.next32()[7:0]};
      end
    end
    if (!rx_win_valid || update_taken) begin
      if (update_queue.size() > 0 && !rx_random.chance(rx_gap_pct)) begin
        rx_win_valid <= 1;
        rx_win_data <= update_queue[0];
      end else begin
        rx_win_valid <= 0;
        rx_win_data <= {rx_random.next64(), rx_random.next32()[7:0]};
      end
    end

    // returned window, one update per connection when due
    if (auto_ack && update_queue.size() < 4)
      for (int conn = 0; conn < 256; conn++)
        if (ack_pending[conn] > 0 && core_cycle >= ack_due[conn]) begin
          peer_sn[conn] += rx_random.range(0, ack_sn_step);
          update_queue.push_back({peer_sn[conn], 32'(ack_pending[conn]), 8'(conn)});
          ack_pending[conn] = 0;
          break;
        end
  end

  // resets: the host and the bench agents follow rst_core_n
  always @(negedge rst_core_n) begin
    if (board != null)
      board.core_reset();
    host_reads.delete();
    host_credits = 0;
    rdreq_waiting = 0;
    desc_queue.delete();
    desc_valid = 0;
    desc_second_pending = 0;
    east_bytes.delete();
    east_cycles.delete();
    east_counts.delete();

    // the receive engine is not reset, so a presented R2T or update stays until it is taken
    while (r2t_queue.size() > (rx_r2t_valid ? 1 : 0))
      void'(r2t_queue.pop_back());
    while (update_queue.size() > (rx_win_valid ? 1 : 0))
      void'(update_queue.pop_back());
    foreach (ack_pending[i])
      ack_pending[i] = 0;
  end

  always @(negedge rst_rx_n)
    if (board != null)
      board.rx_reset($realtime, 64.0 * rx_period_ns);

  // outputs while a reset is asserted, checked from 0.45 ns after its assertion
  bit core_reset_settled = 0;
  bit rx_reset_settled = 0;

  always @(rst_core_n) begin
    core_reset_settled = 0;
    #0.45;
    core_reset_settled = !rst_core_n;
  end

  always @(rst_rx_n) begin
    rx_reset_settled = 0;
    #0.45;
    rx_reset_settled = !rst_rx_n;
  end

  task automatic check_core_reset_outputs(string when);
    if (!rst_core_n && core_reset_settled && (desc_ready || sts_valid || rdreq_valid || rdat_credit || pdu_valid))
      fail($sformatf("%s with rst_core_n low: desc_ready %b sts_valid %b rdreq_valid %b rdat_credit %b pdu_valid %b", when,
                     desc_ready, sts_valid, rdreq_valid, rdat_credit, pdu_valid));
  endtask

  always @(posedge clk_core)
    check_core_reset_outputs("at a rising clk_core edge");

  always @(negedge clk_core)
    check_core_reset_outputs("at a falling clk_core edge");

  always @(negedge rst_core_n) begin
    #0.5;
    check_core_reset_outputs("0.5 ns after its assertion");
  end

  task automatic check_rx_reset_outputs(string when);
    if (!rst_rx_n && rx_reset_settled && (rx_r2t_ready || rx_win_ready))
      fail($sformatf("%s with rst_rx_n low: rx_r2t_ready %b rx_win_ready %b", when, rx_r2t_ready, rx_win_ready));
    if (!rst_core_n && core_reset_settled && (rx_r2t_ready || rx_win_ready))
      fail($sformatf("%s with rst_core_n low: rx_r2t_ready %b rx_win_ready %b", when, rx_r2t_ready, rx_win_ready));
  endtask

  always @(posedge clk_rx)
    check_rx_reset_outputs("at a rising clk_rx edge");

  always @(negedge clk_rx)
    check_rx_reset_outputs("at a falling clk_rx edge");

  always @(negedge rst_rx_n) begin
    #0.5;
    check_rx_reset_outputs("0.5 ns after assertion");
  end

  always @(negedge rst_core_n) begin
    #0.5;
    check_rx_reset_outputs("0.5 ns after the assertion of rst_core_n");
  end

  // release timing: edge 1 is the first rising edge that sees the reset high
  realtime last_core_edge = 0;
  realtime last_rx_edge = 0;
  realtime core_edge2_time = -1.0;
  int core_edges = 0;
  int rx_edges = 0;
  int rx_edges_after_core = 0;
  bit rx_edge_near_core = 0;
  bit credit_run_checked = 1;

  // Releases are moved off the edges of both clocks, because a release on an edge may resolve either way.
  task automatic release_off_edges();
    while ($realtime - last_core_edge < 0.2 || period_ns - ($realtime - last_core_edge) < 0.2 ||
           $realtime - last_rx_edge < 0.2 || rx_period_ns - ($realtime - last_rx_edge) < 0.2)
      #0.4;
  endtask

  always @(posedge clk_core) begin
    last_core_edge = $realtime;
    if (!rst_core_n) begin
      core_edges = 0;
      core_edge2_time = -1.0;
      credit_run_checked = 0;
    end else if (core_edges < 100) begin
      core_edges++;
      if (core_edges == 1)
        core_edge2_time = $realtime + period_ns;
      if (core_edges <= 3 && (desc_ready || rdat_credit))
        fail($sformatf("desc_ready %b rdat_credit %b before rising edge 3 after the release of rst_core_n (seen at edge %0d)",
                       desc_ready, rdat_credit, core_edges));
      if (core_edges == 4 && !(desc_ready && rdat_credit))
        fail($sformatf("desc_ready %b rdat_credit %b after rising edge 3 after the release of rst_core_n", desc_ready, rdat_credit));
      if (core_edges >= 4 && !credit_run_checked && !rdat_credit) begin
        credit_run_checked = 1;
        if (core_edges != 20)
          fail($sformatf("the engine granted %0d credits after rst_core_n, one per cycle up to the 16 of its read data buffer",
                         core_edges - 4));
      end
    end
  end

  // rx readies: clk_rx edge 5 after rst_rx_n, the third clk_rx edge after clk_core edge 2 after rst_core_n, whichever is later
  always @(posedge clk_rx) begin
    automatic bit due = rx_edges >= 5 && rx_edges_after_core >= 3;
    automatic bit either = rx_edge_near_core && rx_edges >= 5 && rx_edges_after_core == 2;
    automatic bit taken = rst_rx_n && ((rx_r2t_valid && rx_r2t_ready) || (rx_win_valid && rx_win_ready));
    automatic bit core_closed = rst_core_n ? rx_edges_after_core < 3 && !(rx_edge_near_core && rx_edges_after_core == 2) :
                                             core_reset_settled;
    last_rx_edge = $realtime;

    // nothing is taken from the assertion of rst_core_n until the readies are due after its release
    if (taken && core_closed)
      fail($sformatf("an R2T or update was taken at a clk_rx edge %0.2f ns after rst_core_n fell (rx_r2t_ready %b rx_win_ready %b)",
                     $realtime - core_fall_time, rx_r2t_ready, rx_win_ready));

    if (rst_rx_n && rst_core_n && (rx_edges < 100 || rx_edges_after_core < 100)) begin
      if (!due && !either && (rx_r2t_ready || rx_win_ready))
        fail($sformatf("rx_r2t_ready %b rx_win_ready %b rose before clk_rx edge 5 after rst_rx_n or before the third clk_rx edge after clk_core edge 2 of rst_core_n",
                       rx_r2t_ready, rx_win_ready));
      if (due && !either && (rx_edges == 5 || rx_edges_after_core == 3) && !(rx_r2t_ready && rx_win_ready))
        fail($sformatf("rx_r2t_ready %b rx_win_ready %b did not rise at clk_rx edge %0d after rst_rx_n, the clk_rx edge %0d after clk_core edge 2 of rst_core_n",
                       rx_r2t_ready, rx_win_ready, rx_edges, rx_edges_after_core));
    end

    if (!rst_rx_n)
      rx_edges = 0;
    else if (rx_edges < 100)
      rx_edges++;

    // an rx edge within 50 ps of clk_core edge 2 may count either way
    if (!rst_core_n || core_edge2_time < 0) begin
      rx_edges_after_core = 0;
      rx_edge_near_core = 0;
    end else if (rx_edges_after_core < 100) begin
      if ($realtime - core_edge2_time > -0.05 && $realtime - core_edge2_time < 0.05)
        rx_edge_near_core = 1;
      else if ($realtime > core_edge2_time)
        rx_edges_after_core++;
    end
  end

  // valid holds with stable data until ready, on every valid/ready port
  bit desc_waiting = 0;
  bit sts_waiting = 0;
  bit rdreq_held = 0;
  bit pdu_waiting = 0;
  bit r2t_waiting = 0;
  bit win_waiting = 0;
  logic [127:0] desc_held_data;
  logic [63:0] sts_held_data;
  logic [95:0] rdreq_held_data;
  logic [80:0] pdu_held_data;
  logic [135:0] r2t_held_data;
  logic [71:0] win_held_data;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (desc_waiting && (!desc_valid || desc_data !== desc_held_data))
        fail("desc_valid fell or desc_data changed before desc_ready");
      if (sts_waiting && (!sts_valid || sts_data !== sts_held_data))
        fail("sts_valid fell or sts_data changed before sts_ready");
      if (rdreq_held && (!rdreq_valid || rdreq_data !== rdreq_held_data))
        fail("rdreq_valid fell or rdreq_data changed before rdreq_ready");
      if (pdu_waiting && (!pdu_valid || {pdu_data, pdu_keep, pdu_last, pdu_conn} !== pdu_held_data))
        fail("pdu_valid fell or the PDU beat changed before pdu_ready");
    end
    desc_waiting <= rst_core_n && desc_valid && !desc_ready;
    sts_waiting <= rst_core_n && sts_valid && !sts_ready;
    rdreq_held <= rst_core_n && rdreq_valid && !rdreq_ready;
    pdu_waiting <= rst_core_n && pdu_valid && !pdu_ready;
    desc_held_data <= desc_data;
    sts_held_data <= sts_data;
    rdreq_held_data <= rdreq_data;
    pdu_held_data <= {pdu_data, pdu_keep, pdu_last, pdu_conn};
  end

  always @(posedge clk_rx) begin
    if (rst_rx_n) begin
      if (r2t_waiting && (!rx_r2t_valid || rx_r2t_data !== r2t_held_data))
        fail("rx_r2t_valid fell or rx_r2t_data changed before rx_r2t_ready");
      if (win_waiting && (!rx_win_valid || rx_win_data !== win_held_data))
        fail("rx_win_valid fell or rx_win_data changed before rx_win_ready");
    end
    r2t_waiting <= rst_rx_n && rx_r2t_valid && !rx_r2t_ready;
    win_waiting <= rst_rx_n && rx_win_valid && !rx_win_ready;
    r2t_held_data <= rx_r2t_data;
    win_held_data <= rx_win_data;
  end

  // The RTL ties the scan outputs low, but the layout drives them from the chain ends, which keep
  // changing in functional operation, so only a known value is required.
  always @(posedge clk_core)
    if (rst_core_n && $isunknown(scan_out) && !test_mode)
      fail($sformatf("scan_out is %02h in functional operation", scan_out));

  // packets
  task automatic conn_write(int conn, longint window, int code, bit header_digest, bit data_digest, int port, bit [31:0] expstatsn);
    bit [127:0] beat = 0;
    beat[3:0] = OP_CONN_WRITE;
    beat[11:4] = conn;
    beat[43:12] = expstatsn;
    beat[67:44] = window;
    beat[71:68] = code;
    beat[72] = header_digest;
    beat[73] = data_digest;
    beat[75:74] = port;
    desc_queue.push_back(beat);
    peer_sn[conn] = expstatsn;
  endtask

  task automatic conn_read(int conn);
    bit [127:0] beat = 0;
    beat[3:0] = OP_CONN_READ;
    beat[11:4] = conn;
    desc_queue.push_back(beat);
  endtask

  task automatic window_add(int conn, bit [31:0] increment);
    bit [127:0] beat = 0;
    beat[3:0] = OP_WINDOW_ADD;
    beat[11:4] = conn;
    beat[43:12] = increment;
    desc_queue.push_back(beat);
  endtask

  task automatic task_close(bit [31:0] itt);
    bit [127:0] beat = 0;
    beat[3:0] = OP_TASK_CLOSE;
    beat[35:4] = itt;
    desc_queue.push_back(beat);
  endtask

  task automatic raw_descriptor(bit [127:0] beat);
    desc_queue.push_back(beat);
  endtask

  task automatic task_open(bit [31:0] itt, int conn, int lun, bit [63:0] list_address, int entries, bit [31:0] edtl,
                           int unsolicited_offset = 0, int unsolicited_length = 0);
    bit [127:0] beat = 0;
    bit [127:0] second = 0;
    beat[3:0] = OP_TASK;
    beat[18:4] = entries;
    beat[26:19] = lun;
    beat[34:27] = conn;
    beat[58:35] = unsolicited_offset;
    beat[82:59] = unsolicited_length;
    second[63:0] = list_address;
    second[95:64] = edtl;
    second[127:96] = itt;
    desc_queue.push_back(beat);
    desc_queue.push_back(second);
  endtask

  task automatic send_r2t(int conn, bit [31:0] itt, bit [31:0] ttt, bit [31:0] offset, bit [31:0] length);
    r2t_queue.push_back({length, offset, ttt, itt, 8'(conn)});
  endtask

  task automatic send_update(int conn, bit [31:0] increment, bit [31:0] expstatsn);
    update_queue.push_back({expstatsn, increment, 8'(conn)});
  endtask

  // scatter lists
  bit [63:0] list_cursor = 64'h7F00_0000_0000_0000;
  bit [63:0] entry_address[$];
  bit [31:0] entry_length[$];

  function automatic bit [63:0] new_list_address(int entries, int misalign = -1);
    bit [63:0] address;
    if (misalign < 0)
      misalign = 4 * random_range(0, 1);
    address = ((list_cursor + 64'hFFF) & ~64'hFFF) + 64'(misalign);
    list_cursor = address + 64'(12 * entries) + 64'h100;
    return address;
  endfunction

  function automatic void write_list(bit [63:0] list_address);
    foreach (entry_address[i])
      board.model.memory.write_entry(list_address, i, entry_address[i], entry_length[i]);
  endfunction

  // buffers on scattered 4 KB pages, the first starting at an offset into its page
  function automatic void page_entries(longint total, int first_offset);
    longint left = total;
    entry_address.delete();
    entry_length.delete();
    while (left > 0) begin
      bit [63:0] page = {random32()[23:0], random32()[27:0], 12'h000};
      int start = entry_address.size() == 0 ? first_offset : 0;
      int length = 4096 - start;
      if (length > left)
        length = int'(left);
      entry_address.push_back(page + 64'(start));
      entry_length.push_back(length);
      left -= length;
    end
  endfunction

  // buffers of random size and host address alignment, with some empty entries
  function automatic void random_entries(longint total, int minimum, int maximum, int alignment = -1, int empty_pct = 0);
    longint left = total;
    bit [63:0] cursor = {random32()[15:0], random32()[23:0], 24'h0};
    entry_address.delete();
    entry_length.delete();
    while (left > 0) begin
      int length = random_range(minimum, maximum);
      int lane = alignment < 0 ? random_range(0, 7) : alignment;
      if (chance(empty_pct)) begin
        entry_address.push_back(cursor);
        entry_length.push_back(0);
        continue;
      end
      if (length > left)
        length = int'(left);
      cursor = ((cursor + 64'(random_range(8, 9000))) & ~64'h7) + 64'(lane);
      entry_address.push_back(cursor);
      entry_length.push_back(length);
      cursor += 64'(length);
      left -= length;
    end
  endfunction

  // open a task on a list built above
  task automatic make_task(bit [31:0] itt, int conn, int lun, int unsolicited_offset = 0, int unsolicited_length = 0,
                           longint edtl = -1);
    bit [63:0] list_address = new_list_address(entry_address.size());
    longint total = 0;
    foreach (entry_length[i])
      total += entry_length[i];
    if (edtl < 0)
      edtl = total;
    write_list(list_address);
    task_open(itt, conn, lun, list_address, entry_address.size(), 32'(edtl), unsolicited_offset, unsolicited_length);
  endtask

  // waiting
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_descriptors(int limit = 20000);
    int waited = 0;
    while ((desc_queue.size() > 0 || board.descriptor_statuses.size() > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("descriptor statuses outstanding after %0d cycles", limit));
  endtask

  task automatic wait_quiet(int limit, string label);
    string reason;
    int waited = 0;
    int calm = 0;
    while (calm < 20) begin
      @(posedge clk_core);
      waited++;
      if (board.quiet(reason) && desc_queue.size() == 0 && r2t_queue.size() == 0 && update_queue.size() == 0 &&
          host_reads.size() == 0 && east_bytes.size() == 0 && !pending_acks())
        calm++;
      else
        calm = 0;
      if (waited >= limit) begin
        reason = $sformatf("%s; bench queues: %0d descriptors, %0d R2Ts, %0d updates, %0d host reads with %0d credits, %0d PDU bytes",
                           reason, desc_queue.size(), r2t_queue.size(), update_queue.size(), host_reads.size(), host_credits,
                           east_bytes.size());
        fail($sformatf("%s: not finished after %0d cycles: %s", label, limit, reason));
        finish_run();
      end
    end

    // every beat taken has returned its credit
    if (host_credits != 16)
      fail($sformatf("%s: the host holds %0d credits with the read data buffer empty, not 16", label, host_credits));
  endtask

  function automatic bit pending_acks();
    foreach (ack_pending[i])
      if (ack_pending[i] > 0)
        return 1;
    return 0;
  endfunction

  // connection state against the model once everything has settled
  task automatic check_connections(int first, int last);
    wait_cycles(210);
    for (int conn = first; conn <= last; conn++)
      if (board.model.connections[conn].configured)
        conn_read(conn);
    wait_descriptors();
  endtask

  task automatic finish_run();
    board.final_check();
    report_repeats();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic reset_both(realtime length_ns);
    rst_core_n = 0;
    rst_rx_n = 0;
    #(length_ns);
    release_off_edges();
    rst_core_n = 1;
    rst_rx_n = 1;
  endtask

  `include "napoli_wde_tests.svh"

  // run
  initial begin
    int seed_value;
    realtime period_value;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed_value))
      seed = seed_value;
    if ($value$plusargs("period_ns=%f", period_value))
      period_ns = period_value;
    test_stream = new(64'(seed) * 64'hD1B5_4A32_D192_ED03);
    desc_random = new(test_stream.next64());
    sts_random = new(test_stream.next64());
    host_random = new(test_stream.next64());
    east_random = new(test_stream.next64());
    rx_random = new(test_stream.next64());
    board = new(random64(), period_ns);
    board.verbose = $test$plusargs("verbose");
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    test_settings();
    if (crc32c_self_test() != 0)
      fail("the model's CRC32C does not give the published values");

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns, %0d host reads queued with %0d credits, %0d PDU bytes received",
                       test_name, watchdog_ns, host_reads.size(), host_credits, east_bytes.size()));
        finish_run();
      end
      begin
        forever begin
          #(1000.0 * period_ns);
          if (error_count >= error_limit) begin
            $display("stopping after %0d errors", error_count);
            finish_run();
          end
        end
      end
    join_none

    run_test();
    finish_run();
  end

endmodule
