// Rule-priority tree node

module acl_slice_rule_node
  import acl_pkg::*;
#(
  parameter int RADIX = 4,
  parameter int WIDTH = PRIORITY_BITS
) (
  input  logic [RADIX-1:0] candidate_valid,
  input  logic [RADIX-1:0][WIDTH-1:0] candidate,
  output logic winner_valid,
  output logic [WIDTH+$clog2(RADIX)-1:0] winner
);

  localparam int INDEX_BITS = $clog2(RADIX);

  logic [RADIX-1:0][RADIX-1:0] beats;
  logic [RADIX-1:0] win;
  logic [WIDTH-1:0] selected;
  logic [INDEX_BITS-1:0] index;

  // Every pair is compared at once on the priority in the low bits. An
  // invalid candidate loses to a valid one, and a tie goes to the lower
  // position, which holds the lower slots.
  for (genvar j = 0; j < RADIX; j++) begin : g_row
    for (genvar k = 0; k < RADIX; k++) begin : g_column
      if (j < k) begin : g_lower
        assign beats[j][k] = ~candidate_valid[k] | (candidate_valid[j] & (candidate[j][PRIORITY_BITS-1:0] <= candidate[k][PRIORITY_BITS-1:0]));
      end else if (j > k) begin : g_upper
        assign beats[j][k] = ~beats[k][j];
      end else begin : g_self
        assign beats[j][k] = 1'b1;
      end
    end
    assign win[j] = &beats[j];
  end

  // Select the winner
  always_comb begin
    selected = '0;
    index = '0;
    for (int j = 0; j < RADIX; j++) begin
      selected = selected | (candidate[j] & {WIDTH{win[j]}});
      index = index | (INDEX_BITS'(j) & {INDEX_BITS{win[j]}});
    end
  end

  assign winner_valid = |candidate_valid;
  assign winner = {index, selected};

endmodule
