`timescale 1ns/1ps

package fidx_tb_pkg;

  typedef logic [127:0] element_t;
  typedef logic [383:0] beat_t;
  typedef logic [127:0] word_t;

  // field and hash constants
  localparam element_t POLY_LOW = 128'h87;
  localparam element_t C_SRC = 128'hb4986e55_a68b93d3_28faa026_f9f261dd;
  localparam element_t C_DST = 128'h9c1ab701_ce530ed5_c72816d2_d9e4b341;
  localparam element_t C_PP  = 128'h8554c94f_cce11b6e_4cb6e23b_6e2bbb9b;
  localparam element_t C0    = 128'hff2b9fe0_ee9b6ff7_64cd9478_e43170f1;
  localparam int D_SHIFT [3] = '{96, 104, 113};

  // sizes
  localparam int SLICES = 6;
  localparam int BANKS = 4;
  localparam int ROWS = 128;
  localparam int FILTER_WORDS = BANKS * ROWS;
  localparam int ENTRIES = 256;
  localparam int MARKER_GAP = 8192;
  localparam int COUNT_MAX = 2047;

  // beat kinds
  localparam logic [3:0] BEAT_RECORD = 4'd0;
  localparam logic [3:0] BEAT_MARKER = 4'd1;
  localparam logic [3:0] BEAT_WRITE  = 4'd2;
  localparam logic [3:0] BEAT_READ   = 4'd3;

  // index word kinds
  localparam logic [2:0] WORD_FILTER  = 3'd0;
  localparam logic [2:0] WORD_FLOW    = 3'd1;
  localparam logic [2:0] WORD_TRAILER = 3'd2;
  localparam logic [2:0] WORD_REPLY   = 3'd3;
  localparam logic [2:0] WORD_CUT     = 3'd4;

  // registers
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_SCRATCH      = 8'h01;
  localparam logic [7:0] REG_RECORDS      = 8'h02;
  localparam logic [7:0] REG_MARKERS      = 8'h03;
  localparam logic [7:0] REG_EARLY        = 8'h04;
  localparam logic [7:0] REG_BLOCKS       = 8'h05;
  localparam logic [7:0] REG_STATUS       = 8'h06;
  localparam logic [7:0] REG_CONTROL      = 8'h07;
  localparam logic [7:0] REG_LATENCY_BANK = 8'h08;
  localparam logic [7:0] REG_LATENCY_FLOW = 8'h09;
  localparam logic [63:0] ID_VALUE = 64'h4649_4458_0001_0006;

  typedef struct packed {
    logic [7:0]   protocol;
    logic [15:0]  dst_port;
    logic [15:0]  src_port;
    logic [127:0] dst_addr;
    logic [127:0] src_addr;
  } tuple_t;

  typedef struct {
    logic [35:0] top;
    logic [14:0] position [3][SLICES];
  } hash_t;

  typedef struct {
    logic [7:0]  address;
    logic [63:0] value;
    logic [63:0] mask;
    bit          blocks_range;
    int          blocks_low;
    int          blocks_base;
  } reply_t;

  // Column i of a key holds (x^i * c mod p) for the top constant of that key
  // in bits 125:90 and for the six slice constants in bits 89:0, so a hash is
  // the XOR of the columns of the key's set bits.
  logic [125:0] columns [3][128];

  // Static methods, which the simulator compiles once instead of expanding
  // the unrolled hash loops at every call.
  class flow_hash;
    static function element_t times_x(element_t value);
      return {value[126:0], 1'b0} ^ (value[127] ? POLY_LOW : '0);
    endfunction

    static function element_t multiply(element_t a, element_t b);
      element_t product = '0;
      for (int i = 127; i >= 0; i--) begin
        product = times_x(product);
        if (b[i]) begin
          product ^= a;
        end
      end
      return product;
    endfunction

    static function element_t slice_constant(int slice);
      element_t constant = C0;
      for (int i = 0; i < 3; i++) begin
        if (slice[i]) begin
          constant[D_SHIFT[i]] ^= 1'b1;
        end
      end
      return constant;
    endfunction

    static function void build_columns();
      element_t top_term;
      element_t slice_term [SLICES];
      element_t top_constant [3];
      top_constant[0] = C_SRC;
      top_constant[1] = C_DST;
      top_constant[2] = C_PP;
      for (int key = 0; key < 3; key++) begin
        top_term = top_constant[key];
        for (int s = 0; s < SLICES; s++) begin
          slice_term[s] = slice_constant(s);
        end
        for (int i = 0; i < 128; i++) begin
          columns[key][i][125:90] = top_term[35:0];
          top_term = times_x(top_term);
          for (int s = 0; s < SLICES; s++) begin
            columns[key][i][15*s +: 15] = slice_term[s][127:113];
            slice_term[s] = times_x(slice_term[s]);
          end
        end
      end
    endfunction

    static function logic [125:0] hash_key(int key, element_t value);
      logic [125:0] sum = '0;
      for (int i = 0; i < 128; i++) begin
        if (value[i]) begin
          sum ^= columns[key][i];
        end
      end
      return sum;
    endfunction

    static function element_t portproto(tuple_t tuple);
      return {88'b0, tuple.protocol, tuple.dst_port, tuple.src_port};
    endfunction

    static function hash_t hash(tuple_t tuple);
      hash_t result;
      logic [125:0] sum [3];
      sum[0] = hash_key(0, tuple.src_addr);
      sum[1] = hash_key(1, tuple.dst_addr);
      sum[2] = hash_key(2, portproto(tuple));
      result.top = sum[0][125:90] ^ sum[1][125:90] ^ sum[2][125:90];
      for (int key = 0; key < 3; key++) begin
        for (int s = 0; s < SLICES; s++) begin
          result.position[key][s] = sum[key][15*s +: 15];
        end
      end
      return result;
    endfunction

    static function int selected_slice(logic [35:0] top);
      logic [10:0] product = top[35:28] * 11'd6;
      return int'(product[10:8]);
    endfunction

    // distinct rows that a record sets in one bank of a slice, at most
    static function int slice_rows(hash_t h, int s);
      int worst = 1;
      int rows;
      logic [14:0] q;
      for (int bank = 0; bank < BANKS; bank++) begin
        rows = 0;
        for (int key = 0; key < 3; key++) begin
          q = h.position[key][s];
          if (q[14:13] == 2'(bank) && !(key > 0 && h.position[0][s][14:6] == q[14:6])
              && !(key > 1 && h.position[1][s][14:6] == q[14:6])) begin
            rows++;
          end
        end
        if (rows > worst) begin
          worst = rows;
        end
      end
      return worst;
    endfunction

    static function int worst_rows(hash_t h);
      int worst = 1;
      for (int s = 0; s < SLICES; s++) begin
        if (slice_rows(h, s) > worst) begin
          worst = slice_rows(h, s);
        end
      end
      return worst;
    endfunction

    static function int bank_rows(tuple_t tuple);
      return worst_rows(hash(tuple));
    endfunction

    // a flow of the slice that needs three writes to one of its banks
    static function tuple_t late_flow(int slice);
      tuple_t tuple;
      hash_t  h;
      do begin
        tuple = random_ipv4();
        h = hash(tuple);
      end while (!(selected_slice(h.top) == slice && slice_rows(h, slice) == 3));
      return tuple;
    endfunction

    // a flow of the slice whose three positions take three rows of the bank
    static function tuple_t heavy_flow(int slice, int bank);
      tuple_t tuple;
      hash_t  h;
      do begin
        tuple = random_ipv4();
        h = hash(tuple);
      end while (!(selected_slice(h.top) == slice && slice_rows(h, slice) == 3
                   && h.position[0][slice][14:13] == 2'(bank)));
      return tuple;
    endfunction

    // a flow whose source and port positions fall on one row of the bank in
    // some slice, where that row needs the most writes of the record
    static function tuple_t shared_row_flow(int bank);
      tuple_t tuple;
      hash_t  h;
      bit     found = 0;
      do begin
        tuple = random_ipv4();
        h = hash(tuple);
        for (int s = 0; s < SLICES; s++) begin
          if (h.position[0][s][14:13] == 2'(bank) && h.position[2][s][14:6] == h.position[0][s][14:6]
              && h.position[1][s][14:6] != h.position[0][s][14:6] && slice_rows(h, s) == worst_rows(h)) begin
            found = 1;
          end
        end
      end while (!found);
      return tuple;
    endfunction

    // a flow whose source position sets the bit in the bank of the slice,
    // with its other two positions in other banks
    static function tuple_t placed_flow(int slice, int bank, int bit_index);
      tuple_t tuple;
      hash_t  h;
      do begin
        tuple = random_ipv4();
        h = hash(tuple);
      end while (!(h.position[0][slice][14:13] == 2'(bank) && h.position[0][slice][5:0] == 6'(bit_index)
                   && h.position[1][slice][14:13] != 2'(bank) && h.position[2][slice][14:13] != 2'(bank)));
      return tuple;
    endfunction
  endclass

  function automatic hash_t hash(tuple_t tuple);
    return flow_hash::hash(tuple);
  endfunction

  function automatic int selected_slice(logic [35:0] top);
    return flow_hash::selected_slice(top);
  endfunction

  // beats
  function automatic beat_t record_beat(tuple_t tuple, logic [31:0] offset, logic [15:0] length,
                                        logic [35:0] reserved);
    return {BEAT_RECORD, reserved, length, offset, tuple};
  endfunction

  function automatic beat_t filler();
    beat_t value;
    for (int i = 0; i < 12; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic beat_t marker_beat();
    beat_t value = filler();
    value[383:380] = BEAT_MARKER;
    return value;
  endfunction

  function automatic beat_t write_beat(logic [7:0] address, logic [63:0] data);
    beat_t value = filler();
    value[383:380] = BEAT_WRITE;
    value[127:64] = data;
    value[7:0] = address;
    return value;
  endfunction

  function automatic beat_t read_beat(logic [7:0] address);
    beat_t value = filler();
    value[383:380] = BEAT_READ;
    value[7:0] = address;
    return value;
  endfunction

  function automatic beat_t dropped_beat();
    beat_t value = filler();
    value[383:380] = 4'(4 + $urandom_range(0, 11));
    return value;
  endfunction

  function automatic tuple_t random_ipv4();
    tuple_t tuple = '0;
    tuple.src_addr[31:0] = $urandom;
    tuple.dst_addr[31:0] = $urandom;
    tuple.src_port = 16'($urandom);
    tuple.dst_port = 16'($urandom);
    tuple.protocol = ($urandom_range(0, 3) == 0) ? 8'd17 : 8'd6;
    return tuple;
  endfunction

  function automatic tuple_t random_tuple();
    tuple_t tuple = random_ipv4();
    if ($urandom_range(0, 7) == 0) begin
      for (int i = 1; i < 4; i++) begin
        tuple.src_addr[32*i +: 32] = $urandom;
        tuple.dst_addr[32*i +: 32] = $urandom;
      end
    end
    return tuple;
  endfunction

  function automatic word_t index_word(logic [15:0] block, logic [2:0] kind, int slice,
                                       logic [1:0] bank, logic [7:0] address, logic [63:0] data);
    return {32'b0, block, kind, 3'(slice), bank, address, data};
  endfunction

  function automatic string describe(word_t word);
    return $sformatf("block %0d kind %0d slice %0d bank %0d address %0d data %h",
                     word[95:80], word[79:77], word[76:74], word[73:72], word[71:64], word[63:0]);
  endfunction

  // Each slice stream is a queue inside its own object, because arrays of
  // queues indexed in a loop lose their contents in Verilator 5.046.
  class word_fifo;
    word_t items [$];

    function void push(word_t word);
      items.push_back(word);
    endfunction

    function word_t pop();
      return items.pop_front();
    endfunction

    function word_t at(int place);
      return items[place];
    endfunction

    function logic [15:0] block_at(int place);
      return items[place][95:80];
    endfunction

    function logic [31:0] name_at(int place);
      return items[place][95:64];
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  // Expected index stream of one core reset epoch. Words of one slice and the
  // replies come in a fixed order, and the streams interleave freely.
  class index_stream;
    word_fifo words [SLICES];
    reply_t replies [$];
    logic [15:0] out_block;
    int     completed;
    int     trailers;
    bit     open;
    bit     may_skip [SLICES + 1];
    int     skip_budget;
    int     skipped;
    string  error;

    // drained words of the last block per slice, for the tests' own looks
    logic [63:0] seen_filter [SLICES][FILTER_WORDS];
    logic [63:0] seen_flow [SLICES][ENTRIES];
    logic [63:0] seen_trailer [SLICES];
    logic [63:0] reply_value [256];
    int          replies_seen;

    function new();
      for (int s = 0; s < SLICES; s++) begin
        words[s] = new();
      end
      out_block = '0;
      completed = 0;
      trailers = 0;
      open = 0;
      skip_budget = 0;
      skipped = 0;
      replies_seen = 0;
      for (int s = 0; s <= SLICES; s++) begin
        may_skip[s] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        seen_trailer[s] = '0;
        for (int i = 0; i < FILTER_WORDS; i++) begin
          seen_filter[s][i] = '0;
        end
        for (int i = 0; i < ENTRIES; i++) begin
          seen_flow[s][i] = '0;
        end
      end
      for (int i = 0; i < 256; i++) begin
        reply_value[i] = '0;
      end
    endfunction

    function int pending();
      int total = replies.size();
      for (int s = 0; s < SLICES; s++) begin
        total += words[s].size();
      end
      return total;
    endfunction

    function int pending_words();
      int total = 0;
      for (int s = 0; s < SLICES; s++) begin
        total += words[s].size();
      end
      return total;
    endfunction

    // after a storage reset the words in the crossing FIFO are lost
    function void lose_fifo(int budget);
      for (int s = 0; s <= SLICES; s++) begin
        may_skip[s] = 1;
      end
      skip_budget = budget;
    endfunction

    // bookkeeping of one word taken from the head of a slice stream
    function bit take(int slice, word_t word, bit last, bit lost);
      word_t expected = words[slice].pop();
      bit    is_last;
      if (!lost && expected != word) begin
        error = $sformatf("slice %0d: got %s, expected %s", slice, describe(word), describe(expected));
        return 0;
      end
      if (expected[95:80] != out_block) begin
        error = $sformatf("slice %0d: word of block %0d while block %0d is open: %s",
                          slice, expected[95:80], out_block, describe(expected));
        return 0;
      end
      open = 1;
      is_last = 0;
      if (expected[79:77] == WORD_TRAILER) begin
        trailers++;
        is_last = (trailers == SLICES);
      end
      if (!lost && last != is_last) begin
        error = $sformatf("slice %0d: idx_tlast %0d on %s", slice, last, describe(word));
        return 0;
      end
      if (!lost) begin
        case (word[79:77])
          WORD_FILTER: seen_filter[slice][{word[73:72], word[70:64]}] = word[63:0];
          WORD_FLOW: seen_flow[slice][word[71:64]] = word[63:0];
          default: seen_trailer[slice] = word[63:0];
        endcase
      end
      if (is_last) begin
        out_block++;
        completed++;
        trailers = 0;
        open = 0;
      end
      return 1;
    endfunction

    function bit lose(int slice);
      if (skip_budget == 0) begin
        error = $sformatf("slice %0d: more index words lost than the crossing FIFO holds", slice);
        return 0;
      end
      skip_budget--;
      skipped++;
      return take(slice, '0, 0, 1);
    endfunction

    // the rest of the open block was lost, where the storage reset allows it
    function bit lose_block();
      logic [15:0] target = out_block;
      for (int s = 0; s < SLICES; s++) begin
        if (may_skip[s]) begin
          while (words[s].size() > 0 && words[s].block_at(0) == target) begin
            if (!lose(s)) begin
              return 0;
            end
          end
        end
      end
      return 1;
    endfunction

    // words held back for a storage reset that never came out were lost too
    function bit settle_lost();
      for (int s = 0; s < SLICES; s++) begin
        if (may_skip[s]) begin
          while (words[s].size() > 0) begin
            if (words[s].block_at(0) != out_block && !lose_block()) begin
              return 0;
            end
            if (!lose(s)) begin
              return 0;
            end
          end
          may_skip[s] = 0;
        end
      end
      if (may_skip[SLICES]) begin
        while (replies.size() > 0) begin
          if (skip_budget == 0) begin
            error = "more replies lost than the crossing FIFO holds";
            return 0;
          end
          void'(replies.pop_front());
          skip_budget--;
          skipped++;
        end
        may_skip[SLICES] = 0;
      end
      return 1;
    endfunction

    function bit skipping();
      for (int s = 0; s <= SLICES; s++) begin
        if (may_skip[s]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function int find(int slice, word_t word);
      for (int i = 0; i < words[slice].size(); i++) begin
        if (words[slice].name_at(i) == word[95:64]) begin
          return i;
        end
      end
      return -1;
    endfunction

    // a word that this stream expects next
    function bit expects(word_t word, bit last);
      int slice = int'(word[76:74]);
      case (word[79:77])
        WORD_FILTER, WORD_FLOW, WORD_TRAILER: begin
          if (slice >= SLICES || words[slice].size() == 0) begin
            return 0;
          end
          return words[slice].at(0) == word && word[95:80] == out_block;
        end
        WORD_REPLY: begin
          return replies.size() > 0 && !last && word[71:64] == replies[0].address
                 && ((word[63:0] ^ replies[0].value) & replies[0].mask) == '0;
        end
        default: return 0;
      endcase
    endfunction

    function bit check_index(word_t word, bit last);
      int slice = int'(word[76:74]);
      int place;
      if (slice >= SLICES) begin
        error = $sformatf("slice field out of range: %s", describe(word));
        return 0;
      end
      if (word[79:77] != WORD_FILTER && word[73:72] != 2'b0) begin
        error = $sformatf("bank set on a word that is no filter word: %s", describe(word));
        return 0;
      end
      if (may_skip[slice]) begin
        place = find(slice, word);
        if (place < 0) begin
          error = $sformatf("slice %0d: unexpected word after storage reset: %s", slice, describe(word));
          return 0;
        end
        for (int i = 0; i < place; i++) begin
          if (words[slice].block_at(0) != out_block && !lose_block()) begin
            return 0;
          end
          if (!lose(slice)) begin
            return 0;
          end
        end
        may_skip[slice] = 0;
      end
      if (words[slice].size() == 0) begin
        error = $sformatf("slice %0d: unexpected word %s", slice, describe(word));
        return 0;
      end
      if (words[slice].block_at(0) != out_block && !lose_block()) begin
        return 0;
      end
      if (last && word[79:77] == WORD_TRAILER && trailers < SLICES - 1 && !lose_block()) begin
        return 0;
      end
      return take(slice, word, last, 0);
    endfunction

    function bit check_reply(word_t word, bit last);
      reply_t expected;
      logic [63:0] high;
      if (word[76:72] != '0 || last) begin
        error = $sformatf("reply with slice, bank or idx_tlast set: %s last %0d", describe(word), last);
        return 0;
      end
      if (word[95:80] != out_block) begin
        error = $sformatf("reply names block %0d, expected %0d: %s", word[95:80], out_block, describe(word));
        return 0;
      end
      if (may_skip[SLICES]) begin
        while (replies.size() > 0 && !(replies[0].address == word[71:64]
               && ((replies[0].value ^ word[63:0]) & replies[0].mask) == '0)) begin
          if (skip_budget == 0) begin
            error = "more replies lost than the crossing FIFO holds";
            return 0;
          end
          void'(replies.pop_front());
          skip_budget--;
          skipped++;
        end
        may_skip[SLICES] = 0;
      end
      if (replies.size() == 0) begin
        error = $sformatf("unexpected reply: %s", describe(word));
        return 0;
      end
      expected = replies.pop_front();
      reply_value[expected.address] = word[63:0];
      replies_seen++;
      if (word[71:64] != expected.address) begin
        error = $sformatf("reply to register %0d, expected register %0d", word[71:64], expected.address);
        return 0;
      end
      if (((word[63:0] ^ expected.value) & expected.mask) != '0) begin
        error = $sformatf("register %0d reads %h, expected %h (mask %h)", expected.address,
                          word[63:0], expected.value, expected.mask);
        return 0;
      end
      if (expected.blocks_range) begin
        high = 64'(completed - expected.blocks_base);
        if (word[63:0] < 64'(expected.blocks_low) || word[63:0] > high) begin
          error = $sformatf("BLOCKS reads %0d, expected %0d to %0d", word[63:0], expected.blocks_low, high);
          return 0;
        end
      end
      return 1;
    endfunction

    function bit check(word_t word, bit last);
      if (word[127:96] != '0) begin
        error = $sformatf("reserved bits set: %h", word);
        return 0;
      end
      case (word[79:77])
        WORD_FILTER, WORD_FLOW, WORD_TRAILER: return check_index(word, last);
        WORD_REPLY: return check_reply(word, last);
        WORD_CUT: begin
          error = $sformatf("cut beat with no open block cut by a core reset: %s", describe(word));
          return 0;
        end
        default: begin
          error = $sformatf("unknown word kind: %s", describe(word));
          return 0;
        end
      endcase
    endfunction
  endclass

  // Filters, flow tables and registers as the records and markers accepted
  // since the last core reset leave them.
  class flow_index_model;
    logic [63:0] filter [SLICES][FILTER_WORDS];
    bit          entry_valid [SLICES][ENTRIES];
    logic [19:0] entry_tag [SLICES][ENTRIES];
    logic [10:0] entry_count [SLICES][ENTRIES];
    logic [31:0] entry_first [SLICES][ENTRIES];
    logic [31:0] collisions [SLICES];
    logic [15:0] block;
    logic [63:0] scratch;
    logic [47:0] records;
    logic [31:0] markers;
    logic [31:0] early_markers;
    longint      last_marker_cycle;
    bit          marker_seen;
    int          swaps;
    int          blocks_base;
    bit          blocks_known;

    function new();
      reset();
    endfunction

    function void clear_block();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < FILTER_WORDS; i++) begin
          filter[s][i] = '0;
        end
        for (int i = 0; i < ENTRIES; i++) begin
          entry_valid[s][i] = 0;
          entry_tag[s][i] = '0;
          entry_count[s][i] = '0;
          entry_first[s][i] = '0;
        end
        collisions[s] = '0;
      end
    endfunction

    function void reset();
      clear_block();
      block = '0;
      scratch = '0;
      records = '0;
      markers = '0;
      early_markers = '0;
      last_marker_cycle = 0;
      marker_seen = 0;
      swaps = 0;
      blocks_base = 0;
      blocks_known = 1;
    endfunction

    function void record(tuple_t tuple, logic [31:0] offset);
      hash_t h = hash(tuple);
      int selected = selected_slice(h.top);
      int index = int'(h.top[7:0]);
      logic [19:0] tag = h.top[27:8];
      logic [14:0] q;
      for (int s = 0; s < SLICES; s++) begin
        for (int key = 0; key < 3; key++) begin
          q = h.position[key][s];
          filter[s][q[14:6]][q[5:0]] = 1'b1;
        end
      end
      if (!entry_valid[selected][index]) begin
        entry_valid[selected][index] = 1;
        entry_tag[selected][index] = tag;
        entry_count[selected][index] = 11'd1;
        entry_first[selected][index] = offset;
      end else if (entry_tag[selected][index] == tag) begin
        if (entry_count[selected][index] != 11'(COUNT_MAX)) begin
          entry_count[selected][index]++;
        end
      end else if (collisions[selected] != '1) begin
        collisions[selected]++;
      end
      records++;
    endfunction

    function void close_block(index_stream stream);
      logic [63:0] entry;
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < FILTER_WORDS; i++) begin
          stream.words[s].push(index_word(block, WORD_FILTER, s, 2'(i / ROWS), 8'(i % ROWS),
                                               filter[s][i]));
        end
        for (int i = 0; i < ENTRIES; i++) begin
          entry = entry_valid[s][i] ? {1'b1, entry_tag[s][i], entry_count[s][i], entry_first[s][i]} : '0;
          stream.words[s].push(index_word(block, WORD_FLOW, s, 2'b0, 8'(i), entry));
        end
        stream.words[s].push(index_word(block, WORD_TRAILER, s, 2'b0, 8'b0, {32'b0, collisions[s]}));
      end
      clear_block();
      block++;
    endfunction

    function void marker(index_stream stream, longint cycle);
      if (marker_seen && cycle - last_marker_cycle < MARKER_GAP) begin
        early_markers++;
      end
      marker_seen = 1;
      last_marker_cycle = cycle;
      markers++;
      swaps++;
      close_block(stream);
    endfunction

    function void write(logic [7:0] address, logic [63:0] data, index_stream stream);
      if (address == REG_SCRATCH) begin
        scratch = data;
      end else if (address == REG_CONTROL && data[0]) begin
        records = '0;
        markers = '0;
        early_markers = '0;
        blocks_known = stream.pending_words() == 0;
        blocks_base = stream.completed;
      end
    endfunction

    // quiet means every closed block has left, so the slices have swapped
    function reply_t read(logic [7:0] address, index_stream stream);
      reply_t reply;
      bit quiet = stream.pending_words() == 0;
      reply.address = address;
      reply.value = '0;
      reply.mask = '1;
      reply.blocks_range = 0;
      reply.blocks_low = 0;
      reply.blocks_base = 0;
      case (address)
        REG_ID: reply.value = ID_VALUE;
        REG_SCRATCH: reply.value = scratch;
        REG_RECORDS: reply.value = 64'(records);
        REG_MARKERS: reply.value = 64'(markers);
        REG_EARLY: reply.value = 64'(early_markers);
        REG_BLOCKS: begin
          if (blocks_known) begin
            reply.mask = '0;
            reply.blocks_range = 1;
            reply.blocks_low = stream.completed - blocks_base;
            reply.blocks_base = blocks_base;
          end else begin
            reply.mask = 64'hffff_ffff_0000_0000;
          end
        end
        REG_STATUS: begin
          reply.value = {50'b0, {SLICES{swaps[0]}}, 2'b0, 6'h3f};
          if (!quiet) begin
            reply.mask[13:8] = '0;
          end
        end
        REG_LATENCY_BANK, REG_LATENCY_FLOW: reply.mask = 64'hffff_ffff_ffff_ff00;
        default: reply.value = '0;
      endcase
      return reply;
    endfunction
  endclass

endpackage
