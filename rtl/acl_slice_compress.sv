// Compression lookup

module acl_slice_compress
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic cmp_valid,
  input  logic cmp_bubble,
  input  logic cmp_epoch,
  input  logic [PREFIX_BITS-1:0] cmp_src_prefix,
  input  logic [PREFIX_BITS-1:0] cmp_dst_prefix,
  output logic cmp_src_hit,
  output logic cmp_dst_hit,
  output logic [CLASS_BITS-1:0] cmp_src_class,
  output logic [CLASS_BITS-1:0] cmp_dst_class,

  output logic bubble,
  input  logic src_access,
  input  logic dst_access,
  input  logic write_phase,
  input  logic [CHUNK_BITS-1:0] word_address,

  output logic src_chip_enable,
  output logic src_write_enable,
  output logic [PREFIX_CHUNKS-1:0][CHUNK_BITS-1:0] src_address,
  input  logic [PREFIX_CHUNKS-1:0][SLOTS-1:0] src_read_data,
  output logic dst_chip_enable,
  output logic dst_write_enable,
  output logic [PREFIX_CHUNKS-1:0][CHUNK_BITS-1:0] dst_address,
  input  logic [PREFIX_CHUNKS-1:0][SLOTS-1:0] dst_read_data,

  input  logic [1:0][SLOTS-1:0] src_valid_bits,
  input  logic [1:0][SLOTS-1:0] dst_valid_bits,
  input  logic [SLOTS-1:0][CLASS_BITS-1:0] src_classes,
  input  logic [SLOTS-1:0][CLASS_BITS-1:0] dst_classes
);

  logic reset;
  logic valid_s4;
  logic epoch_s4;
  logic [PREFIX_CHUNKS-1:0][CHUNK_BITS-1:0] src_prefix_s4;
  logic [PREFIX_CHUNKS-1:0][CHUNK_BITS-1:0] dst_prefix_s4;
  logic valid_s5;
  logic epoch_s5;
  logic valid_s6;
  logic epoch_s6;
  logic valid_s7;
  logic [SLOTS-1:0] src_match_s7;
  logic [SLOTS-1:0] dst_match_s7;
  logic [SLOTS-1:0] src_first;
  logic [SLOTS-1:0] dst_first;
  logic src_any;
  logic dst_any;
  logic first_clock;
  logic valid_s8;
  logic [SLOTS-1:0] src_first_s8;
  logic [SLOTS-1:0] dst_first_s8;
  logic src_any_s8;
  logic dst_any_s8;
  logic [CLASS_BITS-1:0] src_class;
  logic [CLASS_BITS-1:0] dst_class;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Register the stage 4 ports
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s4 <= 1'b0;
      bubble <= 1'b0;
    end else begin
      valid_s4 <= cmp_valid;
      bubble <= cmp_bubble;
    end
  end

  always_ff @(posedge clk) begin
    epoch_s4 <= cmp_epoch;
    src_prefix_s4 <= cmp_src_prefix;
    dst_prefix_s4 <= cmp_dst_prefix;
  end

  // Drive the SRAM pins
  assign src_chip_enable = valid_s4 | (bubble & src_access);
  assign src_write_enable = bubble & src_access & write_phase;
  assign dst_chip_enable = valid_s4 | (bubble & dst_access);
  assign dst_write_enable = bubble & dst_access & write_phase;

  for (genvar chunk = 0; chunk < PREFIX_CHUNKS; chunk++) begin : g_address
    assign src_address[chunk] = bubble ? word_address : src_prefix_s4[chunk];
    assign dst_address[chunk] = bubble ? word_address : dst_prefix_s4[chunk];
  end

  // Carry valid and epoch
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
      valid_s7 <= 1'b0;
      valid_s8 <= 1'b0;
    end else begin
      valid_s5 <= valid_s4;
      valid_s6 <= valid_s5;
      valid_s7 <= valid_s6;
      valid_s8 <= valid_s7;
    end
  end

  always_ff @(posedge clk) begin
    epoch_s5 <= epoch_s4;
    epoch_s6 <= epoch_s5;
  end

  // Read and AND the chunks
  acl_slice_match #(
    .CHUNKS(PREFIX_CHUNKS)
  ) u_src_match (
    .clk(clk),
    .scan_en(scan_en),
    .read_valid(valid_s5),
    .match_valid(valid_s6),
    .epoch(epoch_s6),
    .read_data(src_read_data),
    .valid_bits(src_valid_bits),
    .match(src_match_s7)
  );

  acl_slice_match #(
    .CHUNKS(PREFIX_CHUNKS)
  ) u_dst_match (
    .clk(clk),
    .scan_en(scan_en),
    .read_valid(valid_s5),
    .match_valid(valid_s6),
    .epoch(epoch_s6),
    .read_data(dst_read_data),
    .valid_bits(dst_valid_bits),
    .match(dst_match_s7)
  );

  // Find the lowest matching slot
  acl_slice_lowest #(
    .WIDTH(SLOTS)
  ) u_src_lowest (
    .request(src_match_s7),
    .first(src_first),
    .any(src_any)
  );

  acl_slice_lowest #(
    .WIDTH(SLOTS)
  ) u_dst_lowest (
    .request(dst_match_s7),
    .first(dst_first),
    .any(dst_any)
  );

  acl_clock_gate u_first_gate (
    .clk(clk),
    .enable(valid_s7),
    .test_enable(scan_en),
    .gated_clock(first_clock)
  );

  always_ff @(posedge first_clock) begin
    src_first_s8 <= src_first;
    dst_first_s8 <= dst_first;
    src_any_s8 <= src_any;
    dst_any_s8 <= dst_any;
  end

  // Select the slot's class
  for (genvar bit_index = 0; bit_index < CLASS_BITS; bit_index++) begin : g_class
    logic [SLOTS-1:0] src_column;
    logic [SLOTS-1:0] dst_column;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign src_column[slot] = src_classes[slot][bit_index];
      assign dst_column[slot] = dst_classes[slot][bit_index];
    end

    assign src_class[bit_index] = |(src_first_s8 & src_column);
    assign dst_class[bit_index] = |(dst_first_s8 & dst_column);
  end

  // Register the masked outputs
  always_ff @(posedge clk) begin
    cmp_src_hit <= valid_s8 & src_any_s8;
    cmp_dst_hit <= valid_s8 & dst_any_s8;
    cmp_src_class <= src_class & {CLASS_BITS{valid_s8}};
    cmp_dst_class <= dst_class & {CLASS_BITS{valid_s8}};
  end

endmodule
