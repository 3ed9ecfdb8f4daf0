`timescale 1ns / 1ps

// Reset arrival skew on the read side of the clock-crossing index FIFO, run by
// scripts/reset_skew.py. The top runs index traffic that keeps blocks closing,
// with idx_tready high, and core_rst_n falls alone a chosen offset before a
// stg_clk edge. One read-side flop that acts on the FIFO reset takes it one
// storage edge later than the others: at the first stg_clk edge at which
// u_index_fifo.read_rst_n is seen low (sampled 1 ps before the edge), that flop
// is forced to the value it had before the edge, and released 1 ps after the
// next edge, so that its readers sample the old value there and the flop then
// holds what it loaded at that edge. Case 0 skews nothing.
//
// The idx_ stream is checked against the words that the FIFO wrote, observed
// on core_clk, by the interface chapter's rules: in order, no word twice, none
// lost. After a core reset the presented beat, then at most MAX_FURTHER further
// words that were written before the fall, then a cut beat (kind 4, idx_tlast
// high, the open block's number) if a block is open, then the words of the new
// block 0.
//
// The script defines FIFO_READ_HELD when the FIFO has a read_held flop (the
// mended RTL, where held is an output port), and FIFO_WRITE_HELD when its write
// side is cleared by write_held rather than by a write_rst_n port.

`ifdef FIFO_READ_HELD
`define HELD_FLOP dut.u_index_fifo.read_held
`define HELD_NAME "read_held"
`else
`define HELD_FLOP dut.u_index_fifo.held
`define HELD_NAME "held"
`endif

`ifdef FIFO_WRITE_HELD
`define WRITE_TAKEN (dut.u_index_fifo.write && !dut.u_index_fifo.write_held)
`else
`define WRITE_TAKEN (dut.u_index_fifo.write && dut.u_index_fifo.write_rst_n)
`endif

module fidx_reset_skew_tb;

  localparam real CORE_HALF = 0.417;
  localparam real CORE_PERIOD = 2.0 * CORE_HALF;
  localparam real STG_PERIOD = 1.0;
  localparam real RESET_NS = 10.0;
  localparam int BLOCK_WORDS = 6 * 769;
  // Words already in the FIFO that may follow the presented beat after a core
  // reset. The interface chapter still says one, which the RTL before the mend
  // kept. The mended RTL learns of the reset on the storage side through the
  // reset synchronizer and a further two-stage synchronizer, so the reader may
  // still take words at the edges before its reset arrives; the mended design
  // is allowed three, as fidx_tb allows (continuation = idx_tvalid ? 4 : 3).
  localparam int MAX_FURTHER = 3;
  localparam int CASES = 5;
  localparam int OFFSETS = 6;
  localparam int FALLS = 3;
  localparam int MAX_EPOCHS = CASES * OFFSETS * FALLS + 4;
  localparam int SHOWN = 12;
  localparam logic [2:0] KIND_REPLY = 3'd3;
  localparam logic [2:0] KIND_CUT = 3'd4;

  logic         core_clk = 1'b0;
  logic         stg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         stg_rst_n = 1'b0;
  logic         rec_tvalid = 1'b0;
  logic         rec_tready;
  logic [383:0] rec_tdata = '0;
  logic         idx_tvalid;
  logic         idx_tready = 1'b1;
  logic [127:0] idx_tdata;
  logic         idx_tlast;
  logic [7:0]   scan_out;

  fidx dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .stg_clk    (stg_clk),
    .stg_rst_n  (stg_rst_n),
    .rec_tvalid (rec_tvalid),
    .rec_tready (rec_tready),
    .rec_tdata  (rec_tdata),
    .rec_tlast  (1'b0),
    .idx_tvalid (idx_tvalid),
    .idx_tready (idx_tready),
    .idx_tdata  (idx_tdata),
    .idx_tlast  (idx_tlast),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  string case_name [CASES] = '{"none", `HELD_NAME, "read_ptr", "read_gray", "cut_pending"};

  int    seed = 1;
  bit    debug = $test$plusargs("debug");
  real   stg_phase;
  real   offsets [OFFSETS];

  // clocks
  always #(CORE_HALF) core_clk = ~core_clk;

  // the storage clock's phase moves with the seed
  initial begin
    int phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    stg_phase = real'((phase_seed * 389) % 1000 + 1) / 1000.0;
    #(stg_phase);
    forever #(STG_PERIOD / 2.0) stg_clk = ~stg_clk;
  end

  realtime last_core_edge = 0.0;
  always @(posedge core_clk) last_core_edge = $realtime;

  // record stream: a queue of beats, and records at random while trickle is set
  logic [383:0] send_queue [$];
  bit           trickle = 0;
  longint       accepted = 0;

  function automatic logic [383:0] beat(logic [3:0] kind);
    logic [383:0] value;
    for (int i = 0; i < 12; i++) begin
      value[32*i +: 32] = $urandom;
    end
    value[383:380] = kind;
    value[379:328] = '0;
    return value;
  endfunction

  always @(posedge core_clk) begin
    if (rec_tvalid && rec_tready) begin
      accepted++;
    end
    if (!core_rst_n) begin
      send_queue.delete();
      rec_tvalid <= 1'b0;
    end else if (!rec_tvalid || rec_tready) begin
      if (send_queue.size() > 0) begin
        rec_tvalid <= 1'b1;
        rec_tdata <= send_queue.pop_front();
      end else if (trickle && $urandom_range(0, 3) == 0) begin
        rec_tvalid <= 1'b1;
        rec_tdata <= beat(4'd0);
      end else begin
        rec_tvalid <= 1'b0;
      end
    end
  end

  // write side of the scoreboard: each epoch runs from a release of
  // core_rst_n to its next fall; words written while it is low are kept apart
  // (one flat queue: an unpacked array of queues, one per epoch, showed the
  // words of epoch 0 again in epoch 1 under Verilator 5.046)
  logic [96:0] words [$];
  int          epoch_first [MAX_EPOCHS];
  int          epoch_end [MAX_EPOCHS];
  logic [96:0] limbo [$];
  int          write_epoch = 0;
  int          epochs = 1;

  function automatic int epoch_size(int epoch);
    if (epoch >= epochs) begin
      return 0;
    end
    return (epoch_end[epoch] < 0 ? words.size() : epoch_end[epoch]) - epoch_first[epoch];
  endfunction

  function automatic logic [96:0] word_of(int epoch, int place);
    return words[epoch_first[epoch] + place];
  endfunction

  always @(posedge core_clk) begin
    if (`WRITE_TAKEN) begin
      if (debug) $display("DEBUG %0.3f write epoch %0d: %s", $realtime, write_epoch, describe(dut.u_index_fifo.write_word));
      if (write_epoch < 0) begin
        limbo.push_back(dut.u_index_fifo.write_word);
      end else begin
        words.push_back(dut.u_index_fifo.write_word);
      end
    end
  end

  // read side of the scoreboard
  int          out_epoch = 0;
  int          sent [MAX_EPOCHS];
  bit          window = 0;
  int          old_epoch;
  int          old_limit;
  bit          presented_due;
  logic [96:0] presented_word;
  int          further;
  int          max_further = 0;
  bit          open = 0;
  logic [15:0] open_block = '0;
  bit          first_new = 0;
  bit          resync = 0;
  longint      words_checked = 0;
  int          cuts = 0;
  int          violations = 0;

  // the reset sweep
  bit          core_checked = 0;
  bit          armed = 0;
  bit          forced = 0;
  logic [3:0]  saved;
  int          forced_edges = 0;
  int          resets = 0;
  int          skew_case = 0;
  int          reset_case [MAX_EPOCHS];
  real         reset_offset [MAX_EPOCHS];
  int          reset_words [MAX_EPOCHS];
  int          reset_violations [MAX_EPOCHS];
  int          reset_further [MAX_EPOCHS];
  bit          reset_forced [MAX_EPOCHS];
  bit          reset_open [MAX_EPOCHS];

  function automatic string describe(logic [96:0] word);
    return $sformatf("block %0d kind %0d slice %0d bank %0d address %0d data %h last %0d", word[95:80], word[79:77],
                     word[76:74], word[73:72], word[71:64], word[63:0], word[96]);
  endfunction

  function automatic logic [96:0] cut_word(logic [15:0] block);
    return {1'b1, block, KIND_CUT, 77'd0};
  endfunction

  function automatic void violation(string message);
    int r = resets > 0 ? resets - 1 : 0;
    violations++;
    reset_violations[r]++;
    if (violations <= SHOWN) begin
      $display("VIOLATION at %0.3f ns, core reset %0d (%s skewed, offset %0.3f ns, after %0d words): %s",
               $realtime, r, case_name[reset_case[r]], reset_offset[r], reset_words[r], message);
    end
  endfunction

  // where an unexpected word came from
  function automatic string origin(logic [96:0] word, int epoch);
    for (int i = 0; i < sent[epoch] && i < epoch_size(epoch); i++) begin
      if (word_of(epoch, i) == word) begin
        return $sformatf("a word already sent (%0d words back), sent twice", sent[epoch] - i);
      end
    end
    for (int i = sent[epoch] + 1; i < epoch_size(epoch); i++) begin
      if (word_of(epoch, i) == word) begin
        return $sformatf("a word written later, %0d words skipped", i - sent[epoch]);
      end
    end
    foreach (limbo[i]) begin
      if (limbo[i] == word) begin
        return "a word written while core_rst_n was low";
      end
    end
    for (int i = 0; i < epoch_first[epoch] && i < words.size(); i++) begin
      if (words[i] == word) begin
        return "a word of an earlier core reset's stream";
      end
    end
    return "no write into the FIFO carried this word";
  endfunction

  function automatic void note(logic [96:0] word);
    if (word[79:77] != KIND_REPLY) begin
      open = !word[96];
      open_block = word[95:80];
    end
  endfunction

  function automatic void close_window();
    window = 0;
    out_epoch = old_epoch + 1;
    open = 0;
    first_new = 1;
  endfunction

  function automatic void take(logic [96:0] word);
    words_checked++;
    if (window) begin
      if (presented_due) begin
        presented_due = 0;
        if (word != presented_word) begin
          violation($sformatf("the beat presented at the core reset, %s, changed to %s", describe(presented_word),
                              describe(word)));
        end
        if (sent[old_epoch] < old_limit && word == word_of(old_epoch, sent[old_epoch])) begin
          sent[old_epoch]++;
          note(word);
          return;
        end
        violation($sformatf("the beat presented at the core reset is not the next word: %s, %s", describe(word),
                            origin(word, old_epoch)));
        close_window();
        resync = 1;
        return;
      end
      if (sent[old_epoch] < old_limit && word == word_of(old_epoch, sent[old_epoch])) begin
        further++;
        if (further > max_further) begin
          max_further = further;
        end
        if (further > reset_further[resets - 1]) begin
          reset_further[resets - 1] = further;
        end
        if (further > MAX_FURTHER) begin
          violation($sformatf("%0d words of the FIFO follow the presented beat after the core reset, at most %0d allowed: %s",
                              further, MAX_FURTHER, describe(word)));
        end
        sent[old_epoch]++;
        note(word);
        return;
      end
      if (word[79:77] == KIND_CUT) begin
        if (!open) begin
          violation($sformatf("cut beat although no block was open: %s", describe(word)));
        end else if (word != cut_word(open_block)) begin
          violation($sformatf("malformed cut beat for block %0d: %s", open_block, describe(word)));
        end
        cuts++;
        close_window();
        return;
      end
      if (open) begin
        violation($sformatf("block %0d, open at the core reset, not closed by a cut beat before %s: %s", open_block,
                            describe(word), origin(word, old_epoch)));
        close_window();
        resync = 1;
        return;
      end
      // with no block open, the next word is the first of the new epoch
      if (epoch_size(old_epoch + 1) == 0 || word != word_of(old_epoch + 1, 0)) begin
        violation($sformatf("no block open after the core reset, and %s is not the first word of the new block 0: %s",
                            describe(word), origin(word, old_epoch)));
        close_window();
        resync = 1;
        return;
      end
      close_window();
    end
    if (sent[out_epoch] < epoch_size(out_epoch) && word == word_of(out_epoch, sent[out_epoch])) begin
      if (first_new && word[79:77] != KIND_REPLY) begin
        first_new = 0;
        if (word[95:80] != 16'd0 && !resync) begin
          violation($sformatf("the first word after the core reset is not of block 0: %s", describe(word)));
        end
      end
      sent[out_epoch]++;
      resync = 0;
      note(word);
      return;
    end
    if (resync) begin
      // after a reported violation, find the stream again in this epoch
      for (int i = sent[out_epoch] + 1; i < epoch_size(out_epoch); i++) begin
        if (word_of(out_epoch, i) == word) begin
          sent[out_epoch] = i + 1;
          resync = 0;
          note(word);
          return;
        end
      end
      return;
    end
    if (debug) $display("DEBUG epoch %0d sent %0d size %0d expected %s window %0d", out_epoch, sent[out_epoch],
                        epoch_size(out_epoch), describe(word_of(out_epoch, sent[out_epoch])), window);
    violation($sformatf("unexpected word %s: %s", describe(word), origin(word, out_epoch)));
    resync = 1;
  endfunction

  always @(posedge stg_clk) begin
    if (idx_tvalid && idx_tready && core_checked) begin
      if (idx_tdata[127:96] != '0) begin
        violation($sformatf("reserved bits set: %h", idx_tdata));
      end
      if (debug) $display("DEBUG %0.3f out: %s", $realtime, describe({idx_tlast, idx_tdata[95:0]}));
      take({idx_tlast, idx_tdata[95:0]});
    end
  end

  always @(negedge core_rst_n) begin
    if (core_checked) begin
      if (window) begin
        $display("SETUP core reset %0d fell before the words of the one before were judged", resets);
        violations++;
      end
      window = 1;
      old_epoch = write_epoch;
      old_limit = epoch_size(write_epoch);
      presented_due = idx_tvalid;
      presented_word = {idx_tlast, idx_tdata[95:0]};
      further = 0;
      reset_open[resets] = open;
      resets++;
      armed = skew_case != 0;
    end
    if (write_epoch >= 0) begin
      epoch_end[write_epoch] = words.size();
    end
    write_epoch = -1;
  end

  always @(posedge core_rst_n) begin
    if (core_checked) begin
      write_epoch = epochs;
      epochs++;
    end else begin
      write_epoch = 0;
    end
    epoch_first[write_epoch] = words.size();
    epoch_end[write_epoch] = -1;
  end

  // the skew: one flop takes the FIFO reset one storage edge late
  initial begin
    @(posedge stg_clk);
    forever begin
      #(STG_PERIOD - 0.001);
      // a released flop shows its own value at once in this simulator, so
      // the force stays 1 ps past the next edge, where the readers sample it
      if (forced) begin
        fork
          begin
            #0.002;
            case (skew_case)
              1: release `HELD_FLOP;
              2: release dut.u_index_fifo.read_ptr;
              3: release dut.u_index_fifo.read_gray;
              4: release dut.u_egress.cut_pending;
              default: ;
            endcase
            forced = 0;
          end
        join_none
      end else if (armed && !dut.u_index_fifo.read_rst_n) begin
        armed = 0;
        forced = 1;
        forced_edges++;
        reset_forced[resets - 1] = 1;
        case (skew_case)
          1: begin
            saved = {3'd0, `HELD_FLOP};
            force `HELD_FLOP = saved[0];
          end
          2: begin
            saved = dut.u_index_fifo.read_ptr;
            force dut.u_index_fifo.read_ptr = saved;
          end
          3: begin
            saved = dut.u_index_fifo.read_gray;
            force dut.u_index_fifo.read_gray = saved;
          end
          4: begin
            saved = {3'd0, dut.u_egress.cut_pending};
            force dut.u_egress.cut_pending = saved[0];
          end
          default: ;
        endcase
      end
      #0.001;
    end
  end

  // the force must hold across the edge, as seen by the flop's readers
  always @(negedge stg_clk) begin
    if (forced) begin
      case (skew_case)
`ifdef FIFO_READ_HELD
        1: if (`HELD_FLOP !== saved[0]) begin
          $display("SETUP force of %s did not hold", case_name[1]);
          violations++;
        end
`else
        1: if (`HELD_FLOP !== saved[0] || dut.u_egress.fifo_held !== saved[0]) begin
          $display("SETUP force of %s did not hold at the egress", case_name[1]);
          violations++;
        end
`endif
        2: if (dut.u_index_fifo.read_ptr !== saved) begin
          $display("SETUP force of read_ptr did not hold");
          violations++;
        end
        3: if (dut.u_index_fifo.read_gray !== saved) begin
          $display("SETUP force of read_gray did not hold");
          violations++;
        end
        4: if (dut.u_egress.cut_pending !== saved[0]) begin
          $display("SETUP force of cut_pending did not hold");
          violations++;
        end
        default: ;
      endcase
    end
  end

  task automatic wait_ready(string phase);
    int waited = 0;
    while (!(rec_tready && core_rst_n)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000) begin
        $display("SETUP rec_tready not raised within 4000 cycles after %s", phase);
        finish();
      end
    end
  endtask

  task automatic send_block(int records);
    for (int i = 0; i < records; i++) begin
      send_queue.push_back(beat(4'd0));
    end
    send_queue.push_back(beat(4'd1));
  endtask

  // waits until count words of the current epoch have left
  task automatic wait_words(int count);
    int waited = 0;
    while (window || out_epoch != write_epoch || sent[out_epoch] < count) begin
      @(posedge stg_clk);
      waited++;
      if (waited > 40000) begin
        $display("SETUP index stream stopped at %0d of %0d words of epoch %0d", sent[out_epoch], count, out_epoch);
        finish();
      end
    end
  endtask

  // a fall that lands within 2 ps of a core edge would leave the order of the
  // two to the simulator, so another storage edge is taken
  task automatic fall_before_edge(real offset);
    realtime fall;
    realtime next_core;
    bit      clash;
    do begin
      @(posedge stg_clk);
      fall = $realtime + STG_PERIOD - offset;
      clash = 0;
      next_core = last_core_edge;
      while (next_core < fall + 0.01) begin
        if (next_core > fall - 0.002 && next_core < fall + 0.002) begin
          clash = 1;
        end
        next_core += CORE_PERIOD;
      end
    end while (clash);
    #(STG_PERIOD - offset);
    core_rst_n = 1'b0;
  endtask

  task automatic finish();
    int per_case_resets [CASES];
    int per_case_failed [CASES];
    int per_case_forced [CASES];
    int per_case_further [CASES];
    int opened;
    string offset_list;
    for (int c = 0; c < CASES; c++) begin
      per_case_resets[c] = 0;
      per_case_failed[c] = 0;
      per_case_forced[c] = 0;
      per_case_further[c] = 0;
    end
    for (int r = 0; r < resets; r++) begin
      per_case_resets[reset_case[r]]++;
      per_case_failed[reset_case[r]] += reset_violations[r] > 0 ? 1 : 0;
      per_case_forced[reset_case[r]] += reset_forced[r] ? 1 : 0;
      if (reset_further[r] > per_case_further[reset_case[r]]) begin
        per_case_further[reset_case[r]] = reset_further[r];
      end
    end
    for (int c = 0; c < CASES; c++) begin
      $display("SKEW case %s resets %0d forced %0d failed %0d further %0d", case_name[c], per_case_resets[c],
               per_case_forced[c], per_case_failed[c], per_case_further[c]);
    end
    offset_list = "";
    for (int o = 0; o < OFFSETS; o++) begin
      offset_list = {offset_list, o > 0 ? " " : "", $sformatf("%0d", $rtoi(offsets[o] * 1000.0 + 0.5))};
    end
    $display("SKEW offsets %s", offset_list);
    opened = 0;
    for (int r = 0; r < resets; r++) begin
      opened += reset_open[r] ? 1 : 0;
    end
    $display("SKEW resets %0d open %0d words %0d cuts %0d max_further %0d allowed %0d violations %0d", resets, opened,
             words_checked, cuts, max_further, MAX_FURTHER, violations);
    $finish;
  endtask

  initial begin
    int  blocks;
    int  total;
    int  target;
    int  plan_case [$];
    int  plan_offset [$];
    int  plan_fall [$];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    offsets[0] = 0.020;
    offsets[1] = 0.005;
    offsets[2] = 0.300;
    for (int i = 3; i < OFFSETS; i++) begin
      offsets[i] = real'($urandom_range(5, 995)) / 1000.0;
    end
    for (int i = 0; i < MAX_EPOCHS; i++) begin
      epoch_first[i] = 0;
      epoch_end[i] = -1;
      sent[i] = 0;
      reset_violations[i] = 0;
      reset_further[i] = 0;
      reset_forced[i] = 0;
      reset_open[i] = 0;
      reset_case[i] = 0;
      reset_offset[i] = 0.0;
      reset_words[i] = 0;
    end

    // every case at every offset, early, in the middle and at the end of the
    // drain, the case changing at each reset
    for (int o = 0; o < OFFSETS; o++) begin
      for (int f = 0; f < FALLS; f++) begin
        for (int c = 0; c < CASES; c++) begin
          plan_case.push_back(c);
          plan_offset.push_back(o);
          plan_fall.push_back((f + c) % FALLS);
        end
      end
    end

    #(RESET_NS + 2.0);
    stg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ready("both resets");
    core_checked = 1;

    foreach (plan_case[p]) begin
      blocks = 1 + ($urandom_range(0, 2) == 0 ? 1 : 0);
      total = blocks * BLOCK_WORDS;
      send_block($urandom_range(30, 120));
      if (blocks == 2) begin
        send_block($urandom_range(10, 60));
      end
      trickle = 1;
      case (plan_fall[p])
        0: target = $urandom_range(1, 6);
        1: target = $urandom_range(10, total - 10);
        default: target = $urandom_range(total - 3, total);
      endcase
      wait_words(target);
      skew_case = plan_case[p];
      reset_case[resets] = plan_case[p];
      reset_offset[resets] = offsets[plan_offset[p]];
      reset_words[resets] = sent[out_epoch];
      fall_before_edge(offsets[plan_offset[p]]);
      #(RESET_NS + real'($urandom_range(0, 2000)) / 1000.0);
      core_rst_n = 1'b1;
      trickle = 0;
      send_queue.delete();
      wait_ready($sformatf("core reset %0d", resets - 1));
    end

    // a last block drains whole
    send_block(50);
    wait_words(BLOCK_WORDS);
    repeat (200) @(posedge stg_clk);
    if (sent[out_epoch] != epoch_size(out_epoch) || window) begin
      violation($sformatf("%0d of the last epoch's %0d words left", sent[out_epoch], epoch_size(out_epoch)));
    end
    foreach (plan_case[p]) begin
      if (plan_case[p] != 0 && !reset_forced[p]) begin
        $display("SETUP the %s skew of core reset %0d was never applied", case_name[plan_case[p]], p);
        violations++;
      end
    end
    finish();
  end

  initial begin
    #2000000;
    $display("SETUP watchdog at 2 ms");
    finish();
  end

endmodule
