module fidx_config
  import fidx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [3:0]  in_kind,
  input  logic [7:0]  in_addr,
  input  logic [63:0] in_value,
  input  logic        block_closed,
  input  logic [5:0]  init_done,
  input  logic [5:0]  swapped,
  input  logic [7:0]  latency_bank,
  input  logic [7:0]  latency_flow,
  output logic        reply_push,
  output logic [71:0] reply_word
);

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH       = 8'h01;
  localparam logic [7:0] ADDR_RECORDS       = 8'h02;
  localparam logic [7:0] ADDR_MARKERS       = 8'h03;
  localparam logic [7:0] ADDR_EARLY_MARKERS = 8'h04;
  localparam logic [7:0] ADDR_BLOCKS        = 8'h05;
  localparam logic [7:0] ADDR_STATUS        = 8'h06;
  localparam logic [7:0] ADDR_CONTROL       = 8'h07;
  localparam logic [7:0] ADDR_LATENCY_BANK  = 8'h08;
  localparam logic [7:0] ADDR_LATENCY_FLOW  = 8'h09;

  localparam int GAP_WIDTH = $clog2(MIN_MARKER_GAP + 1);
  localparam logic [GAP_WIDTH-1:0] GAP_LIMIT = GAP_WIDTH'(MIN_MARKER_GAP);

  logic                 record;
  logic                 marker;
  logic                 write;
  logic                 read;
  logic                 clear;
  logic                 early;
  logic                 scratch_write;
  logic                 scratch_clk;
  logic [63:0]          scratch;
  logic [47:0]          records;
  logic [31:0]          markers;
  logic [31:0]          early_markers;
  logic [31:0]          blocks;
  logic [GAP_WIDTH-1:0] gap;
  logic                 marker_seen;
  logic [63:0]          read_value;

  assign record = in_valid && in_kind == KIND_RECORD;
  assign marker = in_valid && in_kind == KIND_MARKER;
  assign write  = in_valid && in_kind == KIND_WRITE;
  assign read   = in_valid && in_kind == KIND_READ;

  assign clear         = write && in_addr == ADDR_CONTROL && in_value[0];
  assign scratch_write = write && in_addr == ADDR_SCRATCH;

  // scratch
  fidx_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_write || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= in_value;
    end
  end

  // marker spacing, measured between the edges that take two markers in
  assign early = marker && marker_seen && gap < GAP_LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap         <= '0;
      marker_seen <= 1'b0;
    end else if (marker) begin
      gap         <= GAP_WIDTH'(1);
      marker_seen <= 1'b1;
    end else if (gap != GAP_LIMIT) begin
      gap <= gap + 1'b1;
    end
  end

  // counters, where a clear wins over a count in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      records       <= '0;
      markers       <= '0;
      early_markers <= '0;
      blocks        <= '0;
    end else begin
      if (record) begin
        records <= records + 1'b1;
      end
      if (marker) begin
        markers <= markers + 1'b1;
      end
      if (early) begin
        early_markers <= early_markers + 1'b1;
      end
      if (block_closed) begin
        blocks <= blocks + 1'b1;
      end
    end
  end

  // read
  always_comb begin
    case (in_addr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_SCRATCH:       read_value = scratch;
      ADDR_RECORDS:       read_value = 64'(records);
      ADDR_MARKERS:       read_value = 64'(markers);
      ADDR_EARLY_MARKERS: read_value = 64'(early_markers);
      ADDR_BLOCKS:        read_value = 64'(blocks);
      ADDR_STATUS:        read_value = 64'({swapped, 2'b00, init_done});
      ADDR_LATENCY_BANK:  read_value = 64'(latency_bank);
      ADDR_LATENCY_FLOW:  read_value = 64'(latency_flow);
      default:            read_value = '0;
    endcase
  end

  assign reply_push = read;
  assign reply_word = {in_addr, read_value};

endmodule
