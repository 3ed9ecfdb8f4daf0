module fidx_slice_bank_queue #(
  parameter logic [1:0] BANK = 2'd0,
  parameter int DEPTH = 8,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [44:0] positions,
  output logic        can_take,
  input  logic        dispatch,
  output logic        write_valid,
  output logic [6:0]  write_row,
  output logic [63:0] write_mask
);

  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       head;
  logic [DEPTH-1:0]       tail;
  logic [COUNT_WIDTH-1:0] count;
  logic [6:0]             row [DEPTH];
  logic [63:0]            mask [DEPTH];

  logic [2:0]       target;
  logic [6:0]       position_row [3];
  logic [63:0]      position_bit [3];
  logic [DEPTH-1:0] mergeable;
  logic [DEPTH-1:0] hit [3];
  logic [2:0]       fresh;
  logic [2:0]       new_row;
  logic             same_01;
  logic             same_02;
  logic             same_12;
  logic [1:0]       new_count;
  logic [1:0]       target_count;
  logic [DEPTH-1:0] slot [3];
  logic [DEPTH-1:0] destination [3];
  logic [DEPTH-1:0] allocate;
  logic [6:0]       slot_row [3];
  logic             pop;
  logic             array_enable;
  logic             array_clk;

  function automatic logic [DEPTH-1:0] rotate(logic [DEPTH-1:0] value, int amount);
    logic [DEPTH-1:0] result;
    result = value;
    for (int k = 0; k < amount; k++) begin
      result = {result[DEPTH-2:0], result[DEPTH-1]};
    end
    return result;
  endfunction

  // positions of this bank
  for (genvar p = 0; p < 3; p++) begin : g_position
    assign target[p] = (positions[15*p+13 +: 2] == BANK);
    assign position_row[p] = positions[15*p+6 +: 7];
    assign position_bit[p] = 64'd1 << positions[15*p +: 6];
  end

  assign target_count = 2'(target[0]) + 2'(target[1]) + 2'(target[2]);

  // room, counting the entry written out at this edge
  assign pop = (count != '0);
  assign can_take = (32'(DEPTH) - 32'(count) + 32'(pop)) >= 32'(target_count);

  // merge into a queued row, but never into the head, which is being written out
  assign mergeable = valid & ~head;

  for (genvar p = 0; p < 3; p++) begin : g_hit
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      assign hit[p][e] = target[p] && mergeable[e] && (row[e] == position_row[p]);
    end
    assign fresh[p] = target[p] && (hit[p] == '0);
  end

  // rows repeated within the record share one new entry
  assign same_01 = target[0] && target[1] && (position_row[0] == position_row[1]);
  assign same_02 = target[0] && target[2] && (position_row[0] == position_row[2]);
  assign same_12 = target[1] && target[2] && (position_row[1] == position_row[2]);

  assign new_row[0] = fresh[0];
  assign new_row[1] = fresh[1] && !same_01;
  assign new_row[2] = fresh[2] && !same_02 && !same_12;
  assign new_count = 2'(new_row[0]) + 2'(new_row[1]) + 2'(new_row[2]);

  // new entries go to the tail and the next two slots
  assign slot[0] = tail;
  assign slot[1] = rotate(tail, 1);
  assign slot[2] = rotate(tail, 2);

  assign slot_row[0] = new_row[0] ? position_row[0] : (new_row[1] ? position_row[1] : position_row[2]);
  assign slot_row[1] = (new_row[0] && new_row[1]) ? position_row[1] : position_row[2];
  assign slot_row[2] = position_row[2];

  assign allocate = ((new_count != 2'd0) ? slot[0] : '0)
                  | ((new_count >= 2'd2) ? slot[1] : '0)
                  | ((new_count == 2'd3) ? slot[2] : '0);

  // entry that takes each bit
  always_comb begin
    destination[0] = hit[0] | (fresh[0] ? slot[0] : '0);

    destination[1] = hit[1];
    if (fresh[1]) begin
      destination[1] = destination[1] | ((new_row[0] && !same_01) ? slot[1] : slot[0]);
    end

    destination[2] = hit[2];
    if (fresh[2]) begin
      if (same_02) begin
        destination[2] = destination[2] | slot[0];
      end else if (same_12) begin
        destination[2] = destination[2] | (new_row[0] ? slot[1] : slot[0]);
      end else begin
        case (2'(new_row[0]) + 2'(new_row[1]))
          2'd0:    destination[2] = destination[2] | slot[0];
          2'd1:    destination[2] = destination[2] | slot[1];
          default: destination[2] = destination[2] | slot[2];
        endcase
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      count <= '0;
    end else begin
      valid <= (valid & ~(pop ? head : '0)) | (dispatch ? allocate : '0);
      if (pop) begin
        head <= rotate(head, 1);
      end
      if (dispatch) begin
        case (new_count)
          2'd1:    tail <= slot[1];
          2'd2:    tail <= slot[2];
          2'd3:    tail <= rotate(tail, 3);
          default: tail <= tail;
        endcase
      end
      count <= count - COUNT_WIDTH'(pop) + (dispatch ? COUNT_WIDTH'(new_count) : '0);
    end
  end

  // rows and masks, gated unless a position of this bank is taken
  assign array_enable = dispatch && (target != 3'd0);

  fidx_clock_gate u_gate (
    .clk         (clk),
    .enable      (array_enable),
    .test_enable (test_enable),
    .gated_clk   (array_clk)
  );

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [63:0] base;
    logic [63:0] bits;

    assign base = allocate[e] ? 64'd0 : mask[e];
    assign bits = (destination[0][e] ? position_bit[0] : 64'd0)
                | (destination[1][e] ? position_bit[1] : 64'd0)
                | (destination[2][e] ? position_bit[2] : 64'd0);

    always_ff @(posedge array_clk) begin
      mask[e] <= base | bits;
      if (allocate[e]) begin
        row[e] <= slot[0][e] ? slot_row[0] : (slot[1][e] ? slot_row[1] : slot_row[2]);
      end
    end
  end

  // head entry to the bank write port
  always_comb begin
    write_row = '0;
    write_mask = '0;
    for (int e = 0; e < DEPTH; e++) begin
      write_row = write_row | (head[e] ? row[e] : 7'd0);
      write_mask = write_mask | (head[e] ? mask[e] : 64'd0);
    end
  end

  assign write_valid = pop;

  // assertions wait for a reset seen at a clock edge, since rst_n comes
  // from registers that start at any value. an assertion's pass action
  // sets the flag, so synthesis, which drops assertions, keeps no logic.
  logic reset_seen = 1'b0;

  reset_at_edge: assert property (@(posedge clk) disable iff (rst_n) 1'b1) reset_seen <= 1'b1;

  overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(dispatch && (32'(count) - 32'(pop) + 32'(new_count) > 32'(DEPTH))));

endmodule
