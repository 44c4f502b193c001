// Update engine

module acl_slice_engine
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic upd_valid,
  input  logic upd_select,
  input  logic [2:0] upd_op,
  input  logic [1:0] upd_table,
  input  logic [SLOT_BITS-1:0] upd_slot,
  input  logic upd_epoch,
  input  logic [ATTR_BITS-1:0] upd_attr,
  input  logic [KEY_BITS-1:0] upd_value,
  input  logic [KEY_BITS-1:0] upd_mask,
  output logic upd_done,
  output logic upd_refused,

  input  logic cmp_bubble,
  input  logic rule_bubble,
  output logic src_access,
  output logic dst_access,
  output logic rule_access,
  output logic write_phase,
  output logic [CHUNK_BITS-1:0] word_address,
  output logic [KEY_CHUNKS-1:0][SLOTS-1:0] write_word,
  input  logic [PREFIX_CHUNKS-1:0][SLOTS-1:0] src_read_data,
  input  logic [PREFIX_CHUNKS-1:0][SLOTS-1:0] dst_read_data,
  input  logic [KEY_CHUNKS-1:0][SLOTS-1:0] rule_read_data,

  input  logic [2:0] slot_busy,
  output logic [2:0] table_select,
  output logic [SLOTS-1:0] slot_select,
  output logic shadow_epoch,
  output logic set_valid,
  output logic clear_valid,
  output logic copy_valid,
  output logic src_class_write,
  output logic dst_class_write,
  output logic priority_write,
  output logic [ATTR_BITS-1:0] attr
);

  logic reset;
  logic strobe;
  logic command_clock;
  logic selected;
  logic [2:0] op;
  logic [1:0] table_code;
  logic [SLOT_BITS-1:0] slot;
  logic [KEY_CHUNKS-1:0][CHUNK_BITS-1:0] value;
  logic [KEY_CHUNKS-1:0][CHUNK_BITS-1:0] mask;
  logic checking;
  logic select_clock;
  logic measuring;
  logic slot_taken;
  logic deciding;
  logic finishing;
  logic refused;
  logic is_pattern;
  logic is_attr;
  logic is_set;
  logic is_clear;
  logic is_copy;
  logic known;
  logic refuse;
  logic accept;
  logic start_pattern;
  logic src_pattern;
  logic dst_pattern;
  logic rule_pattern;
  logic fill;
  logic bubble_used;
  logic last_write;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Register the update bus
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe <= 1'b0;
    end else begin
      strobe <= upd_valid;
    end
  end

  // The fields load one cycle after the strobe, which is safe because the
  // bus holds them until the last upd_done.
  acl_clock_gate u_command_gate (
    .clk(clk),
    .enable(strobe),
    .test_enable(scan_en),
    .gated_clock(command_clock)
  );

  always_ff @(posedge command_clock) begin
    selected <= upd_select;
    op <= upd_op;
    table_code <= upd_table;
    slot <= upd_slot;
    shadow_epoch <= upd_epoch;
    attr <= upd_attr;
    value <= upd_value;
    mask <= upd_mask;
  end

  // Decode the command
  assign is_pattern = op == OP_WRITE_PATTERN;
  assign is_attr = op == OP_WRITE_ATTR;
  assign is_set = op == OP_SET_VALID;
  assign is_clear = op == OP_CLEAR_VALID;
  assign is_copy = op == OP_COPY_VALID;
  assign known = is_pattern | is_attr | is_set | is_clear | is_copy;

  assign table_select[TABLE_SRC] = table_code == TABLE_SRC;
  assign table_select[TABLE_DST] = table_code == TABLE_DST;
  assign table_select[TABLE_RULE] = table_code == TABLE_RULE;

  // Register the decoded slot
  acl_clock_gate u_select_gate (
    .clk(clk),
    .enable(checking),
    .test_enable(scan_en),
    .gated_clock(select_clock)
  );

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    always_ff @(posedge select_clock) begin
      slot_select[index] <= slot == SLOT_BITS'(index);
    end
  end

  // Check the slot's valid bits
  always_ff @(posedge clk) begin
    slot_taken <= |(table_select & slot_busy);
  end

  // Refuse an unknown command, a missing table, or a write to a valid slot
  assign refuse = ~known | (~is_copy & ~|table_select) | ((is_pattern | is_attr) & slot_taken);
  assign accept = deciding & selected & ~refuse;
  assign start_pattern = accept & is_pattern;

  // A pattern word is read in one granted bubble and written back in a
  // later one. A bubble in the cycle right after a read is passed over,
  // because the buffer takes the word only at the end of that cycle.
  assign src_access = src_pattern & ~fill;
  assign dst_access = dst_pattern & ~fill;
  assign rule_access = rule_pattern & ~fill;
  assign bubble_used = (cmp_bubble & (src_access | dst_access)) | (rule_bubble & rule_access);
  assign last_write = bubble_used & write_phase & (&word_address);

  always_ff @(posedge clk) begin
    if (reset) begin
      src_pattern <= 1'b0;
      dst_pattern <= 1'b0;
      rule_pattern <= 1'b0;
      write_phase <= 1'b0;
      fill <= 1'b0;
      word_address <= '0;
    end else begin
      src_pattern <= (src_pattern & ~last_write) | (start_pattern & table_select[TABLE_SRC]);
      dst_pattern <= (dst_pattern & ~last_write) | (start_pattern & table_select[TABLE_DST]);
      rule_pattern <= (rule_pattern & ~last_write) | (start_pattern & table_select[TABLE_RULE]);
      write_phase <= write_phase ^ bubble_used;
      fill <= bubble_used & ~write_phase;
      if (bubble_used & write_phase) begin
        word_address <= word_address + 1'b1;
      end
    end
  end

  // Buffer the word after a read
  for (genvar chunk = 0; chunk < KEY_CHUNKS; chunk++) begin : g_chunk
    logic chunk_match;
    logic [SLOTS-1:0] read_word;
    logic [SLOTS-1:0] patched;
    logic load;
    logic buffer_clock;
    logic [SLOTS-1:0] buffer;

    // Match the address against the chunk
    assign chunk_match = ((word_address ^ value[chunk]) & mask[chunk]) == '0;

    if (chunk < PREFIX_CHUNKS) begin : g_prefix
      assign read_word = (src_read_data[chunk] & {SLOTS{src_pattern}}) | (dst_read_data[chunk] & {SLOTS{dst_pattern}}) | (rule_read_data[chunk] & {SLOTS{rule_pattern}});
      assign load = fill;
    end else begin : g_key_only
      assign read_word = rule_read_data[chunk];
      assign load = fill & rule_pattern;
    end

    // Replace the slot's bit
    assign patched = (read_word & ~slot_select) | (slot_select & {SLOTS{chunk_match}});

    acl_clock_gate u_buffer_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clock(buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      buffer <= patched;
    end

    assign write_word[chunk] = buffer;
  end

  // Step through the command
  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b0;
      measuring <= 1'b0;
      deciding <= 1'b0;
      finishing <= 1'b0;
      refused <= 1'b0;
      set_valid <= 1'b0;
      clear_valid <= 1'b0;
      copy_valid <= 1'b0;
      src_class_write <= 1'b0;
      dst_class_write <= 1'b0;
      priority_write <= 1'b0;
    end else begin
      checking <= strobe;
      measuring <= checking;
      deciding <= measuring;
      finishing <= deciding & ~start_pattern;
      refused <= deciding & selected & refuse;
      set_valid <= accept & is_set;
      clear_valid <= accept & is_clear;
      copy_valid <= accept & is_copy;
      src_class_write <= accept & is_attr & table_select[TABLE_SRC];
      dst_class_write <= accept & is_attr & table_select[TABLE_DST];
      priority_write <= accept & is_attr & table_select[TABLE_RULE];
    end
  end

  // Answer every command once
  always_ff @(posedge clk) begin
    if (reset) begin
      upd_done <= 1'b0;
      upd_refused <= 1'b0;
    end else begin
      upd_done <= finishing | last_write;
      upd_refused <= finishing & refused;
    end
  end

endmodule
