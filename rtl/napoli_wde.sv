// Napoli-WDE top level
module napoli_wde #(
  parameter int BURST_SLOTS = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_rx,
  input  logic         rst_rx_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [63:0]  sts_data,

  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [95:0]  rdreq_data,

  input  logic         rdat_valid,
  input  logic [63:0]  rdat_data,
  input  logic [7:0]   rdat_be,
  input  logic         rdat_error,
  output logic         rdat_credit,

  input  logic         rx_r2t_valid,
  output logic         rx_r2t_ready,
  input  logic [135:0] rx_r2t_data,

  input  logic         rx_win_valid,
  output logic         rx_win_ready,
  input  logic [71:0]  rx_win_data,

  output logic         pdu_valid,
  input  logic         pdu_ready,
  output logic [63:0]  pdu_data,
  output logic [7:0]   pdu_keep,
  output logic         pdu_last,
  output logic [7:0]   pdu_conn,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int N = BURST_SLOTS;

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // resets
  logic core_rst_n;
  logic rx_rst_n;
  logic core_up_rx;
  logic rx_up_core;

  wde_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  wde_reset_sync u_rx_reset (
    .clk       (clk_rx),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_n)
  );

  wde_sync #(.WIDTH(1), .RESET_VALUE(1'b0), .STAGES(2)) u_core_up_sync (
    .clk   (clk_rx),
    .rst_n (rx_rst_n),
    .d     (core_rst_n),
    .q     (core_up_rx)
  );

  wde_sync #(.WIDTH(1), .RESET_VALUE(1'b0), .STAGES(2)) u_rx_up_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rx_rst_n),
    .q     (rx_up_core)
  );

  // north crossings
  logic         r2t_valid;
  logic [135:0] r2t_data;
  logic         r2t_pop;
  logic         win_valid;
  logic [71:0]  win_data;
  logic         win_pop;

  wde_rx_cdc #(.WIDTH(136)) u_r2t_cdc (
    .clk_rx        (clk_rx),
    .rst_rx_n      (rx_rst_n),
    .rst_core_in_n (rst_core_n),
    .core_up_rx    (core_up_rx),
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .rx_up_core    (rx_up_core),
    .test_mode     (test_mode),
    .in_valid      (rx_r2t_valid),
    .in_ready      (rx_r2t_ready),
    .in_data       (rx_r2t_data),
    .out_valid     (r2t_valid),
    .out_data      (r2t_data),
    .out_pop       (r2t_pop)
  );

  wde_rx_cdc #(.WIDTH(72)) u_win_cdc (
    .clk_rx        (clk_rx),
    .rst_rx_n      (rx_rst_n),
    .rst_core_in_n (rst_core_n),
    .core_up_rx    (core_up_rx),
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .rx_up_core    (rx_up_core),
    .test_mode     (test_mode),
    .in_valid      (rx_win_valid),
    .in_ready      (rx_win_ready),
    .in_data       (rx_win_data),
    .out_valid     (win_valid),
    .out_data      (win_data),
    .out_pop       (win_pop)
  );

  // intake to slots, arbiter and walker
  logic         free_avail;
  logic [4:0]   free_index;
  logic [7:0]   lookup_conn;
  logic [7:0]   lookup_task;
  logic         lookup_exclude_valid;
  logic [4:0]   lookup_exclude;
  logic         conn_open;
  logic [4:0]   conn_slot;
  logic         task_open;
  logic         close_req;
  logic [4:0]   close_slot;
  logic [7:0]   close_conn;
  logic [31:0]  close_itt;
  logic [3:0]   close_code;
  logic [19:0]  close_field;
  logic         close_failed;
  logic         close_ack;
  logic         free_valid;
  logic [4:0]   free_slot;
  logic         load_valid;
  logic [4:0]   load_slot;
  logic         load_unsol;
  logic [7:0]   load_conn;
  logic [31:0]  load_itt;
  logic [31:0]  load_ttt;
  logic [7:0]   load_lun;
  logic [31:0]  load_offset;
  logic [31:0]  load_length;
  logic         load_hd;
  logic         load_dd;
  logic [3:0]   load_mrdsl;
  logic [1:0]   load_port;
  logic [23:0]  load_window;
  logic [31:0]  load_expstatsn;
  logic [63:0]  load_list_address;
  logic [14:0]  load_list_count;
  logic         update_valid;
  logic [7:0]   update_conn;
  logic [31:0]  update_increment;
  logic [31:0]  update_expstatsn;
  logic         update_keep_expstatsn;
  logic         update_busy;
  logic [4:0]   window_slot;
  logic [23:0]  window_value;
  logic [31:0]  window_expstatsn;

  wde_intake u_intake (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .desc_valid            (desc_valid),
    .desc_ready            (desc_ready),
    .desc_data             (desc_data),
    .sts_valid             (sts_valid),
    .sts_ready             (sts_ready),
    .sts_data              (sts_data),
    .r2t_valid             (r2t_valid),
    .r2t_data              (r2t_data),
    .r2t_pop               (r2t_pop),
    .win_valid             (win_valid),
    .win_data              (win_data),
    .win_pop               (win_pop),
    .free_avail            (free_avail),
    .free_index            (free_index),
    .lookup_conn           (lookup_conn),
    .lookup_task           (lookup_task),
    .lookup_exclude_valid  (lookup_exclude_valid),
    .lookup_exclude        (lookup_exclude),
    .conn_open             (conn_open),
    .conn_slot             (conn_slot),
    .task_open             (task_open),
    .close_req             (close_req),
    .close_slot            (close_slot),
    .close_conn            (close_conn),
    .close_itt             (close_itt),
    .close_code            (close_code),
    .close_field           (close_field),
    .close_failed          (close_failed),
    .close_ack             (close_ack),
    .free_valid            (free_valid),
    .free_slot             (free_slot),
    .load_valid            (load_valid),
    .load_slot             (load_slot),
    .load_unsol            (load_unsol),
    .load_conn             (load_conn),
    .load_itt              (load_itt),
    .load_ttt              (load_ttt),
    .load_lun              (load_lun),
    .load_offset           (load_offset),
    .load_length           (load_length),
    .load_hd               (load_hd),
    .load_dd               (load_dd),
    .load_mrdsl            (load_mrdsl),
    .load_port             (load_port),
    .load_window           (load_window),
    .load_expstatsn        (load_expstatsn),
    .load_list_address     (load_list_address),
    .load_list_count       (load_list_count),
    .update_valid          (update_valid),
    .update_conn           (update_conn),
    .update_increment      (update_increment),
    .update_expstatsn      (update_expstatsn),
    .update_keep_expstatsn (update_keep_expstatsn),
    .update_busy           (update_busy),
    .window_slot           (window_slot),
    .window_value          (window_value),
    .window_expstatsn      (window_expstatsn)
  );

  // slot table and issue loop
  logic                pick_valid;
  logic [N-1:0]        pick_onehot;
  logic                start_valid;
  logic [4:0]          start_slot;
  logic [23:0]         start_length;
  logic [N-1:0]        elig_base;
  logic [N-1:0][23:0]  charge_full;
  logic [N-1:0][9:0]   charge_floor;
  logic [N-1:0]        result_change;
  logic [4:0]          rd_slot;
  logic [7:0]          rd_conn;
  logic [31:0]         rd_itt;
  logic [31:0]         rd_ttt;
  logic [7:0]          rd_lun;
  logic [31:0]         rd_offset;
  logic [31:0]         rd_remaining;
  logic [23:0]         rd_datasn;
  logic [18:0]         rd_length_full;
  logic                rd_hd;
  logic                rd_dd;
  logic [N-1:0]        slot_valid;
  logic [N-1:0][7:0]   slot_conn;
  logic [N-1:0][7:0]   slot_task;
  logic [N-1:0][1:0]   slot_port;
  logic [N-1:0][31:0]  slot_offset;
  logic [N-1:0][31:0]  slot_remaining;
  logic [N-1:0]        slot_stop;
  logic                pdu_end_valid;
  logic [4:0]          pdu_end_slot;
  logic [N-1:0][31:0]  list_covered;
  logic [N-1:0]        list_more;
  logic [N-1:0]        pos_valid;
  logic [N-1:0]        pos_change;
  logic [N-1:0]        list_error;
  logic [N-1:0]        list_quiet;
  logic                done_valid;
  logic [4:0]          done_slot;
  logic                done_error;
  logic                issue_ready;
  logic                length_valid;
  logic [23:0]         length_value;

  // PDU commands
  logic                cmd_valid;
  logic                cmd_ready;
  logic [4:0]          cmd_slot;
  logic [7:0]          cmd_conn;
  logic [31:0]         cmd_itt;
  logic [31:0]         cmd_ttt;
  logic [7:0]          cmd_lun;
  logic [31:0]         cmd_expstatsn;
  logic [31:0]         cmd_datasn;
  logic [31:0]         cmd_offset;
  logic [23:0]         cmd_length;
  logic                cmd_final;
  logic                cmd_hd;
  logic                cmd_dd;

  // PDU headers
  logic                hdr_valid;
  logic [63:0]         hdr_data;
  logic                hdr_end;
  logic [31:0]         hdr_digest;
  logic [23:0]         hdr_length;
  logic                hdr_hd;
  logic                hdr_dd;
  logic [7:0]          hdr_conn;
  logic [4:0]          hdr_slot;
  logic                hdr_first;
  logic                hdr_take;
  logic                hdr_drop;
  logic                refund_valid;

  wde_slots #(.BURST_SLOTS(N)) u_slots (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .load_valid           (load_valid),
    .load_slot            (load_slot),
    .load_unsol           (load_unsol),
    .load_conn            (load_conn),
    .load_itt             (load_itt),
    .load_ttt             (load_ttt),
    .load_lun             (load_lun),
    .load_offset          (load_offset),
    .load_length          (load_length),
    .load_hd              (load_hd),
    .load_dd              (load_dd),
    .load_mrdsl           (load_mrdsl),
    .load_port            (load_port),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .free_avail           (free_avail),
    .free_index           (free_index),
    .lookup_conn          (lookup_conn),
    .lookup_task          (lookup_task),
    .lookup_exclude_valid (lookup_exclude_valid),
    .lookup_exclude       (lookup_exclude),
    .conn_open            (conn_open),
    .conn_slot            (conn_slot),
    .task_open            (task_open),
    .close_req            (close_req),
    .close_slot           (close_slot),
    .close_conn           (close_conn),
    .close_itt            (close_itt),
    .close_code           (close_code),
    .close_field          (close_field),
    .close_failed         (close_failed),
    .close_ack            (close_ack),
    .pick_valid           (pick_valid),
    .pick_onehot          (pick_onehot),
    .start_valid          (start_valid),
    .start_slot           (start_slot),
    .start_length         (start_length),
    .elig_base            (elig_base),
    .charge_full          (charge_full),
    .charge_floor         (charge_floor),
    .result_change        (result_change),
    .rd_slot              (rd_slot),
    .rd_conn              (rd_conn),
    .rd_itt               (rd_itt),
    .rd_ttt               (rd_ttt),
    .rd_lun               (rd_lun),
    .rd_offset            (rd_offset),
    .rd_remaining         (rd_remaining),
    .rd_datasn            (rd_datasn),
    .rd_length_full       (rd_length_full),
    .rd_hd                (rd_hd),
    .rd_dd                (rd_dd),
    .slot_valid           (slot_valid),
    .slot_conn            (slot_conn),
    .slot_task            (slot_task),
    .slot_port            (slot_port),
    .slot_offset          (slot_offset),
    .slot_remaining       (slot_remaining),
    .slot_stop            (slot_stop),
    .pdu_end_valid        (pdu_end_valid),
    .pdu_end_slot         (pdu_end_slot),
    .list_covered         (list_covered),
    .list_more            (list_more),
    .pos_valid            (pos_valid),
    .pos_change           (pos_change),
    .list_error           (list_error),
    .list_quiet           (list_quiet),
    .done_valid           (done_valid),
    .done_slot            (done_slot),
    .done_error           (done_error)
  );

  wde_arbiter #(.BURST_SLOTS(N)) u_arbiter (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .elig_base             (elig_base),
    .charge_full           (charge_full),
    .charge_floor          (charge_floor),
    .result_change         (result_change),
    .slot_valid            (slot_valid),
    .slot_conn             (slot_conn),
    .rd_slot               (rd_slot),
    .rd_conn               (rd_conn),
    .rd_itt                (rd_itt),
    .rd_ttt                (rd_ttt),
    .rd_lun                (rd_lun),
    .rd_offset             (rd_offset),
    .rd_remaining          (rd_remaining),
    .rd_datasn             (rd_datasn),
    .rd_length_full        (rd_length_full),
    .rd_hd                 (rd_hd),
    .rd_dd                 (rd_dd),
    .load_valid            (load_valid),
    .load_slot             (load_slot),
    .load_conn             (load_conn),
    .load_window           (load_window),
    .load_expstatsn        (load_expstatsn),
    .update_valid          (update_valid),
    .update_conn           (update_conn),
    .update_increment      (update_increment),
    .update_expstatsn      (update_expstatsn),
    .update_keep_expstatsn (update_keep_expstatsn),
    .update_busy           (update_busy),
    .drop_valid            (hdr_drop),
    .drop_conn             (hdr_conn),
    .drop_length           (hdr_length),
    .drop_hd               (hdr_hd),
    .drop_dd               (hdr_dd),
    .refund_valid          (refund_valid),
    .window_slot           (window_slot),
    .window_value          (window_value),
    .window_expstatsn      (window_expstatsn),
    .issue_ready           (issue_ready),
    .cmd_ready             (cmd_ready),
    .pick_valid            (pick_valid),
    .pick_onehot           (pick_onehot),
    .length_valid          (length_valid),
    .length_value          (length_value),
    .start_valid           (start_valid),
    .start_slot            (start_slot),
    .start_length          (start_length),
    .cmd_valid             (cmd_valid),
    .cmd_slot              (cmd_slot),
    .cmd_conn              (cmd_conn),
    .cmd_itt               (cmd_itt),
    .cmd_ttt               (cmd_ttt),
    .cmd_lun               (cmd_lun),
    .cmd_expstatsn         (cmd_expstatsn),
    .cmd_datasn            (cmd_datasn),
    .cmd_offset            (cmd_offset),
    .cmd_length            (cmd_length),
    .cmd_final             (cmd_final),
    .cmd_hd                (cmd_hd),
    .cmd_dd                (cmd_dd)
  );

  // list walker and read requests
  logic        trk_push;
  logic        trk_kind;
  logic [9:0]  trk_beats;
  logic        trk_room;
  logic        list_pending;
  logic        lst_valid;
  logic        lst_ready;
  logic [63:0] lst_data;
  logic [7:0]  lst_be;
  logic        lst_error;

  wde_walker #(.BURST_SLOTS(N)) u_walker (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .load_valid        (load_valid),
    .load_slot         (load_slot),
    .load_list_address (load_list_address),
    .load_list_count   (load_list_count),
    .slot_valid        (slot_valid),
    .slot_conn         (slot_conn),
    .slot_task         (slot_task),
    .slot_port         (slot_port),
    .slot_offset       (slot_offset),
    .slot_remaining    (slot_remaining),
    .slot_stop         (slot_stop),
    .pick_valid        (pick_valid),
    .pick_onehot       (pick_onehot),
    .length_valid      (length_valid),
    .length_value      (length_value),
    .issue_ready       (issue_ready),
    .list_covered      (list_covered),
    .list_more         (list_more),
    .pos_valid         (pos_valid),
    .pos_change        (pos_change),
    .list_error        (list_error),
    .list_quiet        (list_quiet),
    .pdu_end_valid     (pdu_end_valid),
    .pdu_end_slot      (pdu_end_slot),
    .rdreq_valid       (rdreq_valid),
    .rdreq_ready       (rdreq_ready),
    .rdreq_data        (rdreq_data),
    .trk_push          (trk_push),
    .trk_kind          (trk_kind),
    .trk_beats         (trk_beats),
    .trk_room          (trk_room),
    .list_pending      (list_pending),
    .lst_valid         (lst_valid),
    .lst_ready         (lst_ready),
    .lst_data          (lst_data),
    .lst_be            (lst_be),
    .lst_error         (lst_error)
  );

  // data path
  logic        egress_valid;
  logic        egress_ready;
  logic [63:0] egress_data;
  logic [3:0]  egress_count;
  logic        egress_last;
  logic [7:0]  egress_conn;

  wde_header u_header (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .test_mode     (test_mode),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_slot      (cmd_slot),
    .cmd_conn      (cmd_conn),
    .cmd_itt       (cmd_itt),
    .cmd_ttt       (cmd_ttt),
    .cmd_lun       (cmd_lun),
    .cmd_expstatsn (cmd_expstatsn),
    .cmd_datasn    (cmd_datasn),
    .cmd_offset    (cmd_offset),
    .cmd_length    (cmd_length),
    .cmd_final     (cmd_final),
    .cmd_hd        (cmd_hd),
    .cmd_dd        (cmd_dd),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_end       (hdr_end),
    .hdr_digest    (hdr_digest),
    .hdr_length    (hdr_length),
    .hdr_hd        (hdr_hd),
    .hdr_dd        (hdr_dd),
    .hdr_conn      (hdr_conn),
    .hdr_slot      (hdr_slot),
    .hdr_first     (hdr_first),
    .hdr_take      (hdr_take),
    .hdr_drop      (hdr_drop),
    .refund_valid  (refund_valid)
  );

  wde_realign u_realign (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .test_mode    (test_mode),
    .rdat_valid   (rdat_valid),
    .rdat_data    (rdat_data),
    .rdat_be      (rdat_be),
    .rdat_error   (rdat_error),
    .rdat_credit  (rdat_credit),
    .trk_push     (trk_push),
    .trk_kind     (trk_kind),
    .trk_beats    (trk_beats),
    .trk_room     (trk_room),
    .list_pending (list_pending),
    .lst_valid    (lst_valid),
    .lst_ready    (lst_ready),
    .lst_data     (lst_data),
    .lst_be       (lst_be),
    .lst_error    (lst_error),
    .done_valid   (done_valid),
    .done_slot    (done_slot),
    .done_error   (done_error),
    .hdr_valid    (hdr_valid),
    .hdr_data     (hdr_data),
    .hdr_end      (hdr_end),
    .hdr_digest   (hdr_digest),
    .hdr_length   (hdr_length),
    .hdr_hd       (hdr_hd),
    .hdr_dd       (hdr_dd),
    .hdr_conn     (hdr_conn),
    .hdr_slot     (hdr_slot),
    .hdr_first    (hdr_first),
    .hdr_take     (hdr_take),
    .hdr_drop     (hdr_drop),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .egress_data  (egress_data),
    .egress_count (egress_count),
    .egress_last  (egress_last),
    .egress_conn  (egress_conn)
  );

  wde_egress u_egress (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .test_mode    (test_mode),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .egress_data  (egress_data),
    .egress_count (egress_count),
    .egress_last  (egress_last),
    .egress_conn  (egress_conn),
    .pdu_valid    (pdu_valid),
    .pdu_ready    (pdu_ready),
    .pdu_data     (pdu_data),
    .pdu_keep     (pdu_keep),
    .pdu_last     (pdu_last),
    .pdu_conn     (pdu_conn)
  );

endmodule
