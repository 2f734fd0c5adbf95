// Testbench formats and reference rules

package tsu_tb_pkg;

  localparam logic [31:0] RESERVED_KEY = 32'hFFFF_FFFF;

  localparam logic [15:0] ADDR_CONTROL = 16'h0000;
  localparam logic [15:0] ADDR_ROOT = 16'h0004;
  localparam logic [15:0] ADDR_HEIGHT = 16'h0008;
  localparam logic [15:0] ADDR_BATCH_SIZE = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;

  localparam int QUIET_CYCLES = 1024;

  // Internal reset windows. An edge at which the pin counts as low closes the domain's ports
  // at the edges from FIRST to LAST edges later. The internal reset changes at the edge before
  // each end, which gives edge 3 and edge R + 67 for the core, edge 2 and edge R + 2 for the
  // register side.
  localparam int CORE_CLOSED_FIRST = 3;
  localparam int CORE_CLOSED_LAST = 67;
  localparam int REG_CLOSED_FIRST = 2;
  localparam int REG_CLOSED_LAST = 2;

  // A read of STATUS returns a copy at most this many clk_reg cycles old
  localparam int STATUS_AGE_CYCLES = 10;

  typedef logic [511:0] node_t;

  typedef struct packed {
    logic [31:0] value;
    logic found;
    logic error;
  } answer_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] keep;
    logic last;
  } beat_t;

  typedef struct {
    answer_t primary;
    answer_t other;
    bit has_other;
    int batch;
  } expect_t;

  // Node fields
  function automatic logic [31:0] inner_key(node_t node, int i);
    return node[32*i +: 32];
  endfunction

  function automatic logic [31:0] child_base(node_t node);
    return node[511:480];
  endfunction

  function automatic logic [31:0] leaf_key(node_t node, int j);
    return node[64*j +: 32];
  endfunction

  function automatic logic [31:0] leaf_value(node_t node, int j);
    return node[64*j+32 +: 32];
  endfunction

  function automatic int child_index(node_t node, logic [31:0] key);
    int count = 0;
    for (int i = 0; i < 15; i++) begin
      if (inner_key(node, i) <= key) count++;
    end
    return count;
  endfunction

  // Register stores
  function automatic int stored_height(logic [31:0] written);
    int value = int'(written[3:0]);
    if (value < 1) return 1;
    if (value > 8) return 8;
    return value;
  endfunction

  function automatic int stored_batch_size(logic [31:0] written);
    int value = int'({written[8:2], 2'b00});
    if (value < 4) return 4;
    if (value > 256) return 256;
    return value;
  endfunction

  // Records
  function automatic logic [63:0] query_record(logic [31:0] key, logic [15:0] tag, logic valid,
                                               logic [14:0] junk);
    return {junk, valid, tag, key};
  endfunction

  function automatic string answer_text(answer_t a);
    return $sformatf("value %08h found %0d error %0d", a.value, a.found, a.error);
  endfunction

  // Shares in percent of each kind of record in generated beats
  typedef struct {
    int found_pct;
    int reserved_pct;
    int invalid_pct;
    int absent_pct;
    int empty_pct;
    int repeat_pct;
  } mix_t;

  function automatic mix_t plain_mix(int found_pct);
    mix_t m = '{found_pct, 0, 0, 0, 0, 0};
    return m;
  endfunction

  // Trees, the reference search and query beats
  class tsu_tb_store;
    // Random numbers
    longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

    function void seed(int unsigned value);
      rng_state ^= 64'(value) * 64'h2545_F491_4F6C_DD1D;
      if (rng_state == 0) rng_state = 1;
      void'(random32());
    endfunction

    function int unsigned random32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[63:32];
    endfunction

    function int unsigned urange(int unsigned low, int unsigned high);
      if (high <= low) return low;
      return low + random32() % (high - low + 1);
    endfunction

    function bit chance(int percent);
      return int'(random32() % 100) < percent;
    endfunction

    // Tree images
    node_t mem [bit [31:0]];
    bit err_node [bit [31:0]];
    bit below_error [bit [31:0]];
    byte node_level [bit [31:0]];
    bit [31:0] key_pool [$];
    int tree_first_key [int];
    int tree_key_count [int];
    bit [31:0] tree_root [int];
    int tree_height [int];
    int tree_nodes [int];
    int trees = 0;
    bit [31:0] next_free = 32'h0001_0000;

    // Build a tree of the given height at the next free indices
    function int build_tree(int height, int fan_low, int fan_high, int leaf_cap,
                                      int fill_low, int fill_high, bit quirks, bit wrap);
      int t = trees;
      int count [1:8];
      bit [31:0] first [1:8];
      int fan_from [1:8];
      int fans [$];
      int fills [$];
      bit [31:0] lows [$];
      bit [31:0] uppers [$];
      int total = 0;
      int next_key;
      bit [31:0] key;
      bit [31:0] step;
      bit [31:0] root;

      trees++;
      root = wrap ? 32'hFFFF_FFFF - urange(0, 3) : next_free + urange(0, 7);

      // Choose the fanout of every inner node, level by level
      count[1] = 1;
      first[1] = root;
      for (int l = 1; l < height; l++) begin
        int sum = 0;
        fan_from[l] = fans.size();
        for (int n = 0; n < count[l]; n++) begin
          int f = int'(urange(fan_low, fan_high));
          int room = leaf_cap - sum - (count[l] - n - 1);
          if (f > room) f = room;
          if (f < 1) f = 1;
          fans.push_back(f);
          sum += f;
        end
        count[l+1] = sum;
        first[l+1] = first[l] + 32'(count[l]) + (quirks ? urange(0, 2) : 0);
      end
      if (!wrap) next_free = first[height] + 32'(count[height]) + urange(16, 64);

      // Draw ascending distinct keys for the leaves
      for (int n = 0; n < count[height]; n++) begin
        fills.push_back(int'(urange(fill_low, fill_high)));
        total += fills[n];
      end
      step = 32'hFFFF_FF00 / 32'(total + 1);
      tree_first_key[t] = key_pool.size();
      tree_key_count[t] = total;
      key = 0;
      for (int k = 0; k < total; k++) begin
        key += urange(1, step);
        key_pool.push_back(key);
      end

      // Fill the leaves, with junk values in unused pairs
      next_key = tree_first_key[t];
      for (int n = 0; n < count[height]; n++) begin
        node_t node;
        bit [31:0] keys [8];
        bit [31:0] values [8];
        int f = fills[n];
        for (int j = 0; j < 8; j++) begin
          keys[j] = j < f ? key_pool[next_key + j] : RESERVED_KEY;
          values[j] = random32();
        end
        if (quirks && f > 1 && chance(20)) begin
          for (int j = 0; j < f / 2; j++) begin
            bit [31:0] swap_key = keys[j];
            bit [31:0] swap_value = values[j];
            keys[j] = keys[f-1-j];
            values[j] = values[f-1-j];
            keys[f-1-j] = swap_key;
            values[f-1-j] = swap_value;
          end
        end
        if (quirks && f < 8 && chance(30)) keys[urange(f, 7)] = keys[urange(0, f - 1)];
        for (int j = 0; j < 8; j++) begin
          node[64*j +: 32] = keys[j];
          node[64*j+32 +: 32] = values[j];
        end
        mem[first[height] + 32'(n)] = node;
        node_level[first[height] + 32'(n)] = 8'(height);
        lows.push_back(key_pool[next_key]);
        next_key += f;
      end

      // Build the inner levels from the lowest key under each child
      for (int l = height - 1; l >= 1; l--) begin
        int child = 0;
        uppers.delete();
        for (int n = 0; n < count[l]; n++) begin
          int f = fans[fan_from[l] + n];
          node_t node = '1;
          for (int i = 0; i < f - 1; i++) node[32*i +: 32] = lows[child + i + 1];
          node[511:480] = first[l+1] + 32'(child);
          mem[first[l] + 32'(n)] = node;
          node_level[first[l] + 32'(n)] = 8'(l);
          uppers.push_back(lows[child]);
          child += f;
        end
        lows = uppers;
      end

      tree_root[t] = root;
      tree_height[t] = height;
      tree_nodes[t] = 0;
      for (int l = 1; l <= height; l++) tree_nodes[t] += count[l];
      return t;
    endfunction

    // Mark every node under an error node, which no walk may read
    function void mark_below(bit [31:0] index, int level, int height);
      node_t node;
      int used = 0;
      if (level >= height) return;
      node = mem[index];
      for (int i = 0; i < 15; i++) begin
        if (inner_key(node, i) != RESERVED_KEY) used++;
      end
      for (int c = 0; c <= used; c++) begin
        bit [31:0] child = child_base(node) + 32'(c);
        below_error[child] = 1'b1;
        mark_below(child, level + 1, height);
      end
    endfunction

    function void mark_error(bit [31:0] index, int level, int height);
      err_node[index] = 1'b1;
      mark_below(index, level, height);
    endfunction

    // Node on the path of a key at a level
    function bit [31:0] path_node(int t, bit [31:0] key, int level);
      bit [31:0] index = tree_root[t];
      for (int l = 1; l < level; l++) index = child_base(mem[index]) + 32'(child_index(mem[index], key));
      return index;
    endfunction

    // Reference search
    function answer_t reference(bit [31:0] root, int height, bit [31:0] key);
      answer_t answer = '0;
      bit [31:0] index = root;
      if (key == RESERVED_KEY) return answer;
      for (int level = 1; level <= height; level++) begin
        node_t node;
        if (err_node.exists(index)) begin
          answer.error = 1'b1;
          return answer;
        end
        node = mem.exists(index) ? mem[index] : '1;
        if (level < height) begin
          index = child_base(node) + 32'(child_index(node, key));
        end else begin
          for (int j = 0; j < 8; j++) begin
            if (leaf_key(node, j) == key) begin
              answer.value = leaf_value(node, j);
              answer.found = 1'b1;
              return answer;
            end
          end
        end
      end
      return answer;
    endfunction

    // Query generation
    beat_t beats [$];
    bit [15:0] next_tag = 16'h0000;
    bit [31:0] last_key = 0;
    bit [15:0] last_tag = 0;

    function logic [7:0] absent_group();
      logic [7:0] patterns [8] = '{8'h00, 8'h7F, 8'hFE, 8'h80, 8'h01, 8'hF0, 8'h0F, 8'hEF};
      return patterns[urange(0, 7)];
    endfunction

    function bit [31:0] random_key(int t);
      int pick;
      pick = tree_first_key[t] + int'(urange(0, tree_key_count[t] - 1));
      return key_pool[pick];
    endfunction

    function bit [31:0] pick_key(int t, mix_t m);
      int roll;
      bit [31:0] nearby;
      roll = int'(urange(0, 99));
      nearby = random_key(t);
      if (roll < m.found_pct) return nearby;
      if (roll < m.found_pct + m.reserved_pct) return RESERVED_KEY;
      case (urange(0, 5))
        0: return nearby + 1;
        1: return nearby - 1;
        2: return 32'h0;
        3: return 32'hFFFF_FFFE;
        default: return random32();
      endcase
    endfunction

    function void make_batch(int t, int count, bit last, mix_t m);
      for (int b = 0; b < count; b++) begin
        beat_t x;
        x.keep = '1;
        x.last = last && b == count - 1;
        x.data = '0;
        for (int r = 0; r < 4; r++) begin
          bit [31:0] key = pick_key(t, m);
          bit [15:0] tag = next_tag;
          logic valid = !chance(m.invalid_pct);
          next_tag++;
          // Repeat a key only within the batch, so that a batch drawn from reserved keys
          // alone holds no key of the batch before it
          if (chance(m.repeat_pct)) begin
            if (b > 0 || r > 0) key = chance(50) ? last_key : key;
            tag = last_tag;
          end
          last_key = key;
          last_tag = tag;
          x.data[64*r +: 64] = query_record(key, tag, valid, 15'(random32()));
          if (chance(m.absent_pct)) x.keep[8*r +: 8] = absent_group();
        end
        if (chance(m.empty_pct)) begin
          for (int r = 0; r < 4; r++) x.keep[8*r +: 8] = absent_group();
        end
        beats.push_back(x);
      end
    endfunction

    // Closed batch of found keys from a range of leaves, in a tree with eight keys a leaf
    function void make_leaf_batch(int t, int leaf, int leaves, int count);
      for (int b = 0; b < count; b++) begin
        beat_t x;
        x.keep = '1;
        x.last = b == count - 1;
        x.data = '0;
        for (int r = 0; r < 4; r++) begin
          int pick = tree_first_key[t] + 8 * leaf + int'(urange(0, 8 * leaves - 1));
          x.data[64*r +: 64] = query_record(key_pool[pick], next_tag, 1'b1, 15'(random32()));
          next_tag++;
        end
        beats.push_back(x);
      end
    endfunction
  endclass

endpackage
