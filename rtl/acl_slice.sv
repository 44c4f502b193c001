// Match slice

module acl_slice
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic cmp_valid,
  input  logic cmp_bubble,
  input  logic cmp_epoch,
  input  logic [PREFIX_BITS-1:0] cmp_src_prefix,
  input  logic [PREFIX_BITS-1:0] cmp_dst_prefix,
  output logic cmp_src_hit,
  output logic cmp_dst_hit,
  output logic [CLASS_BITS-1:0] cmp_src_class,
  output logic [CLASS_BITS-1:0] cmp_dst_class,

  input  logic rule_valid,
  input  logic rule_bubble,
  input  logic rule_epoch,
  input  logic [KEY_BITS-1:0] rule_key,
  output logic rule_hit,
  output logic [PRIORITY_BITS-1:0] rule_priority,
  output logic [SLOT_BITS-1:0] rule_slot,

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

  input  logic scan_en,
  // Chains are stitched in layout, so scan_in has no load here
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0] scan_out
);

  logic reset;

  logic cmp_bubble_s4;
  logic rule_bubble_s13;
  logic src_access;
  logic dst_access;
  logic rule_access;
  logic write_phase;
  logic [CHUNK_BITS-1:0] word_address;
  logic [KEY_CHUNKS-1:0][SLOTS-1:0] write_word;

  logic src_chip_enable;
  logic src_write_enable;
  logic [PREFIX_CHUNKS-1:0][CHUNK_BITS-1:0] src_address;
  logic [PREFIX_CHUNKS-1:0][SLOTS-1:0] src_read_data;
  logic dst_chip_enable;
  logic dst_write_enable;
  logic [PREFIX_CHUNKS-1:0][CHUNK_BITS-1:0] dst_address;
  logic [PREFIX_CHUNKS-1:0][SLOTS-1:0] dst_read_data;
  logic rule_chip_enable;
  logic rule_write_enable;
  logic [KEY_CHUNKS-1:0][CHUNK_BITS-1:0] rule_address;
  logic [KEY_CHUNKS-1:0][SLOTS-1:0] rule_read_data;

  logic [2:0] slot_busy;
  logic [2:0] table_select;
  logic [SLOTS-1:0] slot_select;
  logic shadow_epoch;
  logic set_valid;
  logic clear_valid;
  logic copy_valid;
  logic src_class_write;
  logic dst_class_write;
  logic priority_write;
  logic [ATTR_BITS-1:0] attr;

  logic [1:0][SLOTS-1:0] src_valid_bits;
  logic [1:0][SLOTS-1:0] dst_valid_bits;
  logic [1:0][SLOTS-1:0] rule_valid_bits;
  logic [SLOTS-1:0][CLASS_BITS-1:0] src_classes;
  logic [SLOTS-1:0][CLASS_BITS-1:0] dst_classes;
  logic [SLOTS-1:0][PRIORITY_BITS-1:0] priorities;

  assign scan_out = '0;

  // Register the reset at the port. The port registers of each unit reset
  // from this flop, and everything else from one more flop in the unit.
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Look up the compression tables
  acl_slice_compress u_compress (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .cmp_valid(cmp_valid),
    .cmp_bubble(cmp_bubble),
    .cmp_epoch(cmp_epoch),
    .cmp_src_prefix(cmp_src_prefix),
    .cmp_dst_prefix(cmp_dst_prefix),
    .cmp_src_hit(cmp_src_hit),
    .cmp_dst_hit(cmp_dst_hit),
    .cmp_src_class(cmp_src_class),
    .cmp_dst_class(cmp_dst_class),
    .bubble(cmp_bubble_s4),
    .src_access(src_access),
    .dst_access(dst_access),
    .write_phase(write_phase),
    .word_address(word_address),
    .src_chip_enable(src_chip_enable),
    .src_write_enable(src_write_enable),
    .src_address(src_address),
    .src_read_data(src_read_data),
    .dst_chip_enable(dst_chip_enable),
    .dst_write_enable(dst_write_enable),
    .dst_address(dst_address),
    .dst_read_data(dst_read_data),
    .src_valid_bits(src_valid_bits),
    .dst_valid_bits(dst_valid_bits),
    .src_classes(src_classes),
    .dst_classes(dst_classes)
  );

  // Look up the rule table
  acl_slice_rule u_rule (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .rule_valid(rule_valid),
    .rule_bubble(rule_bubble),
    .rule_epoch(rule_epoch),
    .rule_key(rule_key),
    .rule_hit(rule_hit),
    .rule_priority(rule_priority),
    .rule_slot(rule_slot),
    .bubble(rule_bubble_s13),
    .rule_access(rule_access),
    .write_phase(write_phase),
    .word_address(word_address),
    .chip_enable(rule_chip_enable),
    .write_enable(rule_write_enable),
    .address(rule_address),
    .read_data(rule_read_data),
    .valid_bits(rule_valid_bits),
    .priorities(priorities)
  );

  // Run update commands
  acl_slice_engine u_engine (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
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
    .cmp_bubble(cmp_bubble_s4),
    .rule_bubble(rule_bubble_s13),
    .src_access(src_access),
    .dst_access(dst_access),
    .rule_access(rule_access),
    .write_phase(write_phase),
    .word_address(word_address),
    .write_word(write_word),
    .src_read_data(src_read_data),
    .dst_read_data(dst_read_data),
    .rule_read_data(rule_read_data),
    .slot_busy(slot_busy),
    .table_select(table_select),
    .slot_select(slot_select),
    .shadow_epoch(shadow_epoch),
    .set_valid(set_valid),
    .clear_valid(clear_valid),
    .copy_valid(copy_valid),
    .src_class_write(src_class_write),
    .dst_class_write(dst_class_write),
    .priority_write(priority_write),
    .attr(attr)
  );

  // Hold the epoch-valid bits
  acl_slice_valid_bits u_valid_bits (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .set_valid(set_valid),
    .clear_valid(clear_valid),
    .copy_valid(copy_valid),
    .table_select(table_select),
    .shadow_epoch(shadow_epoch),
    .slot_select(slot_select),
    .src_valid_bits(src_valid_bits),
    .dst_valid_bits(dst_valid_bits),
    .rule_valid_bits(rule_valid_bits),
    .slot_busy(slot_busy)
  );

  // Hold class IDs and priorities
  acl_slice_attr_bank #(
    .WIDTH(CLASS_BITS)
  ) u_src_classes (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .write(src_class_write),
    .slot_select(slot_select),
    .write_data(attr[CLASS_BITS-1:0]),
    .values(src_classes)
  );

  acl_slice_attr_bank #(
    .WIDTH(CLASS_BITS)
  ) u_dst_classes (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .write(dst_class_write),
    .slot_select(slot_select),
    .write_data(attr[CLASS_BITS-1:0]),
    .values(dst_classes)
  );

  acl_slice_attr_bank #(
    .WIDTH(PRIORITY_BITS)
  ) u_priorities (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .write(priority_write),
    .slot_select(slot_select),
    .write_data(attr[PRIORITY_BITS-1:0]),
    .values(priorities)
  );

  // Instantiate the source SRAMs
  acl_sram u_src_sram_0 (
    .clk(clk),
    .chip_enable(src_chip_enable),
    .write_enable(src_write_enable),
    .address(src_address[0]),
    .write_data(write_word[0]),
    .read_data(src_read_data[0])
  );

  acl_sram u_src_sram_1 (
    .clk(clk),
    .chip_enable(src_chip_enable),
    .write_enable(src_write_enable),
    .address(src_address[1]),
    .write_data(write_word[1]),
    .read_data(src_read_data[1])
  );

  acl_sram u_src_sram_2 (
    .clk(clk),
    .chip_enable(src_chip_enable),
    .write_enable(src_write_enable),
    .address(src_address[2]),
    .write_data(write_word[2]),
    .read_data(src_read_data[2])
  );

  acl_sram u_src_sram_3 (
    .clk(clk),
    .chip_enable(src_chip_enable),
    .write_enable(src_write_enable),
    .address(src_address[3]),
    .write_data(write_word[3]),
    .read_data(src_read_data[3])
  );

  acl_sram u_src_sram_4 (
    .clk(clk),
    .chip_enable(src_chip_enable),
    .write_enable(src_write_enable),
    .address(src_address[4]),
    .write_data(write_word[4]),
    .read_data(src_read_data[4])
  );

  acl_sram u_src_sram_5 (
    .clk(clk),
    .chip_enable(src_chip_enable),
    .write_enable(src_write_enable),
    .address(src_address[5]),
    .write_data(write_word[5]),
    .read_data(src_read_data[5])
  );

  acl_sram u_src_sram_6 (
    .clk(clk),
    .chip_enable(src_chip_enable),
    .write_enable(src_write_enable),
    .address(src_address[6]),
    .write_data(write_word[6]),
    .read_data(src_read_data[6])
  );

  acl_sram u_src_sram_7 (
    .clk(clk),
    .chip_enable(src_chip_enable),
    .write_enable(src_write_enable),
    .address(src_address[7]),
    .write_data(write_word[7]),
    .read_data(src_read_data[7])
  );

  // Instantiate the destination SRAMs
  acl_sram u_dst_sram_0 (
    .clk(clk),
    .chip_enable(dst_chip_enable),
    .write_enable(dst_write_enable),
    .address(dst_address[0]),
    .write_data(write_word[0]),
    .read_data(dst_read_data[0])
  );

  acl_sram u_dst_sram_1 (
    .clk(clk),
    .chip_enable(dst_chip_enable),
    .write_enable(dst_write_enable),
    .address(dst_address[1]),
    .write_data(write_word[1]),
    .read_data(dst_read_data[1])
  );

  acl_sram u_dst_sram_2 (
    .clk(clk),
    .chip_enable(dst_chip_enable),
    .write_enable(dst_write_enable),
    .address(dst_address[2]),
    .write_data(write_word[2]),
    .read_data(dst_read_data[2])
  );

  acl_sram u_dst_sram_3 (
    .clk(clk),
    .chip_enable(dst_chip_enable),
    .write_enable(dst_write_enable),
    .address(dst_address[3]),
    .write_data(write_word[3]),
    .read_data(dst_read_data[3])
  );

  acl_sram u_dst_sram_4 (
    .clk(clk),
    .chip_enable(dst_chip_enable),
    .write_enable(dst_write_enable),
    .address(dst_address[4]),
    .write_data(write_word[4]),
    .read_data(dst_read_data[4])
  );

  acl_sram u_dst_sram_5 (
    .clk(clk),
    .chip_enable(dst_chip_enable),
    .write_enable(dst_write_enable),
    .address(dst_address[5]),
    .write_data(write_word[5]),
    .read_data(dst_read_data[5])
  );

  acl_sram u_dst_sram_6 (
    .clk(clk),
    .chip_enable(dst_chip_enable),
    .write_enable(dst_write_enable),
    .address(dst_address[6]),
    .write_data(write_word[6]),
    .read_data(dst_read_data[6])
  );

  acl_sram u_dst_sram_7 (
    .clk(clk),
    .chip_enable(dst_chip_enable),
    .write_enable(dst_write_enable),
    .address(dst_address[7]),
    .write_data(write_word[7]),
    .read_data(dst_read_data[7])
  );

  // Instantiate the rule SRAMs
  acl_sram u_rule_sram_0 (
    .clk(clk),
    .chip_enable(rule_chip_enable),
    .write_enable(rule_write_enable),
    .address(rule_address[0]),
    .write_data(write_word[0]),
    .read_data(rule_read_data[0])
  );

  acl_sram u_rule_sram_1 (
    .clk(clk),
    .chip_enable(rule_chip_enable),
    .write_enable(rule_write_enable),
    .address(rule_address[1]),
    .write_data(write_word[1]),
    .read_data(rule_read_data[1])
  );

  acl_sram u_rule_sram_2 (
    .clk(clk),
    .chip_enable(rule_chip_enable),
    .write_enable(rule_write_enable),
    .address(rule_address[2]),
    .write_data(write_word[2]),
    .read_data(rule_read_data[2])
  );

  acl_sram u_rule_sram_3 (
    .clk(clk),
    .chip_enable(rule_chip_enable),
    .write_enable(rule_write_enable),
    .address(rule_address[3]),
    .write_data(write_word[3]),
    .read_data(rule_read_data[3])
  );

  acl_sram u_rule_sram_4 (
    .clk(clk),
    .chip_enable(rule_chip_enable),
    .write_enable(rule_write_enable),
    .address(rule_address[4]),
    .write_data(write_word[4]),
    .read_data(rule_read_data[4])
  );

  acl_sram u_rule_sram_5 (
    .clk(clk),
    .chip_enable(rule_chip_enable),
    .write_enable(rule_write_enable),
    .address(rule_address[5]),
    .write_data(write_word[5]),
    .read_data(rule_read_data[5])
  );

  acl_sram u_rule_sram_6 (
    .clk(clk),
    .chip_enable(rule_chip_enable),
    .write_enable(rule_write_enable),
    .address(rule_address[6]),
    .write_data(write_word[6]),
    .read_data(rule_read_data[6])
  );

  acl_sram u_rule_sram_7 (
    .clk(clk),
    .chip_enable(rule_chip_enable),
    .write_enable(rule_write_enable),
    .address(rule_address[7]),
    .write_data(write_word[7]),
    .read_data(rule_read_data[7])
  );

  acl_sram u_rule_sram_8 (
    .clk(clk),
    .chip_enable(rule_chip_enable),
    .write_enable(rule_write_enable),
    .address(rule_address[8]),
    .write_data(write_word[8]),
    .read_data(rule_read_data[8])
  );

  acl_sram u_rule_sram_9 (
    .clk(clk),
    .chip_enable(rule_chip_enable),
    .write_enable(rule_write_enable),
    .address(rule_address[9]),
    .write_data(write_word[9]),
    .read_data(rule_read_data[9])
  );

endmodule
