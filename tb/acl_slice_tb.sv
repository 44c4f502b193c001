// Match slice testbench

package acl_slice_tb_pkg;

  import acl_pkg::*;
  import acl_model_pkg::*;

  // Keys, patterns and attributes, kept in a class so that the simulator
  // calls them rather than copying them into every caller
  class slice_stimulus;

    acl_model model;
    longint unsigned rng_state;
    logic [KEY_BITS-1:0] base_key[3];
    int order[$];
    logic [CLASS_BITS-1:0] class_list[$];
    logic [PRIORITY_BITS-1:0] group_rank[SLOTS / 16];

    // Own generator, so that every simulator draws the same
    function new(acl_model tables, int unsigned seed);
      model = tables;
      rng_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) * 64'h0000_0100_0000_01b3);
      void'(rand64());
      for (int t = 0; t < 3; t++) base_key[t] = rand80() & width_bits(t);
    endfunction

    function longint unsigned rand64();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state;
    endfunction

    function logic [KEY_BITS-1:0] rand80();
      return {rand64()[15:0], rand64()};
    endfunction

    function int below(int limit);
      if (limit <= 0) return 0;
      return int'(rand64() % longint'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function int chunks_of(int table_id);
      return (table_id == TABLE_RULE) ? KEY_CHUNKS : PREFIX_CHUNKS;
    endfunction

    function logic [KEY_BITS-1:0] width_bits(int table_id);
      return (table_id == TABLE_RULE) ? {KEY_BITS{1'b1}} : {{(KEY_BITS - PREFIX_BITS){1'b0}}, {PREFIX_BITS{1'b1}}};
    endfunction

    function logic [KEY_BITS-1:0] sparse_flips(int count);
      logic [KEY_BITS-1:0] flips;
      flips = '0;
      for (int i = 0; i < count; i++) flips[below(KEY_BITS)] = 1'b1;
      return flips;
    endfunction

    // A key that the slot's pattern matches, with a few other slots knocked out
    function logic [KEY_BITS-1:0] home_key(int table_id, int slot);
      logic [KEY_BITS-1:0] key;
      logic [KEY_BITS-1:0] mask;
      mask = model.mask[table_id][slot];
      key = base_key[table_id] ^ sparse_flips(below(4));
      return ((key & ~mask) | (model.value[table_id][slot] & mask)) & width_bits(table_id);
    endfunction

    // The slot's home key with one compared bit of one chunk inverted
    function logic [KEY_BITS-1:0] miss_key(int table_id, int slot, int chunk);
      logic [KEY_BITS-1:0] key;
      logic [CHUNK_BITS-1:0] bits;
      int pick;
      key = home_key(table_id, slot);
      bits = model.mask[table_id][slot][chunk*CHUNK_BITS +: CHUNK_BITS];
      if (bits == '0) return key;
      pick = below(CHUNK_BITS);
      while (!bits[pick]) pick = (pick + 1) % CHUNK_BITS;
      key[chunk*CHUNK_BITS + pick] = ~key[chunk*CHUNK_BITS + pick];
      return key;
    endfunction

    function int written_slot(int table_id);
      int slot;
      slot = below(SLOTS);
      for (int i = 0; i < SLOTS; i++) begin
        if (model.written[table_id][(slot + i) % SLOTS]) return (slot + i) % SLOTS;
      end
      return -1;
    endfunction

    // Mostly keys near the stored patterns, some at random
    function logic [KEY_BITS-1:0] traffic_key(int table_id);
      int slot;
      int pick;
      pick = below(100);
      slot = written_slot(table_id);
      if (pick < 45 || slot < 0) return (base_key[table_id] ^ sparse_flips(below(7))) & width_bits(table_id);
      if (pick < 75) return home_key(table_id, slot);
      if (pick < 90) return miss_key(table_id, slot, below(chunks_of(table_id)));
      return rand80() & width_bits(table_id);
    endfunction

    // Every chunk compares at least one bit, on the table's base key, so that a
    // key can miss a slot in any one chunk and the base key matches them all
    function void make_pattern(int table_id, bit foreign, output logic [KEY_BITS-1:0] value,
                                         output logic [KEY_BITS-1:0] mask);
      int density;
      logic [KEY_BITS-1:0] reference;
      case (below(5))
        0, 1: density = 0;
        2: density = 4;
        3: density = 10;
        default: density = 25;
      endcase
      mask = '0;
      for (int chunk = 0; chunk < chunks_of(table_id); chunk++) mask[chunk*CHUNK_BITS + below(CHUNK_BITS)] = 1'b1;
      for (int i = 0; i < KEY_BITS; i++) if (chance(density)) mask[i] = 1'b1;
      mask &= width_bits(table_id);
      reference = foreign ? rand80() : base_key[table_id];
      value = (reference & mask) | (rand80() & ~mask);

      // Compression ignores the upper bits, so give them noise
      if (table_id != TABLE_RULE) begin
        value[KEY_BITS-1:PREFIX_BITS] = 16'(rand64());
        mask[KEY_BITS-1:PREFIX_BITS] = 16'(rand64());
      end
    endfunction

    function void shuffle_slots(int tables);
      int swap;
      int other;
      order.delete();
      for (int t = 0; t < 3; t++) begin
        if (tables[t]) for (int slot = 0; slot < SLOTS; slot++) order.push_back(t * SLOTS + slot);
      end
      for (int i = order.size() - 1; i > 0; i--) begin
        other = below(i + 1);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
    endfunction

    function void deal_classes();
      int other;
      logic [CLASS_BITS-1:0] swap;
      class_list.delete();
      for (int i = 1; i < 256; i++) class_list.push_back(CLASS_BITS'(i));
      for (int i = class_list.size() - 1; i > 0; i--) begin
        other = below(i + 1);
        swap = class_list[i];
        class_list[i] = class_list[other];
        class_list[other] = swap;
      end
      for (int i = 0; i < SLOTS / 16; i++) group_rank[i] = PRIORITY_BITS'(rand64());
    endfunction

    // Priorities equal to their group's, one bit apart, small ties or at random
    function logic [PRIORITY_BITS-1:0] pick_rank(int slot);
      case (below(8))
        0, 1: return group_rank[slot / 16];
        2, 3, 4: return group_rank[slot / 16] ^ PRIORITY_BITS'(1 << below(PRIORITY_BITS));
        5: return PRIORITY_BITS'(below(4));
        default: return PRIORITY_BITS'(rand64());
      endcase
    endfunction

    function int free_slot(int table_id);
      int slot;
      slot = below(SLOTS);
      for (int i = 0; i < SLOTS; i++) begin
        if (!model.is_valid(table_id, (slot + i) % SLOTS)) return (slot + i) % SLOTS;
      end
      return slot;
    endfunction

  endclass

endpackage

module acl_slice_tb;

  import acl_pkg::*;
  import acl_model_pkg::*;
  import acl_slice_tb_pkg::*;

  localparam real CLK_PERIOD_NS = 0.709;
  localparam int CMP_DEPTH = 6;
  localparam int RULE_DEPTH = 8;
  localparam int HISTORY = 16;
  localparam int DRAIN_CYCLES = 10;
  localparam int ANSWER_CYCLES = 12;
  localparam int SETTLE_CYCLES = 8;
  localparam int DONE_SLACK = 3;
  localparam int RESET_WINDOW = 3;
  localparam int QUEUE_CYCLES = 20000;
  localparam int ERROR_LIMIT = 10;
  localparam int EPOCH_ANY = 2;
  localparam int PORT_CMP = 0;
  localparam int PORT_RULE = 1;

  // Clock, reset and scan
  logic clk;
  logic rst;
  logic scan_en;
  logic [SLICE_CHAINS-1:0] scan_in;
  wire [SLICE_CHAINS-1:0] scan_out;

  // Compression pass
  logic cmp_valid;
  logic cmp_bubble;
  logic cmp_epoch;
  logic [PREFIX_BITS-1:0] cmp_src_prefix;
  logic [PREFIX_BITS-1:0] cmp_dst_prefix;
  wire cmp_src_hit;
  wire cmp_dst_hit;
  wire [CLASS_BITS-1:0] cmp_src_class;
  wire [CLASS_BITS-1:0] cmp_dst_class;

  // Rule pass
  logic rule_valid;
  logic rule_bubble;
  logic rule_epoch;
  logic [KEY_BITS-1:0] rule_key;
  wire rule_hit;
  wire [PRIORITY_BITS-1:0] rule_priority;
  wire [SLOT_BITS-1:0] rule_slot;

  // Update bus
  logic upd_valid;
  logic upd_select;
  logic [2:0] upd_op;
  logic [1:0] upd_table;
  logic [SLOT_BITS-1:0] upd_slot;
  logic upd_epoch;
  logic [ATTR_BITS-1:0] upd_attr;
  logic [KEY_BITS-1:0] upd_value;
  logic [KEY_BITS-1:0] upd_mask;
  wire upd_done;
  wire upd_refused;

  acl_slice dut (
    .clk(clk),
    .rst(rst),
    .cmp_valid(cmp_valid),
    .cmp_bubble(cmp_bubble),
    .cmp_epoch(cmp_epoch),
    .cmp_src_prefix(cmp_src_prefix),
    .cmp_dst_prefix(cmp_dst_prefix),
    .cmp_src_hit(cmp_src_hit),
    .cmp_dst_hit(cmp_dst_hit),
    .cmp_src_class(cmp_src_class),
    .cmp_dst_class(cmp_dst_class),
    .rule_valid(rule_valid),
    .rule_bubble(rule_bubble),
    .rule_epoch(rule_epoch),
    .rule_key(rule_key),
    .rule_hit(rule_hit),
    .rule_priority(rule_priority),
    .rule_slot(rule_slot),
    .upd_valid(upd_valid),
    .upd_select(upd_select),
    .upd_op(upd_op),
    .upd_table(upd_table),
    .upd_slot(upd_slot),
    .upd_epoch(upd_epoch),
    .upd_attr(upd_attr),
    .upd_value(upd_value),
    .upd_mask(upd_mask),
    .upd_done(upd_done),
    .upd_refused(upd_refused),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct packed {
    logic src_hit;
    logic [CLASS_BITS-1:0] src_class;
    logic dst_hit;
    logic [CLASS_BITS-1:0] dst_class;
  } cmp_out_t;

  typedef struct packed {
    logic hit;
    logic [PRIORITY_BITS-1:0] rank;
    logic [SLOT_BITS-1:0] slot;
  } rule_out_t;

  typedef struct {
    logic [PREFIX_BITS-1:0] src;
    logic [PREFIX_BITS-1:0] dst;
    int epoch;
  } cmp_lookup_t;

  typedef struct {
    logic [KEY_BITS-1:0] key;
    int epoch;
  } rule_lookup_t;

  acl_model model;
  slice_stimulus stim;
  string test_name;
  int unsigned seed;
  int errors;
  int cycle;
  bit checks_on;

  // Counters
  int unsigned cmp_checked;
  int unsigned cmp_hits;
  int unsigned rule_checked;
  int unsigned rule_hits;
  int unsigned commands_run;
  int unsigned refusals;
  int unsigned patterns_written;
  int unsigned resets_applied;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %t, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void progress(string text);
    $display("[%t] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic longint unsigned rand64();
    return stim.rand64();
  endfunction

  function automatic logic [KEY_BITS-1:0] rand80();
    return stim.rand80();
  endfunction

  function automatic int below(int limit);
    return stim.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return stim.chance(percent);
  endfunction

  initial begin
    clk = 0;
    forever #(CLK_PERIOD_NS / 2.0) clk = !clk;
  end

  // ---------------------------------------------------------------------------
  // Expected outputs, one entry per cycle

  cmp_out_t cmp_expect[HISTORY];
  rule_out_t rule_expect[HISTORY];
  bit cmp_loose[HISTORY];
  bit rule_loose[HISTORY];

  // Lookups waiting for a free cycle
  cmp_lookup_t cmp_queue[$];
  rule_lookup_t rule_queue[$];

  // Traffic settings
  int lookup_pct;
  int grant_pct;
  int fill_pct;
  int current_pct;
  bit background;

  // Epoch state seen by lookups
  int last_entry[2];
  bit valid_busy;
  bit valid_target;
  int garbage[2];
  int hold_cycles;

  // Update bus state
  bit outstanding;
  bit done_seen;
  bit refused_seen;
  int done_cycle;
  int issue_cycle;
  int loose_until;
  int cut_cycles;
  bit cut_done;
  command_t running;
  int reset_slot;

  // Predicted use of granted bubbles by a pattern write
  bit engine_on;
  int engine_port;
  int engine_settle;
  bit engine_after_read;
  bit engine_write_next;
  int engine_words;
  int engine_last_write;

  function automatic int chunks_of(int table_id);
    return stim.chunks_of(table_id);
  endfunction

  function automatic logic [KEY_BITS-1:0] width_bits(int table_id);
    return stim.width_bits(table_id);
  endfunction

  // ---------------------------------------------------------------------------
  // Keys

  function automatic logic [KEY_BITS-1:0] sparse_flips(int count);
    return stim.sparse_flips(count);
  endfunction

  function automatic logic [KEY_BITS-1:0] home_key(int table_id, int slot);
    return stim.home_key(table_id, slot);
  endfunction

  function automatic logic [KEY_BITS-1:0] miss_key(int table_id, int slot, int chunk);
    return stim.miss_key(table_id, slot, chunk);
  endfunction

  function automatic int written_slot(int table_id);
    return stim.written_slot(table_id);
  endfunction

  function automatic logic [KEY_BITS-1:0] traffic_key(int table_id);
    return stim.traffic_key(table_id);
  endfunction

  function automatic void push_cmp(logic [KEY_BITS-1:0] src, logic [KEY_BITS-1:0] dst, int epoch);
    cmp_lookup_t entry;
    entry.src = src[PREFIX_BITS-1:0];
    entry.dst = dst[PREFIX_BITS-1:0];
    entry.epoch = epoch;
    cmp_queue.push_back(entry);
  endfunction

  function automatic void push_rule(logic [KEY_BITS-1:0] key, int epoch);
    rule_lookup_t entry;
    entry.key = key;
    entry.epoch = epoch;
    rule_queue.push_back(entry);
  endfunction

  function automatic void push_traffic(int count, int epoch);
    for (int i = 0; i < count; i++) begin
      push_cmp(traffic_key(TABLE_SRC), traffic_key(TABLE_DST), epoch);
      push_rule(traffic_key(TABLE_RULE), epoch);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Output checks

  function automatic string cmp_text(cmp_out_t value);
    return $sformatf("src %b/%h dst %b/%h", value.src_hit, value.src_class, value.dst_hit, value.dst_class);
  endfunction

  function automatic string rule_text(rule_out_t value);
    return $sformatf("hit %b priority %h slot %0d", value.hit, value.rank, value.slot);
  endfunction

  function automatic void check_outputs();
    cmp_out_t seen_cmp;
    rule_out_t seen_rule;
    int index;
    index = cycle % HISTORY;
    seen_cmp = {cmp_src_hit, cmp_src_class, cmp_dst_hit, cmp_dst_class};
    seen_rule = {rule_hit, rule_priority, rule_slot};
    if (!checks_on) return;

    // Check both passes
    if (seen_cmp !== cmp_expect[index] && !(cmp_loose[index] && seen_cmp === '0))
      fail($sformatf("compression outputs %s, expected %s", cmp_text(seen_cmp), cmp_text(cmp_expect[index])));
    if (seen_rule !== rule_expect[index] && !(rule_loose[index] && seen_rule === '0))
      fail($sformatf("rule outputs %s, expected %s", rule_text(seen_rule), rule_text(rule_expect[index])));
    if (cmp_expect[index].src_hit) cmp_hits++;
    if (cmp_expect[index].dst_hit) cmp_hits++;
    if (rule_expect[index].hit) rule_hits++;

    // Check the update answers
    if (upd_done === 1'b1 && cycle > loose_until) begin
      if (!outstanding) begin
        fail("upd_done with no command on the bus");
      end else if (done_seen) begin
        fail("a second upd_done for one command");
      end else begin
        done_seen = 1;
        refused_seen = (upd_refused === 1'b1);
        done_cycle = cycle;
      end
    end else if (upd_done === 1'b1) begin
      // A command cut off by a reset may still answer
    end else if (upd_done !== 1'b0) begin
      fail("upd_done unknown");
    end
    if (upd_refused !== 1'b0 && upd_done !== 1'b1 && cycle > loose_until)
      fail($sformatf("upd_refused is %b without upd_done", upd_refused));
  endfunction

  // ---------------------------------------------------------------------------
  // Lookup ports

  function automatic bit epoch_open(int epoch);
    return !(valid_busy && valid_target == epoch) && garbage[epoch] == 0;
  endfunction

  function automatic int pick_epoch(int requested);
    int epoch;
    if (requested == EPOCH_ANY) begin
      epoch = chance(current_pct) ? int'(model.epoch) : int'(!model.epoch);
      if (!epoch_open(epoch)) epoch = 1 - epoch;
    end else begin
      epoch = requested;
    end
    return epoch_open(epoch) ? epoch : -1;
  endfunction

  // Follow the interface's bubble rule: one read and one write per granted
  // bubble, with a grant right after a read passed over
  function automatic void predict_engine(bit grant);
    if (engine_settle > 0) begin
      engine_settle--;
      engine_after_read = 0;
    end else if (engine_words < WORDS) begin
      if (!grant || engine_after_read) begin
        engine_after_read = 0;
      end else if (!engine_write_next) begin
        engine_write_next = 1;
        engine_after_read = 1;
      end else begin
        engine_write_next = 0;
        engine_words++;
        if (engine_words == WORDS) engine_last_write = cycle;
      end
    end
  endfunction

  function automatic bit lookup_now(int queued, bit engine_here);
    if (queued == 0 && !background) return 0;
    if (engine_here && engine_after_read && fill_pct > 0) return chance(fill_pct);
    return chance(lookup_pct);
  endfunction

  function automatic cmp_out_t drive_cmp_port();
    cmp_out_t want;
    cmp_lookup_t entry;
    bit engine_here;
    bit granted;
    bit hit;
    logic [CLASS_BITS-1:0] class_id;
    int epoch;
    want = '0;
    granted = 0;
    epoch = -1;
    engine_here = engine_on && engine_port == PORT_CMP;
    if (lookup_now(cmp_queue.size(), engine_here)) begin
      if (cmp_queue.size() > 0) begin
        epoch = pick_epoch(cmp_queue[0].epoch);
        if (epoch >= 0) entry = cmp_queue.pop_front();
      end else begin
        epoch = pick_epoch(EPOCH_ANY);
        entry.src = traffic_key(TABLE_SRC);
        entry.dst = traffic_key(TABLE_DST);
      end
    end
    if (epoch >= 0) begin
      cmp_valid = 1;
      cmp_epoch = epoch[0];
      cmp_src_prefix = entry.src;
      cmp_dst_prefix = entry.dst;
      model.slice_compress(TABLE_SRC, 0, entry.src, epoch[0], hit, class_id);
      want.src_hit = hit;
      want.src_class = class_id;
      model.slice_compress(TABLE_DST, 0, entry.dst, epoch[0], hit, class_id);
      want.dst_hit = hit;
      want.dst_class = class_id;
      last_entry[epoch] = cycle;
      cmp_checked++;
    end else if (!(engine_here && engine_settle > 0) && chance(grant_pct)) begin
      cmp_bubble = 1;
      granted = 1;
    end
    if (engine_here) predict_engine(granted);
    return want;
  endfunction

  function automatic rule_out_t drive_rule_port();
    rule_out_t want;
    rule_lookup_t entry;
    bit engine_here;
    bit granted;
    bit hit;
    logic [PRIORITY_BITS-1:0] rank;
    logic [SLOT_BITS-1:0] slot;
    int epoch;
    want = '0;
    granted = 0;
    epoch = -1;
    engine_here = engine_on && engine_port == PORT_RULE;
    if (lookup_now(rule_queue.size(), engine_here)) begin
      if (rule_queue.size() > 0) begin
        epoch = pick_epoch(rule_queue[0].epoch);
        if (epoch >= 0) entry = rule_queue.pop_front();
      end else begin
        epoch = pick_epoch(EPOCH_ANY);
        entry.key = traffic_key(TABLE_RULE);
      end
    end
    if (epoch >= 0) begin
      rule_valid = 1;
      rule_epoch = epoch[0];
      rule_key = entry.key;
      model.slice_rule(0, entry.key, epoch[0], hit, rank, slot);
      want.hit = hit;
      want.rank = rank;
      want.slot = slot;
      last_entry[epoch] = cycle;
      rule_checked++;
    end else if (!(engine_here && engine_settle > 0) && chance(grant_pct)) begin
      rule_bubble = 1;
      granted = 1;
    end
    if (engine_here) predict_engine(granted);
    return want;
  endfunction

  // Drive one cycle, with unused data inputs at random
  function automatic void drive_inputs();
    cmp_out_t cmp_want;
    rule_out_t rule_want;
    cmp_valid = 0;
    cmp_bubble = 0;
    cmp_epoch = rand64()[0];
    cmp_src_prefix = rand64();
    cmp_dst_prefix = rand64();
    rule_valid = 0;
    rule_bubble = 0;
    rule_epoch = rand64()[0];
    rule_key = rand80();
    cmp_want = '0;
    rule_want = '0;
    if (hold_cycles > 0 && !rst) begin
      hold_cycles--;
    end else if (!rst) begin
      cmp_want = drive_cmp_port();
      rule_want = drive_rule_port();
    end
    cmp_expect[(cycle + CMP_DEPTH) % HISTORY] = cmp_want;
    cmp_loose[(cycle + CMP_DEPTH) % HISTORY] = 0;
    rule_expect[(cycle + RULE_DEPTH) % HISTORY] = rule_want;
    rule_loose[(cycle + RULE_DEPTH) % HISTORY] = 0;
  endfunction

  // Sample the outputs, then drive the next cycle
  event stepped;

  always @(negedge clk) begin
    cycle++;
    check_outputs();
    drive_inputs();
    ->stepped;
  end

  task automatic step();
    @(stepped);
  endtask

  task automatic cycles(int count);
    repeat (count) step();
  endtask

  // Wait until every queued lookup has entered and left
  task automatic settle_lookups();
    int start;
    int saved;
    start = cycle;
    saved = lookup_pct;
    if (lookup_pct < 50) lookup_pct = 50;
    while (cmp_queue.size() > 0 || rule_queue.size() > 0) begin
      if (cycle - start > QUEUE_CYCLES) begin
        fail($sformatf("%0d lookups never entered", cmp_queue.size() + rule_queue.size()));
        cmp_queue.delete();
        rule_queue.delete();
      end
      step();
    end
    lookup_pct = saved;
    cycles(RULE_DEPTH + 1);
  endtask

  // ---------------------------------------------------------------------------
  // Reset

  function automatic void count_garbage();
    for (int epoch = 0; epoch < 2; epoch++) begin
      garbage[epoch] = 0;
      for (int t = 0; t < 3; t++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (model.valid[epoch][t][slot] && !model.written[t][slot]) garbage[epoch]++;
        end
      end
    end
  endfunction

  function automatic void randomize_bus();
    upd_select = rand64()[0];
    upd_op = 3'(rand64());
    upd_table = 2'(rand64());
    upd_slot = SLOT_BITS'(rand64());
    upd_epoch = rand64()[0];
    upd_attr = ATTR_BITS'(rand64());
    upd_value = rand80();
    upd_mask = rand80();
  endfunction

  // The slice registers rst, so results already in the pipeline may still
  // leave for RESET_WINDOW cycles. From then on every output must be zero.
  task automatic reset_body(int length);
    int index;
    rst = 1;
    upd_valid = 0;
    for (int k = 1; k <= RULE_DEPTH; k++) begin
      index = (cycle + k) % HISTORY;
      if (k <= RESET_WINDOW) begin
        cmp_loose[index] = 1;
        rule_loose[index] = 1;
      end else begin
        cmp_expect[index] = '0;
        rule_expect[index] = '0;
      end
    end
    loose_until = cycle + RESET_WINDOW;
    reset_slot = running.slot;
    if (outstanding && running.op == OP_WRITE_PATTERN) model.forget_pattern(running.table_id, running.slot);
    outstanding = 0;
    engine_on = 0;
    valid_busy = 0;
    model.core_reset();
    count_garbage();
    resets_applied++;
    cycles(length);
    rst = 0;
    hold_cycles = below(3);
    cycles(4);
  endtask

  // ---------------------------------------------------------------------------
  // Update commands

  task automatic command_body(logic [2:0] op, logic [1:0] table_id, int slot, logic [ATTR_BITS-1:0] attr,
                              logic [KEY_BITS-1:0] value, logic [KEY_BITS-1:0] mask, bit select);
    bit valid_op;
    bit expect_refused;
    bit uses_bubbles;
    bit target;
    int limit;

    running = '0;
    running.op = op;
    running.table_id = table_id;
    running.slot = SLOT_BITS'(slot);
    running.attr = attr;
    running.value = value;
    running.mask = mask;
    valid_op = op inside {OP_SET_VALID, OP_CLEAR_VALID, OP_COPY_VALID};
    target = !model.epoch;
    expect_refused = select && (!(op inside {OP_WRITE_PATTERN, OP_WRITE_ATTR, OP_SET_VALID, OP_CLEAR_VALID,
                                             OP_COPY_VALID}) || model.outcome(running) == RESULT_REFUSED);
    uses_bubbles = select && op == OP_WRITE_PATTERN && !expect_refused;

    // Drain the epoch that a valid-bit command changes
    if (valid_op && select) begin
      valid_busy = 1;
      valid_target = target;
      while (cycle - last_entry[target] < DRAIN_CYCLES) step();
    end

    // Put the command on the bus
    upd_valid = 1;
    upd_select = select;
    upd_op = op;
    upd_table = table_id;
    upd_slot = SLOT_BITS'(slot);
    upd_epoch = valid_op ? target : rand64()[0];
    upd_attr = (op == OP_WRITE_ATTR) ? attr : ATTR_BITS'(rand64());
    upd_value = (op == OP_WRITE_PATTERN) ? value : rand80();
    upd_mask = (op == OP_WRITE_PATTERN) ? mask : rand80();
    outstanding = 1;
    done_seen = 0;
    issue_cycle = cycle;
    if (uses_bubbles) begin
      engine_on = 1;
      engine_port = (table_id == TABLE_RULE) ? PORT_RULE : PORT_CMP;
      engine_settle = SETTLE_CYCLES;
      engine_after_read = 0;
      engine_write_next = 0;
      engine_words = 0;
      engine_last_write = -1;
    end
    commands_run++;
    step();
    upd_valid = 0;

    // Wait for the answer, or cut the command off with a reset
    cut_done = 0;
    while (!done_seen) begin
      if (cut_cycles > 0 && cycle - issue_cycle >= cut_cycles) begin
        progress($sformatf("reset %0d cycles into %s of slot %0d, table %0d", cycle - issue_cycle, op_name(op),
                           slot, table_id));
        cut_cycles = 0;
        cut_done = 1;
        reset_body(1 + below(8));
        return;
      end
      if (uses_bubbles) limit = (engine_words == WORDS) ? engine_last_write + 2 + DONE_SLACK : cycle + 1;
      else limit = issue_cycle + ANSWER_CYCLES;
      if (cycle >= limit) begin
        fail($sformatf("no upd_done for %s of slot %0d, table %0d, select %b", op_name(op), slot, table_id, select));
        break;
      end
      step();
    end

    // Check the answer
    if (done_seen) begin
      if (refused_seen != expect_refused)
        fail($sformatf("%s of slot %0d, table %0d, select %b: upd_refused %b, expected %b", op_name(op), slot,
                       table_id, select, refused_seen, expect_refused));
      if (uses_bubbles && (engine_words < WORDS || done_cycle < engine_last_write + 2))
        fail($sformatf("WRITE_PATTERN of slot %0d, table %0d done after %0d of %0d words", slot, table_id,
                       engine_words, WORDS));
    end
    if (refused_seen) refusals++;
    if (select && !expect_refused && op == OP_SET_VALID && !model.written[table_id][slot]) begin
      model.valid[target][table_id][slot] = 1;
      count_garbage();
    end else if (select && !expect_refused) begin
      void'(model.execute(running));
      if (op == OP_WRITE_PATTERN) patterns_written++;
      if (valid_op) count_garbage();
    end
    outstanding = 0;
    valid_busy = 0;
    engine_on = 0;
    randomize_bus();
  endtask

  // Commands and resets run in one process of their own, so that the
  // simulator builds their code once and not at every call
  event request_go;
  event request_end;
  bit request_reset;
  int request_length;
  command_t request;
  bit request_select;

  initial begin
    forever begin
      @(request_go);
      if (request_reset) begin
        reset_body(request_length);
      end else begin
        command_body(request.op, request.table_id, request.slot, request.attr, request.value, request.mask,
                     request_select);
      end
      ->request_end;
    end
  end

  task automatic command(logic [2:0] op, logic [1:0] table_id, int slot, logic [ATTR_BITS-1:0] attr = '0,
                         logic [KEY_BITS-1:0] value = '0, logic [KEY_BITS-1:0] mask = '0, bit select = 1);
    request = '0;
    request.op = op;
    request.table_id = table_id;
    request.slot = SLOT_BITS'(slot);
    request.attr = attr;
    request.value = value;
    request.mask = mask;
    request_select = select;
    request_reset = 0;
    ->request_go;
    @(request_end);
  endtask

  task automatic apply_reset(int length);
    request_reset = 1;
    request_length = length;
    ->request_go;
    @(request_end);
  endtask

  task automatic commit();
    command_t flip;
    flip = '0;
    flip.op = OP_COMMIT;
    void'(model.execute(flip));
  endtask

  // ---------------------------------------------------------------------------
  // Table contents

  function automatic void make_pattern(int table_id, bit foreign, output logic [KEY_BITS-1:0] value,
                                       output logic [KEY_BITS-1:0] mask);
    stim.make_pattern(table_id, foreign, value, mask);
  endfunction

  task automatic write_pattern(int table_id, int slot, int foreign_pct = 0);
    logic [KEY_BITS-1:0] value;
    logic [KEY_BITS-1:0] mask;
    make_pattern(table_id, chance(foreign_pct), value, mask);
    command(OP_WRITE_PATTERN, 2'(table_id), slot, '0, value, mask);
  endtask

  function automatic void shuffle_slots(int tables);
    stim.shuffle_slots(tables);
  endfunction

  task automatic write_patterns(int per_table, int foreign_pct, int full_tables = 0);
    int count[3];
    int t;
    int slot;
    count = '{0, 0, 0};
    for (t = 0; t < 3; t++) if (full_tables[t]) count[t] = per_table - SLOTS;
    shuffle_slots(3'b111);
    foreach (stim.order[i]) begin
      t = stim.order[i] / SLOTS;
      slot = stim.order[i] % SLOTS;
      if (count[t] < per_table && !model.is_valid(t, slot)) begin
        write_pattern(t, slot, foreign_pct);
        count[t]++;
      end
    end
    progress($sformatf("%0d patterns written", patterns_written));
  endtask

  function automatic void deal_classes();
    stim.deal_classes();
  endfunction

  function automatic logic [PRIORITY_BITS-1:0] pick_rank(int slot);
    return stim.pick_rank(slot);
  endfunction

  task automatic write_attrs(int tables, int skip_pct, bit zero_ranks = 0, bit every_slot = 0);
    int t;
    int slot;
    deal_classes();
    shuffle_slots(tables);
    foreach (stim.order[i]) begin
      t = stim.order[i] / SLOTS;
      slot = stim.order[i] % SLOTS;
      if (!chance(skip_pct) && (every_slot || model.written[t][slot])) begin
        if (t == TABLE_RULE) command(OP_WRITE_ATTR, 2'(t), slot, zero_ranks ? '0 : pick_rank(slot));
        else command(OP_WRITE_ATTR, 2'(t), slot, {4'(rand64()), stim.class_list[(slot + 128 * t) % 255]});
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequences

  function automatic int free_slot(int table_id);
    return stim.free_slot(table_id);
  endfunction

  task automatic set_valid(int table_id, int slot);
    if (model.written[table_id][slot]) command(OP_SET_VALID, 2'(table_id), slot);
  endtask

  task automatic set_all_valid();
    shuffle_slots(3'b111);
    foreach (stim.order[i]) set_valid(stim.order[i] / SLOTS, stim.order[i] % SLOTS);
  endtask

  task automatic clear_all_valid();
    for (int pass = 0; pass < 2; pass++) begin
      for (int t = 0; t < 3; t++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (model.valid[!model.epoch][t][slot]) command(OP_CLEAR_VALID, 2'(t), slot);
        end
      end
      commit();
    end
  endtask

  // Every slot in turn becomes the lowest valid one in the shadow epoch,
  // and is looked up with its own key and with a key that misses it in
  // each chunk in turn
  task automatic sweep_slots();
    int shadow;
    progress("sweep: every slot valid in the shadow epoch");
    set_all_valid();
    shadow = !model.epoch;
    for (int slot = 0; slot < SLOTS; slot++) begin
      push_cmp(home_key(TABLE_SRC, slot), home_key(TABLE_DST, slot), shadow);
      push_rule(home_key(TABLE_RULE, slot), shadow);
      for (int chunk = 0; chunk < KEY_CHUNKS; chunk++) begin
        if (chunk < PREFIX_CHUNKS) push_cmp(miss_key(TABLE_SRC, slot, chunk), miss_key(TABLE_DST, slot, chunk), shadow);
        push_rule(miss_key(TABLE_RULE, slot, chunk), shadow);
      end
      settle_lookups();
      for (int t = 0; t < 3; t++) if (model.valid[shadow][t][slot]) command(OP_CLEAR_VALID, 2'(t), slot);
    end
    progress("sweep: done");
  endtask

  // Small random groups of valid slots compete in the shadow epoch
  task automatic group_rounds(int rounds, int largest);
    int members[3][SLOTS];
    int count[3];
    int shadow;
    int slot;
    int t;
    progress($sformatf("%0d rounds of groups of up to %0d slots", rounds, largest));
    for (int round = 0; round < rounds; round++) begin
      shadow = !model.epoch;
      for (t = 0; t < 3; t++) begin
        int window;
        int first;
        window = 4 << (2 * below(4));
        if (window > SLOTS) window = SLOTS;
        first = below(SLOTS / window) * window;
        count[t] = 0;
        repeat (1 + below(largest)) begin
          slot = first + below(window);
          if (!model.written[t][slot]) slot = written_slot(t);
          if (slot >= 0 && !model.valid[shadow][t][slot]) begin
            set_valid(t, slot);
            members[t][count[t]] = slot;
            count[t]++;
          end
        end
      end
      for (int i = 0; i < 3; i++) begin
        push_cmp((stim.base_key[TABLE_SRC] ^ sparse_flips(i)), (stim.base_key[TABLE_DST] ^ sparse_flips(i)), shadow);
        push_rule(stim.base_key[TABLE_RULE] ^ sparse_flips(i), shadow);
      end
      for (int i = 0; i < 4; i++) begin
        t = below(3);
        if (count[t] > 0) begin
          slot = members[t][below(count[t])];
          if (t == TABLE_RULE) push_rule(miss_key(t, slot, below(KEY_CHUNKS)), shadow);
          else if (t == TABLE_SRC) push_cmp(miss_key(t, slot, below(PREFIX_CHUNKS)), traffic_key(TABLE_DST), shadow);
          else push_cmp(traffic_key(TABLE_SRC), miss_key(t, slot, below(PREFIX_CHUNKS)), shadow);
        end
      end
      settle_lookups();
      for (t = 0; t < 3; t++) begin
        for (int i = 0; i < count[t]; i++) command(OP_CLEAR_VALID, 2'(t), members[t][i]);
      end
    end
  endtask

  // Each pair of slots in every first-level node of the rule tree competes
  // alone, with priorities one apart, tied at zero and tied at all ones, so
  // that every bit of both sides of each comparator decides once
  task automatic rank_pairs();
    logic [PRIORITY_BITS-1:0] lower_rank[4];
    logic [PRIORITY_BITS-1:0] upper_rank[4];
    int shadow;
    int first;
    int second;
    lower_rank = '{12'd1, 12'hfff, 12'hfff, 12'd0};
    upper_rank = '{12'd0, 12'hffe, 12'hfff, 12'd0};
    progress("rule tree: every pair of slots in each first-level node");
    for (int node = 0; node < SLOTS / 4; node++) begin
      for (int j = 0; j < 3; j++) begin
        for (int k = j + 1; k < 4; k++) begin
          first = 4 * node + j;
          second = 4 * node + k;
          if (!model.written[TABLE_RULE][first] || !model.written[TABLE_RULE][second]) continue;
          for (int combination = 0; combination < 4; combination++) begin
            command(OP_WRITE_ATTR, TABLE_RULE, first, lower_rank[combination]);
            command(OP_WRITE_ATTR, TABLE_RULE, second, upper_rank[combination]);
            set_valid(TABLE_RULE, first);
            set_valid(TABLE_RULE, second);
            shadow = !model.epoch;
            push_rule(stim.base_key[TABLE_RULE], shadow);
            push_rule(home_key(TABLE_RULE, second), shadow);
            settle_lookups();
            command(OP_CLEAR_VALID, TABLE_RULE, first);
            command(OP_CLEAR_VALID, TABLE_RULE, second);
          end
        end
      end
    end
  endtask

  // Random commands and lookups
  task automatic random_rounds(int rounds, bit odd_commands, int reset_pct);
    int pick;
    int t;
    int slot;
    logic [KEY_BITS-1:0] value;
    logic [KEY_BITS-1:0] mask;
    progress($sformatf("%0d random rounds", rounds));
    for (int round = 0; round < rounds; round++) begin
      pick = below(100);
      t = below(3);
      slot = below(SLOTS);
      if (pick < 25) begin
        slot = written_slot(t);
        if (slot >= 0) set_valid(t, slot);
      end else if (pick < 40) begin
        command(OP_CLEAR_VALID, 2'(t), slot);
      end else if (pick < 44) begin
        commit();
      end else if (pick < 48) begin
        command(OP_COPY_VALID, 2'(below(4)), slot);
      end else if (pick < 56) begin
        command(OP_WRITE_ATTR, 2'(t), slot, (t == TABLE_RULE) ? pick_rank(slot) : ATTR_BITS'(rand64()));
      end else if (pick < 60) begin
        if (chance(reset_pct * 4)) cut_cycles = 1 + below(1500);
        write_pattern(t, slot, 20);
      end else if (pick < 66) begin
        make_pattern(t, 1, value, mask);
        command(3'(1 + below(5)), 2'(t), slot, ATTR_BITS'(rand64()), value, mask, 0);
      end else if (pick < 69) begin
        if (!odd_commands) continue;
        make_pattern(t, 1, value, mask);
        if (chance(50)) command(chance(50) ? 3'(below(2) * 7) : OP_COMMIT, 2'(t), slot, ATTR_BITS'(rand64()), value,
                                mask, rand64()[0]);
        else command(3'(1 + below(4)), 2'd3, slot, ATTR_BITS'(rand64()), value, mask);
      end else if (pick < 69 + reset_pct) begin
        push_traffic(below(12), EPOCH_ANY);
        cycles(below(10));
        apply_reset(1 + below(10));
      end else begin
        push_traffic(1 + below(24), EPOCH_ANY);
        cycles(below(30));
      end
    end
    settle_lookups();
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic traffic(int lookups, int grants, int fills, int current);
    lookup_pct = lookups;
    grant_pct = grants;
    fill_pct = fills;
    current_pct = current;
  endtask

  // After a reset every valid bit, class ID and priority is clear and the
  // patterns stay, so slots made valid again show class 0 and priority 0
  task automatic check_cleared();
    int shadow;
    progress("checking that the reset cleared valid bits and attributes");
    push_traffic(40, 0);
    push_traffic(40, 1);
    settle_lookups();

    // Look up the slot of the last command alone, since the engine still
    // selects it after the reset
    shadow = !model.epoch;
    for (int t = 0; t < 3; t++) set_valid(t, reset_slot);
    for (int i = 0; i < 4; i++) begin
      push_cmp(home_key(TABLE_SRC, reset_slot), home_key(TABLE_DST, reset_slot), shadow);
      push_rule(home_key(TABLE_RULE, reset_slot), shadow);
    end
    settle_lookups();
    for (int t = 0; t < 3; t++) if (model.valid[shadow][t][reset_slot]) command(OP_CLEAR_VALID, 2'(t), reset_slot);
    set_all_valid();
    shadow = !model.epoch;
    for (int i = 0; i < 40; i++) begin
      push_cmp(traffic_key(TABLE_SRC), traffic_key(TABLE_DST), shadow);
      push_rule(traffic_key(TABLE_RULE), shadow);
    end
    for (int slot = 0; slot < SLOTS; slot += 1 + below(8)) begin
      if (model.written[TABLE_SRC][slot]) push_cmp(home_key(TABLE_SRC, slot), traffic_key(TABLE_DST), shadow);
      if (model.written[TABLE_RULE][slot]) push_rule(home_key(TABLE_RULE, slot), shadow);
    end
    settle_lookups();
    commit();
    clear_all_valid();
  endtask

  // Every slot of the tables in +tables (a mask of TABLE codes) gets a
  // pattern, the others a few
  task automatic test_sweep();
    int tables;
    if (!$value$plusargs("tables=%d", tables)) tables = 7;
    traffic(5, 100, 90, 70);
    write_patterns(8, 0, tables);
    traffic(40, 95, 80, 70);
    write_attrs(3'b111, 12, 1);
    sweep_slots();
    write_attrs(3'b111, 0);
    sweep_slots();
    if (tables[TABLE_RULE]) rank_pairs();
    write_attrs(3'b111, 0);
    group_rounds(30, 4);
    group_rounds(10, 24);
    random_rounds(60, 0, 0);
    push_traffic(20, EPOCH_ANY);
    cycles(12);
    apply_reset(3);
    check_cleared();
  endtask

  // Valid bits of every slot in both epochs, seen through the refusals
  task automatic test_refuse();
    logic [KEY_BITS-1:0] value;
    logic [KEY_BITS-1:0] mask;
    int slot;
    traffic(50, 80, 50, 100);
    write_patterns(4, 0);
    write_attrs(3'b111, 50, 0, 1);
    for (int pass = 0; pass < 2; pass++) begin
      progress($sformatf("refusals with every slot valid in epoch %0d", !model.epoch));
      shuffle_slots(3'b111);
      foreach (stim.order[i]) begin
        command(OP_SET_VALID, 2'(stim.order[i] / SLOTS), stim.order[i] % SLOTS);
        command(OP_WRITE_ATTR, 2'(stim.order[i] / SLOTS), stim.order[i] % SLOTS, ATTR_BITS'(rand64()));
        if (chance(30)) write_pattern(stim.order[i] / SLOTS, stim.order[i] % SLOTS);
        if (!model.written[stim.order[i] / SLOTS][stim.order[i] % SLOTS] || chance(40))
          command(OP_CLEAR_VALID, 2'(stim.order[i] / SLOTS), stim.order[i] % SLOTS);
      end
      push_traffic(60, EPOCH_ANY);
      settle_lookups();
      commit();
      clear_all_valid();
    end

    // Commands for other slices, and commands that the slice refuses
    progress("unselected and refused commands");
    write_patterns(8, 10);
    write_attrs(3'b111, 20);
    set_all_valid();
    commit();
    traffic(50, 80, 50, 80);
    for (int i = 0; i < 200; i++) begin
      int t;
      t = below(3);
      slot = below(SLOTS);
      make_pattern(t, 1, value, mask);
      case (below(4))
        0: command(3'(below(8)), 2'(below(4)), slot, ATTR_BITS'(rand64()), value, mask, 0);
        1: command(chance(50) ? 3'(below(2) * 7) : OP_COMMIT, 2'(below(4)), slot, ATTR_BITS'(rand64()), value, mask);
        2: command(3'(1 + below(4)), 2'd3, slot, ATTR_BITS'(rand64()), value, mask);
        default: command(chance(50) ? OP_WRITE_ATTR : OP_WRITE_PATTERN, 2'(t), slot, ATTR_BITS'(rand64()), value,
                         mask);
      endcase
      if (i % 20 == 0) begin
        if (chance(50)) commit();
        else command(OP_COPY_VALID, 2'(below(4)), below(SLOTS));
        push_traffic(20, EPOCH_ANY);
      end
    end
    settle_lookups();
    random_rounds(100, 1, 0);
  endtask

  // Pattern writes under every grant pattern, with lookups between
  task automatic test_bubble();
    int t;
    int slot;
    traffic(50, 100, 0, 80);
    write_patterns(2, 0);
    write_attrs(3'b111, 0);
    set_all_valid();
    commit();
    command(OP_COPY_VALID, 2'd0, 0);
    for (int i = 0; i < 24; i++) begin
      case (i % 6)
        0: traffic(0, 100, 0, 80);
        1: traffic(50, 100, 100, 80);
        2: traffic(30, 30, 0, 50);
        3: traffic(80, 100, 0, 80);
        4: traffic(20, 70, 50, 60);
        default: traffic(below(100), 5 + below(96), below(101), 70);
      endcase
      background = (i % 3) != 0;
      t = below(3);
      slot = free_slot(t);
      progress($sformatf("pattern write %0d, lookups %0d%%, grants %0d%%, after a read %0d%%", i, lookup_pct, grant_pct,
                         fill_pct));
      write_pattern(t, slot, 10);
      push_traffic(30, EPOCH_ANY);
      command(OP_WRITE_PATTERN, 2'(t), slot, '0, rand80(), rand80(), 0);
      set_valid(t, slot);
      push_traffic(10, EPOCH_ANY);
      settle_lookups();
      if (chance(40)) begin
        commit();
        command(OP_COPY_VALID, 2'(below(3)), 0);
      end
    end
    background = 1;
    traffic(60, 90, 60, 70);
    random_rounds(200, 0, 0);
  endtask

  task automatic test_reset();
    traffic(20, 100, 90, 70);
    write_patterns(10, 10);
    traffic(60, 90, 60, 70);
    for (int i = 0; i < 6; i++) begin
      write_attrs(3'b111, 25);
      set_all_valid();
      commit();
      command(OP_COPY_VALID, 2'd2, 0);
      push_traffic(30, EPOCH_ANY);
      cycles(below(40));
      case (i % 4)
        0: apply_reset(1 + below(12));
        1: begin
          cut_cycles = 20 + below(900);
          begin
            int t;
            t = below(3);
            write_pattern(t, free_slot(t));
          end
          if (!cut_done) apply_reset(2);
        end
        2: begin
          clear_all_valid();
          cut_cycles = 1 + below(6);
          command(chance(50) ? OP_SET_VALID : OP_COPY_VALID, 2'(below(3)), written_slot(below(3)));
        end
        default: begin
          cut_cycles = 1 + below(6);
          command(OP_CLEAR_VALID, 2'(below(3)), below(SLOTS));
        end
      endcase
      cut_cycles = 0;
      check_cleared();
      if (i % 2 == 1) write_patterns(2, 10);
    end
    random_rounds(250, 0, 2);
  endtask

  // Different valid sets in the two epochs, looked up side by side
  task automatic test_epoch();
    traffic(20, 100, 90, 50);
    write_patterns(16, 10);
    traffic(70, 90, 60, 50);
    write_attrs(3'b111, 10);
    for (int i = 0; i < 12; i++) begin
      repeat (20 + below(60)) begin
        int t;
        t = below(3);
        if (chance(60)) set_valid(t, below(SLOTS));
        else command(OP_CLEAR_VALID, 2'(t), below(SLOTS));
      end
      push_traffic(40, EPOCH_ANY);
      cycles(below(20));
      commit();
      push_traffic(40, EPOCH_ANY);
      if (chance(50)) command(OP_COPY_VALID, 2'(below(3)), below(SLOTS));
      push_traffic(40, EPOCH_ANY);
      settle_lookups();
    end
    random_rounds(150, 0, 0);
  endtask

  // The slice's share of the block's traffic, for power
  task automatic test_workload();
    traffic(30, 95, 100, 100);
    write_patterns(16, 5);
    write_attrs(3'b111, 0);
    set_all_valid();
    commit();
    command(OP_COPY_VALID, 2'd0, 0);
    progress("lookups in every cycle");
    traffic(97, 100, 100, 100);
    cycles(15000);
    write_pattern(TABLE_RULE, 0);
    settle_lookups();
  endtask

  task automatic test_random();
    traffic(below(30), 90 + below(11), 50 + below(51), 50 + below(50));
    write_patterns(6 + below(14), 15);
    traffic(20 + below(80), 40 + below(61), below(101), 50 + below(50));
    write_attrs(3'b111, below(30));
    set_all_valid();
    if (chance(50)) begin
      commit();
      command(OP_COPY_VALID, 2'(below(4)), 0);
    end
    group_rounds(30, 8);
    random_rounds(300, 1, 2);
  endtask

  // ---------------------------------------------------------------------------
  // Top

  int limit_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "sweep";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model = new();
    stim = new(model, seed);
    $timeformat(-9, 3, " ns", 0);
    $display("acl_slice_tb: test %s, seed %0d, clk %0.3f ns", test_name, seed, CLK_PERIOD_NS);

    // Hold every input from time zero
    rst = 1;
    scan_en = 0;
    scan_in = '0;
    upd_valid = 0;
    randomize_bus();
    cycle = 0;
    checks_on = 0;
    background = 1;
    traffic(50, 90, 50, 80);
    last_entry = '{-100, -100};
    loose_until = -1;
    for (int i = 0; i < HISTORY; i++) begin
      cmp_expect[i] = '0;
      rule_expect[i] = '0;
      cmp_loose[i] = 0;
      rule_loose[i] = 0;
    end

    // Reset, outputs checked once it has reached them
    repeat (6) step();
    checks_on = 1;
    repeat (6) step();
    rst = 0;
    hold_cycles = 1;
    cycles(4);

    case (test_name)
      "sweep": test_sweep();
      "refuse": test_refuse();
      "bubble": test_bubble();
      "reset": test_reset();
      "epoch": test_epoch();
      "workload": test_workload();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    background = 0;
    settle_lookups();
    cycles(RULE_DEPTH + 2);

    progress($sformatf("%0d cycles, %0d compression lookups (%0d hits), %0d rule lookups (%0d hits)", cycle,
                       cmp_checked, cmp_hits, rule_checked, rule_hits));
    progress($sformatf("%0d commands, %0d refused, %0d patterns written, %0d resets", commands_run, refusals,
                       patterns_written, resets_applied));
    if (cmp_checked == 0 || rule_checked == 0) fail("no lookup was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 3000;
    repeat (limit_us) #1000.0;
    $display("BENCH FAIL: watchdog after %0d us in test %s", limit_us, test_name);
    $fatal(1, "watchdog");
  end

endmodule
