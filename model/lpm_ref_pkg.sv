package lpm_ref_pkg;

  // TABLE SIZES AND FIELDS

  localparam int SLICES       = 8;
  localparam int NODE_WORDS   = 1024;   // node addresses; a part may hold fewer words
  localparam int RESULT_WORDS = 256;
  localparam int DESC_WORDS   = 64;

  localparam int KIND_EMPTY = 0;
  localparam int KIND_LPM   = 1;
  localparam int KIND_OUTER = 2;
  localparam int KIND_SLOT  = 3;

  localparam int TABLE_NODE   = 0;
  localparam int TABLE_RESULT = 1;
  localparam int TABLE_DESC   = 2;
  localparam int TABLE_NONE   = 3;

  localparam bit [15:0] DRAIN_ADDR = 16'h8000;

  typedef struct packed {
    bit        hit;
    bit [31:0] value;
  } lpm_outcome_t;

  typedef struct {
    bit [63:0] key;
    int        plen;
    bit [11:0] map;
  } lpm_call_t;

  typedef struct {
    bit [63:0] bits;                       // most significant bit first, zero past len
    int        len;
    bit [31:0] value;
  } lpm_prefix_t;

  typedef struct {
    bit [10:0] addr;                       // table address inside a slice
    bit [63:0] data;
  } lpm_table_write_t;

  function automatic bit [63:0] prefix_mask(int len);
    if (len <= 0)
      return 64'h0;
    if (len >= 64)
      return '1;
    return ~(64'hFFFF_FFFF_FFFF_FFFF >> len);
  endfunction

  function automatic bit [63:0] node_word(bit [14:0] internal, bit [15:0] external, bit [9:0] child,
                                          bit [7:0] result, bit leaf);
    return {14'b0, leaf, result, child, external, internal};
  endfunction

  function automatic bit [27:0] lpm_desc_word(bit [9:0] root);
    return {2'd1, 16'b0, root};
  endfunction

  function automatic bit [27:0] outer_desc_word(bit [5:0] base, bit [3:0] count);
    return {2'd2, 16'b0, count, base};
  endfunction

  function automatic bit [27:0] slot_desc_word(bit [2:0] slice, bit [5:0] desc);
    return {2'd3, 16'b0, 1'b0, slice, desc};
  endfunction

  function automatic bit [15:0] table_addr(int slice, bit broadcast, bit [10:0] addr);
    bit [15:0] word;
    word = {2'b00, slice[2:0], addr};
    word[14] = broadcast;
    return word;
  endfunction

  // TABLE CONTENTS WITH WRITE HISTORY

  // Every register-port write is applied when the host starts it and gets a
  // version number. The journal keeps the words it replaced, so that a
  // lookup that overlapped writes can be judged against every word it may
  // have read, old or new.
  class lpm_ref_model;

    typedef struct {
      int        version;
      int        slice;
      int        table_kind;
      int        index;
      bit [63:0] old_word;
    } journal_entry_t;

    bit [63:0] node   [SLICES][NODE_WORDS];
    bit [31:0] result [SLICES][RESULT_WORDS];
    bit [27:0] desc   [SLICES][DESC_WORDS];

    bit node_known   [SLICES][NODE_WORDS];
    bit result_known [SLICES][RESULT_WORDS];
    bit desc_known   [SLICES][DESC_WORDS];

    int started;                           // writes begun by the host
    int done;                              // writes acknowledged
    bit unknown_read;                      // a word read that was never written
    int deepest_level;                     // deepest node level of any walk so far
    longint node_reads;                    // node words read by all walks so far
    longint bank_reads [4];                // the same by node bank
    longint desc_reads;                    // descriptor words read
    longint result_reads;                  // result words read
    journal_entry_t journal[$];

    int        node_words;                 // node words that the part holds, from address 0
    bit [31:0] revision_idcode;            // read at 0x8001, 0 where the part has no such register

    // Node words at or above node_words read as 0 and ignore writes, so they
    // are known from the start.
    function new(int part_node_words = NODE_WORDS, bit [31:0] part_idcode = 32'h0);
      node_words = part_node_words;
      revision_idcode = part_idcode;
      clear_all();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < NODE_WORDS; i++)
          node_known[s][i] = (i >= node_words);
        for (int i = 0; i < RESULT_WORDS; i++)
          result_known[s][i] = 1'b0;
        for (int i = 0; i < DESC_WORDS; i++)
          desc_known[s][i] = 1'b0;
      end
      started = 0;
      done = 0;
      unknown_read = 1'b0;
      deepest_level = -1;
      node_reads = 0;
      bank_reads = '{default: 0};
      desc_reads = 0;
      result_reads = 0;
    endfunction

    // Every word at 0, as a finished MBIST run leaves them.
    function void clear_all();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < NODE_WORDS; i++) begin
          node[s][i] = 64'h0;
          node_known[s][i] = 1'b1;
        end
        for (int i = 0; i < RESULT_WORDS; i++) begin
          result[s][i] = 32'h0;
          result_known[s][i] = 1'b1;
        end
        for (int i = 0; i < DESC_WORDS; i++) begin
          desc[s][i] = 28'h0;
          desc_known[s][i] = 1'b1;
        end
      end
      journal.delete();
    endfunction

    function bit known(int slice, int table_kind, int index);
      case (table_kind)
        TABLE_NODE:   return node_known[slice][index];
        TABLE_RESULT: return result_known[slice][index];
        TABLE_DESC:   return desc_known[slice][index];
        default:      return 1'b1;
      endcase
    endfunction

    // REGISTER PORT

    static function int table_of(bit [10:0] addr, output int index);
      index = 0;
      if (addr < 11'h400) begin
        index = int'(addr[9:0]);
        return TABLE_NODE;
      end
      if (addr < 11'h500) begin
        index = int'(addr[7:0]);
        return TABLE_RESULT;
      end
      if (addr < 11'h540) begin
        index = int'(addr[5:0]);
        return TABLE_DESC;
      end
      return TABLE_NONE;
    endfunction

    function bit [63:0] word(int slice, int table_kind, int index);
      case (table_kind)
        TABLE_NODE:   return node[slice][index];
        TABLE_RESULT: return {32'h0, result[slice][index]};
        TABLE_DESC:   return {36'h0, desc[slice][index]};
        default:      return 64'h0;
      endcase
    endfunction

    function void set_word(int slice, int table_kind, int index, bit [63:0] data);
      case (table_kind)
        TABLE_NODE: begin
          if (index < node_words) begin
            node[slice][index] = data;
            node_known[slice][index] = 1'b1;
          end
        end
        TABLE_RESULT: begin
          result[slice][index] = data[31:0];
          result_known[slice][index] = 1'b1;
        end
        TABLE_DESC: begin
          desc[slice][index] = data[27:0];
          desc_known[slice][index] = 1'b1;
        end
        default: ;
      endcase
    endfunction

    // A host write as it starts. Returns its version.
    function int write_start(bit [15:0] addr, bit [63:0] data);
      int table_kind;
      int index;
      started++;
      if (addr[15])
        return started;
      table_kind = table_of(addr[10:0], index);
      if (table_kind == TABLE_NONE)
        return started;
      for (int s = 0; s < SLICES; s++) begin
        if (addr[14] || s == int'(addr[13:11])) begin
          journal_entry_t entry;
          entry.version = started;
          entry.slice = s;
          entry.table_kind = table_kind;
          entry.index = index;
          entry.old_word = word(s, table_kind, index);
          journal.push_back(entry);
          set_word(s, table_kind, index, data);
        end
      end
      return started;
    endfunction

    function void write_done();
      done = started;
    endfunction

    // Forget history that no outstanding lookup can still see.
    function void trim(int oldest_version);
      while (journal.size() > 0 && journal[0].version <= oldest_version)
        void'(journal.pop_front());
    endfunction

    function bit [63:0] read(bit [15:0] addr);
      int table_kind;
      int index;
      int slice;
      if (addr[15])
        return 64'h0;
      table_kind = table_of(addr[10:0], index);
      slice = addr[14] ? 0 : int'(addr[13:11]);
      if (!known(slice, table_kind, index))
        unknown_read = 1'b1;
      return word(slice, table_kind, index);
    endfunction

    // A read as the register port answers it, revision register included
    function bit [63:0] register_read(bit [15:0] addr);
      if (revision_idcode != 32'h0 && addr == 16'h8001)
        return {32'h0, revision_idcode};
      return read(addr);
    endfunction

    // The word that a write, cut short by a reset, may or may not have reached,
    // as read back afterwards. Returns 0 if it is neither.
    function bit settle(bit [15:0] addr, bit [63:0] previous, bit [63:0] seen);
      int table_kind;
      int index;
      bit [63:0] after;
      after = read(addr);
      table_kind = table_of(addr[10:0], index);
      if (seen != after && seen != (previous & word_mask(table_kind)))
        return 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        if (addr[14] || s == int'(addr[13:11]))
          set_word(s, table_kind, index, seen);
      end
      return 1'b1;
    endfunction

    static function bit [63:0] word_mask(int table_kind);
      case (table_kind)
        TABLE_NODE:   return '1;
        TABLE_RESULT: return 64'hFFFF_FFFF;
        TABLE_DESC:   return 64'hFFF_FFFF;
        default:      return 64'h0;
      endcase
    endfunction

    // The values that one word held at any version from oldest on.
    function void word_choices(int slice, int table_kind, int index, int oldest, ref bit [63:0] choices[$]);
      bit [63:0] value;
      choices.delete();
      if (!known(slice, table_kind, index))
        unknown_read = 1'b1;
      value = word(slice, table_kind, index);
      choices.push_back(value);
      for (int i = journal.size() - 1; i >= 0; i--) begin
        if (journal[i].version <= oldest)
          break;
        if (journal[i].slice == slice && journal[i].table_kind == table_kind && journal[i].index == index) begin
          bit seen;
          value = journal[i].old_word;
          seen = 1'b0;
          foreach (choices[j])
            seen |= (choices[j] == value);
          if (!seen)
            choices.push_back(value);
        end
      end
    endfunction

    // LOOKUP

    typedef enum int {STEP_DESC, STEP_SLOT, STEP_TARGET, STEP_NODE, STEP_RESULT} step_t;

    typedef struct {
      step_t step;
      int    slice;
      int    index;                        // descriptor index or node address
      int    level;
      bit    best_valid;
      int    best_result;
    } walk_t;

    // Every outcome that a call can have if each word it reads holds its
    // value at some version from oldest to now.
    function void outcomes(lpm_call_t call, int oldest, ref lpm_outcome_t found[$]);
      walk_t walk;
      found.delete();
      if (call.plen > 64) begin
        found.push_back('{hit: 1'b0, value: 32'h0});
        return;
      end
      walk = '{step: STEP_DESC, slice: int'(call.map[11:9]), index: int'(call.map[8:3]), level: 0,
               best_valid: 1'b0, best_result: 0};
      explore(call, walk, oldest, found);
    endfunction

    // The outcome of a walk from a given root, on the current tables.
    function lpm_outcome_t root_outcome(int slice, int root, bit [63:0] key, int plen);
      lpm_call_t call;
      walk_t walk;
      lpm_outcome_t found[$];
      call = '{key: key, plen: plen, map: 12'h0};
      walk = '{step: STEP_NODE, slice: slice, index: root, level: 0, best_valid: 1'b0, best_result: 0};
      explore(call, walk, started, found);
      return found[0];
    endfunction

    // Where a map ID sends a call on the current tables: the LPM root that the
    // call walks and its slice, or -1 when the call is a miss ahead of any walk.
    function int target_root(bit [11:0] map, output int slice);
      bit [27:0] word;
      int index;
      slice = int'(map[11:9]);
      word = desc[slice][map[8:3]];
      if (word[27:26] == 2'(KIND_LPM))
        return map[2:0] == 3'd0 ? int'(word[9:0]) : -1;
      if (word[27:26] != 2'(KIND_OUTER) || 32'(map[2:0]) >= 32'(word[9:6]))
        return -1;
      index = int'(6'(word[5:0] + 6'(map[2:0])));
      word = desc[slice][index];
      if (word[27:26] != 2'(KIND_SLOT))
        return -1;
      slice = int'(word[8:6]);
      word = desc[slice][word[5:0]];
      if (word[27:26] != 2'(KIND_LPM))
        return -1;
      return int'(word[9:0]);
    endfunction

    function void explore(lpm_call_t call, walk_t start, int oldest, ref lpm_outcome_t found[$]);
      walk_t pending[$];
      walk_t walk;
      bit [63:0] choices[$];
      int visits;

      pending.push_back(start);
      visits = 0;

      while (pending.size() > 0) begin
        walk = pending.pop_back();
        visits++;
        if (visits > 100000) begin
          $error("reference model: too many table histories for one call");
          return;
        end
        if (walk.step == STEP_NODE) begin
          deepest_level = walk.level > deepest_level ? walk.level : deepest_level;
          node_reads++;
          bank_reads[walk.index % 4]++;
        end else if (walk.step == STEP_RESULT) begin
          result_reads++;
        end else begin
          desc_reads++;
        end
        case (walk.step)
          STEP_DESC:   word_choices(walk.slice, TABLE_DESC, walk.index, oldest, choices);
          STEP_SLOT:   word_choices(walk.slice, TABLE_DESC, walk.index, oldest, choices);
          STEP_TARGET: word_choices(walk.slice, TABLE_DESC, walk.index, oldest, choices);
          STEP_NODE:   word_choices(walk.slice, TABLE_NODE, walk.index, oldest, choices);
          default:     word_choices(walk.slice, TABLE_RESULT, walk.best_result, oldest, choices);
        endcase
        foreach (choices[i]) begin
          walk_t next;
          lpm_outcome_t outcome;
          bit finished;
          finished = advance(call, walk, choices[i], next, outcome);
          if (!finished) begin
            pending.push_back(next);
          end else begin
            bit seen;
            seen = 1'b0;
            foreach (found[j])
              seen |= (found[j] == outcome);
            if (!seen)
              found.push_back(outcome);
          end
        end
      end
    endfunction

    // One read of a walk. Returns 1 with the outcome when the call ends.
    static function bit advance(lpm_call_t call, walk_t walk, bit [63:0] data, output walk_t next,
                                output lpm_outcome_t outcome);
      bit [1:0] kind;
      bit [2:0] slot;
      outcome = '{hit: 1'b0, value: 32'h0};
      next = walk;
      kind = data[27:26];
      slot = call.map[2:0];

      case (walk.step)
        STEP_DESC: begin
          if (kind == 2'(KIND_LPM) && slot == 3'd0)
            return start_walk(walk, data[9:0], next);
          if (kind == 2'(KIND_OUTER) && 32'(slot) < 32'(data[9:6])) begin
            next.step = STEP_SLOT;
            next.index = int'(6'(data[5:0] + 6'(slot)));
            return 1'b0;
          end
          return 1'b1;
        end

        STEP_SLOT: begin
          if (kind != 2'(KIND_SLOT))
            return 1'b1;
          next.step = STEP_TARGET;
          next.slice = int'(data[8:6]);
          next.index = int'(data[5:0]);
          return 1'b0;
        end

        STEP_TARGET: begin
          if (kind != 2'(KIND_LPM))
            return 1'b1;
          return start_walk(walk, data[9:0], next);
        end

        STEP_NODE:
          return node_step(call, walk, data, next, outcome);

        default: begin
          outcome = '{hit: 1'b1, value: data[31:0]};
          return 1'b1;
        end
      endcase
    endfunction

    static function bit start_walk(walk_t walk, bit [9:0] root, output walk_t next);
      next = walk;
      next.step = STEP_NODE;
      next.index = int'(root);
      next.level = 0;
      return 1'b0;
    endfunction

    static function bit finish(walk_t walk, output walk_t next, output lpm_outcome_t outcome);
      next = walk;
      outcome = '{hit: 1'b0, value: 32'h0};
      if (!walk.best_valid)
        return 1'b1;
      next.step = STEP_RESULT;
      return 1'b0;
    endfunction

    static function bit node_step(lpm_call_t call, walk_t walk, bit [63:0] data, output walk_t next,
                                  output lpm_outcome_t outcome);
      bit [14:0] internal;
      bit [15:0] external;
      bit [9:0]  child;
      bit [7:0]  result_base;
      bit        leaf;
      bit [3:0]  chunk;
      int        remaining;
      int        longest;
      bit [15:0] below;

      internal = data[14:0];
      external = data[30:15];
      child = data[40:31];
      result_base = data[48:41];
      leaf = data[49];
      chunk = call.key[63 - 4 * walk.level -: 4];
      remaining = call.plen - 4 * walk.level;
      next = walk;

      // internal prefixes, longest wins
      longest = remaining < 3 ? remaining : 3;
      for (int j = 0; j <= longest; j++) begin
        int bit_index;
        bit_index = (1 << j) - 1 + int'(chunk >> (4 - j));
        if (internal[bit_index]) begin
          next.best_valid = 1'b1;
          next.best_result = int'(8'(result_base + 8'($countones(internal & 15'((1 << bit_index) - 1)))));
        end
      end

      below = 16'((1 << chunk) - 1);
      if (remaining >= 4 && external[chunk]) begin
        if (leaf) begin
          next.best_valid = 1'b1;
          next.best_result = int'(8'(result_base + 8'($countones(internal)) + 8'($countones(external & below))));
        end else if (walk.level != 15) begin
          next.index = int'(10'(child + 10'($countones(external & below))));
          next.level = walk.level + 1;
          return 1'b0;
        end
      end

      return finish(next, next, outcome);
    endfunction

  endclass

  // LONGEST MATCH OVER A PREFIX LIST

  function automatic lpm_outcome_t longest_match(ref lpm_prefix_t prefixes[$], input bit [63:0] key, input int plen);
    lpm_outcome_t best;
    int best_len;
    best = '{hit: 1'b0, value: 32'h0};
    best_len = -1;
    if (plen > 64)
      return best;
    foreach (prefixes[i]) begin
      if (prefixes[i].len <= plen && prefixes[i].len > best_len
          && ((key & prefix_mask(prefixes[i].len)) == prefixes[i].bits)) begin
        best_len = prefixes[i].len;
        best = '{hit: 1'b1, value: prefixes[i].value};
      end
    end
    return best;
  endfunction

  // TRIE BUILDER

  // Builds the stride-4 tree bitmap of a prefix list, children of a node at
  // consecutive node addresses and results at consecutive result addresses,
  // both wrapping. Below the deepest level a node that could be a leaf is
  // sometimes built with children instead, so that full-stride prefixes are
  // stored both ways. Node words come from the part's node_words.
  class lpm_trie_builder;

    typedef struct {
      int        level;
      bit [63:0] path;
      int        address;
    } pending_node_t;

    lpm_prefix_t      prefixes[$];
    lpm_table_write_t writes[$];
    int               root;
    int               next_node;
    int               next_result;
    int               nodes;
    int               results;
    int               deepest_level;
    int               push_down_percent;
    int               node_words;

    function new(int max_len, int node_start, int result_start, int part_node_words = NODE_WORDS);
      node_words = part_node_words;
      deepest_level = (max_len + 3) / 4 - 1;
      next_node = node_start % node_words;
      next_result = result_start % RESULT_WORDS;
      push_down_percent = 25;
      nodes = 0;
      results = 0;
    endfunction

    function void add(bit [63:0] bits, int len, bit [31:0] value);
      bits = bits & prefix_mask(len);
      foreach (prefixes[i]) begin
        if (prefixes[i].len == len && prefixes[i].bits == bits) begin
          prefixes[i].value = value;
          return;
        end
      end
      prefixes.push_back('{bits: bits, len: len, value: value});
    endfunction

    // A child's address is the 10-bit sum of the first child's and its
    // rank, so a block may wrap at the end of the node addresses but not at
    // the end of a shorter part's words. Such a block starts again at 0.
    function int take_nodes(int count);
      int first;
      if (node_words < NODE_WORDS && next_node + count > node_words)
        next_node = 0;
      first = next_node;
      next_node = (next_node + count) % node_words;
      nodes += count;
      return first;
    endfunction

    function int take_results(int count);
      int first;
      first = next_result;
      next_result = (next_result + count) % RESULT_WORDS;
      results += count;
      return first;
    endfunction

    function void build();
      pending_node_t pending[$];
      writes.delete();
      root = take_nodes(1);
      pending.push_back('{level: 0, path: 64'h0, address: root});

      while (pending.size() > 0) begin
        pending_node_t current;
        bit [14:0] internal;
        bit [15:0] full_stride;              // chunks holding a prefix of full stride length
        bit [15:0] deeper;                   // chunks with longer prefixes below
        bit [31:0] internal_value [15];
        bit [31:0] full_value [16];
        bit leaf;
        bit [15:0] external;
        int child_base;
        int result_base;
        int rank;
        int base_len;

        current = pending.pop_front();
        base_len = 4 * current.level;
        internal = '0;
        full_stride = '0;
        deeper = '0;

        // sort the subtree's prefixes
        foreach (prefixes[i]) begin
          int len;
          bit [3:0] chunk;
          len = prefixes[i].len;
          if (len < base_len || ((prefixes[i].bits ^ current.path) & prefix_mask(base_len)) != 64'h0)
            continue;
          chunk = prefixes[i].bits[63 - base_len -: 4];
          if (len < base_len + 4) begin
            int j;
            int bit_index;
            j = len - base_len;
            bit_index = (1 << j) - 1 + int'(chunk >> (4 - j));
            internal[bit_index] = 1'b1;
            internal_value[bit_index] = prefixes[i].value;
          end else if (len == base_len + 4) begin
            full_stride[chunk] = 1'b1;
            full_value[chunk] = prefixes[i].value;
          end else begin
            deeper[chunk] = 1'b1;
          end
        end

        // leaf or inner node
        if (deeper != 0)
          leaf = 1'b0;
        else if (current.level >= deepest_level)
          leaf = 1'b1;
        else
          leaf = ($urandom_range(99) >= push_down_percent);
        external = leaf ? full_stride : (full_stride | deeper);
        if (current.level >= 15 && !leaf)
          $error("trie builder: inner node at level 15");

        child_base = $urandom_range(node_words - 1);
        if (!leaf && external != 0)
          child_base = take_nodes($countones(external));
        result_base = $urandom_range(RESULT_WORDS - 1);
        if ($countones(internal) + (leaf ? $countones(external) : 0) != 0)
          result_base = take_results($countones(internal) + (leaf ? $countones(external) : 0));

        writes.push_back('{addr: 11'(current.address),
                           data: node_word(internal, external, 10'(child_base), 8'(result_base), leaf)});

        // result words, internal first
        rank = 0;
        for (int b = 0; b < 15; b++) begin
          if (internal[b]) begin
            writes.push_back('{addr: 11'h400 | {3'b000, 8'(result_base + rank)}, data: {32'h0, internal_value[b]}});
            rank++;
          end
        end
        if (leaf) begin
          for (int c = 0; c < 16; c++) begin
            if (external[c]) begin
              writes.push_back('{addr: 11'h400 | {3'b000, 8'(result_base + rank)}, data: {32'h0, full_value[c]}});
              rank++;
            end
          end
        end

        // children in chunk order
        if (!leaf) begin
          rank = 0;
          for (int c = 0; c < 16; c++) begin
            if (external[c]) begin
              bit [63:0] path;
              path = current.path;
              path[63 - base_len -: 4] = 4'(c);
              pending.push_back('{level: current.level + 1, path: path,
                                  address: (child_base + rank) % NODE_WORDS});
              rank++;
            end
          end
        end
      end
    endfunction

  endclass

endpackage
