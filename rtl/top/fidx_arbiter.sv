module fidx_arbiter
  import fidx_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            fifo_enable,
  input  logic [$clog2(FIFO_DEPTH):0]     fifo_level,
  input  logic [5:0]                      dr_valid,
  output logic [5:0]                      dr_ready,
  input  logic [5:0][63:0]                dr_data,
  input  logic [5:0][1:0]                 dr_kind,
  input  logic [5:0][1:0]                 dr_bank,
  input  logic [5:0][7:0]                 dr_addr,
  input  logic                            reply_valid,
  input  logic [71:0]                     reply_head,
  output logic                            reply_pop,
  output logic                            granted,
  output logic                            fifo_write,
  output logic [96:0]                     fifo_word,
  output logic                            block_closed
);

  localparam int SOURCES = 7;
  localparam int REPLY   = 6;

  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] transfer;
  logic [SOURCES-1:0] eligible;
  logic [SOURCES-1:0] grant_next;
  logic [2:0]         last;
  logic [2:0]         last_next;
  logic [5:0]         trailer;
  logic [5:0]         done;
  logic [5:0]         done_next;
  logic               closing;
  logic               room;
  logic [15:0]        block_number;
  logic [95:0]        word;

  assign request  = {reply_valid, dr_valid};
  assign transfer = grant & request;

  // block ordering: a slice that has sent its trailer waits for the other five
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      trailer[s] = transfer[s] && dr_kind[s] == DR_TRAILER;
    end
  end

  assign done_next = done | trailer;
  assign closing   = done_next == 6'b111111;

  // round robin, starting after the last source granted
  assign room     = 32'(fifo_level) + 32'(fifo_write) < FIFO_DEPTH;
  assign eligible = closing ? request : request & {1'b1, ~done_next};

  always_comb begin
    grant_next = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (eligible[source]) begin
        grant_next = SOURCES'(1) << source;
      end
    end
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (eligible[source] && source > 32'(last)) begin
        grant_next = SOURCES'(1) << source;
      end
    end
    if (!room || !fifo_enable) begin
      grant_next = '0;
    end
  end

  always_comb begin
    last_next = last;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant_next[source]) begin
        last_next = 3'(source);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant        <= '0;
      last         <= 3'(SOURCES - 1);
      done         <= '0;
      block_number <= '0;
    end else begin
      grant <= grant_next;
      last  <= last_next;
      done  <= closing ? '0 : done_next;
      if (closing) begin
        block_number <= block_number + 1'b1;
      end
    end
  end

  // index record of the granted source
  always_comb begin
    word = '0;
    for (int s = 0; s < 6; s++) begin
      if (grant[s]) begin
        word[79:77] |= {1'b0, dr_kind[s]};
        word[76:74] |= 3'(s);
        word[73:72] |= dr_kind[s] == DR_FILTER ? dr_bank[s] : 2'b00;
        word[71:64] |= dr_kind[s] == DR_TRAILER ? 8'h00 : dr_addr[s];
        word[63:0]  |= dr_data[s];
      end
    end
    if (grant[REPLY]) begin
      word[79:77] |= IDX_REPLY;
      word[71:0]  |= reply_head;
    end
    word[95:80] = block_number;
  end

  assign dr_ready     = grant[5:0];
  assign reply_pop    = transfer[REPLY];
  assign granted      = grant != '0;
  assign fifo_write   = transfer != '0;
  assign fifo_word    = {closing, word};
  assign block_closed = closing;

endmodule
