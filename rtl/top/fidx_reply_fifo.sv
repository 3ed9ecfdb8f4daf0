module fidx_reply_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        push,
  input  logic [71:0] push_word,
  input  logic        pop,
  output logic        valid,
  output logic [71:0] head,
  output logic        room
);

  // reads that can still be taken in after the count register is checked
  localparam int ROUND_TRIP = 3;
  localparam int DEPTH      = ROUND_TRIP + 2;

  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [2:0]  count;
  logic [DEPTH-1:0][71:0] entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr == 3'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr == 3'(DEPTH - 1) ? '0 : read_ptr + 1'b1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        gated_clk;

    fidx_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == 3'(k)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    logic [71:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= push_word;
    end

    assign entry[k] = stored;
  end

  assign valid = count != '0;
  assign head  = entry[read_ptr];
  assign room  = count <= 3'(DEPTH - ROUND_TRIP);

endmodule
