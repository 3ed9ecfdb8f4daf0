`timescale 1ns/1ps

module fidx_tb;
  import fidx_tb_pkg::*;

  // Clocks and resets start defined, so that no random start value of a
  // netlist makes a clock edge or releases a reset at time 0.
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         stg_clk = 1'b0;
  logic         stg_rst_n = 1'b0;
  logic         rec_tvalid;
  logic         rec_tready;
  logic [383:0] rec_tdata;
  logic         rec_tlast;
  logic         idx_tvalid;
  logic         idx_tready;
  logic [127:0] idx_tdata;
  logic         idx_tlast;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  fidx dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .stg_clk    (stg_clk),
    .stg_rst_n  (stg_rst_n),
    .rec_tvalid (rec_tvalid),
    .rec_tready (rec_tready),
    .rec_tdata  (rec_tdata),
    .rec_tlast  (rec_tlast),
    .idx_tvalid (idx_tvalid),
    .idx_tready (idx_tready),
    .idx_tdata  (idx_tdata),
    .idx_tlast  (idx_tlast),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run options
  string test_name;
  int    seed;
  real   core_period;
  real   stg_phase;
  string scan_setting;
  bit    scan_noise;
  bit    trace;

  // Words that a storage reset may drop: eight in the crossing FIFO, the
  // idx_ output register and the words written up to the fourth core edge
  // after the fall, when the arbiter has stopped.
  localparam int LOST_WORDS = 13;
  localparam int INIT_CYCLES = 256;
  localparam int WATCHDOG_NS = 150000;

  // clocks
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.8333;
    end
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // the storage clock phase moves with the seed
  initial begin
    int phase_seed;
    stg_clk = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    stg_phase = real'((phase_seed * 389) % 1000) / 1000.0;
    #(stg_phase);
    forever begin
      #0.5 stg_clk = ~stg_clk;
    end
  end

  // checker state
  flow_index_model model;
  index_stream     stream;
  index_stream     old_stream;
  int              errors;
  longint          core_cycle;
  longint          stg_cycle;
  bit              judge_core;
  bit              judge_stg;
  longint          core_release_cycle;
  realtime         core_fall_time;
  realtime         stg_fall_time;
  bit              init_seen;
  longint          init_cycles;
  int              continuation;
  int              continuations;
  int              cut_beats;

  // stimulus state
  typedef struct {
    beat_t  data;
    int     gap;
  } item_t;

  item_t  send_queue [$];
  beat_t  urgent_beat;
  bit     urgent_pending;
  longint urgent_at;
  bit     presenting;
  longint accepted_beats;
  longint accepted_records;
  longint last_accept_cycle;
  longint marker_cycles [$];
  int     ready_percent;
  bit     ready_low;
  longint words_out;
  longint last_word_cycle;
  bit     held;
  word_t  held_data;
  bit     held_last;
  logic [7:0] scan_noise_word;
  logic [7:0] scan_last;
  longint scan_changes;

  // case replay
  localparam int CASE_BEATS = 1024;
  localparam int CASE_WORDS = 4096;
  localparam int CASE_REPLIES = 256;
  bit          capturing;
  word_fifo    captured [SLICES];
  word_t       captured_replies [$];
  logic [31:0]  case_header [4];
  logic [415:0] case_beats [CASE_BEATS];
  word_t        case_words [CASE_WORDS];
  word_t        case_replies [CASE_REPLIES];
  word_t        case_masks [CASE_REPLIES];

  task automatic fail(string message);
    $display("%t ERROR %s: %s", $realtime, test_name, message);
    errors++;
    if (errors >= 10) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
`ifdef SCAN_NOISE_COUNT
    $display("scan_in %0s: %0d bit changes in %0d cycles", scan_setting, scan_changes, core_cycle);
`endif
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS * 1.0);
    fail("watchdog expired");
    finish_run();
  end

  // resets
  // A reset that falls on a clock edge may be seen by the checkers before
  // the design has cleared its outputs, so that edge is not judged.
  always @(negedge core_rst_n) begin
    judge_core = 1;
    core_fall_time = $realtime;
    if (stg_rst_n && judge_stg) begin
      old_stream = stream;
      continuation = idx_tvalid ? 4 : 3;
    end else begin
      old_stream = null;
    end
    stream = new();
    model.reset();
  end

  always @(posedge core_rst_n) begin
    core_release_cycle = core_cycle;
    init_seen = 0;
  end

  always @(negedge stg_rst_n) begin
    judge_stg = 1;
    stg_fall_time = $realtime;
    old_stream = null;
    stream.lose_fifo(LOST_WORDS);
  end

  // record side: acceptance, model and driver
  always @(posedge core_clk) begin
    core_cycle++;

    if (judge_core && !core_rst_n && rec_tready && $realtime > core_fall_time) begin
      fail("rec_tready high while core_rst_n is low");
    end
    if (judge_core && core_rst_n && rec_tready && core_cycle - core_release_cycle <= INIT_CYCLES) begin
      fail($sformatf("rec_tready rose %0d cycles after the core reset, before the clear",
                     core_cycle - core_release_cycle));
    end
    if (judge_core && core_rst_n && !init_seen) begin
      if (rec_tready) begin
        init_seen = 1;
        init_cycles = core_cycle - core_release_cycle;
      end else if (core_cycle - core_release_cycle > 4 * INIT_CYCLES) begin
        fail("rec_tready did not rise after the core reset");
        init_seen = 1;
      end
    end

    if (rec_tvalid && rec_tready && core_rst_n && judge_core) begin
      accept(rec_tdata);
    end

    if (!rec_tvalid || rec_tready) begin
      presenting = 0;
      if (urgent_pending && core_cycle + 1 >= urgent_at) begin
        rec_tvalid <= 1'b1;
        rec_tdata <= urgent_beat;
        urgent_pending = 0;
        presenting = 1;
      end else if (send_queue.size() > 0 && send_queue[0].gap > 0) begin
        send_queue[0].gap--;
      end else if (send_queue.size() > 0) begin
        rec_tvalid <= 1'b1;
        rec_tdata <= send_queue[0].data;
        void'(send_queue.pop_front());
        presenting = 1;
      end
      if (!presenting) begin
        rec_tvalid <= 1'b0;
        rec_tdata <= filler();
      end
      rec_tlast <= 1'($urandom);
    end

    // The noise is drawn in both settings, so that zero and random runs
    // present the same records and can be compared cycle by cycle.
    scan_noise_word = 8'($urandom);
    scan_in <= scan_noise ? scan_noise_word : '0;
  end

  // output record, one line per cycle of each clock
  // Counting the scan_in changes moves Verilator's order among processes that
  // draw from $urandom in one time step, which changes the records of every
  // run, so only the scan noise check compiles it in.
  always @(negedge core_clk) begin
`ifdef SCAN_NOISE_COUNT
    scan_changes += $countones(scan_in ^ scan_last);
    scan_last = scan_in;
`endif
    if (trace) begin
      $display("TRACE core %0d %b %h", core_cycle, rec_tready, scan_out);
    end
  end

  always @(negedge stg_clk) begin
    if (trace) begin
      $display("TRACE stg %0d %b %b %h", stg_cycle, idx_tvalid, idx_tlast, idx_tdata);
    end
  end

  task automatic accept(beat_t data);
    tuple_t tuple;
    accepted_beats++;
    last_accept_cycle = core_cycle;
    case (data[383:380])
      BEAT_RECORD: begin
        tuple = data[295:0];
        model.record(tuple, data[327:296]);
        accepted_records++;
      end
      BEAT_MARKER: begin
        model.marker(stream, core_cycle);
        marker_cycles.push_back(core_cycle);
      end
      BEAT_WRITE: model.write(data[7:0], data[127:64], stream);
      BEAT_READ: stream.replies.push_back(model.read(data[7:0], stream));
      default: ;
    endcase
  endtask

  // index side: protocol, stream check and ready
  always @(posedge stg_clk) begin
    stg_cycle++;

    if (judge_stg && !stg_rst_n) begin
      if (idx_tvalid && $realtime > stg_fall_time) begin
        fail("idx_tvalid high while stg_rst_n is low");
      end
      held = 0;
    end else if (judge_stg) begin
      if (held && !idx_tvalid) begin
        fail($sformatf("presented beat withdrawn: %s", describe(held_data)));
      end else if (held && (idx_tdata != held_data || idx_tlast != held_last)) begin
        fail($sformatf("presented beat changed from %s to %s", describe(held_data), describe(idx_tdata)));
      end
      if (idx_tvalid && idx_tready) begin
        check_word(idx_tdata, idx_tlast);
        words_out++;
        last_word_cycle = stg_cycle;
      end
      held = idx_tvalid && !idx_tready;
      held_data = idx_tdata;
      held_last = idx_tlast;
    end

    if (ready_low) begin
      idx_tready <= 1'b0;
    end else begin
      idx_tready <= ($urandom_range(1, 100) <= ready_percent);
    end
  end

  task automatic check_word(word_t word, bit last);
    if (old_stream != null) begin
      if (word[79:77] == WORD_CUT) begin
        if (!old_stream.open) begin
          fail($sformatf("cut beat although no block was open: %s", describe(word)));
        end else if (word != index_word(old_stream.out_block, WORD_CUT, 0, 2'b0, 8'b0, 64'b0) || !last) begin
          fail($sformatf("malformed cut beat for block %0d: %s last %0d", old_stream.out_block,
                         describe(word), last));
        end
        cut_beats++;
        old_stream = null;
        return;
      end
      if (continuation > 0 && old_stream.expects(word, last)) begin
        if (!old_stream.check(word, last)) begin
          fail(old_stream.error);
        end
        continuation--;
        continuations++;
        return;
      end
      if (old_stream.open) begin
        fail($sformatf("block %0d, open at the core reset, not closed by a cut beat before %s",
                       old_stream.out_block, describe(word)));
      end
      old_stream = null;
    end
    if (!stream.check(word, last)) begin
      fail(stream.error);
    end
    if (capturing) begin
      if (word[79:77] == WORD_REPLY) begin
        captured_replies.push_back(word);
      end else begin
        captured[int'(word[76:74])].push(word);
      end
    end
  endtask

  // test helpers
  task automatic send(beat_t data, int gap = 0);
    item_t item;
    item.data = data;
    item.gap = gap;
    send_queue.push_back(item);
  endtask

  // jumps the queue at the first free slot, to be accepted at cycle at
  task automatic send_urgent(beat_t data, longint at);
    urgent_beat = data;
    urgent_at = at;
    urgent_pending = 1;
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || presenting || urgent_pending) begin
      @(negedge core_clk);
    end
  endtask

  function automatic bit settled();
    if (old_stream != null) begin
      if (old_stream.open) begin
        return 0;
      end
    end
    return send_queue.size() == 0 && !presenting && !urgent_pending && stream.pending() == 0
           && init_seen && core_rst_n;
  endfunction

  // every expected word out, then the design must sit ready and silent
  task automatic wait_idle(int limit = 40000);
    int waited = 0;
    while (!settled()) begin
      @(negedge core_clk);
      waited++;
      if (stream.skipping() && stg_cycle - last_word_cycle > 1000 && ready_percent == 100 && !ready_low
          && send_queue.size() == 0 && !presenting) begin
        if (!stream.settle_lost()) begin
          fail(stream.error);
        end
      end
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d words and %0d replies pending, queue %0d",
                       limit, stream.pending_words(), stream.replies.size(), send_queue.size()));
        finish_run();
      end
    end
    cycles(40);
    if (!rec_tready && core_rst_n) begin
      fail("rec_tready low with nothing in flight");
    end
  endtask

  task automatic wait_words(longint count);
    longint target = words_out + count;
    int waited = 0;
    while (words_out < target) begin
      @(negedge core_clk);
      waited++;
      if (waited > 40000) begin
        fail("index words stopped");
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(longint count);
    int waited = 0;
    while (accepted_beats < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > 40000) begin
        fail("record stream stopped");
        finish_run();
      end
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [63:0] value);
    int target;
    int waited = 0;
    wait_sent();
    target = stream.replies_seen + stream.replies.size() + 1;
    send(read_beat(address));
    while (stream.replies_seen < target) begin
      @(negedge core_clk);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("no reply to the read of register %0d", address));
        finish_run();
      end
    end
    value = stream.reply_value[address];
  endtask

  task automatic read_all();
    logic [63:0] value;
    for (int address = 0; address <= 10; address++) begin
      read_register(8'(address), value);
    end
  endtask

  logic [31:0] next_offset;
  tuple_t      flows [];

  function automatic beat_t record(tuple_t tuple);
    beat_t beat;
    logic [15:0] length = 16'($urandom_range(64, 1518));
    beat = record_beat(tuple, next_offset, length, 36'({$urandom, $urandom}));
    next_offset += 32'(length);
    return beat;
  endfunction

  // keeps rec_tvalid high by topping up the queue every cycle
  task automatic feed(int count, int single = -1);
    int sent = 0;
    while (sent < count) begin
      while (send_queue.size() < 4 && sent < count) begin
        if (single >= 0) begin
          send(record(flows[single]));
        end else begin
          send(record(flows[$urandom_range(0, flows.size() - 1)]));
        end
        sent++;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic feed_until(longint cycle);
    while (core_cycle < cycle) begin
      while (send_queue.size() < 4) begin
        send(record(flows[$urandom_range(0, flows.size() - 1)]));
      end
      @(negedge core_clk);
    end
  endtask

  function automatic void make_flows(int count);
    flows = new[count];
    for (int i = 0; i < count; i++) begin
      flows[i] = random_tuple();
    end
  endfunction

  task automatic core_reset_pulse(real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic stg_reset_pulse(real length);
    stg_rst_n = 1'b0;
    #(length);
    stg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(real length, real stg_extra);
    core_rst_n = 1'b0;
    stg_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    #(stg_extra);
    stg_rst_n = 1'b1;
  endtask

  task automatic start();
    #1.0;
    core_rst_n = 1'b0;
    stg_rst_n = 1'b0;
    #(20.0 + real'($urandom_range(0, 1000)) / 1000.0);
    core_rst_n = 1'b1;
    #(real'($urandom_range(0, 3000)) / 1000.0);
    stg_rst_n = 1'b1;
    wait_init();
  endtask

  task automatic wait_init();
    while (!(init_seen && core_rst_n)) begin
      @(negedge core_clk);
    end
  endtask

  // checks of the drained image
  task automatic expect_flow(int slice, int index, logic [19:0] tag, logic [10:0] count, logic [31:0] first);
    logic [63:0] entry = stream.seen_flow[slice][index];
    if (entry != {1'b1, tag, count, first}) begin
      fail($sformatf("flow entry %0d of slice %0d reads %h, expected tag %h count %0d first %h",
                     index, slice, entry, tag, count, first));
    end
  endtask

  // tests

  task automatic test_workload();
    longint first_cycle;
    longint first_records;
    longint window;
    real    rate;
    logic [63:0] value;
    make_flows(4096);
    ready_percent = 100;

    first_cycle = core_cycle + 1;
    first_records = accepted_records;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    feed(2000);
    send_urgent(marker_beat(), core_cycle + 2);
    while (marker_cycles.size() == 0) begin
      feed(1);
    end

    feed_until(marker_cycles[0] + MARKER_GAP - 4);
    send_urgent(marker_beat(), marker_cycles[0] + MARKER_GAP);
    while (marker_cycles.size() < 2) begin
      feed(1);
    end
    $display("workload: markers accepted %0d cycles apart", marker_cycles[1] - marker_cycles[0]);

    while (stream.pending_words() > 0) begin
      feed(1);
    end
    window = core_cycle - first_cycle;
    rate = real'(accepted_records - first_records) / real'(window);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE records_per_cycle %0.4f", rate);
    $display("workload: %0d records in %0d cycles", accepted_records - first_records, window);

    wait_idle();
    read_all();
  endtask

  // A burst of such flows right before a marker holds back the swap of that
  // slice, so the others start their drain first.
  task automatic late_marker(int slice);
    for (int i = 0; i < 40; i++) begin
      send(record(flow_hash::late_flow(slice)));
    end
    send(marker_beat());
  endtask

  // Each record ahead of the marker takes three entries of one bank queue of
  // the slice. From an idle pipeline the top takes about 15 beats back to
  // back, so a marker late in that run waits behind the longest backlog and
  // the slice swaps some 20 cycles after the others. It then drains the last
  // flow entries of the block alone, granted in consecutive cycles.
  task automatic lone_drain(int slice, int count);
    for (int i = 0; i < count; i++) begin
      send(record(flow_hash::heavy_flow(slice, 0)));
    end
    send(marker_beat());
  endtask

  // The slice chapter puts an isolated record's flow write at edge 6 and its
  // first bank write at edge 7, with one more edge for each further row that
  // the record sets in one bank.
  function automatic tuple_t tuple_with_rows(int rows);
    tuple_t tuple;
    do begin
      tuple = random_tuple();
    end while (flow_hash::bank_rows(tuple) != rows);
    return tuple;
  endfunction

  // An isolated record with the given rows in one bank, then both latency
  // registers read back.
  task automatic latency_isolated(int rows, output logic [63:0] bank, output logic [63:0] flow);
    send(record(tuple_with_rows(rows)));
    wait_sent();
    cycles(30);
    read_register(REG_LATENCY_BANK, bank);
    read_register(REG_LATENCY_FLOW, flow);
  endtask

  // From an idle pipeline, a record whose positions lie on one row per bank
  // in every slice is accepted at edge 0 (its flow entry is written at edge 6
  // and its last filter bit at edge 7), and the beat second is accepted at
  // edge distance. The edges are those at which the bench saw the two beats
  // accepted; a set-up that missed them fails, rather than test something
  // else. Both registers are read back about 40 cycles later, or once the
  // block that a marker closed has drained.
  task automatic latency_pair(string name, beat_t second, int distance, int want_bank, int want_flow);
    longint base;
    longint first_edge;
    longint second_edge;
    logic [63:0] bank;
    logic [63:0] flow;
    wait_sent();
    base = accepted_beats;
    send(record(tuple_with_rows(1)));
    send(second, distance - 1);
    wait_accepted(base + 1);
    first_edge = last_accept_cycle;
    wait_accepted(base + 2);
    second_edge = last_accept_cycle - first_edge;
    if (second_edge != longint'(distance)) begin
      fail($sformatf("latency set-up: %s accepted %0d edges after the measured record, not %0d",
                     name, second_edge, distance));
    end
    if (second[383:380] == BEAT_MARKER) begin
      wait_idle();
    end else begin
      cycles(40);
    end
    read_register(REG_LATENCY_BANK, bank);
    read_register(REG_LATENCY_FLOW, flow);
    $display("latency: %s accepted at edge %0d after a record with one row per bank, bank path %0d, flow path %0d cycles",
             name, second_edge, bank, flow);
    if (bank != 64'(want_bank) || flow != 64'(want_flow)) begin
      fail($sformatf("%s accepted at edge %0d behind a record with one row per bank (bank write at edge 7, flow write at edge 6): LATENCY_BANK %0d LATENCY_FLOW %0d, expected %0d and %0d",
                     name, distance, bank, flow, want_bank, want_flow));
    end
  endtask

  task automatic test_latency();
    logic [63:0] bank;
    logic [63:0] flow;
    logic [63:0] worst;
    tuple_t tuple;
    int rows;
    ready_percent = 100;

    read_register(REG_LATENCY_BANK, bank);
    read_register(REG_LATENCY_FLOW, flow);
    if (bank != 0 || flow != 0) begin
      fail($sformatf("latency registers read %0d and %0d before any record", bank, flow));
    end

    // A measurement ends at the edge at which the flag is seen to fall, two
    // edges after the write edge w; a record or marker accepted before w + 2
    // drops it, one accepted at w + 2 does not. Both registers still hold
    // the 0 of the reset: a second record at edge 6 or 7 drops both paths,
    // one at edge 8 (w + 2 of the flow path, w + 1 of the bank path) lets the
    // flow path alone be measured.
    latency_pair("record with two rows in one bank", record(tuple_with_rows(2)), 6, 0, 0);
    latency_pair("record with two rows in one bank", record(tuple_with_rows(2)), 7, 0, 0);
    latency_pair("record with two rows in one bank", record(tuple_with_rows(2)), 8, 0, 6);

    worst = 0;
    for (int i = 0; i < 9; i++) begin
      do begin
        tuple = random_tuple();
      end while (flow_hash::bank_rows(tuple) != i % 3 + 1);
      rows = flow_hash::bank_rows(tuple);
      send(record(tuple));
      wait_sent();
      cycles(30);
      read_register(REG_LATENCY_BANK, bank);
      read_register(REG_LATENCY_FLOW, flow);
      $display("latency: record %0d to slice %0d with %0d rows in one bank, bank path %0d, flow path %0d cycles",
               i, selected_slice(hash(tuple).top), rows, bank, flow);
      if (bank != 64'(6 + rows) || flow != 64'd6) begin
        fail($sformatf("latency of an isolated record with %0d rows in one bank reads bank %0d flow %0d, expected %0d and 6",
                       rows, bank, flow, 6 + rows));
      end
      if (bank > worst) begin
        worst = bank;
      end
      if (flow > worst) begin
        worst = flow;
      end
    end
    $display("FIGURE latency_cycles %0d", worst);

    // A record close behind an isolated one is not measured. The isolated
    // record before them has the same latency as the first of the two, so
    // the register reads 7 whether or not that one is taken.
    for (int gap = 1; gap <= 6; gap++) begin
      do begin
        tuple = random_tuple();
      end while (flow_hash::bank_rows(tuple) != 1);
      send(record(tuple));
      wait_sent();
      cycles(30);
      send(record(tuple));
      do begin
        tuple = random_tuple();
      end while (flow_hash::bank_rows(tuple) != 3);
      send(record(tuple), gap - 1);
      wait_sent();
      cycles(30);
      read_register(REG_LATENCY_BANK, bank);
      if (bank != 64'd7) begin
        fail($sformatf("LATENCY_BANK reads %0d after a record %0d cycles behind an isolated one, expected 7",
                       bank, gap));
      end
    end

    // source and port positions on one row share one queue entry
    for (int b = 0; b < BANKS; b++) begin
      tuple = flow_hash::shared_row_flow(b);
      rows = flow_hash::bank_rows(tuple);
      send(record(tuple));
      wait_sent();
      cycles(30);
      read_register(REG_LATENCY_BANK, bank);
      if (bank != 64'(6 + rows)) begin
        fail($sformatf("LATENCY_BANK reads %0d for a record with two positions on one row of bank %0d, expected %0d",
                       bank, b, 6 + rows));
      end
    end

    // The bank path from 9, left by a record with three rows in one bank:
    // a second record or a marker at edge 8 (w + 1) drops the measurement,
    // one at edge 9 (w + 2) leaves 7.
    for (int second_kind = 0; second_kind < 2; second_kind++) begin
      latency_isolated(3, bank, flow);
      if (bank != 64'd9 || flow != 64'd6) begin
        fail($sformatf("latency set-up: a record with three rows in one bank reads bank %0d flow %0d, expected 9 and 6",
                       bank, flow));
      end
      if (second_kind == 0) begin
        latency_pair("record with two rows in one bank", record(tuple_with_rows(2)), 8, 9, 6);
        latency_pair("record with two rows in one bank", record(tuple_with_rows(2)), 9, 7, 6);
      end else begin
        latency_pair("marker", marker_beat(), 8, 9, 6);
        latency_pair("marker", marker_beat(), 9, 7, 6);
      end
    end
  endtask

  task automatic test_markers();
    make_flows(512);
    ready_percent = 100;

    // marker under contention, behind a burst of one flow
    flows[7] = flow_hash::late_flow(0);
    feed(300);
    feed(60, 7);
    send(record(flows[1]));
    send(marker_beat());
    send(record(flows[2]));
    feed(300);
    send(dropped_beat());
    feed(20);
    wait_idle();

    // record, marker, record with rec_tvalid held
    cycles(20);
    send(record(flows[3]));
    send(marker_beat());
    send(record(flows[4]));
    send(marker_beat());
    send(dropped_beat());
    send(marker_beat());
    send(record(flows[3]));
    wait_idle();

    lone_drain(4, 14);
    wait_idle();
    lone_drain(4, 13);
    wait_idle();
    lone_drain(1, 13);
    wait_idle();
    read_all();
  endtask

  task automatic test_early();
    make_flows(256);
    ready_percent = 100;

    feed(50);
    late_marker(1);
    wait_sent();
    feed(50);
    wait_idle();

    // one cycle short of the gap is early, the full gap is not
    send_urgent(marker_beat(), marker_cycles[0] + MARKER_GAP - 1);
    wait_sent();
    if (marker_cycles[1] - marker_cycles[0] != MARKER_GAP - 1) begin
      fail($sformatf("marker accepted %0d cycles after the previous one, not %0d",
                     marker_cycles[1] - marker_cycles[0], MARKER_GAP - 1));
    end
    feed(30);
    wait_idle();
    send_urgent(marker_beat(), marker_cycles[1] + MARKER_GAP);
    wait_sent();
    if (marker_cycles[2] - marker_cycles[1] != MARKER_GAP) begin
      fail($sformatf("marker accepted %0d cycles after the previous one, not %0d",
                     marker_cycles[2] - marker_cycles[1], MARKER_GAP));
    end

    // an early marker while the previous drain runs
    feed(30);
    send(marker_beat());
    feed(30);
    wait_idle();
    read_all();
  endtask

  task automatic send_random(int count, int lowest);
    for (int i = 0; i < count; i++) begin
      send(record(flows[$urandom_range(lowest, flows.size() - 1)]));
    end
  endtask

  localparam int COLLISIONS = 32768 + 16;

  // Flow 0 stays below the count limit, so a lost record shows in its count.
  // Flow 1 goes past it in another slice.
  task automatic test_burst();
    tuple_t other;
    hash_t  target;
    hash_t  saturated;
    hash_t  candidate;
    longint first_cycle;
    longint first_records;
    logic [31:0] first_offset [2];
    real rate;
    make_flows(64);
    ready_percent = 100;
    flows[1] = flow_hash::late_flow(4);
    saturated = hash(flows[1]);
    do begin
      flows[0] = random_ipv4();
      target = hash(flows[0]);
    end while (selected_slice(target.top) == 4);

    // same slice and index as flow 0, another tag
    do begin
      other = random_ipv4();
      candidate = hash(other);
    end while (!(selected_slice(candidate.top) == selected_slice(target.top)
                 && candidate.top[7:0] == target.top[7:0] && candidate.top[27:8] != target.top[27:8]));

    send_random(20, 2);
    wait_idle();
    first_cycle = core_cycle + 1;
    first_records = accepted_records;
    first_offset[0] = next_offset;
    feed(700, 0);
    wait_sent();
    rate = real'(accepted_records - first_records) / real'(last_accept_cycle - first_cycle + 1);
    $display("FIGURE burst_records_per_cycle %0.4f", rate);
    if (rate < 0.4) begin
      fail($sformatf("single-flow burst ran at %0.3f records per cycle", rate));
    end

    for (int i = 0; i < 7; i++) begin
      send(record(other));
    end
    first_offset[1] = next_offset;
    feed(2100, 1);
    late_marker(4);
    wait_idle();
    expect_flow(selected_slice(target.top), int'(target.top[7:0]), target.top[27:8], 11'd700, first_offset[0]);
    expect_flow(selected_slice(saturated.top), int'(saturated.top[7:0]), saturated.top[27:8], 11'(COUNT_MAX),
                first_offset[1]);
    if (stream.seen_trailer[selected_slice(target.top)] < 7) begin
      fail("collisions of the burst slice not counted");
    end
    read_all();

    // a collision count past 2^15 in one block
    flows[2] = other;
    send(record(flows[0]));
    feed(COLLISIONS, 2);
    send(marker_beat());
    wait_idle();
    if (stream.seen_trailer[selected_slice(target.top)] != 64'(COLLISIONS)) begin
      fail($sformatf("trailer of slice %0d reads %0d collisions, expected %0d", selected_slice(target.top),
                     stream.seen_trailer[selected_slice(target.top)], COLLISIONS));
    end
  endtask

  task automatic test_replies();
    logic [63:0] value;
    logic [63:0] scratch;
    longint low_start;
    bit ready_fell;
    make_flows(256);
    ready_percent = 100;

    // register map
    read_all();
    for (int i = 0; i < 4; i++) begin
      read_register(8'($urandom_range(10, 255)), value);
    end
    scratch = {$urandom, $urandom};
    send(write_beat(REG_SCRATCH, scratch));
    send(read_beat(REG_SCRATCH));
    send(write_beat(REG_ID, {$urandom, $urandom}));
    send(write_beat(REG_RECORDS, {$urandom, $urandom}));
    send(write_beat(REG_STATUS, {$urandom, $urandom}));
    send(write_beat(REG_LATENCY_BANK, {$urandom, $urandom}));
    send(write_beat(8'h33, {$urandom, $urandom}));
    read_all();
    feed(30);
    send(dropped_beat());
    send(write_beat(REG_CONTROL, 64'hffff_fffe));
    read_all();
    send(write_beat(REG_CONTROL, 64'h1));
    read_all();
    feed(17);
    send(write_beat(REG_CONTROL, 64'h1));
    late_marker(5);
    send(read_beat(REG_MARKERS));
    feed(5);
    send(read_beat(REG_RECORDS));

    // a burst of reads while idx_tready is held low mid-drain
    wait_words(700);
    ready_low = 1;
    cycles(20);
    for (int i = 0; i < 48; i++) begin
      send(read_beat(8'($urandom_range(0, 11))));
    end
    low_start = core_cycle;
    ready_fell = 0;
    while (core_cycle - low_start < 4000) begin
      @(negedge core_clk);
      if (!rec_tready) begin
        ready_fell = 1;
      end
    end
    if (!ready_fell) begin
      fail("rec_tready stayed high with 48 replies waiting and idx_tready low");
    end
    ready_low = 0;
    ready_percent = 50;
    wait_idle();
    ready_percent = 100;
    read_all();
    send(write_beat(REG_CONTROL, 64'h1));
    read_all();
  endtask

  // true when two of the first count flows take one slice and flow-table index
  function automatic bit shares_entry(tuple_t flows [6], int count);
    hash_t a;
    hash_t b;
    for (int i = 0; i < count; i++) begin
      for (int j = 0; j < i; j++) begin
        a = hash(flows[i]);
        b = hash(flows[j]);
        if (selected_slice(a.top) == selected_slice(b.top) && a.top[7:0] == b.top[7:0]) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  task automatic test_hash();
    tuple_t pair [6];
    tuple_t placed;
    hash_t  a;
    hash_t  b;
    int     differ;
    bit     rows_used [int];
    logic [63:0] entry;
    ready_percent = 100;

    // 5-tuples that differ by x^j * p, for j of 0, 16 and 160
    pair[0] = '0;
    pair[0].src_addr = 128'h0a00_0001;
    pair[0].dst_addr = 128'h0a00_0102;
    pair[0].src_port = 16'd1234;
    pair[0].dst_port = 16'd80;
    pair[0].protocol = 8'd6;
    pair[1] = pair[0];
    pair[1].src_addr = 128'h0a00_0086;
    pair[1].dst_addr = 128'h0a00_0103;
    // Each flow must find its table entry free, so the random pairs are
    // drawn again while a flow shares its slice and index with an earlier one.
    do begin
      pair[2] = random_ipv4();
      pair[3] = pair[2];
      pair[3].src_addr ^= 128'h87 << 16;
      pair[3].dst_addr ^= 128'h1 << 16;
    end while (shares_entry(pair, 4));
    do begin
      pair[4] = random_tuple();
      pair[5] = pair[4];
      pair[5].dst_addr ^= 128'h87 << 32;
      pair[5].protocol ^= 8'h1;
    end while (shares_entry(pair, 6));
    for (int i = 0; i < 6; i += 2) begin
      a = hash(pair[i]);
      b = hash(pair[i + 1]);
      if (selected_slice(a.top) == selected_slice(b.top) && a.top[27:0] == b.top[27:0]) begin
        fail($sformatf("hash pair %0d gives one slice, index and tag", i / 2));
      end
      send(record(pair[i]));
      send(record(pair[i + 1]));
    end

    // IPv4 and port keys only
    flows = new[12];
    for (int i = 0; i < 12; i++) begin
      flows[i] = random_ipv4();
      send(record(flows[i]));
    end

    // Seven records in a row set bit 57 of bank 3 in slice 2, each on a row
    // of its own, so every entry of that bank queue carries a source bit.
    rows_used.delete();
    for (int i = 0; i < 7; i++) begin
      do begin
        placed = flow_hash::placed_flow(2, 3, 57);
        a = hash(placed);
      end while (rows_used.exists(int'(a.position[0][2][12:6])));
      rows_used[int'(a.position[0][2][12:6])] = 1;
      send(record(placed));
    end
    late_marker(2);
    wait_idle();

    // both flows of each pair hold their own entry
    for (int i = 0; i < 6; i++) begin
      a = hash(pair[i]);
      entry = stream.seen_flow[selected_slice(a.top)][a.top[7:0]];
      if (!entry[63] || entry[62:43] != a.top[27:8]) begin
        fail($sformatf("flow %0d of the hash pairs missing from slice %0d entry %0d: %h",
                       i, selected_slice(a.top), a.top[7:0], entry));
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int t = s + 1; t < SLICES; t++) begin
        differ = 0;
        for (int i = 0; i < FILTER_WORDS; i++) begin
          if (stream.seen_filter[s][i] != stream.seen_filter[t][i]) begin
            differ++;
          end
        end
        if (differ == 0) begin
          fail($sformatf("slices %0d and %0d drained the same filter", s, t));
        end
      end
    end
  endtask

  task automatic test_ordering();
    make_flows(1024);
    flows[5] = flow_hash::late_flow(3);
    ready_percent = 60;

    feed(400);
    feed(300, 5);
    send(marker_beat());
    feed(200);
    send(marker_beat());
    feed(50);
    wait_idle(60000);
    ready_percent = 100;
    read_all();
  endtask

  task automatic replay(string name);
    string folder = {"tests/cases/", name, "/"};
    int beats;
    int words;
    int replies;
    logic [31:0] control;
    word_t got;

    for (int i = 0; i < 4; i++) begin
      case_header[i] = '0;
    end
    $readmemh({folder, "header.hex"}, case_header);
    $readmemh({folder, "beats.hex"}, case_beats);
    beats = int'(case_header[0]);
    words = int'(case_header[1]);
    replies = int'(case_header[2]);
    if (beats == 0 || beats > CASE_BEATS || words > CASE_WORDS || replies > CASE_REPLIES) begin
      fail($sformatf("case %s: header %0d %0d %0d unreadable or too large", name, beats, words, replies));
      return;
    end

    // each case starts from reset
    core_reset_pulse(10.0);
    wait_init();
    for (int s = 0; s < SLICES; s++) begin
      captured[s] = new();
    end
    captured_replies.delete();
    capturing = 1;

    for (int i = 0; i < beats; i++) begin
      control = case_beats[i][415:384];
      if (control[16]) begin
        wait_sent();
        while (stream.pending_words() > 0) begin
          @(negedge core_clk);
        end
      end
      send(case_beats[i][383:0], int'(control[15:0]));
    end
    wait_idle(80000);
    capturing = 0;

    // the case's own expectations, slice by slice
    for (int s = 0; s < SLICES; s++) begin
      $readmemh({folder, $sformatf("slice%0d.hex", s)}, case_words);
      if (captured[s].size() != words) begin
        fail($sformatf("case %s: slice %0d sent %0d words, expected %0d", name, s, captured[s].size(), words));
        continue;
      end
      for (int i = 0; i < words; i++) begin
        got = captured[s].pop();
        if (got != case_words[i]) begin
          fail($sformatf("case %s: slice %0d word %0d is %s, expected %s", name, s, i, describe(got),
                         describe(case_words[i])));
          break;
        end
      end
    end
    $readmemh({folder, "replies.hex"}, case_replies);
    $readmemh({folder, "reply_mask.hex"}, case_masks);
    if (captured_replies.size() != replies) begin
      fail($sformatf("case %s: %0d replies, expected %0d", name, captured_replies.size(), replies));
    end else begin
      for (int i = 0; i < replies; i++) begin
        if ((captured_replies[i] & case_masks[i]) != case_replies[i]) begin
          fail($sformatf("case %s: reply %0d is %s, expected %s", name, i, describe(captured_replies[i]),
                         describe(case_replies[i])));
        end
      end
    end
    $display("case %s: %0d beats, %0d words per slice, %0d replies", name, beats, words, replies);
  endtask

  task automatic test_cases();
    string names [6] = '{"basic", "marker_back_to_back", "early_marker", "single_flow_burst", "registers",
                         "hash_pair"};
    ready_percent = 100;
    foreach (names[i]) begin
      if (names[i] == "registers") begin
        ready_percent = 70;
      end
      replay(names[i]);
      ready_percent = 100;
    end
  endtask

  // reset assertion swept over the cycles of a reply crossing to stg_clk
  task automatic reset_sweep(bit core, bit storage);
    longint target;
    for (int k = 0; k < 24; k++) begin
      wait_idle();
      target = accepted_beats + 2;
      send(write_beat(REG_SCRATCH, {$urandom, $urandom}));
      send(read_beat(REG_SCRATCH));
      wait_accepted(target);
      #(real'(k) * 0.5 + real'($urandom_range(0, 400)) / 1000.0);
      send(read_beat(core ? REG_RECORDS : REG_ID));
      if (core && storage) begin
        both_reset_pulse(10.0, 0.0);
      end else if (core) begin
        core_reset_pulse(10.0);
      end else begin
        stg_reset_pulse(10.0);
      end
      wait_init();
    end
    wait_idle();
  endtask

  // reset in mid-drain with records streaming through it
  task automatic reset_mid_drain(bit core, bit storage, int iterations);
    bit feeding;
    make_flows(512);
    for (int i = 0; i < iterations; i++) begin
      ready_percent = 100;
      feed(150);
      send(marker_beat());
      feeding = 1;
      fork
        while (feeding) begin
          feed(1);
        end
        begin
          wait_words(longint'($urandom_range(20, 1500)));
          if ($urandom_range(0, 1) == 1) begin
            ready_low = 1;
            repeat ($urandom_range(1, 30)) @(negedge stg_clk);
          end
          #(real'($urandom_range(0, 999)) / 1000.0);
          if (core && storage) begin
            both_reset_pulse(10.0, real'($urandom_range(0, 2)));
          end else if (core) begin
            core_reset_pulse(10.0);
          end else begin
            stg_reset_pulse(10.0);
          end
          repeat ($urandom_range(0, 200)) @(negedge stg_clk);
          ready_low = 0;
          wait_init();
          cycles(100);
          feeding = 0;
        end
      join
      wait_sent();
    end
    wait_idle();
  endtask

  task automatic test_reset(bit core, bit storage);
    make_flows(256);
    reset_sweep(core, storage);
    reset_mid_drain(core, storage, 6);

    // first block after the last reset
    feed(100);
    late_marker(seed % SLICES);
    wait_idle();
    read_all();
  endtask

  // inputs move with no reset at all before the first one
  task automatic random_start();
    core_rst_n = 1'b1;
    stg_rst_n = 1'b1;
    repeat ($urandom_range(20, 200)) begin
      @(negedge core_clk);
      rec_tvalid = 1'($urandom);
      rec_tdata = filler();
      idx_tready = 1'($urandom);
    end
    both_reset_pulse(10.0 + real'($urandom_range(0, 20000)) / 1000.0, 0.0);
    wait_init();
  endtask

  initial begin
    core_rst_n = 1'b1;
    stg_rst_n = 1'b1;
    rec_tvalid = 1'b0;
    rec_tdata = '0;
    rec_tlast = 1'b0;
    idx_tready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    scan_changes = 0;
    scan_last = '0;
    errors = 0;
    core_cycle = 0;
    stg_cycle = 0;
    judge_core = 0;
    judge_stg = 0;
    core_release_cycle = 0;
    core_fall_time = 0.0;
    stg_fall_time = 0.0;
    init_seen = 0;
    init_cycles = 0;
    continuation = 0;
    continuations = 0;
    cut_beats = 0;
    urgent_pending = 0;
    urgent_beat = '0;
    urgent_at = 0;
    presenting = 0;
    accepted_beats = 0;
    accepted_records = 0;
    last_accept_cycle = 0;
    ready_percent = 100;
    ready_low = 0;
    words_out = 0;
    last_word_cycle = 0;
    held = 0;
    held_data = '0;
    held_last = 0;
    next_offset = '0;
    old_stream = null;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("scan_in=%s", scan_setting)) begin
      scan_setting = "random";
    end
    case (scan_setting)
      "random": scan_noise = 1;
      "zero": scan_noise = 0;
      default: fail($sformatf("unknown scan_in setting %s", scan_setting));
    endcase
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    flow_hash::build_columns();
    model = new();
    stream = new();
    self_test();

    if (test_name == "both_reset") begin
      random_start();
    end else begin
      start();
    end
    $display("FIGURE init_cycles %0d", init_cycles);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "markers": test_markers();
      "early": test_early();
      "burst": test_burst();
      "replies": test_replies();
      "hash": test_hash();
      "ordering": test_ordering();
      "core_reset": test_reset(1, 0);
      "stg_reset": test_reset(0, 1);
      "both_reset": test_reset(1, 1);
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (stream.skipped > 0) begin
      $display("%0s: %0d words lost to storage resets", test_name, stream.skipped);
    end
    if (cut_beats > 0 || continuations > 0) begin
      $display("%0s: %0d cut beats, %0d words sent on after a core reset", test_name, cut_beats, continuations);
    end
    finish_run();
  end

  // The column tables must agree with a plain multiply, and with values
  // worked out by hand from the field definition.
  task automatic self_test();
    tuple_t tuple = '0;
    hash_t  h;
    element_t key;
    element_t top_product;
    element_t slice_product;
    logic [125:0] sum;
    tuple.src_addr = 128'h0a00_0001;
    tuple.dst_addr = 128'h0a00_0102;
    tuple.src_port = 16'd1234;
    tuple.dst_port = 16'd80;
    tuple.protocol = 8'd6;
    h = hash(tuple);
    if (h.top != 36'h61dcb9e45 || selected_slice(h.top) != 2 || h.position[2][5] != 15'h4a91) begin
      fail("hash known answer");
    end
    for (int i = 0; i < 8; i++) begin
      key = {$urandom, $urandom, $urandom, $urandom};
      sum = flow_hash::hash_key(1, key);
      top_product = flow_hash::multiply(key, C_DST);
      slice_product = flow_hash::multiply(key, flow_hash::slice_constant(5));
      if (sum[125:90] != top_product[35:0] || sum[15*5 +: 15] != slice_product[127:113]) begin
        fail("hash tables disagree with the multiply");
      end
    end
  endtask

endmodule
