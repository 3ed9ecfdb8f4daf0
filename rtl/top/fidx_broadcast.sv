module fidx_broadcast (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              hash_valid,
  input  logic              hash_marker,
  input  logic [35:0]       hash,
  input  logic [127:0]      hash_src,
  input  logic [127:0]      hash_dst,
  input  logic [39:0]       hash_pp,
  input  logic [31:0]       hash_offset,
  output logic              column_busy,
  output logic [5:0]        slice_valid,
  output logic [5:0]        slice_marker,
  output logic [5:0]        slice_sel,
  output logic [5:0][127:0] slice_src,
  output logic [5:0][127:0] slice_dst,
  output logic [5:0][39:0]  slice_pp,
  output logic [5:0][7:0]   slice_index,
  output logic [5:0][19:0]  slice_tag,
  output logic [5:0][31:0]  slice_offset
);

  logic [2:0] selected;
  logic [5:0] sel_next;

  // slice decode
  assign selected = 3'((11'(hash[35:28]) * 11'd6) >> 8);

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      sel_next[s] = hash_valid && !hash_marker && selected == 3'(s);
    end
  end

  // two register sets per column, one for each slice
  // The south set sits in the strip and the north set in the channel between
  // the rows, beside the north slice's pins. The keep attribute goes on the
  // processes, because on the variables alone it let synthesis merge the six
  // valid flops into one.
  for (genvar c = 0; c < 3; c++) begin : g_column
    logic         valid;
    logic         sel;
    logic         marker;
    logic [127:0] src;
    logic [127:0] dst;
    logic [39:0]  pp;
    logic [7:0]   index;
    logic [19:0]  tag;
    logic [31:0]  offset;
    logic         gated_clk;

    logic         north_valid;
    logic         north_sel;
    logic         north_marker;
    logic [127:0] north_src;
    logic [127:0] north_dst;
    logic [39:0]  north_pp;
    logic [7:0]   north_index;
    logic [19:0]  north_tag;
    logic [31:0]  north_offset;
    logic         north_gated_clk;

    // south row, slice 2c
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        sel   <= 1'b0;
      end else begin
        valid <= hash_valid;
        sel   <= sel_next[2*c];
      end
    end

    fidx_clock_gate u_gate (
      .clk         (clk),
      .enable      (hash_valid),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    (* keep *) always_ff @(posedge gated_clk) begin
      marker <= hash_marker;
      src    <= hash_src;
      dst    <= hash_dst;
      pp     <= hash_pp;
      index  <= hash[7:0];
      tag    <= hash[27:8];
      offset <= hash_offset;
    end

    // north row, slice 2c+1
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        north_valid <= 1'b0;
        north_sel   <= 1'b0;
      end else begin
        north_valid <= hash_valid;
        north_sel   <= sel_next[2*c+1];
      end
    end

    fidx_clock_gate u_gate_north (
      .clk         (clk),
      .enable      (hash_valid),
      .test_enable (test_enable),
      .gated_clk   (north_gated_clk)
    );

    (* keep *) always_ff @(posedge north_gated_clk) begin
      north_marker <= hash_marker;
      north_src    <= hash_src;
      north_dst    <= hash_dst;
      north_pp     <= hash_pp;
      north_index  <= hash[7:0];
      north_tag    <= hash[27:8];
      north_offset <= hash_offset;
    end

    assign slice_valid[2*c]    = valid;
    assign slice_sel[2*c]      = sel;
    assign slice_marker[2*c]   = marker;
    assign slice_src[2*c]      = src;
    assign slice_dst[2*c]      = dst;
    assign slice_pp[2*c]       = pp;
    assign slice_index[2*c]    = index;
    assign slice_tag[2*c]      = tag;
    assign slice_offset[2*c]   = offset;

    assign slice_valid[2*c+1]  = north_valid;
    assign slice_sel[2*c+1]    = north_sel;
    assign slice_marker[2*c+1] = north_marker;
    assign slice_src[2*c+1]    = north_src;
    assign slice_dst[2*c+1]    = north_dst;
    assign slice_pp[2*c+1]     = north_pp;
    assign slice_index[2*c+1]  = north_index;
    assign slice_tag[2*c+1]    = north_tag;
    assign slice_offset[2*c+1] = north_offset;
  end

  // the south sets alone, so that the north registers drive only their slice
  assign column_busy = g_column[0].valid || g_column[1].valid || g_column[2].valid;

endmodule
