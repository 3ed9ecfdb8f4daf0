module fidx_top_hash
  import fidx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [3:0]   in_kind,
  input  logic [327:0] in_data,
  output logic         hash_valid,
  output logic         hash_marker,
  output logic [35:0]  hash,
  output logic [127:0] hash_src,
  output logic [127:0] hash_dst,
  output logic [39:0]  hash_pp,
  output logic [31:0]  hash_offset
);

  localparam int HASH_BITS = 36;

  // bit i is set when key bit i reaches product bit out_bit, that is bit out_bit of x^i * constant mod p
  function automatic logic [127:0] key_mask(input logic [127:0] constant, input logic [6:0] out_bit);
    logic [127:0] term;
    logic [127:0] mask;
    term = constant;
    for (int i = 0; i < 128; i++) begin
      mask[i] = term[out_bit];
      term = {term[126:0], 1'b0} ^ (term[127] ? POLY_LOW : 128'd0);
    end
    return mask;
  endfunction

  logic                 take;
  logic                 gated_clk;
  logic [127:0]         src;
  logic [127:0]         dst;
  logic [39:0]          pp;
  logic [HASH_BITS-1:0] hash_next;

  assign src = in_data[127:0];
  assign dst = in_data[255:128];
  assign pp  = in_data[295:256];

  // xor trees
  for (genvar j = 0; j < HASH_BITS; j++) begin : g_bit
    localparam logic [127:0] SRC_MASK = key_mask(C_SRC, 7'(j));
    localparam logic [127:0] DST_MASK = key_mask(C_DST, 7'(j));
    localparam logic [127:0] PP_MASK  = key_mask(C_PP, 7'(j));

    assign hash_next[j] = ^(src & SRC_MASK) ^ ^(dst & DST_MASK) ^ ^(pp & PP_MASK[39:0]);
  end

  assign take = in_valid && (in_kind == KIND_RECORD || in_kind == KIND_MARKER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= take;
    end
  end

  fidx_clock_gate u_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    hash_marker <= in_kind == KIND_MARKER;
    hash        <= hash_next;
    hash_src    <= src;
    hash_dst    <= dst;
    hash_pp     <= pp;
    hash_offset <= in_data[327:296];
  end

endmodule
