module fidx_slice_fifo #(
  parameter int WIDTH = 46,
  parameter int DEPTH = 11,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [COUNT_WIDTH-1:0] count,
  output logic [COUNT_WIDTH-1:0] count_next
);

  localparam int BODY_DEPTH = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(BODY_DEPTH);

  logic [BODY_DEPTH-1:0][WIDTH-1:0] body;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   body_count;
  logic                     head_free;
  logic                     body_empty;
  logic                     head_from_body;
  logic                     head_from_push;
  logic                     push_to_body;

  // the head register is filled from the body first, so order is kept
  assign head_free = !head_valid || pop;
  assign body_empty = (body_count == '0);
  assign head_from_body = head_free && !body_empty;
  assign head_from_push = head_free && body_empty && push;
  assign push_to_body = push && !head_from_push;

  assign count = body_count + COUNT_WIDTH'(head_valid);
  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  // head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_from_body || head_from_push || (head_valid && !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_body) begin
      head_data <= body[read_pointer];
    end else if (head_from_push) begin
      head_data <= push_data;
    end
  end

  // body pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      body_count <= '0;
    end else begin
      if (head_from_body) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(BODY_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push_to_body) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(BODY_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      body_count <= body_count + COUNT_WIDTH'(push_to_body) - COUNT_WIDTH'(head_from_body);
    end
  end

  // body entries, one clock gate each
  // the free entry at write_pointer is written on every push, also when the
  // word goes straight to the head, to keep the gate enable shallow.
  for (genvar e = 0; e < BODY_DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    fidx_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_WIDTH'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign body[e] = word;
  end

  // assertions wait for a reset seen at a clock edge, since rst_n comes
  // from registers that start at any value. an assertion's pass action
  // sets the flag, so synthesis, which drops assertions, keeps no logic.
  logic reset_seen = 1'b0;

  reset_at_edge: assert property (@(posedge clk) disable iff (rst_n) 1'b1) reset_seen <= 1'b1;

  overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && count == COUNT_WIDTH'(DEPTH)));
  underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && !head_valid));

endmodule
