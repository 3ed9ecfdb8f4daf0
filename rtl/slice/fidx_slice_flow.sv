module fidx_slice_flow #(
  parameter int DEPTH = 11,
  parameter int ROUND_TRIP = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        request_valid,
  input  logic        request_marker,
  input  logic [7:0]  request_index,
  input  logic [19:0] request_tag,
  input  logic [31:0] request_offset,
  input  logic        swap,
  output logic        marker_ready,
  output logic        idle,
  output logic        busy,
  output logic        room,
  output logic        table_enable,
  output logic        table_write,
  output logic [7:0]  table_addr,
  output logic [63:0] table_write_data,
  input  logic [63:0] table_read_data,
  output logic [31:0] collisions
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                   head_valid;
  logic [60:0]            head_data;
  logic [COUNT_WIDTH-1:0] fifo_count;
  logic [COUNT_WIDTH-1:0] fifo_count_next;
  logic                   fifo_push;
  logic                   fifo_pop;

  logic        candidate_valid;
  logic [7:0]  candidate_index;
  logic [19:0] candidate_tag;
  logic [31:0] candidate_offset;
  logic        dispatch;
  logic        bypass;

  logic        read_valid;
  logic        forward;
  logic [7:0]  read_index;
  logic [19:0] read_tag;
  logic [31:0] read_offset;
  logic        read_clk;

  logic [63:0] stored;
  logic        stored_valid;
  logic [19:0] stored_tag;
  logic [10:0] stored_count;
  logic [31:0] stored_first;
  logic        match;
  logic [10:0] count_plus;
  logic [63:0] updated;

  logic        update_valid;
  logic        collision;
  logic [7:0]  update_index;
  logic [63:0] update_entry;
  logic        update_clk;

  // request fifo
  fidx_slice_fifo #(
    .WIDTH (61),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (fifo_push),
    .push_data   ({request_marker, request_index, request_tag, request_offset}),
    .pop         (fifo_pop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .count       (fifo_count),
    .count_next  (fifo_count_next)
  );

  assign marker_ready = head_valid && head_data[60];
  assign room = (fifo_count_next <= COUNT_WIDTH'(DEPTH - ROUND_TRIP));

  // read issue
  // a read takes the port unless an update is being written back, so two
  // reads can follow each other and the pair of writes comes after them.
  assign candidate_valid = head_valid ? !head_data[60] : (request_valid && !request_marker);
  assign candidate_index = head_valid ? head_data[59:52] : request_index;
  assign candidate_tag = head_valid ? head_data[51:32] : request_tag;
  assign candidate_offset = head_valid ? head_data[31:0] : request_offset;

  assign dispatch = candidate_valid && !update_valid;
  assign bypass = dispatch && !head_valid;
  assign fifo_push = request_valid && !bypass;
  assign fifo_pop = (dispatch && head_valid) || swap;

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      forward <= 1'b0;
    end else begin
      read_valid <= dispatch;
      forward <= dispatch && read_valid && (candidate_index == read_index);
    end
  end

  fidx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (dispatch),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_index <= candidate_index;
    read_tag <= candidate_tag;
    read_offset <= candidate_offset;
  end

  // compare and select
  // the entry read in this cycle is stale when the previous request had the
  // same index, because its update is written only at the coming edge.
  assign stored = forward ? update_entry : table_read_data;
  assign stored_valid = stored[63];
  assign stored_tag = stored[62:43];
  assign stored_count = stored[42:32];
  assign stored_first = stored[31:0];
  assign match = (stored_tag == read_tag);
  assign count_plus = (stored_count == 11'h7ff) ? stored_count : stored_count + 11'd1;

  always_comb begin
    if (!stored_valid) begin
      updated = {1'b1, read_tag, 11'd1, read_offset};
    end else if (match) begin
      updated = {1'b1, stored_tag, count_plus, stored_first};
    end else begin
      updated = stored;
    end
  end

  // update stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      collision <= 1'b0;
    end else begin
      update_valid <= read_valid;
      collision <= read_valid && stored_valid && !match;
    end
  end

  fidx_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_index <= read_index;
    update_entry <= updated;
  end

  // table port
  assign table_enable = update_valid || dispatch;
  assign table_write = update_valid;
  assign table_addr = update_valid ? update_index : candidate_index;
  assign table_write_data = update_entry;

  // collisions of the open block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collisions <= '0;
    end else if (swap) begin
      collisions <= '0;
    end else if (collision && (collisions != '1)) begin
      collisions <= collisions + 32'd1;
    end
  end

  assign idle = !read_valid && !update_valid && !collision;
  assign busy = request_valid || (fifo_count != '0) || read_valid || update_valid;

  // assertions wait for a reset seen at a clock edge, since rst_n comes
  // from registers that start at any value. an assertion's pass action
  // sets the flag, so synthesis, which drops assertions, keeps no logic.
  logic reset_seen = 1'b0;

  reset_at_edge: assert property (@(posedge clk) disable iff (rst_n) 1'b1) reset_seen <= 1'b1;

  swap_at_head: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !swap || (marker_ready && idle));

endmodule
