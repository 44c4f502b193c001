// Rule-priority tree

module acl_slice_rule_tree
  import acl_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic [SLOTS-1:0] match,
  input  logic [SLOTS-1:0][PRIORITY_BITS-1:0] priorities,
  input  logic load_first,
  input  logic load_second,
  input  logic load_third,
  output logic winner_valid,
  output logic [PRIORITY_BITS-1:0] winner_priority,
  output logic [SLOT_BITS-1:0] winner_slot
);

  // 128 slots reduce as 4, 4, 4 and 2, and 64 slots as 4, 4, 2 and 2
  localparam int FIRST_COUNT = SLOTS / 4;
  localparam int SECOND_COUNT = FIRST_COUNT / 4;
  localparam int THIRD_RADIX = SECOND_COUNT / 2;
  localparam int FIRST_WIDTH = PRIORITY_BITS + 2;
  localparam int SECOND_WIDTH = FIRST_WIDTH + 2;
  localparam int THIRD_WIDTH = SECOND_WIDTH + $clog2(THIRD_RADIX);

  logic [FIRST_COUNT-1:0] first_valid_next;
  logic [FIRST_COUNT-1:0][FIRST_WIDTH-1:0] first_next;
  logic [FIRST_COUNT-1:0] first_valid;
  logic [FIRST_COUNT-1:0][FIRST_WIDTH-1:0] first;
  logic first_clock;

  logic [SECOND_COUNT-1:0] second_valid_next;
  logic [SECOND_COUNT-1:0][SECOND_WIDTH-1:0] second_next;
  logic [SECOND_COUNT-1:0] second_valid;
  logic [SECOND_COUNT-1:0][SECOND_WIDTH-1:0] second;
  logic second_clock;

  logic [1:0] third_valid_next;
  logic [1:0][THIRD_WIDTH-1:0] third_next;
  logic [1:0] third_valid;
  logic [1:0][THIRD_WIDTH-1:0] third;
  logic third_clock;

  logic [SLOT_BITS+PRIORITY_BITS-1:0] winner;

  // Rank groups of four slots
  for (genvar node = 0; node < FIRST_COUNT; node++) begin : g_first
    acl_slice_rule_node #(
      .RADIX(4),
      .WIDTH(PRIORITY_BITS)
    ) u_node (
      .candidate_valid(match[4*node +: 4]),
      .candidate(priorities[4*node +: 4]),
      .winner_valid(first_valid_next[node]),
      .winner(first_next[node])
    );
  end

  acl_clock_gate u_first_gate (
    .clk(clk),
    .enable(load_first),
    .test_enable(scan_en),
    .gated_clock(first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_valid <= first_valid_next;
    first <= first_next;
  end

  // Rank groups of four winners
  for (genvar node = 0; node < SECOND_COUNT; node++) begin : g_second
    acl_slice_rule_node #(
      .RADIX(4),
      .WIDTH(FIRST_WIDTH)
    ) u_node (
      .candidate_valid(first_valid[4*node +: 4]),
      .candidate(first[4*node +: 4]),
      .winner_valid(second_valid_next[node]),
      .winner(second_next[node])
    );
  end

  acl_clock_gate u_second_gate (
    .clk(clk),
    .enable(load_second),
    .test_enable(scan_en),
    .gated_clock(second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_valid <= second_valid_next;
    second <= second_next;
  end

  // Rank down to two
  for (genvar node = 0; node < 2; node++) begin : g_third
    acl_slice_rule_node #(
      .RADIX(THIRD_RADIX),
      .WIDTH(SECOND_WIDTH)
    ) u_node (
      .candidate_valid(second_valid[THIRD_RADIX*node +: THIRD_RADIX]),
      .candidate(second[THIRD_RADIX*node +: THIRD_RADIX]),
      .winner_valid(third_valid_next[node]),
      .winner(third_next[node])
    );
  end

  acl_clock_gate u_third_gate (
    .clk(clk),
    .enable(load_third),
    .test_enable(scan_en),
    .gated_clock(third_clock)
  );

  always_ff @(posedge third_clock) begin
    third_valid <= third_valid_next;
    third <= third_next;
  end

  // Pick the final winner
  acl_slice_rule_node #(
    .RADIX(2),
    .WIDTH(THIRD_WIDTH)
  ) u_last_node (
    .candidate_valid(third_valid),
    .candidate(third),
    .winner_valid(winner_valid),
    .winner(winner)
  );

  assign winner_priority = winner[PRIORITY_BITS-1:0];
  assign winner_slot = winner[SLOT_BITS+PRIORITY_BITS-1:PRIORITY_BITS];

endmodule
