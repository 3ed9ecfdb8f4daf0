module fidx (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         stg_clk,
  input  logic         stg_rst_n,
  input  logic         rec_tvalid,
  output logic         rec_tready,
  input  logic [383:0] rec_tdata,
  input  logic         rec_tlast,
  output logic         idx_tvalid,
  input  logic         idx_tready,
  output logic [127:0] idx_tdata,
  output logic         idx_tlast,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int INDEX_FIFO_DEPTH = 8;

  logic test_enable;
  logic both_rst_n;
  logic core_clear_n;
  logic core_reset_n;
  logic core_fifo_clear_n;
  logic core_fifo_rst_n;
  logic stg_clear_n;
  logic stg_reset_n;
  logic stg_fifo_clear_n;
  logic stg_fifo_rst_n;

  logic         in_valid;
  logic [3:0]   in_kind;
  logic [327:0] in_data;

  logic         hash_valid;
  logic         hash_marker;
  logic [35:0]  hash;
  logic [127:0] hash_src;
  logic [127:0] hash_dst;
  logic [39:0]  hash_pp;
  logic [31:0]  hash_offset;

  logic              column_busy;
  logic [5:0]        slice_valid;
  logic [5:0]        slice_marker;
  logic [5:0]        slice_sel;
  logic [5:0][127:0] slice_src;
  logic [5:0][127:0] slice_dst;
  logic [5:0][39:0]  slice_pp;
  logic [5:0][7:0]   slice_index;
  logic [5:0][19:0]  slice_tag;
  logic [5:0][31:0]  slice_offset;

  logic [5:0]       bc_ready;
  logic [5:0]       dr_valid;
  logic [5:0]       dr_ready;
  logic [5:0][63:0] dr_data;
  logic [5:0][1:0]  dr_kind;
  logic [5:0][1:0]  dr_bank;
  logic [5:0][7:0]  dr_addr;
  logic [5:0]       st_init_done;
  logic [5:0]       st_swapped;
  logic [5:0]       st_bank_busy;
  logic [5:0]       st_flow_busy;
  logic [5:0]       init_done;
  logic [5:0]       swapped;
  logic [5:0]       bank_busy;
  logic [5:0]       flow_busy;

  logic [5:0]       drain_valid;
  logic [5:0]       drain_ready;
  logic [5:0][63:0] drain_data;
  logic [5:0][1:0]  drain_kind;
  logic [5:0][1:0]  drain_bank;
  logic [5:0][7:0]  drain_addr;

  logic        reply_push;
  logic [71:0] reply_word;
  logic        reply_valid;
  logic [71:0] reply_head;
  logic        reply_pop;
  logic        reply_room;
  logic [7:0]  latency_bank;
  logic [7:0]  latency_flow;

  logic [23:0] slice_scan_in;
  logic [23:0] slice_scan_out;

  logic                                granted;
  logic                                fifo_write;
  logic [96:0]                         fifo_word;
  logic [$clog2(INDEX_FIFO_DEPTH):0]   fifo_level;
  logic                                block_closed;
  logic                                fifo_write_held;
  logic                                fifo_held;
  logic                                fifo_valid;
  logic [96:0]                         fifo_head;
  logic                                fifo_read;

  assign test_enable = test_mode || scan_en;
  assign both_rst_n  = core_rst_n && stg_rst_n;

  // scan chains
  // Chain k runs from scan_in[k] through slice chains 3k to 3k+2, counted four
  // to a slice, and the flow stitches the top's own flops in ahead of
  // scan_out[k].
  for (genvar chain = 0; chain < 8; chain++) begin : g_scan
    assign slice_scan_in[3*chain] = scan_in[chain];
    assign slice_scan_in[3*chain+1] = slice_scan_out[3*chain];
    assign slice_scan_in[3*chain+2] = slice_scan_out[3*chain+1];
    assign scan_out[chain] = slice_scan_out[3*chain+2];
  end

  // resets
  // Each reset is asserted at once on the clear synchronizers, which clear only
  // rec_tready and idx_tvalid, and reaches the logic through a second
  // synchronizer, so that every functional flop of a domain takes it at one
  // edge of its clock.
  fidx_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_clear_n)
  );

  fidx_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (core_clear_n),
    .sync_out (core_reset_n)
  );

  fidx_reset_sync u_core_fifo_reset (
    .clk         (core_clk),
    .async_rst_n (both_rst_n),
    .sync_rst_n  (core_fifo_clear_n)
  );

  fidx_sync u_core_fifo_reset_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (core_fifo_clear_n),
    .sync_out (core_fifo_rst_n)
  );

  fidx_reset_sync u_stg_reset (
    .clk         (stg_clk),
    .async_rst_n (stg_rst_n),
    .sync_rst_n  (stg_clear_n)
  );

  fidx_sync u_stg_reset_sync (
    .clk      (stg_clk),
    .rst_n    (1'b1),
    .async_in (stg_clear_n),
    .sync_out (stg_reset_n)
  );

  fidx_reset_sync u_stg_fifo_reset (
    .clk         (stg_clk),
    .async_rst_n (both_rst_n),
    .sync_rst_n  (stg_fifo_clear_n)
  );

  fidx_sync u_stg_fifo_reset_sync (
    .clk      (stg_clk),
    .rst_n    (1'b1),
    .async_in (stg_fifo_clear_n),
    .sync_out (stg_fifo_rst_n)
  );

  // record path
  fidx_ingress u_ingress (
    .clk              (core_clk),
    .clear_n          (core_clear_n),
    .rst_n            (core_reset_n),
    .rec_tvalid       (rec_tvalid),
    .rec_tready       (rec_tready),
    .rec_kind         (rec_tdata[383:380]),
    .rec_fields       (rec_tdata[327:0]),
    .slices_ready     (bc_ready == 6'b111111),
    .slices_init_done (init_done == 6'b111111),
    .reply_room       (reply_room),
    .in_valid         (in_valid),
    .in_kind          (in_kind),
    .in_data          (in_data)
  );

  fidx_top_hash u_hash (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .in_valid    (in_valid),
    .in_kind     (in_kind),
    .in_data     (in_data),
    .hash_valid  (hash_valid),
    .hash_marker (hash_marker),
    .hash        (hash),
    .hash_src    (hash_src),
    .hash_dst    (hash_dst),
    .hash_pp     (hash_pp),
    .hash_offset (hash_offset)
  );

  fidx_broadcast u_broadcast (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (test_enable),
    .hash_valid    (hash_valid),
    .hash_marker   (hash_marker),
    .hash          (hash),
    .hash_src      (hash_src),
    .hash_dst      (hash_dst),
    .hash_pp       (hash_pp),
    .hash_offset   (hash_offset),
    .column_busy   (column_busy),
    .slice_valid   (slice_valid),
    .slice_marker  (slice_marker),
    .slice_sel     (slice_sel),
    .slice_src     (slice_src),
    .slice_dst     (slice_dst),
    .slice_pp      (slice_pp),
    .slice_index   (slice_index),
    .slice_tag     (slice_tag),
    .slice_offset  (slice_offset)
  );

  // slices
  fidx_slice u_slice_0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .slice_id     (3'd0),
    .bc_valid     (slice_valid[0]),
    .bc_ready     (bc_ready[0]),
    .bc_kind      (slice_marker[0]),
    .bc_sel       (slice_sel[0]),
    .bc_src       (slice_src[0]),
    .bc_dst       (slice_dst[0]),
    .bc_pp        (slice_pp[0]),
    .bc_index     (slice_index[0]),
    .bc_tag       (slice_tag[0]),
    .bc_offset    (slice_offset[0]),
    .dr_valid     (dr_valid[0]),
    .dr_ready     (dr_ready[0]),
    .dr_data      (dr_data[0]),
    .dr_kind      (dr_kind[0]),
    .dr_bank      (dr_bank[0]),
    .dr_addr      (dr_addr[0]),
    .st_init_done (st_init_done[0]),
    .st_swapped   (st_swapped[0]),
    .st_bank_busy (st_bank_busy[0]),
    .st_flow_busy (st_flow_busy[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[3:0]),
    .scan_out     (slice_scan_out[3:0])
  );

  fidx_slice u_slice_1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .slice_id     (3'd1),
    .bc_valid     (slice_valid[1]),
    .bc_ready     (bc_ready[1]),
    .bc_kind      (slice_marker[1]),
    .bc_sel       (slice_sel[1]),
    .bc_src       (slice_src[1]),
    .bc_dst       (slice_dst[1]),
    .bc_pp        (slice_pp[1]),
    .bc_index     (slice_index[1]),
    .bc_tag       (slice_tag[1]),
    .bc_offset    (slice_offset[1]),
    .dr_valid     (dr_valid[1]),
    .dr_ready     (dr_ready[1]),
    .dr_data      (dr_data[1]),
    .dr_kind      (dr_kind[1]),
    .dr_bank      (dr_bank[1]),
    .dr_addr      (dr_addr[1]),
    .st_init_done (st_init_done[1]),
    .st_swapped   (st_swapped[1]),
    .st_bank_busy (st_bank_busy[1]),
    .st_flow_busy (st_flow_busy[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[7:4]),
    .scan_out     (slice_scan_out[7:4])
  );

  fidx_slice u_slice_2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .slice_id     (3'd2),
    .bc_valid     (slice_valid[2]),
    .bc_ready     (bc_ready[2]),
    .bc_kind      (slice_marker[2]),
    .bc_sel       (slice_sel[2]),
    .bc_src       (slice_src[2]),
    .bc_dst       (slice_dst[2]),
    .bc_pp        (slice_pp[2]),
    .bc_index     (slice_index[2]),
    .bc_tag       (slice_tag[2]),
    .bc_offset    (slice_offset[2]),
    .dr_valid     (dr_valid[2]),
    .dr_ready     (dr_ready[2]),
    .dr_data      (dr_data[2]),
    .dr_kind      (dr_kind[2]),
    .dr_bank      (dr_bank[2]),
    .dr_addr      (dr_addr[2]),
    .st_init_done (st_init_done[2]),
    .st_swapped   (st_swapped[2]),
    .st_bank_busy (st_bank_busy[2]),
    .st_flow_busy (st_flow_busy[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[11:8]),
    .scan_out     (slice_scan_out[11:8])
  );

  fidx_slice u_slice_3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .slice_id     (3'd3),
    .bc_valid     (slice_valid[3]),
    .bc_ready     (bc_ready[3]),
    .bc_kind      (slice_marker[3]),
    .bc_sel       (slice_sel[3]),
    .bc_src       (slice_src[3]),
    .bc_dst       (slice_dst[3]),
    .bc_pp        (slice_pp[3]),
    .bc_index     (slice_index[3]),
    .bc_tag       (slice_tag[3]),
    .bc_offset    (slice_offset[3]),
    .dr_valid     (dr_valid[3]),
    .dr_ready     (dr_ready[3]),
    .dr_data      (dr_data[3]),
    .dr_kind      (dr_kind[3]),
    .dr_bank      (dr_bank[3]),
    .dr_addr      (dr_addr[3]),
    .st_init_done (st_init_done[3]),
    .st_swapped   (st_swapped[3]),
    .st_bank_busy (st_bank_busy[3]),
    .st_flow_busy (st_flow_busy[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[15:12]),
    .scan_out     (slice_scan_out[15:12])
  );

  fidx_slice u_slice_4 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .slice_id     (3'd4),
    .bc_valid     (slice_valid[4]),
    .bc_ready     (bc_ready[4]),
    .bc_kind      (slice_marker[4]),
    .bc_sel       (slice_sel[4]),
    .bc_src       (slice_src[4]),
    .bc_dst       (slice_dst[4]),
    .bc_pp        (slice_pp[4]),
    .bc_index     (slice_index[4]),
    .bc_tag       (slice_tag[4]),
    .bc_offset    (slice_offset[4]),
    .dr_valid     (dr_valid[4]),
    .dr_ready     (dr_ready[4]),
    .dr_data      (dr_data[4]),
    .dr_kind      (dr_kind[4]),
    .dr_bank      (dr_bank[4]),
    .dr_addr      (dr_addr[4]),
    .st_init_done (st_init_done[4]),
    .st_swapped   (st_swapped[4]),
    .st_bank_busy (st_bank_busy[4]),
    .st_flow_busy (st_flow_busy[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[19:16]),
    .scan_out     (slice_scan_out[19:16])
  );

  fidx_slice u_slice_5 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .slice_id     (3'd5),
    .bc_valid     (slice_valid[5]),
    .bc_ready     (bc_ready[5]),
    .bc_kind      (slice_marker[5]),
    .bc_sel       (slice_sel[5]),
    .bc_src       (slice_src[5]),
    .bc_dst       (slice_dst[5]),
    .bc_pp        (slice_pp[5]),
    .bc_index     (slice_index[5]),
    .bc_tag       (slice_tag[5]),
    .bc_offset    (slice_offset[5]),
    .dr_valid     (dr_valid[5]),
    .dr_ready     (dr_ready[5]),
    .dr_data      (dr_data[5]),
    .dr_kind      (dr_kind[5]),
    .dr_bank      (dr_bank[5]),
    .dr_addr      (dr_addr[5]),
    .st_init_done (st_init_done[5]),
    .st_swapped   (st_swapped[5]),
    .st_bank_busy (st_bank_busy[5]),
    .st_flow_busy (st_flow_busy[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_in[23:20]),
    .scan_out     (slice_scan_out[23:20])
  );

  // strip registers on the slices' returns
  // Every slice output crosses up to 250 um of wire to the strip, so it is
  // taken into a flop here before any decision logic reads it.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      init_done <= '0;
      swapped   <= '0;
      bank_busy <= '0;
      flow_busy <= '0;
    end else begin
      init_done <= st_init_done;
      swapped   <= st_swapped;
      bank_busy <= st_bank_busy;
      flow_busy <= st_flow_busy;
    end
  end

  for (genvar s = 0; s < 6; s++) begin : g_drain_skid
    fidx_drain_skid u_drain_skid (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .test_enable (test_enable),
      .in_valid    (dr_valid[s]),
      .in_ready    (dr_ready[s]),
      .in_data     (dr_data[s]),
      .in_kind     (dr_kind[s]),
      .in_bank     (dr_bank[s]),
      .in_addr     (dr_addr[s]),
      .out_valid   (drain_valid[s]),
      .out_ready   (drain_ready[s]),
      .out_data    (drain_data[s]),
      .out_kind    (drain_kind[s]),
      .out_bank    (drain_bank[s]),
      .out_addr    (drain_addr[s])
    );
  end

  // registers
  fidx_config u_config (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (test_enable),
    .in_valid     (in_valid),
    .in_kind      (in_kind),
    .in_addr      (in_data[7:0]),
    .in_value     (in_data[127:64]),
    .block_closed (block_closed),
    .init_done    (init_done),
    .swapped      (swapped),
    .latency_bank (latency_bank),
    .latency_flow (latency_flow),
    .reply_push   (reply_push),
    .reply_word   (reply_word)
  );

  fidx_latency u_latency (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .in_valid     (in_valid),
    .in_kind      (in_kind),
    .hash_busy    (hash_valid),
    .column_busy  (column_busy),
    .bank_busy    (bank_busy),
    .flow_busy    (flow_busy),
    .latency_bank (latency_bank),
    .latency_flow (latency_flow)
  );

  fidx_reply_fifo u_reply_fifo (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .push        (reply_push),
    .push_word   (reply_word),
    .pop         (reply_pop),
    .valid       (reply_valid),
    .head        (reply_head),
    .room        (reply_room)
  );

  // index path
  fidx_arbiter #(
    .FIFO_DEPTH (INDEX_FIFO_DEPTH)
  ) u_arbiter (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .fifo_enable  (core_fifo_rst_n && !fifo_write_held),
    .fifo_level   (fifo_level),
    .dr_valid     (drain_valid),
    .dr_ready     (drain_ready),
    .dr_data      (drain_data),
    .dr_kind      (drain_kind),
    .dr_bank      (drain_bank),
    .dr_addr      (drain_addr),
    .reply_valid  (reply_valid),
    .reply_head   (reply_head),
    .reply_pop    (reply_pop),
    .granted      (granted),
    .fifo_write   (fifo_write),
    .fifo_word    (fifo_word),
    .block_closed (block_closed)
  );

  fidx_index_fifo #(
    .DEPTH (INDEX_FIFO_DEPTH),
    .WIDTH (97)
  ) u_index_fifo (
    .write_clk          (core_clk),
    .write_domain_rst_n (core_reset_n),
    .test_enable        (test_enable),
    .granted            (granted),
    .write              (fifo_write),
    .write_word         (fifo_word),
    .level              (fifo_level),
    .write_held         (fifo_write_held),
    .read_clk           (stg_clk),
    .read_rst_n         (stg_fifo_rst_n),
    .read_domain_rst_n  (stg_reset_n),
    .held               (fifo_held),
    .read_valid         (fifo_valid),
    .read_word          (fifo_head),
    .read               (fifo_read)
  );

  fidx_egress u_egress (
    .clk        (stg_clk),
    .clear_n    (stg_clear_n),
    .rst_n      (stg_reset_n),
    .fifo_held  (fifo_held),
    .fifo_valid (fifo_valid),
    .fifo_word  (fifo_head),
    .fifo_read  (fifo_read),
    .idx_tvalid (idx_tvalid),
    .idx_tready (idx_tready),
    .idx_tdata  (idx_tdata),
    .idx_tlast  (idx_tlast)
  );

endmodule
