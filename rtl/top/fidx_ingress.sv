module fidx_ingress (
  input  logic         clk,
  input  logic         clear_n,
  input  logic         rst_n,
  input  logic         rec_tvalid,
  output logic         rec_tready,
  input  logic [3:0]   rec_kind,
  input  logic [327:0] rec_fields,
  input  logic         slices_ready,
  input  logic         slices_init_done,
  input  logic         reply_room,
  output logic         in_valid,
  output logic [3:0]   in_kind,
  output logic [327:0] in_data
);

  // ready flop, cleared as soon as the reset arrives (clear_n) and held low
  // while the logic is in reset (rst_n, which follows clear_n by two edges)
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      rec_tready <= 1'b0;
    end else if (!rst_n) begin
      rec_tready <= 1'b0;
    end else begin
      rec_tready <= slices_ready && slices_init_done && reply_room;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rec_tvalid && rec_tready;
    end
  end

  // the payload is taken every cycle so that nothing sits in front of the port flops
  always_ff @(posedge clk) begin
    in_kind <= rec_kind;
    in_data <= rec_fields;
  end

endmodule
