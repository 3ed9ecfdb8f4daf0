module fidx_index_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 97
) (
  input  logic                      write_clk,
  input  logic                      write_domain_rst_n,
  input  logic                      test_enable,
  input  logic                      granted,
  input  logic                      write,
  input  logic [WIDTH-1:0]          write_word,
  output logic [$clog2(DEPTH):0]    level,
  output logic                      write_held,
  input  logic                      read_clk,
  input  logic                      read_rst_n,
  input  logic                      read_domain_rst_n,
  output logic                      held,
  output logic                      read_valid,
  output logic [WIDTH-1:0]          read_word,
  input  logic                      read
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    result[ADDR_BITS] = value[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [ADDR_BITS:0] write_ptr;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] read_gray_synced;
  logic [ADDR_BITS:0] read_ptr;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] write_gray_synced;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic                        read_held;

  // write side
  // The write pointer is cleared only while the read side is seen to hold, so
  // that the reader never sees it fall. write_held also stops the grants.
  fidx_sync #(
    .WIDTH (1)
  ) u_held_sync (
    .clk      (write_clk),
    .rst_n    (1'b1),
    .async_in (read_held),
    .sync_out (write_held)
  );

  always_ff @(posedge write_clk) begin
    if (write_held) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_ptr  <= write_ptr + 1'b1;
      write_gray <= to_gray(write_ptr + 1'b1);
    end
  end

  // an entry may be loaded on a grant that does not transfer, which is harmless because the pointer stays
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             gated_clk;

    fidx_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (granted && write_ptr[ADDR_BITS-1:0] == ADDR_BITS'(k)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= write_word;
    end

    assign entry[k] = stored;
  end

  fidx_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_read_sync (
    .clk      (write_clk),
    .rst_n    (write_domain_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  assign level = write_ptr - from_gray(read_gray_synced);

  // read side
  // read_rst_n is asserted and released at storage edges, so every flop here
  // takes it at one edge. The reader holds from that edge until the reset is
  // released and the write pointer is seen cleared, and takes no word while it
  // holds.
  always_ff @(posedge read_clk) begin
    read_held <= !read_rst_n || (read_held && write_gray_synced != '0);
  end

  assign held = !read_rst_n || read_held;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_ptr  <= read_ptr + 1'b1;
      read_gray <= to_gray(read_ptr + 1'b1);
    end
  end

  fidx_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_write_sync (
    .clk      (read_clk),
    .rst_n    (read_domain_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  assign read_valid = read_gray != write_gray_synced && !held;
  assign read_word  = entry[read_ptr[ADDR_BITS-1:0]];

endmodule
