// Data-Out header builder with header digest
//
// PDU commands wait in an eight-entry queue. While a command is at the head of
// the queue we load its six BHS beats into a feed register, one beat per cycle,
// and run each through the CRC in the following cycle. Then the command and its
// digest move into the emit register. The realigner takes the header from there
// beat by beat, so the next header is built while the current PDU streams and is
// ready when its last beat has left.
module wde_header (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [4:0]  cmd_slot,
  input  logic [7:0]  cmd_conn,
  input  logic [31:0] cmd_itt,
  input  logic [31:0] cmd_ttt,
  input  logic [7:0]  cmd_lun,
  input  logic [31:0] cmd_expstatsn,
  input  logic [31:0] cmd_datasn,
  input  logic [31:0] cmd_offset,
  input  logic [23:0] cmd_length,
  input  logic        cmd_final,
  input  logic        cmd_hd,
  input  logic        cmd_dd,

  output logic        hdr_valid,
  output logic [63:0] hdr_data,
  output logic        hdr_end,
  output logic [31:0] hdr_digest,
  output logic [23:0] hdr_length,
  output logic        hdr_hd,
  output logic        hdr_dd,
  output logic [7:0]  hdr_conn,
  output logic [4:0]  hdr_slot,
  output logic        hdr_first,
  input  logic        hdr_take,
  input  logic        hdr_drop,
  input  logic        refund_valid
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [31:0] itt;
    logic [31:0] ttt;
    logic [7:0]  lun;
    logic [31:0] expstatsn;
    logic [31:0] datasn;
    logic [31:0] offset;
    logic [23:0] length;
    logic        final_flag;
  } bhs_t;

  typedef struct packed {
    logic [4:0] slot;
    logic [7:0] conn;
    logic       header_digest;
    logic       data_digest;
    bhs_t       bhs;
  } command_t;

  function automatic logic [31:0] big_endian(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // BHS beat, lane 0 in bits 7:0
  function automatic logic [63:0] bhs_beat(input bhs_t fields, input logic [2:0] index);
    logic [63:0] beat;
    case (index)
      3'd0: beat = {fields.length[7:0], fields.length[15:8], fields.length[23:16], 24'b0, fields.final_flag, 7'b0, 8'h05};
      3'd1: beat = {48'b0, fields.lun, 8'h00};
      3'd2: beat = {big_endian(fields.ttt), big_endian(fields.itt)};
      3'd3: beat = {big_endian(fields.expstatsn), 32'b0};
      3'd4: beat = {big_endian(fields.datasn), 32'b0};
      default: beat = {32'b0, big_endian(fields.offset)};
    endcase
    return beat;
  endfunction

  command_t         incoming;
  command_t         entry [DEPTH];
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       fill;
  logic [3:0]       fill_next;
  command_t         head;
  logic             head_valid;
  logic             pop;

  logic [2:0]       feed_beat;
  logic             feed_step;
  logic             feed_valid;
  logic [63:0]      feed_data;
  logic [2:0]       build_beat;
  logic [31:0]      build_crc;
  logic [31:0]      build_crc_next;
  logic             build_done;
  logic             build_step;

  command_t         emit;
  logic [31:0]      emit_digest;
  logic             emit_valid;
  logic [2:0]       emit_beat;
  logic             emit_clk;
  logic             release_emit;

  // Command queue
  assign incoming.slot = cmd_slot;
  assign incoming.conn = cmd_conn;
  assign incoming.bhs.itt = cmd_itt;
  assign incoming.bhs.ttt = cmd_ttt;
  assign incoming.bhs.lun = cmd_lun;
  assign incoming.bhs.expstatsn = cmd_expstatsn;
  assign incoming.bhs.datasn = cmd_datasn;
  assign incoming.bhs.offset = cmd_offset;
  assign incoming.bhs.length = cmd_length;
  assign incoming.bhs.final_flag = cmd_final;
  assign incoming.header_digest = cmd_hd;
  assign incoming.data_digest = cmd_dd;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_write[i] = cmd_valid && (write_pointer == 3'(i));

    wde_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (entry_write[i]),
      .test_mode (test_mode),
      .gated_clk (entry_clk[i])
    );

    command_t stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= incoming;
    end

    assign entry[i] = stored;
  end

  assign head = entry[read_pointer];
  assign head_valid = (fill != 4'd0);
  assign fill_next = fill + {3'b0, cmd_valid} - {3'b0, pop};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill <= 4'd0;
      cmd_ready <= 1'b0;
    end else begin
      if (cmd_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill <= fill_next;
      cmd_ready <= (fill_next != 4'(DEPTH));
    end
  end

  // Header digest of the queue head
  //
  // The beat select over the queue feeds a register instead of the CRC tree, so the queue read and
  // the digest each get a cycle; a header then takes seven cycles to build.
  assign feed_step = head_valid && (feed_beat != 3'd6);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      feed_beat <= 3'd0;
      feed_valid <= 1'b0;
    end else if (pop) begin
      feed_beat <= 3'd0;
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= feed_step;
      if (feed_step) begin
        feed_beat <= feed_beat + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (feed_step) begin
      feed_data <= bhs_beat(head.bhs, feed_beat);
    end
  end

  assign build_step = feed_valid && !build_done;

  wde_crc32c u_crc (
    .crc_in  (build_crc),
    .data    (feed_data),
    .count   (4'd8),
    .crc_out (build_crc_next)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      build_beat <= 3'd0;
      build_crc <= 32'hFFFFFFFF;
      build_done <= 1'b0;
    end else if (pop) begin
      build_beat <= 3'd0;
      build_crc <= 32'hFFFFFFFF;
      build_done <= 1'b0;
    end else if (build_step) begin
      build_beat <= build_beat + 3'd1;
      build_crc <= build_crc_next;
      build_done <= (build_beat == 3'd5);
    end
  end

  // Emit register
  assign release_emit = emit_valid && (hdr_drop || (hdr_take && hdr_end));
  assign pop = build_done && (!emit_valid || release_emit);

  wde_clock_gate u_emit_gate (
    .clk       (clk_core),
    .enable    (pop),
    .test_mode (test_mode),
    .gated_clk (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    emit <= head;
    emit_digest <= ~build_crc;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      emit_valid <= 1'b0;
      emit_beat <= 3'd0;
    end else begin
      if (pop) begin
        emit_valid <= 1'b1;
      end else if (release_emit) begin
        emit_valid <= 1'b0;
      end
      if (release_emit) begin
        emit_beat <= 3'd0;
      end else if (emit_valid && hdr_take) begin
        emit_beat <= emit_beat + 3'd1;
      end
    end
  end

  // Header to realigner
  //
  // No header is offered while the charge of a dropped PDU waits in the arbiter, so a second drop
  // never finds that register full. The realigner is then between PDUs, where a low valid only makes
  // it wait. The hold is registered here, one cycle longer than the wait, to keep the arbiter's flag
  // off the realigner's start path.
  logic refund_hold;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      refund_hold <= 1'b0;
    end else begin
      refund_hold <= hdr_drop || refund_valid;
    end
  end

  assign hdr_valid = emit_valid && !refund_hold;
  assign hdr_data = bhs_beat(emit.bhs, emit_beat);
  assign hdr_end = (emit_beat == 3'd5);
  assign hdr_digest = emit_digest;
  assign hdr_length = emit.bhs.length;
  assign hdr_hd = emit.header_digest;
  assign hdr_dd = emit.data_digest;
  assign hdr_conn = emit.conn;
  assign hdr_slot = emit.slot;
  assign hdr_first = (emit.bhs.datasn == 32'd0);

endmodule
