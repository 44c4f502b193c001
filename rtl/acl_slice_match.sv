// Chunk read and match

module acl_slice_match
  import acl_pkg::*;
#(
  parameter int CHUNKS = PREFIX_CHUNKS
) (
  input  logic clk,
  input  logic scan_en,
  input  logic read_valid,
  input  logic match_valid,
  input  logic epoch,
  input  logic [CHUNKS-1:0][SLOTS-1:0] read_data,
  input  logic [1:0][SLOTS-1:0] valid_bits,
  output logic [SLOTS-1:0] match
);

  logic [CHUNKS-1:0] read_clock;
  logic [CHUNKS-1:0][SLOTS-1:0] read_word;
  logic [SLOTS-1:0] enabled;
  logic [SLOTS-1:0] match_next;
  logic match_clock;

  // Load the read registers after lookups
  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
    logic [SLOTS-1:0] word;

    acl_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_valid),
      .test_enable(scan_en),
      .gated_clock(read_clock[chunk])
    );

    always_ff @(posedge read_clock[chunk]) begin
      word <= read_data[chunk];
    end

    assign read_word[chunk] = word;
  end

  // Pick the epoch's valid bits
  assign enabled = epoch ? valid_bits[1] : valid_bits[0];

  // AND the chunks of each slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [CHUNKS-1:0] column;

    for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
      assign column[chunk] = read_word[chunk][slot];
    end

    assign match_next[slot] = enabled[slot] & (&column);
  end

  acl_clock_gate u_match_gate (
    .clk(clk),
    .enable(match_valid),
    .test_enable(scan_en),
    .gated_clock(match_clock)
  );

  always_ff @(posedge match_clock) begin
    match <= match_next;
  end

endmodule
