// Quarter station
module acl_station
  import acl_pkg::*;
#(
  localparam int PORTS = SLICES / 2,
  localparam int LOCAL_BITS = SLICE_BITS - 1
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // slice reset
  output logic slice_rst,

  // stage 2 prefixes from the spine
  input  logic cmp_valid_in,
  input  logic cmp_bubble_in,
  input  logic cmp_epoch_in,
  input  logic [PREFIX_BITS-1:0] cmp_src_prefix_in,
  input  logic [PREFIX_BITS-1:0] cmp_dst_prefix_in,

  // stage 3 prefix broadcast
  output logic cmp_valid,
  output logic cmp_bubble,
  output logic cmp_epoch,
  output logic [PREFIX_BITS-1:0] cmp_src_prefix,
  output logic [PREFIX_BITS-1:0] cmp_dst_prefix,

  // stage 9 slice classes
  input  logic [PORTS-1:0] slice_src_hit,
  input  logic [PORTS-1:0][CLASS_BITS-1:0] slice_src_class,
  input  logic [PORTS-1:0] slice_dst_hit,
  input  logic [PORTS-1:0][CLASS_BITS-1:0] slice_dst_class,

  // stage 10 merged classes
  output logic src_hit,
  output logic [CLASS_BITS-1:0] src_class,
  output logic dst_hit,
  output logic [CLASS_BITS-1:0] dst_class,

  // stage 11 key from the spine
  input  logic rule_valid_in,
  input  logic rule_bubble_in,
  input  logic rule_epoch_in,
  input  logic [KEY_BITS-1:0] rule_key_in,

  // stage 12 key broadcast
  output logic rule_valid,
  output logic rule_bubble,
  output logic rule_epoch,
  output logic [KEY_BITS-1:0] rule_key,

  // stage 20 slice winners
  input  logic [PORTS-1:0] slice_rule_hit,
  input  logic [PORTS-1:0][PRIORITY_BITS-1:0] slice_rule_priority,
  input  logic [PORTS-1:0][SLOT_BITS-1:0] slice_rule_slot,

  // stage 22 merged winner
  output logic rule_hit,
  output logic [PRIORITY_BITS-1:0] rule_priority,
  output logic [LOCAL_BITS-1:0] rule_slice,
  output logic [SLOT_BITS-1:0] rule_slot,

  // update bus from the spine
  input  logic upd_valid_in,
  input  logic [PORTS-1:0] upd_select_in,
  input  logic [2:0] upd_op_in,
  input  logic [1:0] upd_table_in,
  input  logic [SLOT_BITS-1:0] upd_slot_in,
  input  logic upd_epoch_in,
  input  logic [ATTR_BITS-1:0] upd_attr_in,
  input  logic [KEY_BITS-1:0] upd_value_in,
  input  logic [KEY_BITS-1:0] upd_mask_in,

  // update bus to the slices
  output logic upd_valid,
  output logic [PORTS-1:0] upd_select,
  output logic [2:0] upd_op,
  output logic [1:0] upd_table,
  output logic [SLOT_BITS-1:0] upd_slot,
  output logic upd_epoch,
  output logic [ATTR_BITS-1:0] upd_attr,
  output logic [KEY_BITS-1:0] upd_value,
  output logic [KEY_BITS-1:0] upd_mask,

  // slice answers
  input  logic [PORTS-1:0] slice_upd_done,
  input  logic [PORTS-1:0] slice_upd_refused,
  output logic [PORTS-1:0] upd_done,
  output logic [PORTS-1:0] upd_refused
);

  // Register the slice reset
  // One flop keeps the release two cycles ahead of the first header at the
  // slices' stage 4 register.
  always_ff @(posedge clk) begin
    slice_rst <= rst;
  end

  // Stage 3 lookup flags
  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
      cmp_bubble <= 1'b0;
      cmp_epoch <= 1'b0;
    end else begin
      cmp_valid <= cmp_valid_in;
      cmp_bubble <= cmp_bubble_in;
      cmp_epoch <= cmp_epoch_in;
    end
  end

  // Stage 3 prefixes
  logic prefix_clk;

  acl_clock_gate u_gate_prefix (
    .clk(clk),
    .enable(cmp_valid_in),
    .test_enable(scan_en),
    .gated_clock(prefix_clk)
  );

  always_ff @(posedge prefix_clk) begin
    cmp_src_prefix <= cmp_src_prefix_in;
    cmp_dst_prefix <= cmp_dst_prefix_in;
  end

  // Stage 10 class merge, lowest slice with a hit wins
  logic [CLASS_BITS-1:0] src_class_next;
  logic [CLASS_BITS-1:0] dst_class_next;

  always_comb begin
    src_class_next = '0;
    for (int port = PORTS - 1; port >= 0; port--) begin
      if (slice_src_hit[port]) begin
        src_class_next = slice_src_class[port];
      end
    end
  end

  always_comb begin
    dst_class_next = '0;
    for (int port = PORTS - 1; port >= 0; port--) begin
      if (slice_dst_hit[port]) begin
        dst_class_next = slice_dst_class[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    src_hit <= |slice_src_hit;
    src_class <= src_class_next;
    dst_hit <= |slice_dst_hit;
    dst_class <= dst_class_next;
  end

  // Stage 12 lookup flags
  always_ff @(posedge clk) begin
    if (rst) begin
      rule_valid <= 1'b0;
      rule_bubble <= 1'b0;
      rule_epoch <= 1'b0;
    end else begin
      rule_valid <= rule_valid_in;
      rule_bubble <= rule_bubble_in;
      rule_epoch <= rule_epoch_in;
    end
  end

  // Stage 12 key
  logic key_clk;

  acl_clock_gate u_gate_key (
    .clk(clk),
    .enable(rule_valid_in),
    .test_enable(scan_en),
    .gated_clock(key_clk)
  );

  always_ff @(posedge key_clk) begin
    rule_key <= rule_key_in;
  end

  // Stage 21 slice winners
  // The winners are registered as they arrive, because the wire from the
  // farthest slice pin and the 4-to-1 compare together missed the period by
  // 103 ps at placement.
  logic [PORTS-1:0] arrived_hit;
  logic [PORTS-1:0][PRIORITY_BITS-1:0] arrived_priority;
  logic [PORTS-1:0][SLOT_BITS-1:0] arrived_slot;
  logic [PORTS-1:0] arrived_clk;

  always_ff @(posedge clk) begin
    arrived_hit <= slice_rule_hit;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_arrived
    acl_clock_gate u_gate_arrived (
      .clk(clk),
      .enable(slice_rule_hit[port]),
      .test_enable(scan_en),
      .gated_clock(arrived_clk[port])
    );

    logic [PRIORITY_BITS-1:0] priority_held;
    logic [SLOT_BITS-1:0] slot_held;

    always_ff @(posedge arrived_clk[port]) begin
      priority_held <= slice_rule_priority[port];
      slot_held <= slice_rule_slot[port];
    end

    assign arrived_priority[port] = priority_held;
    assign arrived_slot[port] = slot_held;
  end

  // Stage 22 rule merge
  // Every pair is compared at once and the winner then selected, as in a
  // radix-4 node of the slice tree. Candidates are ordered by hit, then
  // priority, then slice, so a miss never wins over a hit.
  logic [PORTS-1:0][PORTS-1:0] beats;
  logic [PORTS-1:0] winner;
  logic [PRIORITY_BITS-1:0] priority_next;
  logic [LOCAL_BITS-1:0] slice_next;
  logic [SLOT_BITS-1:0] slot_next;

  always_comb begin
    beats = '0;
    for (int first = 0; first < PORTS; first++) begin
      for (int second = first + 1; second < PORTS; second++) begin
        beats[first][second] = arrived_hit[first]
                             & (~arrived_hit[second]
                                | (arrived_priority[first] <= arrived_priority[second]));
        beats[second][first] = ~beats[first][second];
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      winner[port] = arrived_hit[port];
      for (int other = 0; other < PORTS; other++) begin
        if (other != port) begin
          winner[port] = winner[port] & beats[port][other];
        end
      end
    end
  end

  always_comb begin
    priority_next = '0;
    slice_next = '0;
    slot_next = '0;
    for (int port = 0; port < PORTS; port++) begin
      priority_next = priority_next | ({PRIORITY_BITS{winner[port]}} & arrived_priority[port]);
      slice_next = slice_next | ({LOCAL_BITS{winner[port]}} & LOCAL_BITS'(port));
      slot_next = slot_next | ({SLOT_BITS{winner[port]}} & arrived_slot[port]);
    end
  end

  always_ff @(posedge clk) begin
    rule_hit <= |arrived_hit;
    rule_priority <= priority_next;
    rule_slice <= slice_next;
    rule_slot <= slot_next;
  end

  // Relay the update bus
  logic update_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= upd_valid_in;
    end
  end

  acl_clock_gate u_gate_update (
    .clk(clk),
    .enable(upd_valid_in),
    .test_enable(scan_en),
    .gated_clock(update_clk)
  );

  always_ff @(posedge update_clk) begin
    upd_select <= upd_select_in;
    upd_op <= upd_op_in;
    upd_table <= upd_table_in;
    upd_slot <= upd_slot_in;
    upd_epoch <= upd_epoch_in;
    upd_attr <= upd_attr_in;
    upd_value <= upd_value_in;
    upd_mask <= upd_mask_in;
  end

  // Relay the slice answers
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_done <= '0;
      upd_refused <= '0;
    end else begin
      upd_done <= slice_upd_done;
      upd_refused <= slice_upd_refused;
    end
  end

endmodule
