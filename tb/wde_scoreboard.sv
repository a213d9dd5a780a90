// Napoli-WDE testbench scoreboard: port events against the reference model
`timescale 1ns / 1ps
package wde_bench_pkg;
  import wde_model_pkg::*;

  int error_count;
  int error_limit = 20;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("BENCH FAIL: %0.1f ns: %s", $realtime, message);
  endfunction

  // a fault that recurs is reported once and counted
  int repeats[string];

  function automatic void fail_kind(string kind, string message);
    if (!repeats.exists(kind)) begin
      repeats[kind] = 0;
      fail({kind, ": ", message});
    end
    repeats[kind]++;
  endfunction

  function automatic void report_repeats();
    foreach (repeats[kind])
      if (repeats[kind] > 1)
        $display("BENCH FAIL: %0d times in all: %s", repeats[kind], kind);
  endfunction

  // xorshift64 stream, one for each agent so that a run repeats from its seed
  class random_stream;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed | 64'h1;
      repeat (4)
        void'(next32());
    endfunction

    function bit [31:0] next32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0];
    endfunction

    function bit [63:0] next64();
      return {next32(), next32()};
    endfunction

    function int range(int low, int high);
      return low + int'(next32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return percent > 0 && int'(next32() % 100) < percent;
    endfunction
  endclass

  class host_read;
    int index;
    bit [63:0] address;
    int count;
    bit list_fetch;
    bit [7:0] conn;
    bit [1:0] port;
    bit [7:0] task_index;
    int idle_before;
    realtime present_time;
    realtime issue_time;
    longint issue_cycle;
    longint ready_cycle;
    bit error;
    int beats;
    int beats_sent;
    longint beat_cycle[$];
    bit beat_probe[$];

    function string describe();
      return $sformatf("%s read %0d of %0d bytes at %016h (conn %0d task %0d)", list_fetch ? "list" : "payload", index, count, address, conn, task_index);
    endfunction
  endclass

  typedef enum {
    ACTION_NONE,
    ACTION_CLOSE_TASK,
    ACTION_WRITE_CONN,
    ACTION_UNDO_TASK
  } deferred_action_t;

  class expected_status;
    bit [63:0] data;
    bit [63:0] mask;
    bit [3:0] alternative;
    deferred_action_t action;
    bit [127:0] descriptor;
    bit window_upper_only;
    longint window_bound;
    string what;
  endclass

  class expected_refusal;
    bit [63:0] data;
    bit maybe;
  endclass

  // window credit and ExpStatSN history of one connection, with times of the port handshakes
  class connection_tracker;
    realtime credit_time[$];
    longint credit_total[$];
    longint used;
    realtime sn_time[$];
    bit [31:0] sn_value[$];
    bit window_inexact;
    bit sn_relaxed;
    realtime last_update_time;

    function void configure(realtime now, longint window, bit [31:0] expstatsn);
      credit_time = '{now};
      credit_total = '{window};
      used = 0;
      sn_time = '{now};
      sn_value = '{expstatsn};
      window_inexact = 0;
      sn_relaxed = 0;
      last_update_time = now;
    endfunction

    function void credit(realtime now, longint increment);
      credit_time.push_back(now);
      credit_total.push_back(credit_total[$] + increment);
      last_update_time = now;
    endfunction

    function void expstatsn(realtime now, bit [31:0] value);
      sn_time.push_back(now);
      sn_value.push_back(value);
    endfunction

    function string sn_history(bit [31:0] value);
      string text = "";
      for (int i = 0; i < sn_value.size(); i++)
        if (sn_value[i] == value)
          text = {text, $sformatf(" from %0.1f to %s", sn_time[i], i + 1 < sn_time.size() ? $sformatf("%0.1f ns", sn_time[i+1]) : "now")};
      return text == "" ? " never" : text;
    endfunction

    function longint credited_at(realtime when);
      for (int i = credit_time.size() - 1; i >= 0; i--)
        if (credit_time[i] <= when)
          return credit_total[i];
      return 0;
    endfunction

    // a value was current somewhere in [from, to]
    function bit sn_allowed(bit [31:0] value, realtime from, realtime to);
      for (int i = 0; i < sn_value.size(); i++) begin
        realtime start = sn_time[i];
        realtime stop = (i + 1 < sn_time.size()) ? sn_time[i+1] : to + 1.0;
        if (sn_value[i] == value && (sn_relaxed || (start <= to && stop >= from)))
          return 1;
      end
      return 0;
    endfunction
  endclass

  class wde_scoreboard;
    wde_model model;
    connection_tracker trackers[256];
    expected_status descriptor_statuses[$];
    bit [3:0] descriptor_codes[$];
    expected_refusal refusals[$];
    host_read payload_reads[256][$];
    wde_burst ended[$];
    wde_burst status_order[$];
    int read_index;
    realtime period_ns;

    // error injection, counted per task index (-1 off)
    int fail_payload_read[256];
    int fail_list_fetch[256];
    int payload_read_count[256];
    int list_fetch_count[256];
    bit drop_reads[256];

    // ExpStatSN tolerance before the first read of a PDU, longer behind a queue of updates
    int sn_tolerance_cycles = 48;
    int sn_cycles_per_update = 6;
    realtime update_times[$];

    // latency probe
    bit latency_limit_check;
    int latency_limit = 6;
    int latency_max;
    int latency_samples;

    bit verbose;

    // figures
    longint payload_bytes;
    longint pdu_count;
    longint first_pdu_cycle = -1;
    longint last_pdu_cycle;
    int pdu8k_max_cycles;
    int pdu8k_count;
    int pdu8k_last_cycles;
    int pdu8k_last_beats;
    int partial_beats;

    function new(bit [63:0] salt, realtime period_ns);
      model = new(salt);
      this.period_ns = period_ns;
      foreach (trackers[i])
        trackers[i] = new;
      foreach (fail_payload_read[i]) begin
        fail_payload_read[i] = -1;
        fail_list_fetch[i] = -1;
      end
    endfunction

    // core reset: the engine and the host side of the read channel forget everything
    function void core_reset();
      model.reset_core();
      ended.delete();
      status_order.delete();
      descriptor_statuses.delete();
      descriptor_codes.delete();
      refusals.delete();
      foreach (payload_reads[i])
        payload_reads[i].delete();
      foreach (trackers[i])
        trackers[i] = new;
      foreach (fail_payload_read[i]) begin
        fail_payload_read[i] = -1;
        fail_list_fetch[i] = -1;
        payload_read_count[i] = 0;
        list_fetch_count[i] = 0;
        drop_reads[i] = 0;
      end
    endfunction

    // receive reset: R2Ts and updates still in the crossing may be lost
    function void rx_reset(realtime now, realtime update_guard_ns);
      foreach (model.bursts[i])
        if (!model.bursts[i].unsolicited && model.bursts[i].pdus == 0 && !model.bursts[i].status_seen)
          model.bursts[i].maybe = 1;
      foreach (refusals[i])
        refusals[i].maybe = 1;
      foreach (trackers[i])
        if (model.connections[i].configured && now - trackers[i].last_update_time <= update_guard_ns) begin
          trackers[i].window_inexact = 1;
          trackers[i].sn_relaxed = 1;
        end
    endfunction

    // descriptor packets
    function void expect_status(bit [3:0] code, bit [7:0] conn, bit [31:0] itt, bit check_conn, bit check_itt, string what);
      expected_status expected = new;
      expected.data = {20'h0, itt, conn, code};
      expected.mask = {20'hFFFFF, check_itt ? 32'hFFFF_FFFF : 32'h0, check_conn ? 8'hFF : 8'h0, 4'hF};
      expected.alternative = 0;
      expected.action = ACTION_NONE;
      expected.what = what;
      descriptor_statuses.push_back(expected);
    endfunction

    function void expect_refusal(bit [7:0] conn, bit [31:0] itt, bit [31:0] ttt);
      expected_refusal refusal = new;
      refusal.data = {ttt[19:0], itt, conn, ST_R2T_REFUSED};
      refusal.maybe = 0;
      refusals.push_back(refusal);
    endfunction

    function void descriptor(bit [127:0] beat, bit [127:0] second, realtime now);
      bit [3:0] opcode = beat[3:0];
      if (verbose)
        $display("PACKET at %0.1f ns: %032h %032h", now, beat, second);
      case (opcode)
        OP_TASK: task_descriptor(beat, second, now);
        OP_CONN_WRITE: conn_write(beat, now);
        OP_CONN_READ: conn_read(beat, now);
        OP_WINDOW_ADD: begin
          bit [7:0] conn = beat[11:4];
          if (!model.connections[conn].configured) begin
            expect_status(ST_CONN_UNKNOWN, conn, 0, 1, 1, "WINDOW_ADD on a connection not configured");
          end else begin
            model.connections[conn].add_window(longint'(beat[43:12]));
            trackers[conn].credit(now, longint'(beat[43:12]));
            expect_status(ST_CONFIG_DONE, conn, 0, 1, 1, "WINDOW_ADD");
          end
        end
        OP_TASK_CLOSE: task_close(beat);
        default: expect_status(ST_BAD_OPCODE, 0, 0, 1, 0, $sformatf("opcode %0d", opcode));
      endcase
    endfunction

    function void task_descriptor(bit [127:0] beat, bit [127:0] second, realtime now);
      bit [7:0] conn = beat[34:27];
      bit [31:0] itt = second[127:96];
      bit [31:0] unsolicited_offset = 32'(beat[58:35]);
      bit [31:0] unsolicited_length = 32'(beat[82:59]);
      int waiting = 0;
      wde_task context_entry;
      if (!model.connections[conn].configured) begin
        expect_status(ST_CONN_UNKNOWN, conn, itt, 1, 1, "TASK on a connection not configured");
        return;
      end
      if (model.tasks[itt[7:0]] != null) begin
        expect_status(ST_TASK_BUSY, conn, itt, 1, 1, "TASK on a busy index");
        return;
      end
      context_entry = model.open_task(itt, conn, beat[26:19], second[63:0], int'(beat[18:4]), second[95:64]);
      payload_read_count[itt[7:0]] = 0;
      list_fetch_count[itt[7:0]] = 0;
      drop_reads[itt[7:0]] = 0;
      expect_status(ST_TASK_OPENED, conn, itt, 1, 1, "TASK");
      if (unsolicited_length == 0)
        return;

      // four unsolicited bursts may wait for a slot, a fifth TASK is refused
      foreach (model.bursts[i])
        if (model.bursts[i].unsolicited && !model.bursts[i].finished() && model.bursts[i].pdus == 0)
          waiting++;
      foreach (refusals[i])
        if (refusals[i].data[63:44] == 20'hFFFFF)
          waiting++;
      if (waiting >= 4) begin
        descriptor_statuses[$].alternative = ST_TASK_BUSY;
        descriptor_statuses[$].action = ACTION_UNDO_TASK;
        descriptor_statuses[$].descriptor = second;
      end
      if (33'(unsolicited_offset) + 33'(unsolicited_length) > 33'(context_entry.edtl))
        expect_refusal(conn, itt, UNSOLICITED_TTT);
      else
        void'(model.open_burst(context_entry, UNSOLICITED_TTT, unsolicited_offset, unsolicited_length, 1));
    endfunction

    function void task_close(bit [127:0] beat);
      bit [31:0] itt = beat[35:4];
      wde_task context_entry = model.find_task(itt);
      expected_status expected;
      if (context_entry == null) begin
        expect_status(ST_TASK_UNKNOWN, 0, itt, 1, 1, "TASK_CLOSE of an unknown task");
        return;
      end
      if (model.task_busy(itt)) begin
        expect_status(ST_TASK_BUSY, 0, itt, 0, 1, "TASK_CLOSE of a busy task");
        if (all_data_sent(itt)) begin
          descriptor_statuses[$].alternative = ST_TASK_CLOSED;
          descriptor_statuses[$].action = ACTION_CLOSE_TASK;
          descriptor_statuses[$].descriptor = beat;
        end
        return;
      end
      model.tasks[itt[7:0]] = null;
      expect_status(ST_TASK_CLOSED, context_entry.conn, itt, 1, 1, "TASK_CLOSE");
    endfunction

    function bit all_data_sent(bit [31:0] itt);
      foreach (model.bursts[i])
        if (model.bursts[i].itt == itt && !model.bursts[i].finished() && !model.bursts[i].data_done && !model.bursts[i].read_failed)
          return 0;
      return 1;
    endfunction

    function void apply_conn_write(bit [127:0] beat, realtime now);
      bit [7:0] conn = beat[11:4];
      wde_connection connection = model.connections[conn];
      connection.configured = 1;
      connection.expstatsn = beat[43:12];
      connection.window_left = longint'(beat[67:44]);
      connection.mrdsl_code = beat[71:68];
      connection.header_digest = beat[72];
      connection.data_digest = beat[73];
      connection.port = beat[75:74];
      trackers[conn].configure(now, longint'(beat[67:44]), beat[43:12]);
    endfunction

    function void conn_write(bit [127:0] beat, realtime now);
      bit [7:0] conn = beat[11:4];
      if (beat[71:68] > 9) begin
        expect_status(ST_CONFIG_REFUSED, conn, 0, 1, 1, "CONN_WRITE with a MaxRecvDataSegmentLength code above 9");
        return;
      end
      if (model.connection_busy(conn)) begin
        bit ambiguous = 1;
        foreach (model.bursts[i])
          if (model.bursts[i].conn == conn && !model.bursts[i].finished() && !model.bursts[i].data_done && !model.bursts[i].read_failed)
            ambiguous = 0;
        expect_status(ST_CONFIG_REFUSED, conn, 0, 1, 1, "CONN_WRITE to a connection with an open slot");
        if (ambiguous) begin
          descriptor_statuses[$].alternative = ST_CONFIG_DONE;
          descriptor_statuses[$].action = ACTION_WRITE_CONN;
          descriptor_statuses[$].descriptor = beat;
        end
        return;
      end
      apply_conn_write(beat, now);
      expect_status(ST_CONFIG_DONE, conn, 0, 1, 1, "CONN_WRITE");
    endfunction

    function void conn_read(bit [127:0] beat, realtime now);
      bit [7:0] conn = beat[11:4];
      wde_connection connection = model.connections[conn];
      connection_tracker tracker = trackers[conn];
      expected_status expected = new;
      bit settled;
      bit exact;
      expected.what = $sformatf("CONN_READ of connection %0d", conn);
      expected.action = ACTION_NONE;
      expected.alternative = 0;
      if (!connection.configured) begin
        expect_status(ST_CONN_UNKNOWN, conn, 0, 1, 1, "CONN_READ on a connection not configured");
        return;
      end
      settled = (now - tracker.last_update_time) > 200.0 * period_ns;
      exact = !model.connection_busy(conn) && settled;
      expected.data = {connection.expstatsn[19:0], connection.port, connection.data_digest, connection.header_digest,
                       connection.mrdsl_code, 24'(connection.window_left), conn, ST_CONN_INFO};
      expected.mask = {20'hFFFFF, 4'hF, 4'hF, 24'hFF_FFFF, 8'hFF, 4'hF};
      // only updates move ExpStatSN, so it is known while slots are open too
      if (!settled || tracker.sn_relaxed)
        expected.mask[63:44] = 0;
      if (!exact || tracker.window_inexact)
        expected.mask[35:12] = 0;
      if (exact && tracker.window_inexact) begin
        expected.window_upper_only = 1;
        expected.window_bound = connection.window_left;
      end
      descriptor_statuses.push_back(expected);
    endfunction

    // status port
    function void status(bit [63:0] data, realtime now);
      bit [3:0] code = data[3:0];
      case (code)
        ST_BURST_DONE, ST_READ_ERROR, ST_LIST_ERROR: burst_status(data, now);
        ST_R2T_REFUSED: refusal_status(data, now);
        ST_TASK_OPENED, ST_TASK_CLOSED, ST_TASK_BUSY, ST_TASK_UNKNOWN, ST_CONN_UNKNOWN,
        ST_CONFIG_DONE, ST_CONFIG_REFUSED, ST_CONN_INFO, ST_BAD_OPCODE: descriptor_status(data, now);
        default: fail($sformatf("status with undefined code: %016h", data));
      endcase
    endfunction

    function void descriptor_status(bit [63:0] data, realtime now);
      expected_status expected;
      if (descriptor_statuses.size() == 0) begin
        fail($sformatf("%s status %016h with no descriptor outstanding", status_name(data[3:0]), data));
        return;
      end
      expected = descriptor_statuses.pop_front();
      descriptor_codes.push_back(data[3:0]);
      if (expected.alternative != 0 && data[3:0] == expected.alternative) begin
        case (expected.action)
          ACTION_CLOSE_TASK: model.tasks[expected.descriptor[11:4]] = null;
          ACTION_WRITE_CONN: apply_conn_write(expected.descriptor, now);
          ACTION_UNDO_TASK: begin
            bit [31:0] itt = expected.descriptor[127:96];
            foreach (model.bursts[i])
              if (model.bursts[i].itt == itt && model.bursts[i].pdus == 0)
                model.bursts[i].killed = 1;
            model.tasks[itt[7:0]] = null;
          end
          default: ;
        endcase
        return;
      end
      if ((data & expected.mask) != (expected.data & expected.mask)) begin
        fail($sformatf("%s: status %016h (%s), expected %016h under mask %016h (%s)", expected.what, data,
                       status_name(data[3:0]), expected.data, expected.mask, status_name(expected.data[3:0])));
        return;
      end
      if (expected.window_upper_only && longint'(data[35:12]) > expected.window_bound)
        fail($sformatf("%s: window left %0d is above the %0d that the model allows", expected.what, data[35:12], expected.window_bound));
    endfunction

    function void refusal_status(bit [63:0] data, realtime now);
      foreach (refusals[i])
        if (refusals[i].data == data) begin
          refusals.delete(i);
          return;
        end

      // other open bursts of a task that failed end with R2T_REFUSED
      foreach (model.bursts[i]) begin
        wde_burst burst = model.bursts[i];
        bit [7:0] index = burst.itt[7:0];
        if (burst.conn == data[11:4] && burst.itt == data[43:12] && burst.ttt[19:0] == data[63:44] && !burst.status_seen &&
            !burst.killed && burst.pdus == 0 && (burst.task_context.failed || fail_payload_read[index] >= 0 || fail_list_fetch[index] >= 0)) begin
          burst.status_seen = 1;
          burst.status_code = ST_R2T_REFUSED;
          burst.status_time = now;
          return;
        end
      end
      fail($sformatf("unexpected R2T_REFUSED status %016h (connection %0d ITT %08h TTT[19:0] %05h)", data, data[11:4], data[43:12], data[63:44]));
    endfunction

    function void burst_status(bit [63:0] data, realtime now);
      bit [3:0] code = data[3:0];
      bit [31:0] itt = data[43:12];
      bit [7:0] index = itt[7:0];
      wde_burst candidates[$];
      wde_burst burst = null;
      model.task_bursts(itt, candidates);
      foreach (candidates[i])
        if (!candidates[i].status_seen && !candidates[i].killed && (!candidates[i].maybe || candidates[i].pdus > 0)) begin
          burst = candidates[i];
          break;
        end
      if (burst == null)
        foreach (candidates[i])
          if (!candidates[i].status_seen && !candidates[i].killed) begin
            burst = candidates[i];
            break;
          end
      if (burst == null) begin
        foreach (refusals[i])
          if (refusals[i].data[43:12] == itt && refusals[i].data[63:44] == 20'hFFFFF) begin
            fail($sformatf("%s status %016h for ITT %08h, whose unsolicited burst should have been refused with R2T_REFUSED",
                           status_name(code), data, itt));
            return;
          end
        fail($sformatf("%s status %016h for ITT %08h with no open burst", status_name(code), data, itt));
        return;
      end
      burst.status_seen = 1;
      burst.status_code = code;
      burst.status_count = int'(data[63:44]);
      burst.status_time = now;
      if (data[11:4] != burst.conn)
        fail($sformatf("%s status %016h names connection %0d, %s", status_name(code), data, data[11:4], burst.describe()));
      case (code)
        ST_BURST_DONE:
          if (burst.read_failed)
            fail($sformatf("BURST_DONE after a read error in %s", burst.describe()));
          else begin
            // the status may pass the last beat on the east port, never its data on the west port
            longint covered = burst.sent;
            bit returned = 1;
            foreach (payload_reads[index][i]) begin
              if (covered >= longint'(burst.length))
                break;
              covered += payload_reads[index][i].count;
              if (payload_reads[index][i].beats_sent != payload_reads[index][i].beats)
                returned = 0;
            end
            if (covered != longint'(burst.length) || !returned)
              fail_kind("BURST_DONE before the burst's data had arrived",
                        $sformatf("%0d of %0d bytes requested%s in %s", covered, burst.length,
                                  returned ? "" : ", not all returned", burst.describe()));
            else if (burst.data_done && burst.status_count != (burst.pdus % (1 << 20)))
              fail($sformatf("BURST_DONE counts %0d PDUs but %0d were sent in %s", burst.status_count, burst.pdus, burst.describe()));
            status_order.push_back(burst);
            compare_end_order();
          end
        ST_READ_ERROR:
          if (fail_payload_read[itt[7:0]] < 0 && !burst.read_failed)
            fail($sformatf("READ_ERROR with no failed read in %s", burst.describe()));
          else if (burst.read_failed && burst.failed_datasn != burst.status_count)
            fail($sformatf("READ_ERROR names DataSN %0d, the failed bytes went in DataSN %0d of %s", burst.status_count, burst.failed_datasn, burst.describe()));
        ST_LIST_ERROR:
          if (fail_list_fetch[itt[7:0]] < 0 && burst.task_context.covered >= 64'(burst.offset) + 64'(burst.length))
            fail($sformatf("LIST_ERROR with no failed list fetch and a list that covers %s", burst.describe()));
        default: ;
      endcase
      if (code != ST_BURST_DONE)
        burst.task_context.failed = 1;
    endfunction

    // BURST_DONE statuses leave in the order of the bursts' last beats
    function void compare_end_order();
      while (ended.size() > 0 && status_order.size() > 0) begin
        wde_burst by_data = ended.pop_front();
        wde_burst by_status = status_order.pop_front();
        if (by_data != by_status)
          fail_kind("BURST_DONE out of the order of the bursts' last beats",
                    $sformatf("%s ended on the east port before %s, whose BURST_DONE came first", by_data.describe(), by_status.describe()));
      end
    endfunction

    // R2T and window update ports
    function void r2t(bit [135:0] data, realtime now, bit discarded);
      bit [7:0] conn = data[7:0];
      bit [31:0] itt = data[39:8];
      bit [31:0] ttt = data[71:40];
      bit [31:0] offset = data[103:72];
      bit [31:0] length = data[135:104];
      wde_task context_entry = model.tasks[itt[7:0]];
      if (discarded)
        return;
      if (context_entry != null && context_entry.itt == itt && context_entry.conn == conn && !context_entry.failed &&
          length != 0 && 33'(offset) + 33'(length) <= 33'(context_entry.edtl)) begin
        void'(model.open_burst(context_entry, ttt, offset, length, 0));
        return;
      end
      expect_refusal(conn, itt, ttt);
    endfunction

    function void update(bit [71:0] data, realtime now, bit discarded);
      bit [7:0] conn = data[7:0];
      if (verbose)
        $display("UPDATE at %0.1f ns: connection %0d increment %0d ExpStatSN %08h%s", now, conn, data[39:8], data[71:40], discarded ? " discarded" : "");
      if (discarded || !model.connections[conn].configured)
        return;
      // A PDU is checked at its last beat, long after its first read, so the history reaches well behind that read.
      update_times.push_back(now);
      while (update_times.size() > 0 && now - update_times[0] > 4000.0 * period_ns)
        void'(update_times.pop_front());
      model.connections[conn].add_window(longint'(data[39:8]));
      model.connections[conn].expstatsn = data[71:40];
      trackers[conn].credit(now, longint'(data[39:8]));
      trackers[conn].expstatsn(now, data[71:40]);
    endfunction

    // read requests
    function host_read read_request(bit [95:0] data, realtime present, realtime now, longint cycle);
      host_read read = new;
      wde_task context_entry;
      read.index = read_index++;
      read.address = data[63:0];
      read.count = int'(data[76:64]);
      read.list_fetch = data[77];
      read.conn = data[85:78];
      read.port = data[87:86];
      read.task_index = data[95:88];
      read.present_time = present;
      read.issue_time = now;
      read.issue_cycle = cycle;
      read.beats = (int'(read.address[2:0]) + read.count + 7) / 8;
      read.error = 0;

      if (read.count < 1 || read.count > READ_MAX_BYTES)
        fail($sformatf("read request with a byte count of %0d: %s", read.count, read.describe()));
      if (read.count >= 1 && int'(read.address[11:0]) + read.count > 4096)
        fail($sformatf("read request crosses a 4 KB boundary: %s", read.describe()));
      context_entry = model.tasks[read.task_index];
      if (context_entry == null) begin
        fail($sformatf("read request for a task index that is not open: %s", read.describe()));
        return read;
      end
      if (read.conn != context_entry.conn || read.port != model.connections[context_entry.conn].port)
        fail($sformatf("read request names connection %0d port %0d, the task is on connection %0d port %0d: %s", read.conn,
                       read.port, context_entry.conn, model.connections[context_entry.conn].port, read.describe()));

      if (verbose)
        $display("READ %0d at cycle %0d: %s", read.index, cycle, read.describe());
      if (read.list_fetch) begin
        bit [63:0] list_end = context_entry.list_address + 64'(ENTRY_BYTES * context_entry.entry_count);
        if (read.address < context_entry.list_address || read.address + 64'(read.count) > list_end)
          fail($sformatf("list fetch outside the scatter list %016h..%016h: %s", context_entry.list_address, list_end - 1, read.describe()));
        if (fail_list_fetch[read.task_index] >= 0 && list_fetch_count[read.task_index] >= fail_list_fetch[read.task_index])
          read.error = 1;
        list_fetch_count[read.task_index]++;
        return read;
      end

      if (fail_payload_read[read.task_index] >= 0 && payload_read_count[read.task_index] == fail_payload_read[read.task_index])
        read.error = 1;
      payload_read_count[read.task_index]++;
      if (!drop_reads[read.task_index])
        payload_reads[read.task_index].push_back(read);
      return read;
    endfunction

    // PDU stream
    function void pdu(byte_queue_t bytes, longint beat_cycle[$], int beat_bytes[$], bit [7:0] conn, realtime now);
      wde_connection connection = model.connections[conn];
      connection_tracker tracker = trackers[conn];
      bit [31:0] length, itt, ttt, expstatsn, datasn, offset;
      bit final_flag;
      wde_burst burst = null;
      wde_burst list[$];
      wde_task context_entry;
      host_read reads[$];
      byte_range_t failed[$];
      byte_queue_t expected;
      longint remaining, position, need, charge, credited, window_before, usable;
      realtime first_read_time, first_present_time;
      int header_bytes;
      int tolerance;
      bit uncontended;
      string where;

      pdu_count++;
      if (!connection.configured) begin
        fail($sformatf("PDU of %0d bytes on connection %0d, which is not configured", bytes.size(), conn));
        return;
      end
      header_bytes = connection.header_bytes();
      if (bytes.size() < header_bytes) begin
        fail($sformatf("PDU of %0d bytes on connection %0d is shorter than its header", bytes.size(), conn));
        return;
      end
      length = {8'h0, bytes[5], bytes[6], bytes[7]};
      itt = {bytes[16], bytes[17], bytes[18], bytes[19]};
      ttt = {bytes[20], bytes[21], bytes[22], bytes[23]};
      expstatsn = {bytes[28], bytes[29], bytes[30], bytes[31]};
      datasn = {bytes[36], bytes[37], bytes[38], bytes[39]};
      offset = {bytes[40], bytes[41], bytes[42], bytes[43]};
      final_flag = bytes[1][7];
      where = $sformatf("PDU on connection %0d ITT %08h TTT %08h DataSN %0d offset %0d length %0d", conn, itt, ttt, datasn, offset, length);

      foreach (model.bursts[i])
        if (model.bursts[i].conn == conn && model.bursts[i].itt == itt && model.bursts[i].ttt == ttt &&
            !model.bursts[i].killed && !model.bursts[i].data_done && !model.bursts[i].read_failed) begin
          burst = model.bursts[i];
          break;
        end
      if (burst == null) begin
        fail($sformatf("%s matches no open burst", where));
        return;
      end
      context_entry = burst.task_context;
      where = {where, ", ", burst.describe()};
      if (context_entry.failed && burst.pdus == 0) begin
        fail($sformatf("%s: a burst of a failed task sends a PDU, it must end with R2T_REFUSED", where));
        burst.killed = 1;
        return;
      end

      // order within the task and among unsolicited bursts of the connection
      model.task_bursts(itt, list);
      foreach (list[i]) begin
        if (list[i] == burst)
          break;
        if (!list[i].data_done && !list[i].read_failed && !(list[i].status_seen && list[i].status_code != ST_BURST_DONE) &&
            !(list[i].maybe && list[i].pdus == 0))
          fail($sformatf("%s leaves before the older burst %0d of its task has finished", where, list[i].id));
      end
      if (burst.unsolicited)
        foreach (model.bursts[i]) begin
          if (model.bursts[i] == burst)
            break;
          if (model.bursts[i].conn == conn && model.bursts[i].unsolicited && !model.bursts[i].killed &&
              !model.bursts[i].data_done && !model.bursts[i].read_failed &&
              !(model.bursts[i].status_seen && model.bursts[i].status_code != ST_BURST_DONE))
            fail($sformatf("%s leaves before the older unsolicited burst %0d of its connection has finished", where, model.bursts[i].id));
        end

      // header fields that the burst fixes
      remaining = longint'(burst.length) - burst.sent;
      if (length == 0 || longint'(length) > remaining || int'(length) > connection.mrdsl())
        fail($sformatf("%s: DataSegmentLength must be 1 to min(%0d left in the burst, MaxRecvDataSegmentLength %0d)", where, remaining, connection.mrdsl()));
      if (datasn != 32'(burst.pdus))
        fail($sformatf("%s: DataSN must be %0d", where, burst.pdus));
      if (longint'(offset) != longint'(burst.offset) + burst.sent)
        fail($sformatf("%s: buffer offset must be %0d", where, longint'(burst.offset) + burst.sent));
      if (length == 0 || longint'(length) > remaining) begin
        fail($sformatf("%s: PDU not checked further", where));
        return;
      end
      if (final_flag != (longint'(length) == remaining))
        fail($sformatf("%s: F must be %0d", where, longint'(length) == remaining));
      if (bytes.size() != header_bytes + round_up4(length) + 4 * connection.data_digest)
        fail($sformatf("%s: %0d bytes on the stream, the header gives %0d", where, bytes.size(), header_bytes + round_up4(length) + 4 * connection.data_digest));

      // payload reads, in request order and back to back
      need = length;
      position = longint'(burst.offset) + burst.sent;
      while (need > 0) begin
        host_read read;
        if (payload_reads[context_entry.itt[7:0]].size() == 0) begin
          fail($sformatf("%s: %0d data bytes were never read from the host", where, need));
          break;
        end
        read = payload_reads[context_entry.itt[7:0]].pop_front();
        if (reads.size() > 0 && read.index != reads[$].index + 1)
          fail($sformatf("%s: another read came between its payload reads (%0d then %0d)", where, reads[$].index, read.index));
        if (reads.size() > 0 && read.idle_before > 0)
          fail_kind("payload reads of one PDU not back to back",
                    $sformatf("%s: %s followed the PDU's previous read after %0d cycles with rdreq_ready high and rdreq_valid low",
                              where, read.describe(), read.idle_before));
        if (longint'(read.count) > need)
          fail($sformatf("%s: %s runs past the end of the PDU", where, read.describe()));
        if (read.address != context_entry.host_address(position))
          fail($sformatf("%s: %s should read offset %0d at %016h", where, read.describe(), position, context_entry.host_address(position)));
        if (context_entry.entry_at(position) != context_entry.entry_at(position + longint'(read.count) - 1))
          fail($sformatf("%s: %s crosses a scatter entry boundary", where, read.describe()));
        if (read.error)
          failed.push_back('{first: position, last: position + longint'(read.count) - 1});
        reads.push_back(read);
        position += read.count;
        need -= read.count;
      end
      first_read_time = reads.size() > 0 ? reads[0].issue_time : now;
      first_present_time = reads.size() > 0 ? reads[0].present_time : now;

      // ExpStatSN current when the first read was requested, within the update delay
      tolerance = sn_tolerance_cycles;
      foreach (update_times[i])
        if (update_times[i] <= first_present_time && first_present_time - update_times[i] <= 64.0 * period_ns)
          tolerance += sn_cycles_per_update;
      if (!tracker.sn_allowed(expstatsn, first_present_time - tolerance * period_ns, first_read_time))
        fail_kind("ExpStatSN older than the update delay allows",
                  $sformatf("%s: ExpStatSN %08h (current%s) in a PDU whose first read was requested at %0.1f ns", where, expstatsn,
                            tracker.sn_history(expstatsn), first_present_time));

      // window charge against credit delivered by the first read
      charge = connection.charge(length);
      credited = tracker.credited_at(first_read_time);
      window_before = credited - tracker.used;
      usable = (window_before - connection.overhead()) & ~longint'(3);
      if (tracker.used + charge > credited)
        fail($sformatf("%s: charge %0d exceeds the window of %0d delivered by its first read", where, charge, window_before));
      else if (usable < ((remaining < 512) ? remaining : 512))
        fail($sformatf("%s: started with %0d usable window bytes, below the floor of min(512, %0d)", where, usable, remaining));
      tracker.used += charge;
      connection.window_left -= charge;
      if (verbose)
        $display("CHARGE connection %0d: %0d at first read %0.1f ns, used %0d of %0d credited then", conn, charge, first_read_time, tracker.used, credited);

      // byte for byte against the model
      model.build_pdu(burst, expstatsn, datasn, offset, int'(length), longint'(length) == remaining, failed, expected);
      if (expected.size() != bytes.size())
        fail($sformatf("%s: %0d bytes, the model gives %0d", where, bytes.size(), expected.size()));
      foreach (bytes[i])
        if (i < expected.size() && bytes[i] != expected[i]) begin
          string region;
          if (i < BHS_BYTES)
            region = "header";
          else if (i < header_bytes)
            region = "header digest";
          else if (i < header_bytes + int'(length))
            region = "data";
          else if (i < header_bytes + round_up4(length))
            region = "pad";
          else
            region = "data digest";
          fail($sformatf("%s: byte %0d (%s) is %02h, the model gives %02h", where, i, region, bytes[i], expected[i]));
          break;
        end

      // latency of each read data beat at its last byte, for PDUs whose BHS had left before their data arrived
      uncontended = 0;
      if (reads.size() > 0 && reads[0].beat_cycle.size() > 0) begin
        longint seen = 0;
        foreach (beat_bytes[k]) begin
          seen += beat_bytes[k];
          if (seen >= BHS_BYTES) begin
            uncontended = beat_cycle[k] < reads[0].beat_cycle[0];
            break;
          end
        end
      end
      foreach (reads[r]) begin
        host_read read = reads[r];
        longint read_offset = 0;
        for (int k = 0; k < r; k++)
          read_offset += reads[k].count;
        for (int j = 0; j < read.beat_cycle.size(); j++) begin
          bit [63:0] beat_base = (read.address & ~64'h7) + 64'(8 * j);
          bit [63:0] last_address = beat_base + 7;
          longint pdu_byte, seen = 0;
          int beat = 0;
          if (last_address > read.address + 64'(read.count) - 1)
            last_address = read.address + 64'(read.count) - 1;
          pdu_byte = header_bytes + read_offset + longint'(last_address - read.address);
          while (beat < beat_bytes.size() && seen + beat_bytes[beat] <= pdu_byte) begin
            seen += beat_bytes[beat];
            beat++;
          end
          if (beat < beat_cycle.size() && read.beat_probe[j] && uncontended) begin
            int latency = int'(beat_cycle[beat] - read.beat_cycle[j]);
            latency_samples++;
            if (latency > latency_max)
              latency_max = latency;
            if (latency_limit_check && latency > latency_limit)
              fail_kind("data beat latency above the limit",
                        $sformatf("%s: data beat %0d of %s took %0d cycles to the east port", where, j, read.describe(), latency));
          end
        end
      end

      if (verbose)
        $display("PDU conn %0d ITT %08h DataSN %0d L %0d: %0d beats, cycles %0d..%0d, first read at %0d, first data at %0d, %0d reads",
                 conn, itt, datasn, length, beat_cycle.size(), beat_cycle[0], beat_cycle[$], reads.size() > 0 ? reads[0].issue_cycle : -1,
                 (reads.size() > 0 && reads[0].beat_cycle.size() > 0) ? reads[0].beat_cycle[0] : -1, reads.size());

      // figures
      payload_bytes += length;
      if (first_pdu_cycle < 0)
        first_pdu_cycle = beat_cycle[0];
      last_pdu_cycle = beat_cycle[$];
      if (length == 8192 && connection.header_digest && connection.data_digest) begin
        int cycles = int'(beat_cycle[$] - beat_cycle[0] + 1);
        pdu8k_count++;
        pdu8k_last_cycles = cycles;
        pdu8k_last_beats = beat_cycle.size();
        if (cycles > pdu8k_max_cycles)
          pdu8k_max_cycles = cycles;
      end

      // burst progress
      if (burst.pdus == 0)
        burst.first_length = int'(length);
      burst.sent += length;
      burst.pdus++;
      burst.last_pdu_time = now;
      if (burst.sent == longint'(burst.length)) begin
        burst.data_done = 1;
        if (failed.size() == 0) begin
          ended.push_back(burst);
          compare_end_order();
        end
        if (burst.status_seen && burst.status_code == ST_BURST_DONE && burst.status_count != (burst.pdus % (1 << 20)))
          fail($sformatf("BURST_DONE counted %0d PDUs but %0d were sent in %s", burst.status_count, burst.pdus, burst.describe()));
      end
      if (failed.size() > 0) begin
        burst.read_failed = 1;
        burst.failed_datasn = int'(datasn);
        context_entry.failed = 1;
        payload_reads[context_entry.itt[7:0]].delete();
        drop_reads[context_entry.itt[7:0]] = 1;
        if (burst.status_seen && burst.status_code == ST_READ_ERROR && burst.status_count != int'(datasn))
          fail($sformatf("%s: READ_ERROR named DataSN %0d", where, burst.status_count));
      end
      if (burst.status_seen && burst.status_code == ST_LIST_ERROR && first_read_time > burst.status_time)
        fail($sformatf("%s: first read after LIST_ERROR", where));
    endfunction

    // nothing left to happen
    function bit quiet(output string reason);
      if (descriptor_statuses.size() > 0) begin
        reason = $sformatf("%0d descriptor statuses outstanding, next %s", descriptor_statuses.size(), descriptor_statuses[0].what);
        return 0;
      end
      foreach (refusals[i])
        if (!refusals[i].maybe) begin
          reason = $sformatf("R2T_REFUSED %016h outstanding", refusals[i].data);
          return 0;
        end
      foreach (model.bursts[i])
        if (!model.bursts[i].finished()) begin
          reason = $sformatf("%s has sent %0d bytes in %0d PDUs, status %s", model.bursts[i].describe(), model.bursts[i].sent,
                             model.bursts[i].pdus, model.bursts[i].status_seen ? status_name(model.bursts[i].status_code) : "none");
          return 0;
        end
      foreach (payload_reads[i])
        if (payload_reads[i].size() > 0 && !(model.tasks[i] != null && model.tasks[i].failed)) begin
          reason = $sformatf("%0d payload reads of task %0d never reached the PDU stream", payload_reads[i].size(), i);
          return 0;
        end
      reason = "";
      return 1;
    endfunction

    function void final_check();
      string reason;
      if (!quiet(reason))
        fail($sformatf("test ended with work outstanding: %s", reason));
      foreach (model.bursts[i]) begin
        wde_burst burst = model.bursts[i];
        if (burst.killed || !burst.status_seen)
          continue;
        if (burst.status_code == ST_BURST_DONE && (!burst.data_done || burst.status_count != (burst.pdus % (1 << 20))))
          fail($sformatf("%s: BURST_DONE with %0d PDUs, %0d PDUs and %0d bytes seen", burst.describe(), burst.status_count, burst.pdus, burst.sent));
        if (burst.status_code == ST_READ_ERROR && !burst.read_failed)
          fail($sformatf("%s: READ_ERROR but no PDU carried failed bytes", burst.describe()));
      end
    endfunction
  endclass

endpackage
