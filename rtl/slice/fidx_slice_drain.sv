module fidx_slice_drain
  import fidx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         swap,
  input  logic [31:0]  collisions,
  output logic         idle,
  output logic         filter_read,
  output logic [1:0]   filter_bank,
  output logic [6:0]   filter_row,
  input  logic [255:0] filter_read_data,
  output logic         table_enable,
  output logic         table_write,
  output logic [7:0]   table_addr,
  input  logic [63:0]  table_read_data,
  output logic         dr_valid,
  input  logic         dr_ready,
  output logic [63:0]  dr_data,
  output logic [1:0]   dr_kind,
  output logic [1:0]   dr_bank,
  output logic [7:0]   dr_addr
);

  logic        active;
  logic        clearing;
  logic [9:0]  word;
  logic [31:0] trailer;
  logic [1:0]  word_kind;
  logic        issue;
  logic        room;

  logic        return_valid;
  logic [1:0]  return_kind;
  logic [1:0]  return_bank;
  logic [7:0]  return_addr;
  logic [63:0] return_data;

  logic        spare_valid;
  logic [63:0] spare_data;
  logic [1:0]  spare_kind;
  logic [1:0]  spare_bank;
  logic [7:0]  spare_addr;

  logic        pop;
  logic        out_free;
  logic        out_from_return;
  logic        out_from_spare;
  logic        spare_load;
  logic        out_clk;
  logic        spare_clk;

  // words 0..511 filter, 512..767 flow table, 768 trailer
  assign word_kind = word[9] ? (word[8] ? DR_TRAILER : DR_FLOW) : DR_FILTER;

  // issue a read only if the output buffer can take its word. the room
  // leaves out this cycle's pop, so dr_ready reaches no SRAM pin; a slice
  // that drains alone then runs at half rate.
  assign pop = dr_valid && dr_ready;
  assign room = (2'(dr_valid) + 2'(spare_valid) + 2'(return_valid)) <= 2'd1;
  assign issue = active && !clearing && room;

  // the filter row is cleared through the write port at the edge that
  // reads it, and the flow entry is cleared at the edge after its read.
  assign filter_read = issue && (word_kind == DR_FILTER);
  assign filter_bank = word[8:7];
  assign filter_row = word[6:0];
  assign table_enable = (issue && (word_kind == DR_FLOW)) || clearing;
  assign table_write = clearing;
  assign table_addr = word[7:0];

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      clearing <= 1'b0;
      word <= '0;
    end else if (swap) begin
      active <= 1'b1;
      word <= '0;
    end else begin
      if (issue && (word_kind == DR_FILTER)) begin
        word <= word + 10'd1;
      end
      if (issue && (word_kind == DR_FLOW)) begin
        clearing <= 1'b1;
      end
      if (issue && (word_kind == DR_TRAILER)) begin
        active <= 1'b0;
      end
      if (clearing) begin
        clearing <= 1'b0;
        word <= word + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      trailer <= collisions;
    end
  end

  assign idle = !active && !clearing;

  // read return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      return_kind <= word_kind;
      return_bank <= (word_kind == DR_FILTER) ? word[8:7] : 2'd0;
      return_addr <= (word_kind == DR_FILTER) ? {1'b0, word[6:0]} : ((word_kind == DR_FLOW) ? word[7:0] : 8'd0);
    end
  end

  always_comb begin
    case (return_kind)
      DR_FILTER: return_data = filter_read_data[64*return_bank +: 64];
      DR_FLOW:   return_data = table_read_data;
      default:   return_data = {32'd0, trailer};
    endcase
  end

  // output buffer of two words
  assign out_free = !dr_valid || pop;
  assign out_from_spare = out_free && spare_valid;
  assign out_from_return = out_free && !spare_valid && return_valid;
  assign spare_load = return_valid && !out_from_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      dr_valid <= out_from_spare || out_from_return || (dr_valid && !pop);
      spare_valid <= spare_load || (spare_valid && !out_from_spare);
    end
  end

  fidx_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_from_spare || out_from_return),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (spare_valid) begin
      dr_data <= spare_data;
      dr_kind <= spare_kind;
      dr_bank <= spare_bank;
      dr_addr <= spare_addr;
    end else begin
      dr_data <= return_data;
      dr_kind <= return_kind;
      dr_bank <= return_bank;
      dr_addr <= return_addr;
    end
  end

  fidx_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= return_data;
    spare_kind <= return_kind;
    spare_bank <= return_bank;
    spare_addr <= return_addr;
  end

  // assertions wait for a reset seen at a clock edge, since rst_n comes
  // from registers that start at any value. an assertion's pass action
  // sets the flag, so synthesis, which drops assertions, keeps no logic.
  logic reset_seen = 1'b0;

  reset_at_edge: assert property (@(posedge clk) disable iff (rst_n) 1'b1) reset_seen <= 1'b1;

  buffer_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(spare_load && spare_valid && !out_from_spare));

endmodule
