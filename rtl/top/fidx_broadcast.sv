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
  output logic [2:0]        column_valid,
  output logic [2:0]        column_marker,
  output logic [5:0]        slice_sel,
  output logic [2:0][127:0] column_src,
  output logic [2:0][127:0] column_dst,
  output logic [2:0][39:0]  column_pp,
  output logic [2:0][7:0]   column_index,
  output logic [2:0][19:0]  column_tag,
  output logic [2:0][31:0]  column_offset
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

  // one register per column of two slices
  for (genvar c = 0; c < 3; c++) begin : g_column
    logic         valid;
    logic [1:0]   sel;
    logic         marker;
    logic [127:0] src;
    logic [127:0] dst;
    logic [39:0]  pp;
    logic [7:0]   index;
    logic [19:0]  tag;
    logic [31:0]  offset;
    logic         gated_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        sel   <= 2'b00;
      end else begin
        valid <= hash_valid;
        sel   <= sel_next[2*c +: 2];
      end
    end

    fidx_clock_gate u_gate (
      .clk         (clk),
      .enable      (hash_valid),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      marker <= hash_marker;
      src    <= hash_src;
      dst    <= hash_dst;
      pp     <= hash_pp;
      index  <= hash[7:0];
      tag    <= hash[27:8];
      offset <= hash_offset;
    end

    assign column_valid[c]      = valid;
    assign slice_sel[2*c +: 2]  = sel;
    assign column_marker[c]     = marker;
    assign column_src[c]        = src;
    assign column_dst[c]        = dst;
    assign column_pp[c]         = pp;
    assign column_index[c]      = index;
    assign column_tag[c]        = tag;
    assign column_offset[c]     = offset;
  end

endmodule
