// Descriptor intake, context bus and status port
//
// One sequencer serves, one job at a time, window updates, slot closes, unsolicited bursts, R2Ts and
// descriptors, in that order of priority. Every job that touches the task or connection store runs
// over the common 32-bit context bus, one macro per cycle, and read data is captured on the rising
// edge after the macro's falling-edge output. Because jobs never overlap, an update can never meet
// a burst open or a window write-back of its own connection.
module wde_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [63:0]  sts_data,

  input  logic         r2t_valid,
  input  logic [135:0] r2t_data,
  output logic         r2t_pop,
  input  logic         win_valid,
  input  logic [71:0]  win_data,
  output logic         win_pop,

  input  logic         free_avail,
  input  logic [4:0]   free_index,
  output logic [7:0]   lookup_conn,
  output logic [7:0]   lookup_task,
  output logic         lookup_exclude_valid,
  output logic [4:0]   lookup_exclude,
  input  logic         conn_open,
  input  logic [4:0]   conn_slot,
  input  logic         task_open,
  input  logic         close_req,
  input  logic [4:0]   close_slot,
  input  logic [7:0]   close_conn,
  input  logic [31:0]  close_itt,
  input  logic [3:0]   close_code,
  input  logic [19:0]  close_field,
  input  logic         close_failed,
  output logic         close_ack,
  output logic         free_valid,
  output logic [4:0]   free_slot,

  output logic         load_valid,
  output logic [4:0]   load_slot,
  output logic         load_unsol,
  output logic [7:0]   load_conn,
  output logic [31:0]  load_itt,
  output logic [31:0]  load_ttt,
  output logic [7:0]   load_lun,
  output logic [31:0]  load_offset,
  output logic [31:0]  load_length,
  output logic         load_hd,
  output logic         load_dd,
  output logic [3:0]   load_mrdsl,
  output logic [1:0]   load_port,
  output logic [23:0]  load_window,
  output logic [31:0]  load_expstatsn,
  output logic [63:0]  load_list_address,
  output logic [14:0]  load_list_count,

  output logic         update_valid,
  output logic [7:0]   update_conn,
  output logic [31:0]  update_increment,
  output logic [31:0]  update_expstatsn,
  output logic         update_keep_expstatsn,
  input  logic         update_busy,
  output logic [4:0]   window_slot,
  input  logic [23:0]  window_value,
  input  logic [31:0]  window_expstatsn
);

  // opcodes
  localparam logic [3:0] OP_TASK       = 4'd1;
  localparam logic [3:0] OP_CONN_WRITE = 4'd2;
  localparam logic [3:0] OP_CONN_READ  = 4'd3;
  localparam logic [3:0] OP_WINDOW_ADD = 4'd4;
  localparam logic [3:0] OP_TASK_CLOSE = 4'd5;

  // status codes
  localparam logic [3:0] TASK_OPENED    = 4'd1;
  localparam logic [3:0] TASK_CLOSED    = 4'd2;
  localparam logic [3:0] TASK_BUSY      = 4'd3;
  localparam logic [3:0] TASK_UNKNOWN   = 4'd4;
  localparam logic [3:0] CONN_UNKNOWN   = 4'd5;
  localparam logic [3:0] CONFIG_DONE    = 4'd6;
  localparam logic [3:0] CONFIG_REFUSED = 4'd7;
  localparam logic [3:0] CONN_INFO      = 4'd8;
  localparam logic [3:0] R2T_REFUSED    = 4'd10;
  localparam logic [3:0] BAD_OPCODE     = 4'd13;

  // context bus macros
  localparam int T0 = 0;
  localparam int T1 = 1;
  localparam int T2 = 2;
  localparam int T3 = 3;
  localparam int T4 = 4;
  localparam int C0 = 5;
  localparam int C1 = 6;

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_UPDATE,
    JOB_CLOSE,
    JOB_OPEN,
    JOB_TASK,
    JOB_CONN_WRITE,
    JOB_CONN_READ,
    JOB_TASK_CLOSE
  } job_t;

  // ------------------------------------------------------------------
  // descriptor port register

  logic         desc_full;
  logic [127:0] desc_word;
  logic         desc_consume;
  logic         desc_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_full  <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      desc_full  <= (desc_full & ~desc_consume) | (desc_valid & desc_ready);
      desc_ready <= ~((desc_full & ~desc_consume) | (desc_valid & desc_ready));
    end
  end

  wde_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (desc_ready),
    .test_mode (test_mode),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_word <= desc_data;
  end

  // ------------------------------------------------------------------
  // status queue and port register

  logic         sts_push;
  logic [63:0]  sts_word;
  logic [3:0][63:0] sts_queue;
  logic [1:0]   sts_read;
  logic [1:0]   sts_write;
  logic [2:0]   sts_count;
  logic         sts_take;
  logic         sts_room;

  assign sts_take = (sts_count != 3'd0) & (~sts_valid | sts_ready);
  assign sts_room = (sts_count != 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_valid <= 1'b0;
      sts_data  <= '0;
      sts_read  <= '0;
      sts_write <= '0;
      sts_count <= '0;
    end else begin
      if (sts_take) begin
        sts_valid <= 1'b1;
        sts_data  <= sts_queue[sts_read];
        sts_read  <= sts_read + 2'd1;
      end else if (sts_ready) begin
        sts_valid <= 1'b0;
      end
      if (sts_push) begin
        sts_write <= sts_write + 2'd1;
      end
      sts_count <= sts_count + {2'd0, sts_push} - {2'd0, sts_take};
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_status
    logic status_clk;

    wde_clock_gate u_gate (
      .clk       (clk),
      .enable    (sts_push && (sts_write == 2'(q))),
      .test_mode (test_mode),
      .gated_clk (status_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge status_clk) begin
      stored <= sts_word;
    end

    assign sts_queue[q] = stored;
  end

  function automatic logic [63:0] status(input logic [3:0] code, input logic [7:0] conn,
                                         input logic [31:0] itt, input logic [19:0] field);
    return {field, itt, conn, code};
  endfunction

  // ------------------------------------------------------------------
  // context bus

  logic [6:0]   bus_select;
  logic         bus_write;
  logic [3:0]   bus_mask;
  logic [7:0]   bus_address;
  logic [31:0]  bus_data;
  logic [6:0]   bus_read_1;
  logic [6:0][31:0] store_data;
  logic [6:0][31:0] hold;
  logic         hold_clk;

  logic [6:0]   next_select;
  logic         next_write;
  logic [3:0]   next_mask;
  logic [7:0]   next_address;
  logic [31:0]  next_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_select <= '0;
      bus_write  <= 1'b0;
      bus_read_1 <= '0;
    end else begin
      bus_select <= next_select;
      bus_write  <= next_write;
      bus_read_1 <= bus_write ? 7'd0 : bus_select;
    end
  end

  always_ff @(posedge clk) begin
    bus_mask    <= next_mask;
    bus_address <= next_address;
    bus_data    <= next_data;
  end

  wde_sram_256x32 u_task_store_0 (
    .clk        (clk),
    .select     (bus_select[T0]),
    .write      (bus_write),
    .byte_mask  (bus_mask),
    .address    (bus_address),
    .write_data (bus_data),
    .read_data  (store_data[T0])
  );

  wde_sram_256x32 u_task_store_1 (
    .clk        (clk),
    .select     (bus_select[T1]),
    .write      (bus_write),
    .byte_mask  (bus_mask),
    .address    (bus_address),
    .write_data (bus_data),
    .read_data  (store_data[T1])
  );

  wde_sram_256x32 u_task_store_2 (
    .clk        (clk),
    .select     (bus_select[T2]),
    .write      (bus_write),
    .byte_mask  (bus_mask),
    .address    (bus_address),
    .write_data (bus_data),
    .read_data  (store_data[T2])
  );

  wde_sram_256x32 u_task_store_3 (
    .clk        (clk),
    .select     (bus_select[T3]),
    .write      (bus_write),
    .byte_mask  (bus_mask),
    .address    (bus_address),
    .write_data (bus_data),
    .read_data  (store_data[T3])
  );

  wde_sram_256x32 u_task_store_4 (
    .clk        (clk),
    .select     (bus_select[T4]),
    .write      (bus_write),
    .byte_mask  (bus_mask),
    .address    (bus_address),
    .write_data (bus_data),
    .read_data  (store_data[T4])
  );

  wde_sram_256x32 u_conn_store_0 (
    .clk        (clk),
    .select     (bus_select[C0]),
    .write      (bus_write),
    .byte_mask  (bus_mask),
    .address    (bus_address),
    .write_data (bus_data),
    .read_data  (store_data[C0])
  );

  wde_sram_256x32 u_conn_store_1 (
    .clk        (clk),
    .select     (bus_select[C1]),
    .write      (bus_write),
    .byte_mask  (bus_mask),
    .address    (bus_address),
    .write_data (bus_data),
    .read_data  (store_data[C1])
  );

  // Read data is captured on the rising edge after the falling-edge output,
  // into the hold word of the macro that was read.
  wde_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (|bus_read_1),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int i = 0; i < 7; i++) begin
      if (bus_read_1[i]) begin
        hold[i] <= store_data[i];
      end
    end
  end

  // ------------------------------------------------------------------
  // task valid and connection configured bits

  logic [255:0] task_valid;
  logic [255:0] conn_configured;
  logic         task_set;
  logic         task_clear;
  logic [7:0]   task_index;
  logic         conn_set;
  logic [7:0]   conn_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task_valid      <= '0;
      conn_configured <= '0;
    end else begin
      if (task_set) begin
        task_valid[task_index] <= 1'b1;
      end else if (task_clear) begin
        task_valid[task_index] <= 1'b0;
      end
      if (conn_set) begin
        conn_configured[conn_index] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // unsolicited burst queue

  logic [3:0]       unsol_valid;
  logic [3:0][7:0]  unsol_task;
  logic [3:0][23:0] unsol_offset;
  logic [3:0][23:0] unsol_length;
  logic [1:0]       unsol_read;
  logic [1:0]       unsol_write;
  logic             unsol_push;
  logic             unsol_pop;
  logic             unsol_room;
  logic             unsol_any;
  logic [7:0]       unsol_push_task;
  logic [23:0]      unsol_push_offset;
  logic [23:0]      unsol_push_length;

  assign unsol_room = ~unsol_valid[unsol_write];
  assign unsol_any  = unsol_valid[unsol_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unsol_valid <= '0;
      unsol_read  <= '0;
      unsol_write <= '0;
    end else begin
      if (unsol_push) begin
        unsol_valid[unsol_write] <= 1'b1;
        unsol_write              <= unsol_write + 2'd1;
      end
      if (unsol_pop) begin
        unsol_valid[unsol_read] <= 1'b0;
        unsol_read              <= unsol_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unsol_push) begin
      unsol_task[unsol_write]   <= unsol_push_task;
      unsol_offset[unsol_write] <= unsol_push_offset;
      unsol_length[unsol_write] <= unsol_push_length;
    end
  end

  // ------------------------------------------------------------------
  // sequencer

  job_t        job;
  logic [3:0]  step;
  logic        job_end;
  logic        job_from_desc;
  logic        open_unsol;
  logic [7:0]  job_conn;
  logic [7:0]  job_task;
  logic [31:0] job_itt;
  logic [31:0] job_value;
  logic [31:0] job_expstatsn;
  logic [31:0] job_ttt;
  logic [32:0] job_sum;
  logic [4:0]  job_slot;
  logic [3:0]  job_code;
  logic [19:0] job_field;
  logic        job_flag;
  logic        job_last;
  logic [23:0] new_window;

  // descriptor fields
  logic [3:0]  desc_opcode;
  logic [7:0]  desc_conn;
  logic [14:0] task_count;
  logic [7:0]  task_lun;
  logic [7:0]  task_conn;
  logic [23:0] task_unsol_offset;
  logic [23:0] task_unsol_length;
  logic        task_unsol;

  assign desc_opcode = desc_word[3:0];
  assign desc_conn   = desc_word[11:4];

  // R2T fields
  logic [7:0]  r2t_conn;
  logic [31:0] r2t_itt;
  logic [31:0] r2t_ttt;
  logic [31:0] r2t_offset;
  logic [31:0] r2t_length;

  assign r2t_conn   = r2t_data[7:0];
  assign r2t_itt    = r2t_data[39:8];
  assign r2t_ttt    = r2t_data[71:40];
  assign r2t_offset = r2t_data[103:72];
  assign r2t_length = r2t_data[135:104];

  logic task_refuse_busy;
  logic task_refuse_conn;
  logic task_refuse_full;

  // A TASK whose unsolicited burst finds the queue full is refused rather than held, because the packets
  // behind it (a WINDOW_ADD above all) may be what frees a slot.
  assign task_refuse_busy = task_valid[desc_word[103:96]];
  assign task_refuse_conn = ~conn_configured[task_conn];
  assign task_refuse_full = task_unsol & ~unsol_room;

  // job choice
  logic pick_update_fifo;
  logic pick_close;
  logic pick_unsol;
  logic pick_r2t;
  logic pick_desc;
  logic can_start;
  logic other_waiting;
  logic update_first;
  logic update_last;

  // After an update, a waiting user goes first, so a stream of updates cannot starve the others.
  assign other_waiting    = close_req | (unsol_any & free_avail) | (r2t_valid & free_avail) | desc_full;
  assign update_first     = win_valid & ~(update_last & other_waiting);
  assign can_start        = (job == JOB_IDLE) & ~update_busy & sts_room;
  assign pick_update_fifo = can_start & update_first;
  assign pick_close       = can_start & ~update_first & close_req;
  assign pick_unsol       = can_start & ~update_first & ~close_req & unsol_any & free_avail;
  assign pick_r2t         = can_start & ~update_first & ~close_req & ~(unsol_any & free_avail) & r2t_valid & free_avail;
  assign pick_desc        = can_start & ~update_first & ~close_req & ~(unsol_any & free_avail)
                          & ~(r2t_valid & free_avail) & desc_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_last <= 1'b0;
    end else if (can_start && (win_valid || other_waiting)) begin
      update_last <= pick_update_fifo;
    end
  end

  assign close_ack = pick_close;

  // task context fields from the hold words
  logic [31:0] ctx_itt;
  logic [31:0] ctx_edtl;
  logic [63:0] ctx_list;
  logic [14:0] ctx_count;
  logic [7:0]  ctx_lun;
  logic [7:0]  ctx_conn;
  logic        ctx_failed;

  assign ctx_itt    = hold[T0];
  assign ctx_edtl   = hold[T1];
  assign ctx_list   = {hold[T3], hold[T2]};
  assign ctx_count  = hold[T4][14:0];
  assign ctx_lun    = hold[T4][22:15];
  assign ctx_conn   = hold[T4][30:23];
  assign ctx_failed = hold[T4][31];

  // actions of the current step
  always_comb begin
    next_select       = '0;
    next_write        = 1'b0;
    next_mask         = 4'hf;
    next_address      = job_task;
    next_data         = '0;
    job_end           = 1'b0;
    sts_push          = 1'b0;
    sts_word          = status(job_code, job_conn, job_itt, job_field);
    desc_consume      = 1'b0;
    r2t_pop           = 1'b0;
    win_pop           = 1'b0;
    unsol_pop         = 1'b0;
    unsol_push        = 1'b0;
    load_valid        = 1'b0;
    update_valid      = 1'b0;
    free_valid        = 1'b0;
    task_set          = 1'b0;
    task_clear        = 1'b0;
    conn_set          = 1'b0;
    unsol_push_task   = job_task;
    unsol_push_offset = task_unsol_offset;
    unsol_push_length = task_unsol_length;

    case (job)
      JOB_UPDATE: begin
        next_address = job_conn;
        // The window table takes every update and applies it only where the connection has slots.
        if (step == 4'd0) begin
          update_valid = conn_configured[job_conn];
        end
        if (step == 4'd1) begin
          if (!conn_configured[job_conn]) begin
            sts_word = status(CONN_UNKNOWN, job_conn, 32'd0, 20'd0);
            job_end  = 1'b1;
          end else if (conn_open) begin
            job_end = 1'b1;
          end else begin
            next_select[C1] = 1'b1;
          end
        end
        if (step == 4'd5) begin
          next_select[C1] = 1'b1;
          next_write      = 1'b1;
          next_mask       = 4'b0111;
          next_data       = {8'd0, new_window};
        end
        if (step == 4'd6) begin
          next_select[C0] = ~job_flag;
          next_write      = 1'b1;
          next_data       = job_expstatsn;
          job_end         = 1'b1;
        end
        if (job_end) begin
          win_pop      = ~job_from_desc;
          desc_consume = job_from_desc;
          sts_push     = job_from_desc;
        end
      end

      JOB_CLOSE: begin
        next_address = job_conn;
        if (step == 4'd1) begin
          next_select[C1] = ~conn_open;
          next_write      = 1'b1;
          next_mask       = 4'b0111;
          next_data       = {8'd0, window_value};
        end
        if (step == 4'd2) begin
          next_select[C0] = job_last;
          next_write      = 1'b1;
          next_data       = job_expstatsn;
        end
        if (step == 4'd3) begin
          next_select[T4] = job_flag;
          next_write      = 1'b1;
          next_address    = job_itt[7:0];
          next_mask       = 4'b1000;
          next_data       = {1'b1, job_conn[7:1], 24'd0};
        end
        if (step == 4'd4) begin
          sts_push   = 1'b1;
          free_valid = 1'b1;
          job_end    = 1'b1;
        end
      end

      JOB_OPEN: begin
        case (step)
          4'd0:    next_select[T4] = 1'b1;
          4'd1:    next_select[T0] = 1'b1;
          4'd2:    next_select[T1] = 1'b1;
          4'd3:    next_select[T2] = 1'b1;
          4'd4:    next_select[T3] = 1'b1;
          4'd5:    next_select[C0] = 1'b1;
          4'd6:    next_select[C1] = 1'b1;
          default: next_select     = '0;
        endcase
        if (step == 4'd5 || step == 4'd6) begin
          next_address = ctx_conn;
        end
        // The load waits while a returned charge waits for or passes the update stage, because
        // that charge would not reach the new slot.
        if (step == 4'd11 && !update_busy) begin
          job_end = 1'b1;
          if (job_flag) begin
            sts_push  = 1'b1;
            r2t_pop   = ~open_unsol;
            unsol_pop = open_unsol;
          end else if (free_avail) begin
            load_valid = 1'b1;
            r2t_pop    = ~open_unsol;
            unsol_pop  = open_unsol;
          end
        end
      end

      JOB_TASK: begin
        if (step == 4'd1) begin
          if (job_flag) begin
            sts_push     = 1'b1;
            desc_consume = 1'b1;
            job_end      = 1'b1;
          end else begin
            next_select[T0] = 1'b1;
            next_write      = 1'b1;
            next_data       = desc_word[127:96];
          end
        end
        if (step == 4'd2) begin
          next_select[T1] = 1'b1;
          next_write      = 1'b1;
          next_data       = desc_word[95:64];
        end
        if (step == 4'd3) begin
          next_select[T2] = 1'b1;
          next_write      = 1'b1;
          next_data       = desc_word[31:0];
        end
        if (step == 4'd4) begin
          next_select[T3] = 1'b1;
          next_write      = 1'b1;
          next_data       = desc_word[63:32];
        end
        if (step == 4'd5) begin
          next_select[T4] = 1'b1;
          next_write      = 1'b1;
          next_data       = {1'b0, task_conn, task_lun, task_count};
          sts_push        = 1'b1;
          desc_consume    = 1'b1;
          task_set        = 1'b1;
          unsol_push      = task_unsol;
          job_end         = 1'b1;
        end
      end

      JOB_CONN_WRITE: begin
        next_address = job_conn;
        if (step == 4'd1) begin
          if (job_flag || conn_open) begin
            sts_push     = 1'b1;
            sts_word     = status(CONFIG_REFUSED, job_conn, 32'd0, 20'd0);
            desc_consume = 1'b1;
            job_end      = 1'b1;
          end else begin
            next_select[C0] = 1'b1;
            next_write      = 1'b1;
            next_data       = desc_word[43:12];
          end
        end
        if (step == 4'd2) begin
          next_select[C1] = 1'b1;
          next_write      = 1'b1;
          next_data       = {desc_word[75:68], desc_word[67:44]};
          sts_push        = 1'b1;
          desc_consume    = 1'b1;
          conn_set        = 1'b1;
          job_end         = 1'b1;
        end
      end

      JOB_CONN_READ: begin
        next_address = job_conn;
        if (step == 4'd0) begin
          next_select[C0] = 1'b1;
        end
        if (step == 4'd1) begin
          next_select[C1] = 1'b1;
        end
        if (step == 4'd5) begin
          sts_push     = 1'b1;
          desc_consume = 1'b1;
          job_end      = 1'b1;
          if (!job_flag) begin
            sts_word = status(CONN_UNKNOWN, job_conn, 32'd0, 20'd0);
          end else if (job_last) begin
            sts_word = {job_expstatsn[19:0], hold[C1][31:24], new_window, job_conn, CONN_INFO};
          end else begin
            sts_word = {hold[C0][19:0], hold[C1][31:0], job_conn, CONN_INFO};
          end
        end
      end

      JOB_TASK_CLOSE: begin
        if (step == 4'd0) begin
          next_select[T0] = 1'b1;
        end
        if (step == 4'd1) begin
          next_select[T4] = 1'b1;
        end
        if (step == 4'd5) begin
          sts_push     = 1'b1;
          desc_consume = 1'b1;
          job_end      = 1'b1;
          if (!task_valid[job_task] || (hold[T0] != job_itt)) begin
            sts_word = status(TASK_UNKNOWN, 8'd0, job_itt, 20'd0);
          end else if (task_open || job_flag) begin
            sts_word = status(TASK_BUSY, ctx_conn, job_itt, 20'd0);
          end else begin
            sts_word   = status(TASK_CLOSED, ctx_conn, job_itt, 20'd0);
            task_clear = 1'b1;
          end
        end
      end

      default: begin
        if (pick_desc && (desc_opcode > OP_TASK_CLOSE || desc_opcode == 4'd0)) begin
          sts_push     = 1'b1;
          sts_word     = status(BAD_OPCODE, 8'd0, 32'd0, 20'd0);
          desc_consume = 1'b1;
        end
        if (pick_desc && desc_opcode == OP_TASK) begin
          desc_consume = 1'b1;
        end
      end
    endcase
  end

  assign task_index = job_task;
  assign conn_index = job_conn;

  // unsolicited queue head
  logic [7:0]  unsol_head_task;
  logic [23:0] unsol_head_offset;
  logic [23:0] unsol_head_length;
  logic        unsol_queued;

  assign unsol_head_task   = unsol_task[unsol_read];
  assign unsol_head_offset = unsol_offset[unsol_read];
  assign unsol_head_length = unsol_length[unsol_read];

  always_comb begin
    unsol_queued = 1'b0;
    for (int i = 0; i < 4; i++) begin
      unsol_queued = unsol_queued | (unsol_valid[i] & (unsol_task[i] == desc_word[11:4]));
    end
  end

  // job state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job  <= JOB_IDLE;
      step <= '0;
    end else if (job == JOB_IDLE) begin
      step <= '0;
      if (pick_update_fifo) begin
        job <= JOB_UPDATE;
      end else if (pick_close) begin
        job <= JOB_CLOSE;
      end else if (pick_unsol || pick_r2t) begin
        job <= JOB_OPEN;
      end else if (pick_desc) begin
        case (desc_opcode)
          OP_TASK:       job <= JOB_TASK;
          OP_CONN_WRITE: job <= JOB_CONN_WRITE;
          OP_CONN_READ:  job <= JOB_CONN_READ;
          OP_WINDOW_ADD: job <= JOB_UPDATE;
          OP_TASK_CLOSE: job <= JOB_TASK_CLOSE;
          default:       job <= JOB_IDLE;
        endcase
      end
    end else if (job_end) begin
      job  <= JOB_IDLE;
      step <= '0;
    end else if (!(job == JOB_TASK && step == 4'd0 && !desc_full) && !(job == JOB_OPEN && step == 4'd11 && update_busy)) begin
      step <= step + 4'd1;
    end
  end

  // job operands
  always_ff @(posedge clk) begin
    if (pick_update_fifo) begin
      job_from_desc <= 1'b0;
      job_conn      <= win_data[7:0];
      job_value     <= win_data[39:8];
      job_expstatsn <= win_data[71:40];
      job_flag      <= 1'b0;
      job_code      <= CONFIG_DONE;
      job_itt       <= '0;
      job_field     <= '0;
    end
    if (pick_close) begin
      job_slot  <= close_slot;
      job_conn  <= close_conn;
      job_itt   <= close_itt;
      job_code  <= close_code;
      job_field <= close_field;
      job_flag  <= close_failed;
      job_task  <= close_itt[7:0];
    end
    if (pick_unsol) begin
      open_unsol <= 1'b1;
      job_task   <= unsol_head_task;
      job_ttt    <= 32'hffffffff;
      job_value  <= {8'd0, unsol_head_offset};
      job_sum    <= {9'd0, unsol_head_offset} + {9'd0, unsol_head_length};
      job_field  <= 20'hfffff;
      job_code   <= R2T_REFUSED;
      job_flag   <= 1'b0;
    end
    if (pick_r2t) begin
      open_unsol <= 1'b0;
      job_task   <= r2t_itt[7:0];
      job_conn   <= r2t_conn;
      job_itt    <= r2t_itt;
      job_ttt    <= r2t_ttt;
      job_value  <= r2t_offset;
      job_sum    <= {1'b0, r2t_offset} + {1'b0, r2t_length};
      job_field  <= r2t_ttt[19:0];
      job_code   <= R2T_REFUSED;
      job_flag   <= 1'b0;
    end
    if (pick_desc) begin
      job_from_desc <= 1'b1;
      job_conn      <= desc_conn;
      job_itt       <= '0;
      job_field     <= '0;
      job_code      <= CONFIG_DONE;
      job_value     <= desc_word[43:12];
      job_flag      <= 1'b1;
      if (desc_opcode == OP_TASK) begin
        task_count        <= desc_word[18:4];
        task_lun          <= desc_word[26:19];
        task_conn         <= desc_word[34:27];
        task_unsol_offset <= desc_word[58:35];
        task_unsol_length <= desc_word[82:59];
        task_unsol        <= |desc_word[82:59];
        job_code          <= TASK_OPENED;
      end
      if (desc_opcode == OP_CONN_WRITE) begin
        job_flag <= (desc_word[71:68] > 4'd9);
      end
      if (desc_opcode == OP_TASK_CLOSE) begin
        job_itt  <= desc_word[35:4];
        job_task <= desc_word[11:4];
        job_flag <= unsol_queued;
      end
      if (desc_opcode == OP_CONN_READ) begin
        job_flag <= conn_configured[desc_conn];
      end
    end

    // TASK beat 1: refuse when the index is taken, the connection is unknown or the unsolicited queue is full
    if (job == JOB_TASK && step == 4'd0) begin
      job_itt  <= desc_word[127:96];
      job_task <= desc_word[103:96];
      job_conn <= task_conn;
      job_flag <= task_refuse_busy | task_refuse_conn | task_refuse_full;
      if (task_refuse_conn && !task_refuse_busy) begin
        job_code <= CONN_UNKNOWN;
      end else if (task_refuse_busy || task_refuse_full) begin
        job_code <= TASK_BUSY;
      end else begin
        job_code <= TASK_OPENED;
      end
    end

    // update: window read, add and write
    if (job == JOB_UPDATE && step == 4'd4) begin
      new_window <= saturate(hold[C1][23:0], job_value);
    end

    // close: last slot of the connection
    if (job == JOB_CLOSE && step == 4'd0) begin
      job_last      <= 1'b0;
      job_expstatsn <= window_expstatsn;
    end
    if (job == JOB_CLOSE && step == 4'd1) begin
      job_last <= ~conn_open;
    end

    // connection read of an open connection takes the table entry
    if (job == JOB_CONN_READ && step == 4'd2) begin
      job_last      <= conn_open;
      new_window    <= window_value;
      job_expstatsn <= window_expstatsn;
    end

    // open: checks once the contexts are in
    if (job == JOB_OPEN && step == 4'd10) begin
      if (open_unsol) begin
        job_conn <= ctx_conn;
        job_itt  <= ctx_itt;
        job_flag <= (job_sum > {1'b0, ctx_edtl});
      end else begin
        job_flag <= !task_valid[job_task] || (ctx_itt != job_itt) || (ctx_conn != job_conn) || ctx_failed
                 || (job_sum == {1'b0, job_value}) || (job_sum > {1'b0, ctx_edtl});
      end
    end
  end


  function automatic logic [23:0] saturate(input logic [23:0] base, input logic [31:0] increment);
    logic [32:0] sum;
    sum = {9'd0, base} + {1'b0, increment};
    return (|sum[32:24]) ? 24'hffffff : sum[23:0];
  endfunction

  // lookup and read-back registers
  always_ff @(posedge clk) begin
    if (pick_update_fifo) begin
      lookup_conn <= win_data[7:0];
    end else if (pick_close) begin
      lookup_conn <= close_conn;
    end else if (pick_desc) begin
      lookup_conn <= desc_conn;
    end
    if (pick_desc) begin
      lookup_task <= desc_word[11:4];
    end
    lookup_exclude_valid <= pick_close | ((job == JOB_CLOSE) & ~job_end);
    if (pick_close) begin
      lookup_exclude <= close_slot;
      window_slot    <= close_slot;
    end else if (job == JOB_CONN_READ && step == 4'd1) begin
      window_slot <= conn_slot;
    end
  end

  // slot load
  assign load_slot         = free_index;
  assign load_unsol        = open_unsol;
  assign load_conn         = ctx_conn;
  assign load_itt          = ctx_itt;
  assign load_ttt          = job_ttt;
  assign load_lun          = ctx_lun;
  assign load_offset       = job_value;
  assign load_length       = 32'(job_sum - {1'b0, job_value});
  assign load_hd           = hold[C1][28];
  assign load_dd           = hold[C1][29];
  assign load_mrdsl        = hold[C1][27:24];
  assign load_port         = hold[C1][31:30];
  assign load_window       = hold[C1][23:0];
  assign load_expstatsn    = hold[C0];
  assign load_list_address = ctx_list;
  assign load_list_count   = ctx_count;
  assign free_slot         = job_slot;

  // update towards the window table
  assign update_conn           = job_conn;
  assign update_increment      = job_value;
  assign update_expstatsn      = job_expstatsn;
  assign update_keep_expstatsn = job_from_desc;

endmodule
