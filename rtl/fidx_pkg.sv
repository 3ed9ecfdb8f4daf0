package fidx_pkg;

  // field polynomial x^128 + x^7 + x^2 + x + 1, without its leading term
  localparam logic [127:0] POLY_LOW = 128'h87;

  // top hash, one constant per piece of the 5-tuple
  localparam logic [127:0] C_SRC = 128'hb4986e55_a68b93d3_28faa026_f9f261dd;
  localparam logic [127:0] C_DST = 128'h9c1ab701_ce530ed5_c72816d2_d9e4b341;
  localparam logic [127:0] C_PP  = 128'h8554c94f_cce11b6e_4cb6e23b_6e2bbb9b;

  // slice hash: c = C0 + s0*x^D0_SHIFT + s1*x^D1_SHIFT + s2*x^D2_SHIFT
  localparam logic [127:0] C0 = 128'hff2b9fe0_ee9b6ff7_64cd9478_e43170f1;
  localparam int D0_SHIFT = 96;
  localparam int D1_SHIFT = 104;
  localparam int D2_SHIFT = 113;
  localparam int POS_LSB = 113;

  // record kinds on rec_tdata[383:380]
  localparam logic [3:0] KIND_RECORD = 4'd0;
  localparam logic [3:0] KIND_MARKER = 4'd1;
  localparam logic [3:0] KIND_WRITE  = 4'd2;
  localparam logic [3:0] KIND_READ   = 4'd3;

  // index record kinds on idx_tdata[79:77]
  localparam logic [2:0] IDX_FILTER  = 3'd0;
  localparam logic [2:0] IDX_FLOW    = 3'd1;
  localparam logic [2:0] IDX_TRAILER = 3'd2;
  localparam logic [2:0] IDX_REPLY   = 3'd3;
  localparam logic [2:0] IDX_CUT     = 3'd4;

  // drain word kinds on dr_kind
  localparam logic [1:0] DR_FILTER  = 2'd0;
  localparam logic [1:0] DR_FLOW    = 2'd1;
  localparam logic [1:0] DR_TRAILER = 2'd2;

  localparam int MIN_MARKER_GAP = 8192;
  localparam logic [63:0] ID_VALUE = 64'h4649_4458_0001_0006;

endpackage
