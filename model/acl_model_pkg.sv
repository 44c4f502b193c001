// Goldfield-ACL reference model
package acl_model_pkg;

  import acl_pkg::*;

  localparam int TABLES = 3;
  localparam int GLOBAL_SLOTS = SLICES * SLOTS;

  typedef struct packed {
    logic [PREFIX_BITS-1:0] src_prefix;
    logic [PREFIX_BITS-1:0] dst_prefix;
    logic [7:0] next_header;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0] tcp_flags;
    logic [7:0] traffic_class;
    logic [7:0] ingress_port;
  } header_t;

  typedef struct packed {
    logic hit;
    logic [RULE_BITS-1:0] rule;
  } result_t;

  typedef struct packed {
    logic [2:0] op;
    logic [1:0] table_id;
    logic [2:0] slice;
    logic [SLOT_BITS-1:0] slot;
    logic [ATTR_BITS-1:0] attr;
    logic [KEY_BITS-1:0] value;
    logic [KEY_BITS-1:0] mask;
  } command_t;

  // Register images of a command
  function automatic logic [31:0] cmd_word(command_t command);
    logic [31:0] word;
    word = '0;
    word[2:0] = command.op;
    word[5:4] = command.table_id;
    word[10:8] = command.slice;
    word[16 +: SLOT_BITS] = command.slot;
    return word;
  endfunction

  function automatic string op_name(logic [2:0] op);
    case (op)
      OP_WRITE_PATTERN: return "WRITE_PATTERN";
      OP_WRITE_ATTR: return "WRITE_ATTR";
      OP_SET_VALID: return "SET_VALID";
      OP_CLEAR_VALID: return "CLEAR_VALID";
      OP_COPY_VALID: return "COPY_VALID";
      OP_COMMIT: return "COMMIT";
      default: return $sformatf("OP%0d", op);
    endcase
  endfunction

  function automatic string result_name(logic [1:0] code);
    case (code)
      RESULT_NONE: return "NONE";
      RESULT_DONE: return "DONE";
      RESULT_REFUSED: return "REFUSED";
      default: return "ABORTED";
    endcase
  endfunction

  // GO against STATUS
  // GO is taken exactly when STATUS.BUSY is 0 in the data phase of the CTRL write. A GO while BUSY is 1
  // gets OKAY and is dropped, never kept for later. RESULT takes the new code while BUSY is still 1,
  // and BUSY falls at most BUSY_TAIL_CYCLES fabric cycles after that.
  localparam int BUSY_TAIL_CYCLES = 4;

  function automatic bit go_taken(logic busy);
    return busy === 1'b0;
  endfunction

  // Rule key, source class in the top byte
  function automatic logic [KEY_BITS-1:0] rule_key(header_t header, logic [CLASS_BITS-1:0] src_class,
                                                   logic [CLASS_BITS-1:0] dst_class);
    return {src_class, dst_class, header.next_header, header.src_port, header.dst_port,
            header.tcp_flags, header.traffic_class, header.ingress_port};
  endfunction

  function automatic int table_width(int table_id);
    return (table_id == TABLE_RULE) ? KEY_BITS : PREFIX_BITS;
  endfunction

  class acl_model;

    // Slot state, tables indexed as TABLE and slots as slice * SLOTS + slot
    logic [KEY_BITS-1:0] value[TABLES][GLOBAL_SLOTS];
    logic [KEY_BITS-1:0] mask[TABLES][GLOBAL_SLOTS];
    bit written[TABLES][GLOBAL_SLOTS];
    bit valid[2][TABLES][GLOBAL_SLOTS];
    logic [ATTR_BITS-1:0] attr[TABLES][GLOBAL_SLOTS];
    bit epoch;

    // Slots that ever held a pattern, sorted so that the first match is the lowest; fixed arrays,
    // because Verilator loses entries pushed onto a queue that is an element of an array
    int used_slot[TABLES][GLOBAL_SLOTS];
    int used_count[TABLES];

    function new();
      for (int t = 0; t < TABLES; t++) begin
        used_count[t] = 0;
        for (int g = 0; g < GLOBAL_SLOTS; g++) begin
          written[t][g] = 0;
          value[t][g] = '0;
          mask[t][g] = '0;
        end
      end
      core_reset();
    endfunction

    // Clear flops as a core reset does, patterns stay in the SRAMs
    function void core_reset();
      for (int t = 0; t < TABLES; t++) begin
        for (int g = 0; g < GLOBAL_SLOTS; g++) begin
          valid[0][t][g] = 0;
          valid[1][t][g] = 0;
          attr[t][g] = '0;
        end
      end
      epoch = 0;
    endfunction

    function bit shadow();
      return !epoch;
    endfunction

    function bit is_valid(int table_id, int global_slot);
      return valid[0][table_id][global_slot] || valid[1][table_id][global_slot];
    endfunction

    function bit is_written(int table_id, int global_slot);
      return written[table_id][global_slot];
    endfunction

    // Mark a pattern as unknown after a write that a reset cut off
    function void forget_pattern(int table_id, int global_slot);
      written[table_id][global_slot] = 0;
    endfunction

    function int used_size(int table_id);
      return used_count[table_id];
    endfunction

    function int used_at(int table_id, int index);
      return used_slot[table_id][index];
    endfunction

    function void note_used(int table_id, int global_slot);
      int position;
      position = 0;
      while (position < used_count[table_id] && used_slot[table_id][position] < global_slot) position++;
      if (position < used_count[table_id] && used_slot[table_id][position] == global_slot) return;
      for (int i = used_count[table_id]; i > position; i--) used_slot[table_id][i] = used_slot[table_id][i - 1];
      used_slot[table_id][position] = global_slot;
      used_count[table_id]++;
    endfunction

    function bit slot_matches(int table_id, int global_slot, logic [KEY_BITS-1:0] key, bit lookup_epoch);
      logic [KEY_BITS-1:0] width_mask;
      if (!valid[lookup_epoch][table_id][global_slot]) return 0;
      if (!written[table_id][global_slot]) begin
        $error("MODEL valid slot %0d of table %0d has no pattern", global_slot, table_id);
        return 0;
      end
      width_mask = (table_id == TABLE_RULE) ? '1 : {{(KEY_BITS - PREFIX_BITS){1'b0}}, {PREFIX_BITS{1'b1}}};
      return (((key ^ value[table_id][global_slot]) & mask[table_id][global_slot] & width_mask) == '0);
    endfunction

    // Compression pass, lowest global slot wins, a miss gives class 0
    function logic [CLASS_BITS-1:0] compress(int table_id, logic [PREFIX_BITS-1:0] prefix, bit lookup_epoch);
      logic [KEY_BITS-1:0] key;
      key = {{(KEY_BITS - PREFIX_BITS){1'b0}}, prefix};
      for (int i = 0; i < used_count[table_id]; i++) begin
        if (slot_matches(table_id, used_slot[table_id][i], key, lookup_epoch))
          return attr[table_id][used_slot[table_id][i]][CLASS_BITS-1:0];
      end
      return '0;
    endfunction

    function logic [KEY_BITS-1:0] key_of(header_t header, bit lookup_epoch);
      return rule_key(header, compress(TABLE_SRC, header.src_prefix, lookup_epoch),
                      compress(TABLE_DST, header.dst_prefix, lookup_epoch));
    endfunction

    // Rule pass, smallest {priority, slice, slot} wins
    function result_t lookup(header_t header, bit lookup_epoch);
      logic [KEY_BITS-1:0] key;
      result_t result;
      logic [PRIORITY_BITS-1:0] best_priority;
      int g;
      key = key_of(header, lookup_epoch);
      result = '0;
      best_priority = '1;
      for (int i = 0; i < used_count[TABLE_RULE]; i++) begin
        g = used_slot[TABLE_RULE][i];
        if (slot_matches(TABLE_RULE, g, key, lookup_epoch)) begin
          if (!result.hit || attr[TABLE_RULE][g] < best_priority) begin
            result.hit = 1;
            result.rule = RULE_BITS'(g);
            best_priority = attr[TABLE_RULE][g];
          end
        end
      end
      return result;
    endfunction

    // Slice view of a compression table: the lowest matching slot of one slice
    function void slice_compress(int table_id, int slice, logic [PREFIX_BITS-1:0] prefix, bit lookup_epoch,
                                 output bit hit, output logic [CLASS_BITS-1:0] class_id);
      int g;
      hit = 0;
      class_id = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        g = slice * SLOTS + slot;
        if (valid[lookup_epoch][table_id][g] && ((prefix ^ value[table_id][g][PREFIX_BITS-1:0]) &
                                                   mask[table_id][g][PREFIX_BITS-1:0]) == '0) begin
          if (!written[table_id][g]) $error("MODEL valid slot %0d of table %0d has no pattern", g, table_id);
          hit = 1;
          class_id = attr[table_id][g][CLASS_BITS-1:0];
          return;
        end
      end
    endfunction

    // Slice view of the rule table: the matching slot with the smallest {priority, slot}
    function void slice_rule(int slice, logic [KEY_BITS-1:0] key, bit lookup_epoch, output bit hit,
                             output logic [PRIORITY_BITS-1:0] rank, output logic [SLOT_BITS-1:0] slot_index);
      int g;
      hit = 0;
      rank = '0;
      slot_index = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        g = slice * SLOTS + slot;
        if (valid[lookup_epoch][TABLE_RULE][g] && ((key ^ value[TABLE_RULE][g]) & mask[TABLE_RULE][g]) == '0) begin
          if (!written[TABLE_RULE][g]) $error("MODEL valid slot %0d of the rule table has no pattern", g);
          if (!hit || attr[TABLE_RULE][g] < rank) begin
            hit = 1;
            rank = attr[TABLE_RULE][g];
            slot_index = SLOT_BITS'(slot);
          end
        end
      end
    endfunction

    // Expected result code, without changing anything
    function logic [1:0] outcome(command_t command);
      int g;
      g = command.slice * SLOTS + command.slot;
      case (command.op)
        OP_WRITE_PATTERN, OP_WRITE_ATTR: begin
          if (command.table_id == 2'd3) return RESULT_REFUSED;
          if (is_valid(command.table_id, g)) return RESULT_REFUSED;
          return RESULT_DONE;
        end
        OP_SET_VALID, OP_CLEAR_VALID: begin
          if (command.table_id == 2'd3) return RESULT_REFUSED;
          return RESULT_DONE;
        end
        OP_COPY_VALID, OP_COMMIT: return RESULT_DONE;
        default: return RESULT_REFUSED;
      endcase
    endfunction

    // Run a command as the core does and give its result code
    function logic [1:0] execute(command_t command);
      logic [1:0] code;
      int g;
      int t;
      code = outcome(command);
      if (code != RESULT_DONE) return code;
      g = command.slice * SLOTS + command.slot;
      t = command.table_id;
      case (command.op)
        OP_WRITE_PATTERN: begin
          value[t][g] = command.value;
          mask[t][g] = command.mask;
          if (t != TABLE_RULE) begin
            value[t][g][KEY_BITS-1:PREFIX_BITS] = '0;
            mask[t][g][KEY_BITS-1:PREFIX_BITS] = '0;
          end
          written[t][g] = 1;
          note_used(t, g);
        end
        OP_WRITE_ATTR: begin
          attr[t][g] = (t == TABLE_RULE) ? command.attr : {4'd0, command.attr[CLASS_BITS-1:0]};
        end
        OP_SET_VALID: begin
          if (!written[t][g]) $error("MODEL SET_VALID on slot %0d of table %0d with no pattern", g, t);
          valid[shadow()][t][g] = 1;
        end
        OP_CLEAR_VALID: begin
          valid[shadow()][t][g] = 0;
        end
        OP_COPY_VALID: begin
          for (int i = 0; i < TABLES; i++) begin
            for (int j = 0; j < GLOBAL_SLOTS; j++) valid[shadow()][i][j] = valid[epoch][i][j];
          end
        end
        OP_COMMIT: begin
          epoch = !epoch;
        end
        default: ;
      endcase
      return code;
    endfunction

  endclass

endpackage
