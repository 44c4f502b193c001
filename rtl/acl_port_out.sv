// Sequencer output register
module acl_port_out
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic res_valid,
  input  logic res_hit,
  input  logic [RULE_BITS-1:0] res_rule,
  input  logic pattern_running,

  output logic seq_res_valid,
  output logic seq_res_hit,
  output logic [RULE_BITS-1:0] seq_res_rule,
  output logic seq_bubble_req
);

  // Register the result, stage 24
  // Hit and rule take the reset as well as valid, so that all three read
  // zero from the first edge of a core reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_res_valid <= 1'b0;
      seq_res_hit <= 1'b0;
      seq_res_rule <= '0;
    end else begin
      seq_res_valid <= res_valid;
      seq_res_hit <= res_hit;
      seq_res_rule <= res_rule;
    end
  end

  // Raise the bubble request four cycles after pattern_running
  // A grant given in the request's first cycle then reaches the compression
  // tables' update engines in the cycle in which they enter their pattern
  // state. The request falls one cycle after pattern_running.
  logic [2:0] running_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      running_delay <= '0;
      seq_bubble_req <= 1'b0;
    end else begin
      running_delay <= {running_delay[1:0], pattern_running};
      seq_bubble_req <= pattern_running & running_delay[2];
    end
  end

endmodule
