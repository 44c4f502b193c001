// Rule lookup

module acl_slice_rule
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic rule_valid,
  input  logic rule_bubble,
  input  logic rule_epoch,
  input  logic [KEY_BITS-1:0] rule_key,
  output logic rule_hit,
  output logic [PRIORITY_BITS-1:0] rule_priority,
  output logic [SLOT_BITS-1:0] rule_slot,

  output logic bubble,
  input  logic rule_access,
  input  logic write_phase,
  input  logic [CHUNK_BITS-1:0] word_address,

  output logic chip_enable,
  output logic write_enable,
  output logic [KEY_CHUNKS-1:0][CHUNK_BITS-1:0] address,
  input  logic [KEY_CHUNKS-1:0][SLOTS-1:0] read_data,

  input  logic [1:0][SLOTS-1:0] valid_bits,
  input  logic [SLOTS-1:0][PRIORITY_BITS-1:0] priorities
);

  logic reset;
  logic valid_s13;
  logic epoch_s13;
  logic [KEY_CHUNKS-1:0][CHUNK_BITS-1:0] key_s13;
  logic valid_s14;
  logic epoch_s14;
  logic valid_s15;
  logic epoch_s15;
  logic valid_s16;
  logic valid_s17;
  logic valid_s18;
  logic valid_s19;
  logic [SLOTS-1:0] match_s16;
  logic winner_valid;
  logic [PRIORITY_BITS-1:0] winner_priority;
  logic [SLOT_BITS-1:0] winner_slot;
  logic found;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Register the stage 13 ports
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s13 <= 1'b0;
      bubble <= 1'b0;
    end else begin
      valid_s13 <= rule_valid;
      bubble <= rule_bubble;
    end
  end

  always_ff @(posedge clk) begin
    epoch_s13 <= rule_epoch;
    key_s13 <= rule_key;
  end

  // Drive the SRAM pins
  assign chip_enable = valid_s13 | (bubble & rule_access);
  assign write_enable = bubble & rule_access & write_phase;

  for (genvar chunk = 0; chunk < KEY_CHUNKS; chunk++) begin : g_address
    assign address[chunk] = bubble ? word_address : key_s13[chunk];
  end

  // Carry valid and epoch
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s14 <= 1'b0;
      valid_s15 <= 1'b0;
      valid_s16 <= 1'b0;
      valid_s17 <= 1'b0;
      valid_s18 <= 1'b0;
      valid_s19 <= 1'b0;
    end else begin
      valid_s14 <= valid_s13;
      valid_s15 <= valid_s14;
      valid_s16 <= valid_s15;
      valid_s17 <= valid_s16;
      valid_s18 <= valid_s17;
      valid_s19 <= valid_s18;
    end
  end

  always_ff @(posedge clk) begin
    epoch_s14 <= epoch_s13;
    epoch_s15 <= epoch_s14;
  end

  // Read and AND the chunks
  acl_slice_match #(
    .CHUNKS(KEY_CHUNKS)
  ) u_match (
    .clk(clk),
    .scan_en(scan_en),
    .read_valid(valid_s14),
    .match_valid(valid_s15),
    .epoch(epoch_s15),
    .read_data(read_data),
    .valid_bits(valid_bits),
    .match(match_s16)
  );

  // Rank the matching rules
  acl_slice_rule_tree u_tree (
    .clk(clk),
    .scan_en(scan_en),
    .match(match_s16),
    .priorities(priorities),
    .load_first(valid_s16),
    .load_second(valid_s17),
    .load_third(valid_s18),
    .winner_valid(winner_valid),
    .winner_priority(winner_priority),
    .winner_slot(winner_slot)
  );

  // Register the masked outputs
  assign found = valid_s19 & winner_valid;

  always_ff @(posedge clk) begin
    rule_hit <= found;
    rule_priority <= winner_priority & {PRIORITY_BITS{found}};
    rule_slot <= winner_slot & {SLOT_BITS{found}};
  end

endmodule
