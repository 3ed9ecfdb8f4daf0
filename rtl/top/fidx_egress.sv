module fidx_egress
  import fidx_pkg::*;
(
  input  logic         clk,
  input  logic         clear_n,
  input  logic         rst_n,
  input  logic         fifo_held,
  input  logic         fifo_valid,
  input  logic [96:0]  fifo_word,
  output logic         fifo_read,
  output logic         idx_tvalid,
  input  logic         idx_tready,
  output logic [127:0] idx_tdata,
  output logic         idx_tlast
);

  logic        transfer;
  logic        free;
  logic        index_word;
  logic        open;
  logic        open_next;
  logic [15:0] open_block;
  logic [15:0] open_block_next;
  logic        cut_pending;
  logic        cut;
  logic        load;
  logic [95:0] word;

  assign transfer   = idx_tvalid && idx_tready;
  assign free       = !idx_tvalid || idx_tready;
  assign index_word = word[79:77] != IDX_REPLY;

  // open block, as seen by the receiver
  assign open_next       = transfer && index_word ? !idx_tlast : open;
  assign open_block_next = transfer && index_word ? word[95:80] : open_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open       <= 1'b0;
      open_block <= '0;
    end else begin
      open       <= open_next;
      open_block <= open_block_next;
    end
  end

  // a core reset cuts the open block, once the presented beat has gone
  assign cut       = cut_pending && free && open_next;
  assign fifo_read = free && !cut_pending && fifo_valid;
  assign load      = cut || fifo_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_pending <= 1'b0;
    end else begin
      cut_pending <= fifo_held || (cut_pending && !free);
    end
  end

  // output register; idx_tvalid is cleared as soon as the reset arrives
  // (clear_n) and held low while the logic is in reset (rst_n)
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      idx_tvalid <= 1'b0;
    end else if (!rst_n) begin
      idx_tvalid <= 1'b0;
    end else if (free) begin
      idx_tvalid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_tlast <= 1'b0;
    end else if (load) begin
      idx_tlast <= cut || fifo_word[96];
    end
  end

  always_ff @(posedge clk) begin
    if (cut) begin
      word <= {open_block_next, IDX_CUT, 77'd0};
    end else if (fifo_read) begin
      word <= fifo_word[95:0];
    end
  end

  assign idx_tdata = {32'd0, word};

endmodule
