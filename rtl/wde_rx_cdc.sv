// Crossing FIFO from clk_rx to clk_core
//
// Eight entries with Gray-coded pointers, each synchronized over three flops so that the peer-reset
// flag, which takes two, always arrives first. A side that sees its peer in reset stops transfers
// and clears its own pointer on its own clock; the entries themselves are never reset.
module wde_rx_cdc #(
  parameter int WIDTH = 136
) (
  input  logic             clk_rx,
  input  logic             rst_rx_n,
  input  logic             rst_core_in_n,
  input  logic             core_up_rx,
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             rx_up_core,
  input  logic             test_mode,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    value[2] = gray[2] ^ value[3];
    value[1] = gray[1] ^ value[2];
    value[0] = gray[0] ^ value[1];
    return value;
  endfunction

  logic [7:0][WIDTH-1:0] entry;
  logic [3:0] read_gray_core;

  // ------------------------------------------------------------------
  // write side (clk_rx)

  logic             port_valid;
  logic [WIDTH-1:0] port_data;
  logic             port_clk;
  logic [3:0]       write_pointer;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray_rx;
  logic [3:0]       read_pointer_rx;
  logic [3:0]       used;
  logic             write;
  logic             port_next;
  logic [3:0]       used_next;

  wde_sync #(.WIDTH(4), .RESET_VALUE(4'd0), .STAGES(3)) u_read_pointer_sync (
    .clk   (clk_rx),
    .rst_n (rst_rx_n),
    .d     (read_gray_core),
    .q     (read_gray_rx)
  );

  assign read_pointer_rx = from_gray(read_gray_rx);
  assign used            = write_pointer - read_pointer_rx;
  assign write           = port_valid & (used != 4'd8) & core_up_rx;
  assign port_next       = (port_valid & ~write) | (in_valid & in_ready);
  assign used_next       = used + {3'd0, write} + {3'd0, port_next};

  // The core's reset pin clears the ready at once, so that nothing is taken while the core is in reset. The
  // release of that clear is asynchronous to clk_rx but cannot set the flop, since core_up_rx holds D low until then.
  logic ready_rst_n;

  assign ready_rst_n = rst_rx_n & rst_core_in_n;

  always_ff @(posedge clk_rx or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= core_up_rx & (used_next <= 4'd6);
    end
  end

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      port_valid    <= 1'b0;
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (!core_up_rx) begin
      port_valid    <= 1'b0;
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      port_valid <= port_next;
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
        write_gray    <= to_gray(write_pointer + 4'd1);
      end
    end
  end

  wde_clock_gate u_port_gate (
    .clk       (clk_rx),
    .enable    (in_ready),
    .test_mode (test_mode),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic entry_clk;

    wde_clock_gate u_gate (
      .clk       (clk_rx),
      .enable    (write && (write_pointer[2:0] == 3'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= port_data;
    end

    assign entry[i] = stored;
  end

  // ------------------------------------------------------------------
  // read side (clk_core)

  logic [3:0] read_pointer;
  logic [3:0] write_gray_core;
  logic [3:0] write_pointer_core;
  logic       load;
  logic       out_clk;

  wde_sync #(.WIDTH(4), .RESET_VALUE(4'd0), .STAGES(3)) u_write_pointer_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign write_pointer_core = from_gray(write_gray_core);
  assign load               = rx_up_core & (write_pointer_core != read_pointer) & (~out_valid | out_pop);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid      <= 1'b0;
      read_pointer   <= '0;
      read_gray_core <= '0;
    end else if (!rx_up_core) begin
      out_valid      <= 1'b0;
      read_pointer   <= '0;
      read_gray_core <= '0;
    end else begin
      if (load) begin
        out_valid      <= 1'b1;
        read_pointer   <= read_pointer + 4'd1;
        read_gray_core <= to_gray(read_pointer + 4'd1);
      end else if (out_pop) begin
        out_valid <= 1'b0;
      end
    end
  end

  wde_clock_gate u_out_gate (
    .clk       (clk_core),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entry[read_pointer[2:0]];
  end

endmodule
