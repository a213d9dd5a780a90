// Issue arbiter and connection window table
//
// Every slot keeps a copy of its connection's window, and slots of one connection always hold the
// same value, so together they act as one table entry. Each cycle we pick a qualified slot by round
// robin, write its precomputed remainder to every slot of the connection and requalify those slots
// with one comparison each against the new window. The PDU command and the start of the PDU follow
// from the registered pick over the next three cycles, away from the loop. The charge of a PDU that
// the realigner drops is returned through the update stage, like a window update.
module wde_arbiter #(
  parameter int BURST_SLOTS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic [BURST_SLOTS-1:0]        elig_base,
  input  logic [BURST_SLOTS-1:0][23:0]  charge_full,
  input  logic [BURST_SLOTS-1:0][9:0]   charge_floor,
  input  logic [BURST_SLOTS-1:0]        result_change,
  input  logic [BURST_SLOTS-1:0]        slot_valid,
  input  logic [BURST_SLOTS-1:0][7:0]   slot_conn,

  output logic [4:0]                    rd_slot,
  input  logic [7:0]                    rd_conn,
  input  logic [31:0]                   rd_itt,
  input  logic [31:0]                   rd_ttt,
  input  logic [7:0]                    rd_lun,
  input  logic [31:0]                   rd_offset,
  input  logic [31:0]                   rd_remaining,
  input  logic [23:0]                   rd_datasn,
  input  logic [18:0]                   rd_length_full,
  input  logic                          rd_hd,
  input  logic                          rd_dd,

  input  logic                          load_valid,
  input  logic [4:0]                    load_slot,
  input  logic [7:0]                    load_conn,
  input  logic [23:0]                   load_window,
  input  logic [31:0]                   load_expstatsn,

  input  logic                          update_valid,
  input  logic [7:0]                    update_conn,
  input  logic [31:0]                   update_increment,
  input  logic [31:0]                   update_expstatsn,
  input  logic                          update_keep_expstatsn,
  output logic                          update_busy,

  input  logic                          drop_valid,
  input  logic [7:0]                    drop_conn,
  input  logic [23:0]                   drop_length,
  input  logic                          drop_hd,
  input  logic                          drop_dd,
  output logic                          refund_valid,

  input  logic [4:0]                    window_slot,
  output logic [23:0]                   window_value,
  output logic [31:0]                   window_expstatsn,

  input  logic                          issue_ready,
  input  logic                          cmd_ready,
  output logic                          pick_valid,
  output logic [BURST_SLOTS-1:0]        pick_onehot,

  output logic                          length_valid,
  output logic [23:0]                   length_value,

  output logic                          start_valid,
  output logic [4:0]                    start_slot,
  output logic [23:0]                   start_length,

  output logic                          cmd_valid,
  output logic [4:0]                    cmd_slot,
  output logic [7:0]                    cmd_conn,
  output logic [31:0]                   cmd_itt,
  output logic [31:0]                   cmd_ttt,
  output logic [7:0]                    cmd_lun,
  output logic [31:0]                   cmd_expstatsn,
  output logic [31:0]                   cmd_datasn,
  output logic [31:0]                   cmd_offset,
  output logic [23:0]                   cmd_length,
  output logic                          cmd_final,
  output logic                          cmd_hd,
  output logic                          cmd_dd
);

  localparam int N  = BURST_SLOTS;
  localparam int IW = (N > 16) ? 5 : ((N > 8) ? 4 : 3);

  function automatic logic [N-1:0] prefix_or(input logic [N-1:0] value);
    logic [N-1:0] result;
    result = value;
    for (int d = 1; d < N; d = d * 2) begin
      result = result | (result << d);
    end
    return result;
  endfunction

  function automatic logic [N-1:0] first_one(input logic [N-1:0] request);
    return request & ~(prefix_or(request) << 1);
  endfunction

  function automatic logic [4:0] encode(input logic [N-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < N; i++) begin
      index = index | ({5{onehot[i]}} & 5'(i));
    end
    return index;
  endfunction

  function automatic logic [N-1:0] decode(input logic [4:0] index, input logic enable);
    logic [N-1:0] onehot;
    for (int i = 0; i < N; i++) begin
      onehot[i] = enable & (index == 5'(i));
    end
    return onehot;
  endfunction

  // window table view
  logic [N-1:0][23:0] window;
  logic [N-1:0][31:0] expstatsn;
  logic [N-1:0][23:0] window_after;
  logic [N-1:0]       full;
  logic [N-1:0]       qualified;

  // update stage
  logic [1:0]   update_phase;
  logic         update_stage_busy;
  logic         update_start;
  logic [31:0]  update_increment_q;
  logic [31:0]  update_expstatsn_q;
  logic         update_keep_q;
  logic [N-1:0] update_match;
  logic [23:0]  update_sum;
  logic [N-1:0] update_hold;
  logic [N-1:0] update_apply;

  // refund of a dropped PDU
  logic [7:0]   refund_conn;
  logic [18:0]  refund_amount;
  logic [3:0]   drop_header_words;
  logic [16:0]  drop_words;

  // A charge in the capture cycle is in the window that the sum reads. The slots of the connection
  // stay out of the pick while the sum and the apply are pending.
  assign update_stage_busy = (update_phase != 2'd0);
  assign update_hold       = update_match & {N{update_stage_busy}};
  assign update_apply      = update_match & {N{update_phase == 2'd2}};

  // A waiting refund counts as busy, so the sequencer starts no job and loads no slot until it has
  // been captured. An update from the sequencer is only offered when that flag was low in the cycle
  // before, and it goes first when it meets a refund that arrived in that cycle.
  assign update_busy       = update_stage_busy | refund_valid;
  assign update_start      = (update_valid | refund_valid) & ~update_stage_busy;

  // pick
  logic [N-1:0] request;
  logic [N-1:0] request_high;
  logic [N-1:0] rr_mask;
  logic         go;
  logic        setup_1;
  logic        setup_2;
  logic [7:0]   pick_conn;
  logic [23:0]  pick_window_after;
  logic [23:0]  pick_window;
  logic         pick_full;
  logic [N-1:0] charged;

  // cmd_ready counts only pushed commands, so no pick while one is still on its way. The hold flop
  // repeats setup_1, setup_2 and cmd_valid, so that the loop does not start from their wide fanout.
  logic pick_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_hold <= 1'b0;
    end else begin
      pick_hold <= pick_valid | setup_1 | setup_2;
    end
  end

  assign go           = issue_ready & cmd_ready & ~load_valid & ~pick_hold;
  assign request      = elig_base & qualified & ~update_hold & {N{go}};
  assign request_high = request & rr_mask;
  assign pick_onehot  = (|request_high) ? first_one(request_high) : first_one(request);
  assign pick_valid   = |request;

  always_comb begin
    pick_conn         = '0;
    pick_window_after = '0;
    pick_window       = '0;
    pick_full         = 1'b0;
    for (int i = 0; i < N; i++) begin
      pick_conn         = pick_conn | ({8{pick_onehot[i]}} & slot_conn[i]);
      pick_window_after = pick_window_after | ({24{pick_onehot[i]}} & window_after[i]);
      pick_window       = pick_window | ({24{pick_onehot[i]}} & window[i]);
      pick_full         = pick_full | (pick_onehot[i] & full[i]);
    end
  end

  for (genvar j = 0; j < N; j++) begin : g_charge
    assign charged[j] = pick_valid & slot_valid[j] & (slot_conn[j] == pick_conn);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_mask <= '0;
    end else if (pick_valid) begin
      rr_mask <= prefix_or(pick_onehot << 1);
    end
  end

  // load copies the entry of an open slot of the same connection
  logic [N-1:0] load_hit;
  logic [N-1:0] load_match;
  logic [23:0]  load_window_eff;
  logic [31:0]  load_expstatsn_eff;

  assign load_hit = decode(load_slot, load_valid);

  always_comb begin
    load_window_eff    = '0;
    load_expstatsn_eff = '0;
    for (int i = 0; i < N; i++) begin
      load_match[i]      = slot_valid[i] & (slot_conn[i] == load_conn);
      load_window_eff    = load_window_eff | ({24{load_match[i]}} & window[i]);
      load_expstatsn_eff = load_expstatsn_eff | ({32{load_match[i]}} & expstatsn[i]);
    end
    if (!(|load_match)) begin
      load_window_eff    = load_window;
      load_expstatsn_eff = load_expstatsn;
    end
  end

  // window table entries
  for (genvar j = 0; j < N; j++) begin : g_entry
    logic        entry_clk;
    logic        entry_enable;
    logic        flags_valid;
    logic        remainder_valid;
    logic [23:0] r_window;
    logic [31:0] r_expstatsn;
    logic [23:0] r_remainder;
    logic        r_full;
    logic        r_qualified;
    logic [24:0] difference;
    logic        new_full;
    logic        new_qualified;

    assign difference    = {1'b0, r_window} - {1'b0, charge_full[j]};
    assign new_full      = (pick_window_after >= charge_full[j]);
    assign new_qualified = (pick_window_after >= {14'd0, charge_floor[j]});

    assign entry_enable = load_hit[j] | charged[j] | update_apply[j] | result_change[j]
                        | ~flags_valid | ~remainder_valid;

    wde_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load_hit[j]) begin
        r_window    <= load_window_eff;
        r_expstatsn <= load_expstatsn_eff;
      end else if (charged[j]) begin
        r_window <= pick_window_after;
      end else if (update_apply[j]) begin
        r_window <= update_sum;
        if (!update_keep_q) begin
          r_expstatsn <= update_expstatsn_q;
        end
      end

      // requalify against the new window in the loop, else from the table
      if (charged[j]) begin
        r_full      <= new_full;
        r_qualified <= new_qualified;
      end else begin
        r_full      <= !difference[24];
        r_qualified <= (r_window >= {14'd0, charge_floor[j]});
      end
      r_remainder <= difference[23:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flags_valid     <= 1'b0;
        remainder_valid <= 1'b0;
      end else begin
        flags_valid     <= ~(load_hit[j] | update_apply[j] | result_change[j]);
        remainder_valid <= ~(load_hit[j] | charged[j] | update_apply[j] | result_change[j]);
      end
    end

    assign window[j]       = r_window;
    assign expstatsn[j]    = r_expstatsn;
    assign full[j]         = r_full;
    assign window_after[j] = r_full ? r_remainder : {22'd0, r_window[1:0]};
    assign qualified[j]    = flags_valid & r_qualified & (~r_full | remainder_valid);
  end

  // The slot of a dropped PDU closes only through a sequencer job, and no job starts while a refund
  // waits or passes the stage, so the refund always finds its connection's entry in the table. The
  // header builder offers no PDU while a refund waits, so one register is enough.
  assign drop_header_words = 4'd12 + {3'd0, drop_hd} + {3'd0, drop_dd};
  assign drop_words        = drop_length[18:2] + {16'd0, |drop_length[1:0]} + {13'd0, drop_header_words};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refund_valid <= 1'b0;
    end else if (drop_valid) begin
      refund_valid <= 1'b1;
    end else if (!update_valid && !update_stage_busy) begin
      refund_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_valid) begin
      refund_conn   <= drop_conn;
      refund_amount <= {drop_words, 2'b00};
    end
  end

  // update stage: capture and match, sum, apply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_phase <= 2'd0;
    end else if (update_phase == 2'd2) begin
      update_phase <= 2'd0;
    end else if (update_phase == 2'd1) begin
      update_phase <= 2'd2;
    end else if (update_start) begin
      update_phase <= 2'd1;
    end
  end

  // Both matches are formed in parallel, so that the update's valid only selects between them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_match <= '0;
    end else if (update_start) begin
      for (int i = 0; i < N; i++) begin
        update_match[i] <= slot_valid[i] & (update_valid ? (slot_conn[i] == update_conn)
                                                          : (slot_conn[i] == refund_conn));
      end
    end
  end

  // a refund keeps ExpStatSN
  always_ff @(posedge clk) begin
    if (update_start) begin
      update_increment_q <= update_valid ? update_increment : {13'd0, refund_amount};
      update_expstatsn_q <= update_expstatsn;
      update_keep_q      <= update_keep_expstatsn | ~update_valid;
    end
    if (update_phase == 2'd1) begin
      update_sum <= saturate(update_window_source(), update_increment_q);
    end
  end

  function automatic logic [23:0] update_window_source();
    logic [23:0] source;
    source = '0;
    for (int i = 0; i < N; i++) begin
      source = source | ({24{update_match[i]}} & window[i]);
    end
    return source;
  endfunction

  function automatic logic [23:0] saturate(input logic [23:0] base, input logic [31:0] increment);
    logic [32:0] sum;
    sum = {9'd0, base} + {1'b0, increment};
    return (|sum[32:24]) ? 24'hffffff : sum[23:0];
  endfunction

  // write-back readout
  logic [N-1:0] window_hit;

  assign window_hit = decode(window_slot, 1'b1);

  always_comb begin
    window_value     = '0;
    window_expstatsn = '0;
    for (int i = 0; i < N; i++) begin
      window_value     = window_value | ({24{window_hit[i]}} & window[i]);
      window_expstatsn = window_expstatsn | ({32{window_hit[i]}} & expstatsn[i]);
    end
  end

  // PDU setup: length, then command and start
  logic        setup_full;
  logic [21:0] setup_window;
  logic [4:0]  current_slot;
  logic [21:0] window_words_0;
  logic [21:0] window_words_1;
  logic [21:0] window_words_2;
  logic [23:0] window_length;

  // The window less 12, 13 or 14 header words is formed from the registered window, and the digest
  // bits from the slot table only pick one of the three.
  assign rd_slot        = current_slot;
  assign window_words_0 = setup_window - 22'd12;
  assign window_words_1 = setup_window - 22'd13;
  assign window_words_2 = setup_window - 22'd14;

  always_comb begin
    case ({rd_hd, rd_dd})
      2'b00:   window_length = {window_words_0, 2'b00};
      2'b11:   window_length = {window_words_2, 2'b00};
      default: window_length = {window_words_1, 2'b00};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_1      <= 1'b0;
      setup_2      <= 1'b0;
      length_valid <= 1'b0;
      cmd_valid    <= 1'b0;
      start_valid  <= 1'b0;
    end else begin
      setup_1      <= pick_valid;
      setup_2      <= setup_1;
      length_valid <= setup_1;
      cmd_valid    <= setup_2;
      start_valid  <= setup_2;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      current_slot <= encode(pick_onehot);
      setup_full   <= pick_full;
      setup_window <= pick_window[23:2];
    end
    if (setup_1) begin
      length_value <= setup_full ? {5'd0, rd_length_full} : window_length;
    end
    if (setup_2) begin
      cmd_slot      <= current_slot;
      cmd_conn      <= rd_conn;
      cmd_itt       <= rd_itt;
      cmd_ttt       <= rd_ttt;
      cmd_lun       <= rd_lun;
      cmd_expstatsn <= expstatsn[current_slot[IW-1:0]];
      cmd_datasn    <= {8'd0, rd_datasn};
      cmd_offset    <= rd_offset;
      cmd_length    <= length_value;
      cmd_final     <= ({8'd0, length_value} == rd_remaining);
      cmd_hd        <= rd_hd;
      cmd_dd        <= rd_dd;
      start_slot    <= current_slot;
      start_length  <= length_value;
    end
  end

endmodule
