module fidx_slice
  import fidx_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   slice_id,
  input  logic         bc_valid,
  output logic         bc_ready,
  input  logic         bc_kind,
  input  logic         bc_sel,
  input  logic [127:0] bc_src,
  input  logic [127:0] bc_dst,
  input  logic [39:0]  bc_pp,
  input  logic [7:0]   bc_index,
  input  logic [19:0]  bc_tag,
  input  logic [31:0]  bc_offset,
  output logic         dr_valid,
  input  logic         dr_ready,
  output logic [63:0]  dr_data,
  output logic [1:0]   dr_kind,
  output logic [1:0]   dr_bank,
  output logic [7:0]   dr_addr,
  output logic         st_init_done,
  output logic         st_swapped,
  output logic         st_bank_busy,
  output logic         st_flow_busy,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  localparam int ROUND_TRIP = 7;
  localparam int SKID_DEPTH = ROUND_TRIP + 4;
  localparam int FLOW_DEPTH = ROUND_TRIP + 4;
  localparam int SKID_COUNT_WIDTH = $clog2(SKID_DEPTH + 1);

  logic test_enable;

  logic         in_valid;
  logic         in_marker;
  logic         in_sel;
  logic [127:0] in_src;
  logic [127:0] in_dst;
  logic [39:0]  in_pp;
  logic [7:0]   in_index;
  logic [19:0]  in_tag;
  logic [31:0]  in_offset;
  logic         in_clk;

  logic [14:0] position_src;
  logic [14:0] position_dst;
  logic [14:0] position_pp;
  logic        hash_valid;
  logic        hash_marker;
  logic [44:0] hash_positions;
  logic        hash_clk;

  logic                        skid_head_valid;
  logic [45:0]                 skid_head;
  logic [SKID_COUNT_WIDTH-1:0] skid_count;
  logic [SKID_COUNT_WIDTH-1:0] skid_count_next;
  logic                        skid_pop;

  logic [3:0]  can_take;
  logic        dispatch;
  logic [3:0]  queue_write_valid;
  logic [6:0]  queue_write_row [4];
  logic [63:0] queue_write_mask [4];

  logic        flow_marker_ready;
  logic        flow_idle;
  logic        flow_busy;
  logic        flow_room;
  logic        flow_table_enable;
  logic        flow_table_write;
  logic [7:0]  flow_table_addr;
  logic [63:0] flow_table_write_data;
  logic [63:0] flow_table_read_data;
  logic [31:0] collisions;

  logic         drain_idle;
  logic         drain_filter_read;
  logic [1:0]   drain_filter_bank;
  logic [6:0]   drain_filter_row;
  logic [255:0] drain_filter_data;
  logic         drain_table_enable;
  logic         drain_table_write;
  logic [7:0]   drain_table_addr;
  logic [63:0]  drain_table_data;

  logic        swap;
  logic [7:0]  init_count;
  logic [63:0] filter_data [2][4];
  logic [63:0] table_data [2];

  assign test_enable = test_mode || scan_en;
  assign scan_out = '0;

  // input register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bc_valid;
    end
  end

  fidx_clock_gate u_in_gate (
    .clk         (core_clk),
    .enable      (bc_valid),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_marker <= bc_kind;
    in_sel <= bc_sel;
    in_src <= bc_src;
    in_dst <= bc_dst;
    in_pp <= bc_pp;
    in_index <= bc_index;
    in_tag <= bc_tag;
    in_offset <= bc_offset;
  end

  // field hashes
  fidx_slice_hash #(
    .KEY_WIDTH (128)
  ) u_hash_src (
    .key      (in_src),
    .slice_id (slice_id),
    .position (position_src)
  );

  fidx_slice_hash #(
    .KEY_WIDTH (128)
  ) u_hash_dst (
    .key      (in_dst),
    .slice_id (slice_id),
    .position (position_dst)
  );

  fidx_slice_hash #(
    .KEY_WIDTH (40)
  ) u_hash_pp (
    .key      (in_pp),
    .slice_id (slice_id),
    .position (position_pp)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= in_valid;
    end
  end

  fidx_clock_gate u_hash_gate (
    .clk         (core_clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_marker <= in_marker;
    hash_positions <= {position_pp, position_dst, position_src};
  end

  // skid fifo
  fidx_slice_fifo #(
    .WIDTH (46),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .push        (hash_valid),
    .push_data   ({hash_marker, hash_positions}),
    .pop         (skid_pop),
    .head_valid  (skid_head_valid),
    .head_data   (skid_head),
    .count       (skid_count),
    .count_next  (skid_count_next)
  );

  // dispatch to the bank queues
  assign dispatch = skid_head_valid && !skid_head[45] && (can_take == 4'hf);

  for (genvar b = 0; b < 4; b++) begin : g_queue
    fidx_slice_bank_queue #(
      .BANK  (2'(b)),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .test_enable (test_enable),
      .positions   (skid_head[44:0]),
      .can_take    (can_take[b]),
      .dispatch    (dispatch),
      .write_valid (queue_write_valid[b]),
      .write_row   (queue_write_row[b]),
      .write_mask  (queue_write_mask[b])
    );
  end

  // flow path
  fidx_slice_flow #(
    .DEPTH      (FLOW_DEPTH),
    .ROUND_TRIP (ROUND_TRIP)
  ) u_flow (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .request_valid    (in_valid && (in_sel || in_marker)),
    .request_marker   (in_marker),
    .request_index    (in_index),
    .request_tag      (in_tag),
    .request_offset   (in_offset),
    .swap             (swap),
    .marker_ready     (flow_marker_ready),
    .idle             (flow_idle),
    .busy             (flow_busy),
    .room             (flow_room),
    .table_enable     (flow_table_enable),
    .table_write      (flow_table_write),
    .table_addr       (flow_table_addr),
    .table_write_data (flow_table_write_data),
    .table_read_data  (flow_table_read_data),
    .collisions       (collisions)
  );

  // swap when the marker heads both fifos and everything before it is written
  assign swap = skid_head_valid && skid_head[45] && flow_marker_ready
             && (queue_write_valid == 4'h0) && flow_idle && drain_idle;
  assign skid_pop = dispatch || swap;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      st_swapped <= 1'b0;
    end else if (swap) begin
      st_swapped <= !st_swapped;
    end
  end

  // drain of the closed copy
  fidx_slice_drain u_drain (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .swap             (swap),
    .collisions       (collisions),
    .idle             (drain_idle),
    .filter_read      (drain_filter_read),
    .filter_bank      (drain_filter_bank),
    .filter_row       (drain_filter_row),
    .filter_read_data (drain_filter_data),
    .table_enable     (drain_table_enable),
    .table_write      (drain_table_write),
    .table_addr       (drain_table_addr),
    .table_read_data  (drain_table_data),
    .dr_valid         (dr_valid),
    .dr_ready         (dr_ready),
    .dr_data          (dr_data),
    .dr_kind          (dr_kind),
    .dr_bank          (dr_bank),
    .dr_addr          (dr_addr)
  );

  // clear both copies after reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_count <= '0;
      st_init_done <= 1'b0;
    end else if (!st_init_done) begin
      init_count <= init_count + 8'd1;
      st_init_done <= (init_count == 8'hff);
    end
  end

  // filter banks and flow tables, two copies
  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic active;
    logic filter_set;

    assign active = (st_swapped == 1'(c));
    assign filter_set = st_init_done && active;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic drain_here;

      assign drain_here = !active && drain_filter_read && (drain_filter_bank == 2'(b));

      fidx_ram_2p_128x64 u_ram (
        .clk          (core_clk),
        .read_enable  (drain_here),
        .read_addr    (drain_filter_row),
        .read_data    (filter_data[c][b]),
        .write_enable ((!st_init_done && !init_count[7]) || (active ? queue_write_valid[b] : drain_here)),
        .write_addr   (!st_init_done ? init_count[6:0] : (active ? queue_write_row[b] : drain_filter_row)),
        .write_data   ({64{filter_set}}),
        .write_mask   (filter_set ? queue_write_mask[b] : 64'hffff_ffff_ffff_ffff)
      );
    end

    fidx_ram_1p_256x64 u_table (
      .clk          (core_clk),
      .enable       (!st_init_done || (active ? flow_table_enable : drain_table_enable)),
      .write_enable (!st_init_done || (active ? flow_table_write : drain_table_write)),
      .addr         (!st_init_done ? init_count : (active ? flow_table_addr : drain_table_addr)),
      .write_data   ((st_init_done && active) ? flow_table_write_data : 64'd0),
      .read_data    (table_data[c])
    );
  end

  assign flow_table_read_data = st_swapped ? table_data[1] : table_data[0];
  assign drain_table_data = st_swapped ? table_data[0] : table_data[1];

  for (genvar b = 0; b < 4; b++) begin : g_closed
    assign drain_filter_data[64*b +: 64] = st_swapped ? filter_data[0][b] : filter_data[1][b];
  end

  // ready and busy flags
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bc_ready <= 1'b0;
      st_bank_busy <= 1'b0;
      st_flow_busy <= 1'b0;
    end else begin
      bc_ready <= st_init_done && (skid_count_next <= SKID_COUNT_WIDTH'(SKID_DEPTH - ROUND_TRIP)) && flow_room;
      st_bank_busy <= in_valid || hash_valid || (skid_count != '0) || (queue_write_valid != 4'h0);
      st_flow_busy <= flow_busy;
    end
  end

  // assertions wait for a reset seen at a clock edge, since core_rst_n comes
  // from registers that start at any value. an assertion's pass action
  // sets the flag, so synthesis, which drops assertions, keeps no logic.
  logic reset_seen = 1'b0;

  reset_at_edge: assert property (@(posedge core_clk) disable iff (core_rst_n) 1'b1) reset_seen <= 1'b1;

  beat_without_room: assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) !(bc_valid && !st_init_done));

endmodule
