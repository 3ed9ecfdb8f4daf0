module fidx_slice_hash
  import fidx_pkg::*;
#(
  parameter int KEY_WIDTH = 128
) (
  input  logic [KEY_WIDTH-1:0] key,
  input  logic [2:0]           slice_id,
  output logic [14:0]          position
);

  // bit POS_LSB+j of x^i * c mod p, for every key bit i
  function automatic logic [KEY_WIDTH-1:0] taps(logic [127:0] c, int j);
    logic [127:0]         term;
    logic [KEY_WIDTH-1:0] result;
    term = c;
    for (int i = 0; i < KEY_WIDTH; i++) begin
      result[i] = term[POS_LSB+j];
      term = {term[126:0], 1'b0} ^ (term[127] ? POLY_LOW : 128'd0);
    end
    return result;
  endfunction

  localparam logic [127:0] D0 = 128'd1 << D0_SHIFT;
  localparam logic [127:0] D1 = 128'd1 << D1_SHIFT;
  localparam logic [127:0] D2 = 128'd1 << D2_SHIFT;

  // dense tree of C0, plus the short terms of the slice_id bits
  for (genvar j = 0; j < 15; j++) begin : g_bit
    localparam logic [KEY_WIDTH-1:0] BASE_TAPS = taps(C0, j);
    localparam logic [KEY_WIDTH-1:0] D0_TAPS = taps(D0, j);
    localparam logic [KEY_WIDTH-1:0] D1_TAPS = taps(D1, j);
    localparam logic [KEY_WIDTH-1:0] D2_TAPS = taps(D2, j);

    logic base_term;
    logic d0_term;
    logic d1_term;
    logic d2_term;

    assign base_term = ^(key & BASE_TAPS);
    assign d0_term = slice_id[0] & (^(key & D0_TAPS));
    assign d1_term = slice_id[1] & (^(key & D1_TAPS));
    assign d2_term = slice_id[2] & (^(key & D2_TAPS));
    assign position[j] = base_term ^ d0_term ^ d1_term ^ d2_term;
  end

endmodule
