`timescale 1ns / 1ps

// Bench of fidx_slice alone, at its ports, for the own check slice_ports
// (scripts/slice_ports.py), which builds it once for each QUEUE_DEPTH that the
// specification accepts. The sign-off bench drives the slice through the top,
// whose instances take the default QUEUE_DEPTH and whose own reset hides the
// slice's outputs while core_rst_n is low; this bench sets the parameter and
// reads the slice's ports in every cycle.
//
// What is checked, from the slice chapter and the interface chapter:
// - reset: in every cycle after an edge at which core_rst_n is low, bc_ready,
//   st_init_done, st_swapped, st_bank_busy, st_flow_busy and dr_valid are low;
//   counting as edge 1 the first edge at which core_rst_n is high,
//   st_init_done rises at edge 256 and stays high, and bc_ready stays low up
//   to edge 256 (it can first rise at edge 257);
// - drain: every word on dr_ equals the model's, in the fixed order (filter
//   rows of banks 0 to 3, flow entries 0 to 255, trailer), one block of 769
//   words per marker; a presented word stays until it transfers; no word
//   comes that the model does not expect; st_swapped toggles once per marker;
// - the bench drives bc_ as the top may: a beat in the cycle after edge t
//   only if bc_ready was high after edge t - 4, which gives the slice the four
//   beats after a fall of bc_ready that the interface chapter allows.
//
// The traffic fills every bank queue to QUEUE_DEPTH entries with records whose
// three positions fall on three rows of one bank, runs mixed records and
// markers with dr_ready random, applies a core reset while a drain runs and
// the queues are loaded, and fills the queues again after it. The number of
// cycles in which each queue holds QUEUE_DEPTH valid entries is read from the
// queue's valid bits and printed, so that the check can see the fill reached.
//
// Plusargs: +seed=N, +slice=N (slice_id, 0 to 5). Last line SLICE PASS or
// SLICE FAIL.

module fidx_slice_tb;
  import fidx_tb_pkg::*;

  parameter int QUEUE_DEPTH = 6;

  localparam real PERIOD = 0.8333;
  localparam int INIT_EDGES = 256;
  localparam int TOP_DELAY = 4;
  localparam int BLOCK_WORDS = FILTER_WORDS + ENTRIES + 1;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int MAX_ERRORS = 10;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  bank;
    logic [7:0]  addr;
    logic [63:0] data;
  } drain_word_t;

  typedef struct {
    tuple_t      tuple;
    logic [7:0]  index;
    logic [19:0] tag;
  } flow_t;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [2:0]   slice_id = 3'd0;
  logic         bc_valid = 1'b0;
  logic         bc_ready;
  logic         bc_kind = 1'b0;
  logic         bc_sel = 1'b0;
  logic [127:0] bc_src = '0;
  logic [127:0] bc_dst = '0;
  logic [39:0]  bc_pp = '0;
  logic [7:0]   bc_index = '0;
  logic [19:0]  bc_tag = '0;
  logic [31:0]  bc_offset = '0;
  logic         dr_valid;
  logic         dr_ready = 1'b0;
  logic [63:0]  dr_data;
  logic [1:0]   dr_kind;
  logic [1:0]   dr_bank;
  logic [7:0]   dr_addr;
  logic         st_init_done;
  logic         st_swapped;
  logic         st_bank_busy;
  logic         st_flow_busy;
  logic [3:0]   scan_out;

  fidx_slice #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .slice_id     (slice_id),
    .bc_valid     (bc_valid),
    .bc_ready     (bc_ready),
    .bc_kind      (bc_kind),
    .bc_sel       (bc_sel),
    .bc_src       (bc_src),
    .bc_dst       (bc_dst),
    .bc_pp        (bc_pp),
    .bc_index     (bc_index),
    .bc_tag       (bc_tag),
    .bc_offset    (bc_offset),
    .dr_valid     (dr_valid),
    .dr_ready     (dr_ready),
    .dr_data      (dr_data),
    .dr_kind      (dr_kind),
    .dr_bank      (dr_bank),
    .dr_addr      (dr_addr),
    .st_init_done (st_init_done),
    .st_swapped   (st_swapped),
    .st_bank_busy (st_bank_busy),
    .st_flow_busy (st_flow_busy),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2.0) core_clk = !core_clk;

  // run state
  int  seed;
  int  slice;
  int  errors = 0;
  int  cycle = 0;
  int  records = 0;
  int  markers = 0;
  int  resets = 0;
  int  words = 0;
  int  held_cycles = 0;
  int  ready_percent = 100;
  int  full_cycles [BANKS] = '{0, 0, 0, 0};
  int  swaps_since_reset = 0;
  int  markers_since_reset = 0;

  // model of the open block and the words the slice owes
  logic [63:0] model_filter [BANKS][ROWS];
  logic [63:0] model_table [ENTRIES];
  logic [31:0] model_collisions;
  drain_word_t expected [$];
  flow_t       pool [12];

  task automatic fail(string message);
    $display("%t ERROR depth %0d slice %0d: %s", $realtime, QUEUE_DEPTH, slice, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("SLICE depth %0d slice %0d seed %0d cycles %0d records %0d markers %0d resets %0d words %0d held %0d",
             QUEUE_DEPTH, slice, seed, cycle, records, markers, resets, words, held_cycles);
    $display("SLICE full %0d %0d %0d %0d", full_cycles[0], full_cycles[1], full_cycles[2], full_cycles[3]);
    if (errors == 0) begin
      $display("SLICE PASS");
    end else begin
      $display("SLICE FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // model
  task automatic model_clear();
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        model_filter[b][r] = '0;
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      model_table[e] = '0;
    end
    model_collisions = '0;
  endtask

  task automatic model_record(tuple_t tuple, bit sel, logic [7:0] index, logic [19:0] tag, logic [31:0] offset);
    hash_t       h = hash(tuple);
    logic [14:0] q;
    logic [63:0] entry;
    for (int key = 0; key < 3; key++) begin
      q = h.position[key][slice];
      model_filter[q[14:13]][q[12:6]][q[5:0]] = 1'b1;
    end
    if (sel) begin
      entry = model_table[index];
      if (!entry[63]) begin
        model_table[index] = {1'b1, tag, 11'd1, offset};
      end else if (entry[62:43] == tag) begin
        if (entry[42:32] != 11'(COUNT_MAX)) begin
          entry[42:32] = entry[42:32] + 11'd1;
        end
        model_table[index] = entry;
      end else if (model_collisions != '1) begin
        model_collisions = model_collisions + 32'd1;
      end
    end
  endtask

  task automatic model_marker();
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        expected.push_back({2'd0, 2'(b), 8'(r), model_filter[b][r]});
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      expected.push_back({2'd1, 2'd0, 8'(e), model_table[e]});
    end
    expected.push_back({2'd2, 2'd0, 8'd0, {32'd0, model_collisions}});
    model_clear();
  endtask

  // Monitor. At each edge the values read are those of the cycle that the
  // edge ends, and the edge counts describe the edge before it.
  int          high_edges = 0;
  bit          reset_edge_seen = 1'b0;
  logic [TOP_DELAY-1:0] ready_after = '0;
  bit          presented = 1'b0;
  drain_word_t presented_word;
  logic        swapped_before = 1'b0;

  function automatic string word_text(drain_word_t word);
    return $sformatf("kind %0d bank %0d addr %0d data %016h", word.kind, word.bank, word.addr, word.data);
  endfunction

  always @(posedge core_clk) begin
    drain_word_t word;
    drain_word_t want;
    cycle <= cycle + 1;
    word = {dr_kind, dr_bank, dr_addr, dr_data};

    if (reset_edge_seen) begin
      if (high_edges == 0) begin
        if (bc_ready !== 1'b0 || st_init_done !== 1'b0 || st_swapped !== 1'b0 || st_bank_busy !== 1'b0
            || st_flow_busy !== 1'b0 || dr_valid !== 1'b0) begin
          fail($sformatf("after a reset edge: bc_ready %b st_init_done %b st_swapped %b st_bank_busy %b st_flow_busy %b dr_valid %b",
                         bc_ready, st_init_done, st_swapped, st_bank_busy, st_flow_busy, dr_valid));
        end
      end else begin
        if (high_edges < INIT_EDGES && st_init_done !== 1'b0) begin
          fail($sformatf("st_init_done high after edge %0d of the clear", high_edges));
        end
        if (high_edges >= INIT_EDGES && st_init_done !== 1'b1) begin
          fail($sformatf("st_init_done low after edge %0d of the clear", high_edges));
        end
        if (high_edges <= INIT_EDGES && bc_ready !== 1'b0) begin
          fail($sformatf("bc_ready high after edge %0d of the clear", high_edges));
        end
      end
      if (bc_valid && !ready_after[TOP_DELAY-1]) begin
        fail("bench error: a beat that the top may not send");
      end

      // drain words
      if (presented && (dr_valid !== 1'b1 || word !== presented_word)) begin
        fail($sformatf("presented word changed before it transferred: %s, then dr_valid %b %s",
                       word_text(presented_word), dr_valid, word_text(word)));
      end
      if (dr_valid === 1'b1 && dr_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("word that the model does not expect: %s", word_text(word)));
        end else begin
          want = expected.pop_front();
          if (word !== want) begin
            fail($sformatf("drain word %0d of its block: %s, expected %s", BLOCK_WORDS - 1 - expected.size() % BLOCK_WORDS,
                           word_text(word), word_text(want)));
          end
        end
        words <= words + 1;
      end
      if (dr_valid === 1'b1 && !dr_ready) begin
        held_cycles <= held_cycles + 1;
      end
      presented <= (dr_valid === 1'b1) && !dr_ready;
      presented_word <= word;
      if (st_swapped !== swapped_before && high_edges > 0) begin
        swaps_since_reset <= swaps_since_reset + 1;
      end
    end
    swapped_before <= st_swapped;

    // queue fill, from each queue's valid bits
    if ($countones(dut.g_queue[0].u_queue.valid) == QUEUE_DEPTH) full_cycles[0] <= full_cycles[0] + 1;
    if ($countones(dut.g_queue[1].u_queue.valid) == QUEUE_DEPTH) full_cycles[1] <= full_cycles[1] + 1;
    if ($countones(dut.g_queue[2].u_queue.valid) == QUEUE_DEPTH) full_cycles[2] <= full_cycles[2] + 1;
    if ($countones(dut.g_queue[3].u_queue.valid) == QUEUE_DEPTH) full_cycles[3] <= full_cycles[3] + 1;

    // state after this edge
    if (!core_rst_n) begin
      reset_edge_seen <= 1'b1;
      high_edges <= 0;
      ready_after <= '0;
      presented <= 1'b0;
      swaps_since_reset <= 0;
    end else begin
      if (high_edges < INIT_EDGES + 1) begin
        high_edges <= high_edges + 1;
      end
      ready_after <= {ready_after[TOP_DELAY-2:0], bc_ready === 1'b1};
    end

    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d cycles, %0d words still expected", cycle, expected.size()));
      finish_run();
    end
  end

  // dr_ready, drawn at each falling edge, low in reset
  always @(negedge core_clk) begin
    dr_ready <= core_rst_n && ($urandom_range(0, 99) < ready_percent);
  end

  // drive
  task automatic beat(bit kind, tuple_t tuple, bit sel, logic [7:0] index, logic [19:0] tag, logic [31:0] offset);
    element_t key_pp;
    forever begin
      @(negedge core_clk);
      if (ready_after[TOP_DELAY-1] && core_rst_n) begin
        break;
      end
      bc_valid = 1'b0;
    end
    bc_valid = 1'b1;
    bc_kind = kind;
    bc_sel = sel;
    bc_src = tuple.src_addr;
    bc_dst = tuple.dst_addr;
    key_pp = flow_hash::portproto(tuple);
    bc_pp = key_pp[39:0];
    bc_index = index;
    bc_tag = tag;
    bc_offset = offset;
    if (kind) begin
      model_marker();
      markers++;
      markers_since_reset++;
    end else begin
      model_record(tuple, sel, index, tag, offset);
      records++;
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      bc_valid = 1'b0;
    end
  endtask

  task automatic record(tuple_t tuple, bit sel, logic [7:0] index, logic [19:0] tag);
    beat(1'b0, tuple, sel, index, tag, $urandom);
  endtask

  task automatic marker();
    beat(1'b1, '0, 1'b0, '0, '0, '0);
  endtask

  // a record whose three positions fall on three rows of one bank
  function automatic tuple_t heavy(int bank);
    tuple_t      tuple;
    hash_t       h;
    logic [14:0] q [3];
    forever begin
      tuple = random_tuple();
      h = hash(tuple);
      for (int key = 0; key < 3; key++) begin
        q[key] = h.position[key][slice];
      end
      if (q[0][14:13] == 2'(bank) && q[1][14:13] == 2'(bank) && q[2][14:13] == 2'(bank)
          && q[0][12:6] != q[1][12:6] && q[0][12:6] != q[2][12:6] && q[1][12:6] != q[2][12:6]) begin
        return tuple;
      end
    end
  endfunction

  task automatic fill(int bank, int count);
    for (int i = 0; i < count; i++) begin
      record(heavy(bank), $urandom_range(0, 1), 8'($urandom_range(0, 255)), 20'($urandom));
    end
  endtask

  // records of a small pool of flows, on few indices so that tags collide,
  // and fresh ones, with gaps and markers
  task automatic mixed(int count);
    flow_t flow;
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(0, 9) < 7) begin
        flow = pool[$urandom_range(0, 11)];
      end else begin
        flow.tuple = random_tuple();
        flow.index = 8'($urandom_range(0, 255));
        flow.tag = 20'($urandom);
      end
      record(flow.tuple, $urandom_range(0, 3) != 0, flow.index, flow.tag);
      if ($urandom_range(0, 39) == 0) begin
        marker();
        if ($urandom_range(0, 3) == 0) begin
          marker();
        end
      end
      if ($urandom_range(0, 4) == 0) begin
        idle($urandom_range(1, 6));
      end
    end
  endtask

  task automatic reset(int cycles);
    @(negedge core_clk);
    bc_valid = 1'b0;
    core_rst_n = 1'b0;
    resets++;
    expected.delete();
    model_clear();
    markers_since_reset = 0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // all words out and the slice idle
  task automatic settle();
    int quiet = 0;
    idle(1);
    while (quiet < 64) begin
      @(negedge core_clk);
      if (expected.size() == 0 && !dr_valid && !st_bank_busy && !st_flow_busy) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (swaps_since_reset != markers_since_reset) begin
      fail($sformatf("%0d swaps for %0d markers since the reset", swaps_since_reset, markers_since_reset));
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("slice=%d", slice)) begin
      slice = 0;
    end
    if (slice < 0 || slice >= SLICES) begin
      fail($sformatf("slice %0d is not 0 to %0d", slice, SLICES - 1));
      finish_run();
    end
    slice_id = 3'(slice);
    void'($urandom(seed));
    flow_hash::build_columns();
    model_clear();
    for (int i = 0; i < 12; i++) begin
      pool[i].tuple = random_tuple();
      pool[i].index = 8'($urandom_range(0, 5));
      pool[i].tag = 20'($urandom_range(0, 3));
    end

    // power-up reset of 14 cycles
    reset(14);

    // every queue filled, the drain taking each word
    ready_percent = 100;
    for (int b = 0; b < BANKS; b++) begin
      fill(b, 3 * QUEUE_DEPTH);
    end
    marker();

    // mixed traffic with a slow drain
    ready_percent = 60;
    mixed(200);
    marker();

    // a drain running and a queue loaded at a core reset
    ready_percent = 30;
    fill($urandom_range(0, 3), 2 * QUEUE_DEPTH);
    marker();
    fill($urandom_range(0, 3), 2 * QUEUE_DEPTH);
    reset(12 + $urandom_range(0, 8));

    // the queues filled again after it
    ready_percent = 90;
    for (int b = BANKS - 1; b >= 0; b--) begin
      fill(b, 3 * QUEUE_DEPTH);
    end
    mixed(60);
    marker();
    settle();
    finish_run();
  end

endmodule
