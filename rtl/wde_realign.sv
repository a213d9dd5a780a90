// Read data buffer, byte realigner, pad and data digest
//
// Read data beats are registered at the port and wait in a 16-entry buffer that
// is bypassed when empty, and every entry that frees returns one credit on
// rdat_credit. The tracking queue routes each beat to the walker (list fetch) or
// to the packer (payload), which compacts the bytes to lane 0 in stage 2. In
// stage 3 the packer sends the header and packs the payload densely behind it,
// holds leftover bytes for at most one cycle, and closes the PDU with pad and
// the data digest.
module wde_realign (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic        rdat_valid,
  input  logic [63:0] rdat_data,
  input  logic [7:0]  rdat_be,
  input  logic        rdat_error,
  output logic        rdat_credit,

  input  logic        trk_push,
  input  logic        trk_kind,
  input  logic [9:0]  trk_beats,
  output logic        trk_room,
  input  logic        list_pending,

  output logic        lst_valid,
  input  logic        lst_ready,
  output logic [63:0] lst_data,
  output logic [7:0]  lst_be,
  output logic        lst_error,

  output logic        done_valid,
  output logic [4:0]  done_slot,
  output logic        done_error,

  input  logic        hdr_valid,
  input  logic [63:0] hdr_data,
  input  logic        hdr_end,
  input  logic [31:0] hdr_digest,
  input  logic [23:0] hdr_length,
  input  logic        hdr_hd,
  input  logic        hdr_dd,
  input  logic [7:0]  hdr_conn,
  input  logic [4:0]  hdr_slot,
  input  logic        hdr_first,
  output logic        hdr_take,
  output logic        hdr_drop,

  output logic        egress_valid,
  input  logic        egress_ready,
  output logic [63:0] egress_data,
  output logic [3:0]  egress_count,
  output logic        egress_last,
  output logic [7:0]  egress_conn
);

  localparam int BUFFER_DEPTH = 16;
  localparam int TRACK_DEPTH = 32;
  localparam int TRACK_LIMIT = TRACK_DEPTH - 3;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  be;
    logic        error;
  } beat_t;

  typedef struct packed {
    logic        kind;
    logic [11:0] last_beat;
  } track_t;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    DATA,
    DIGEST,
    FLUSH,
    DROP
  } phase_t;

  function automatic logic [63:0] lane_mask(input logic [7:0] lanes);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[8*i +: 8] = {8{lanes[i]}};
    end
    return mask;
  endfunction

  function automatic logic [2:0] lowest_lane(input logic [7:0] lanes);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (lanes[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] lane_count(input logic [7:0] lanes);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'b0, lanes[i]};
    end
    return total;
  endfunction

  function automatic logic [63:0] rotate_down(input logic [63:0] value, input logic [2:0] lanes);
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    first = lanes[0] ? {value[7:0], value[63:8]} : value;
    second = lanes[1] ? {first[15:0], first[63:16]} : first;
    third = lanes[2] ? {second[31:0], second[63:32]} : second;
    return third;
  endfunction

  function automatic logic [63:0] rotate_up(input logic [63:0] value, input logic [2:0] lanes);
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    first = lanes[0] ? {value[55:0], value[63:56]} : value;
    second = lanes[1] ? {first[47:0], first[63:48]} : first;
    third = lanes[2] ? {second[31:0], second[63:32]} : second;
    return third;
  endfunction

  // Stage 1 and credits
  logic        in_valid;
  beat_t       in_beat;
  logic        in_clk;
  logic        arrival;
  logic [4:0]  outstanding;
  logic [4:0]  tokens;
  logic        grant;
  logic        consume;

  // Read data buffer
  beat_t       buffer [BUFFER_DEPTH];
  logic [3:0]  buffer_write_pointer;
  logic [3:0]  buffer_read_pointer;
  logic [4:0]  buffer_fill;
  logic        buffer_empty;
  logic        buffer_push;
  logic        buffer_pop;
  beat_t       head;
  logic        head_valid;

  // Tracking queue
  track_t      track [TRACK_DEPTH];
  track_t      track_incoming;
  logic [4:0]  track_write_pointer;
  logic [4:0]  track_read_pointer;
  logic [5:0]  track_fill;
  logic [5:0]  track_fill_next;
  track_t      track_head;
  logic        track_valid;
  logic        track_pop;
  logic [11:0] beat_index;
  logic [4:0]  track_tail_pointer;
  track_t      track_tail;
  logic [12:0] track_sum;
  logic        track_merge;
  logic        track_new;

  // Stage 2
  logic        is_list;
  logic        is_payload;
  logic        list_go;
  logic        list_ahead;
  logic        payload_go;
  logic        list_clk;
  logic [2:0]  first_lane;
  logic [3:0]  byte_count;
  logic [63:0] compacted;
  logic        data_open;
  logic        data_drop;
  logic [23:0] remaining;
  logic [1:0]  pad_bytes;
  logic        pad_pending;
  logic [1:0]  pad_rest;
  logic        data_last;
  logic [3:0]  last_total;
  logic        split;
  logic        s2_load_data;
  logic        s2_load_pad;
  logic        s2_load;
  logic        s2_accept;
  logic        s2_consume;
  logic        s2_clk;
  logic        s2_valid;
  logic [63:0] s2_data;
  logic [3:0]  s2_count;
  logic        s2_last;
  logic        s2_error;

  // Stage 3
  phase_t      phase;
  phase_t      phase_next;
  logic        out_free;
  logic        step;
  logic        pdu_start;
  logic        start_drop;
  logic [31:0] slot_failed;
  logic [7:0]  pdu_conn;
  logic [4:0]  pdu_slot;
  logic        pdu_hd;
  logic        pdu_dd;
  logic        pdu_error;
  logic        error_now;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] digest;
  logic [31:0] digest_next;
  logic [1:0]  digest_sent;
  logic [63:0] hold;
  logic [2:0]  hold_count;
  logic        hold_due;
  logic        hold_clk;
  logic        header_end;
  logic        first_join;
  logic [63:0] new_data;
  logic [3:0]  new_count;
  logic        new_payload;
  logic        end_of_pdu;
  logic [3:0]  data_total;
  logic        tail;
  logic [3:0]  total;
  logic [63:0] rotated;
  logic [7:0]  held_lanes;
  logic [63:0] composed;
  logic [7:0]  digest_start;
  logic [7:0]  digest_lanes;
  logic [63:0] digest_placed;
  logic        full;
  logic        emit;
  logic        finish;
  logic        out_clk;
  logic        out_load;

  // Port register
  assign arrival = rdat_valid && (outstanding != 5'd0);

  wde_clock_gate u_in_gate (
    .clk       (clk_core),
    .enable    (rdat_valid),
    .test_mode (test_mode),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_beat.data <= rdat_data;
    in_beat.be <= rdat_be;
    in_beat.error <= rdat_error;
  end

  // Credits
  assign grant = (tokens != 5'd0);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_valid <= 1'b0;
      tokens <= 5'(BUFFER_DEPTH);
      outstanding <= 5'd0;
      rdat_credit <= 1'b0;
    end else begin
      in_valid <= arrival;
      tokens <= tokens - {4'b0, grant} + {4'b0, consume};
      outstanding <= outstanding + {4'b0, rdat_credit} - {4'b0, arrival};
      rdat_credit <= grant;
    end
  end

  // Read data buffer
  assign buffer_empty = (buffer_fill == 5'd0);
  assign head = buffer_empty ? in_beat : buffer[buffer_read_pointer];
  assign head_valid = !buffer_empty || in_valid;
  assign buffer_push = in_valid && !(buffer_empty && consume);
  assign buffer_pop = !buffer_empty && consume;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    logic  entry_clk;
    beat_t stored;

    wde_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (buffer_push && (buffer_write_pointer == 4'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_beat;
    end

    assign buffer[i] = stored;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      buffer_write_pointer <= 4'd0;
      buffer_read_pointer <= 4'd0;
      buffer_fill <= 5'd0;
    end else begin
      if (buffer_push) begin
        buffer_write_pointer <= buffer_write_pointer + 4'd1;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= buffer_read_pointer + 4'd1;
      end
      buffer_fill <= buffer_fill + {4'b0, buffer_push} - {4'b0, buffer_pop};
    end
  end

  // Tracking queue
  assign track_valid = (track_fill != 6'd0);
  assign track_head = track[track_read_pointer];
  assign track_pop = consume && track_valid && (beat_index == track_head.last_beat);

  // Payload reads only need their beats counted, so a payload read joins the payload entry at the
  // tail when that entry is not the head. A PDU with many long reads then never fills the queue. The
  // tail entry is also kept in track_tail, so the merge needs no read of the queue.
  assign track_tail_pointer = track_write_pointer - 5'd1;
  assign track_sum = {1'b0, track_tail.last_beat} + {3'b0, trk_beats};
  assign track_merge = trk_push && !trk_kind && (track_fill >= 6'd2) && !track_tail.kind && !track_sum[12];
  assign track_new = trk_push && !track_merge;
  assign track_incoming.kind = trk_kind;
  assign track_incoming.last_beat = track_merge ? track_sum[11:0] : {2'b0, trk_beats - 10'd1};
  assign track_fill_next = track_fill + {5'b0, track_new} - {5'b0, track_pop};

  for (genvar i = 0; i < TRACK_DEPTH; i++) begin : g_track
    logic   entry_clk;
    track_t stored;

    wde_clock_gate u_gate (
      .clk       (clk_core),
      .enable    ((track_new && (track_write_pointer == 5'(i))) || (track_merge && (track_tail_pointer == 5'(i)))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= track_incoming;
    end

    assign track[i] = stored;
  end

  // The push lags the request handshake by a cycle, so room is granted only
  // while one more read can be in the request register and one in that delay.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      track_write_pointer <= 5'd0;
      track_read_pointer <= 5'd0;
      track_fill <= 6'd0;
      track_tail <= '0;
      trk_room <= 1'b0;
      beat_index <= 12'd0;
    end else begin
      if (trk_push) begin
        track_tail <= track_incoming;
      end
      if (track_new) begin
        track_write_pointer <= track_write_pointer + 5'd1;
      end
      if (track_pop) begin
        track_read_pointer <= track_read_pointer + 5'd1;
      end
      track_fill <= track_fill_next;
      trk_room <= (track_fill_next <= 6'(TRACK_LIMIT));
      if (track_pop) begin
        beat_index <= 12'd0;
      end else if (consume && track_valid) begin
        beat_index <= beat_index + 12'd1;
      end
    end
  end

  // Routing
  assign is_list = track_valid && track_head.kind;
  assign is_payload = track_valid && !track_head.kind;
  assign payload_go = is_payload && data_open && !pad_pending && (data_drop || s2_accept);

  // A beat with no read behind it is dropped.
  assign list_go = is_list && (!lst_valid || lst_ready);
  assign consume = head_valid && (list_go || !track_valid || payload_go);

  wde_clock_gate u_list_gate (
    .clk       (clk_core),
    .enable    (consume && list_go),
    .test_mode (test_mode),
    .gated_clk (list_clk)
  );

  always_ff @(posedge list_clk) begin
    lst_data <= head.data;
    lst_be <= head.be;
    lst_error <= head.error;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lst_valid <= 1'b0;
    end else begin
      lst_valid <= (consume && list_go) || (lst_valid && !lst_ready);
    end
  end

  // Compaction to lane 0, failed bytes as zeros
  assign first_lane = lowest_lane(head.be);
  assign byte_count = lane_count(head.be);
  assign compacted = rotate_down(head.data & lane_mask(head.be & {8{!head.error}}), first_lane);

  // PDU byte count and pad
  assign data_last = (remaining <= {20'b0, byte_count});
  assign last_total = byte_count + {2'b0, pad_bytes};
  assign split = (last_total > 4'd8);

  assign s2_accept = !s2_valid || s2_consume;
  assign s2_load_data = head_valid && payload_go && !data_drop;
  assign s2_load_pad = pad_pending && s2_accept;
  assign s2_load = s2_load_data || s2_load_pad;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      data_open <= 1'b0;
      data_drop <= 1'b0;
      remaining <= 24'd0;
      pad_bytes <= 2'd0;
      pad_pending <= 1'b0;
      pad_rest <= 2'd0;
    end else begin
      if (pdu_start) begin
        data_open <= 1'b1;
        data_drop <= start_drop;
        remaining <= hdr_length;
        pad_bytes <= 2'd0 - hdr_length[1:0];
      end else if (head_valid && payload_go) begin
        remaining <= remaining - {20'b0, byte_count};
        if (data_last) begin
          data_open <= 1'b0;
          pad_pending <= split && !data_drop;
          pad_rest <= 2'(last_total - 4'd8);
        end
      end else if (s2_load_pad) begin
        pad_pending <= 1'b0;
      end
    end
  end

  // Stage 2 register
  wde_clock_gate u_s2_gate (
    .clk       (clk_core),
    .enable    (s2_load),
    .test_mode (test_mode),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (s2_load_pad) begin
      s2_data <= 64'd0;
      s2_count <= {2'b0, pad_rest};
      s2_last <= 1'b1;
      s2_error <= 1'b0;
    end else begin
      s2_data <= compacted;
      s2_error <= head.error;
      if (!data_last) begin
        s2_count <= byte_count;
        s2_last <= 1'b0;
      end else if (split) begin
        s2_count <= 4'd8;
        s2_last <= 1'b0;
      end else begin
        s2_count <= last_total;
        s2_last <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s2_load || (s2_valid && !s2_consume);
    end
  end

  // Stage 3 sources
  assign out_free = !egress_valid || egress_ready;

  // A header waits while list reads are ahead of its data, because their beats would stall the PDU
  // after its header went out.
  assign list_ahead = track_valid ? track_head.kind : list_pending;
  assign start_drop = !hdr_first && slot_failed[hdr_slot];

  always_comb begin
    new_data = 64'd0;
    new_count = 4'd0;
    new_payload = 1'b0;
    end_of_pdu = 1'b0;
    step = out_free;
    case (phase)
      IDLE: begin
        new_data = hdr_data;
        new_count = 4'd8;
        step = out_free && hdr_valid && !list_ahead;
      end
      HEADER: begin
        new_data = hdr_data;
        new_count = 4'd8;
      end
      DATA: begin
        new_data = s2_valid ? s2_data : 64'd0;
        new_count = s2_valid ? s2_count : 4'd0;
        new_payload = 1'b1;
        end_of_pdu = s2_valid && s2_last && (!pdu_dd || tail);
      end
      DIGEST: begin
        new_data = {32'b0, digest} >> {digest_sent, 3'b000};
        new_count = 4'd4 - {2'b0, digest_sent};
        end_of_pdu = 1'b1;
      end
      FLUSH: begin
        end_of_pdu = 1'b1;
      end
      default: begin
        step = !data_open;
      end
    endcase
  end

  assign pdu_start = (phase == IDLE) && step;
  assign hdr_take = step && (((phase == IDLE) && !start_drop) || (phase == HEADER));
  assign hdr_drop = pdu_start && start_drop;
  assign s2_consume = step && s2_valid && ((phase == DATA) || first_join);
  assign error_now = pdu_error || (s2_consume && s2_error);

  // The header digest waits in the hold register after the BHS. The first data beat joins it there when it fits, so
  // that a short first read beat does not leave the first DATA cycle without a beat.
  assign header_end = (phase == HEADER) && hdr_end;
  assign first_join = header_end && s2_valid && (s2_count <= (pdu_hd ? 4'd3 : 4'd7));

  // Merge with the held bytes
  assign data_total = {1'b0, hold_count} + s2_count;
  assign tail = (phase == DATA) && s2_valid && s2_last && pdu_dd && !data_total[3];
  assign total = tail ? data_total + 4'd4 : {1'b0, hold_count} + new_count;
  assign rotated = rotate_up(new_data, hold_count);

  assign held_lanes = ~(8'hFF << hold_count);

  for (genvar i = 0; i < 8; i++) begin : g_lane
    assign composed[8*i +: 8] = held_lanes[i] ? hold[8*i +: 8] : rotated[8*i +: 8];
  end

  assign full = (total >= 4'd8);
  assign finish = end_of_pdu && (total <= 4'd8);
  assign emit = (phase != DROP) && !((phase == IDLE) && start_drop) && (full || (end_of_pdu && total != 4'd0) || (hold_due && total != 4'd0));
  assign out_load = step && emit;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (start_drop) begin
          phase_next = DROP;
        end else begin
          phase_next = HEADER;
        end
      end
      HEADER: begin
        if (first_join && s2_last && pdu_dd) begin
          phase_next = DIGEST;
        end else if (first_join && s2_last) begin
          phase_next = FLUSH;
        end else if (hdr_end) begin
          phase_next = DATA;
        end
      end
      DATA: begin
        if (s2_valid && s2_last && finish) begin
          phase_next = IDLE;
        end else if (s2_valid && s2_last && pdu_dd) begin
          phase_next = DIGEST;
        end else if (s2_valid && s2_last) begin
          phase_next = FLUSH;
        end
      end
      DIGEST: begin
        if (finish) begin
          phase_next = IDLE;
        end else begin
          phase_next = FLUSH;
        end
      end
      default: phase_next = IDLE;
    endcase
  end

  // Held bytes
  wde_clock_gate u_hold_gate (
    .clk       (clk_core),
    .enable    (step),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (header_end && pdu_hd) begin
      hold <= {s2_data[31:0], hdr_digest};
    end else if (header_end) begin
      hold <= s2_data;
    end else if (full) begin
      hold <= rotated;
    end else begin
      hold <= composed;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hold_count <= 3'd0;
      hold_due <= 1'b0;
    end else if (step) begin
      if (header_end) begin
        hold_count <= (pdu_hd ? 3'd4 : 3'd0) + (first_join ? s2_count[2:0] : 3'd0);
        hold_due <= first_join;
      end else if (tail) begin
        hold_count <= 3'd0;
        hold_due <= 1'b0;
      end else if (full) begin
        hold_count <= 3'(total - 4'd8);
        hold_due <= (total != 4'd8);
      end else if (emit) begin
        hold_count <= 3'd0;
        hold_due <= 1'b0;
      end else begin
        hold_count <= 3'(total);
        hold_due <= new_payload && (new_count != 4'd0);
      end
    end
  end

  // PDU state and data digest
  wde_crc32c u_crc (
    .crc_in  (crc),
    .data    (s2_data),
    .count   (s2_count),
    .crc_out (crc_next)
  );

  assign digest = pdu_error ? crc : ~crc;

  // The digest joins the last data beat at lane data_total, and any of its bytes past lane 7 follow in phase DIGEST
  // from the registered value, so only a one-of-four byte select sits behind the CRC tree. Its polarity comes from the
  // two error registers rather than error_now, which would bring the step logic into that path. The two agree
  // whenever a tail beat is loaded.
  assign digest_next = (pdu_error || s2_error) ? crc_next : ~crc_next;
  assign digest_start = tail ? (8'd1 << data_total[2:0]) : 8'd0;

  for (genvar i = 0; i < 8; i++) begin : g_digest_lane
    always_comb begin
      digest_lanes[i] = 1'b0;
      digest_placed[8*i +: 8] = 8'd0;
      for (int b = 0; b < 4 && b <= i; b++) begin
        if (digest_start[i - b]) begin
          digest_lanes[i] = 1'b1;
          digest_placed[8*i +: 8] = digest_next[8*b +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase <= IDLE;
      pdu_conn <= 8'd0;
      pdu_slot <= 5'd0;
      pdu_hd <= 1'b0;
      pdu_dd <= 1'b0;
      pdu_error <= 1'b0;
      crc <= 32'hFFFFFFFF;
      digest_sent <= 2'd0;
      slot_failed <= 32'd0;
      done_valid <= 1'b0;
      done_slot <= 5'd0;
      done_error <= 1'b0;
    end else begin
      done_valid <= 1'b0;
      if (step) begin
        phase <= phase_next;
      end
      if (pdu_start) begin
        pdu_conn <= hdr_conn;
        pdu_slot <= hdr_slot;
        pdu_hd <= hdr_hd;
        pdu_dd <= hdr_dd;
        pdu_error <= 1'b0;
        crc <= 32'hFFFFFFFF;
        if (hdr_first) begin
          slot_failed[hdr_slot] <= 1'b0;
        end
      end
      if (s2_consume) begin
        crc <= crc_next;
        pdu_error <= error_now;
      end
      if (step) begin
        digest_sent <= tail ? 2'(4'd8 - data_total) : 2'd0;
      end
      if (step && (phase != IDLE) && (phase_next == IDLE)) begin
        done_valid <= 1'b1;
        done_slot <= pdu_slot;
        done_error <= error_now && (phase != DROP);
        if (error_now && (phase != DROP)) begin
          slot_failed[pdu_slot] <= 1'b1;
        end
      end
    end
  end

  // Output register toward the crossing stage
  wde_clock_gate u_out_gate (
    .clk       (clk_core),
    .enable    (out_load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int i = 0; i < 8; i++) begin
      egress_data[8*i +: 8] <= digest_lanes[i] ? digest_placed[8*i +: 8] : composed[8*i +: 8];
    end
    egress_count <= full ? 4'd8 : total;
    egress_last <= end_of_pdu && (total <= 4'd8);
    egress_conn <= (phase == IDLE) ? hdr_conn : pdu_conn;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      egress_valid <= 1'b0;
    end else if (out_free) begin
      egress_valid <= out_load;
    end
  end

endmodule
