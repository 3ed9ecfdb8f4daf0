// Properties of the drain's sequencer, bound into fidx_slice_drain for a
// proof by k-induction (scripts/prove_drain.py).
//
// Mutant 90 of the slice's control draw holds the drain's clearing at 0 in
// idle = !active && !clearing, and no test tells it apart. The first
// assertion shows why: after a reset, clearing implies active in every
// reachable state, so idle equals !active (the second assertion), and the
// mutant is equivalent.
module fidx_slice_drain_props (
  input logic clk,
  input logic rst_n,
  input logic active,
  input logic clearing,
  input logic idle
);
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (!clearing || active);
      assert (idle == !active);
    end
  end
endmodule

bind fidx_slice_drain fidx_slice_drain_props u_props (
  .clk      (clk),
  .rst_n    (rst_n),
  .active   (active),
  .clearing (clearing),
  .idle     (idle)
);

// The library's clock gate without its latch. The properties read no gated
// clock; the gate only has to let the output registers' clocks through.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK & (ENA | SE);
endmodule
