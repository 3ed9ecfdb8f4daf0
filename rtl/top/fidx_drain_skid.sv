module fidx_drain_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [1:0]  in_kind,
  input  logic [1:0]  in_bank,
  input  logic [7:0]  in_addr,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [1:0]  out_kind,
  output logic [1:0]  out_bank,
  output logic [7:0]  out_addr
);

  logic        take;
  logic        pop;
  logic        main_free;
  logic        main_from_skid;
  logic        main_from_input;
  logic        skid_load;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [75:0] skid_word;
  logic        main_clk;
  logic        skid_clk;

  assign take = in_valid && in_ready;
  assign pop  = out_valid && out_ready;

  // the main register feeds the arbiter, the skid register catches the word
  // that the slice sends in the cycle after ready falls
  assign main_free       = !out_valid || pop;
  assign main_from_skid  = main_free && skid_valid;
  assign main_from_input = main_free && !skid_valid && take;
  assign skid_load       = take && !main_from_input;
  assign skid_valid_next = skid_load || (skid_valid && !main_from_skid);

  // ready is a flop of its own so that nothing but the wire sits between it and the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= main_from_skid || main_from_input || (out_valid && !pop);
      skid_valid <= skid_valid_next;
      in_ready   <= !skid_valid_next;
    end
  end

  // skid register
  fidx_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= {in_data, in_kind, in_bank, in_addr};
  end

  // main register
  fidx_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_from_skid || main_from_input),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      {out_data, out_kind, out_bank, out_addr} <= skid_word;
    end else begin
      {out_data, out_kind, out_bank, out_addr} <= {in_data, in_kind, in_bank, in_addr};
    end
  end

endmodule
