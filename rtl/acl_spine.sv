// Spine centre
module acl_spine
  import acl_pkg::*;
#(
  localparam int SIDE_BITS = KEY_BITS - 2 * CLASS_BITS,
  localparam int HALF = SLICES / 2,
  localparam int LOCAL_BITS = SLICE_BITS - 1
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // stage 1 header
  input  logic hdr_valid,
  input  logic bubble_grant,
  input  logic bubble_enable,
  input  logic [PREFIX_BITS-1:0] hdr_src_prefix,
  input  logic [PREFIX_BITS-1:0] hdr_dst_prefix,
  input  logic [SIDE_BITS-1:0] hdr_side_fields,

  // stage 2 prefix launch
  output logic cmp_valid,
  output logic cmp_bubble,
  output logic cmp_epoch,
  output logic [PREFIX_BITS-1:0] cmp_src_prefix,
  output logic [PREFIX_BITS-1:0] cmp_dst_prefix,

  // stage 10 class results
  input  logic west_src_hit,
  input  logic [CLASS_BITS-1:0] west_src_class,
  input  logic west_dst_hit,
  input  logic [CLASS_BITS-1:0] west_dst_class,
  input  logic east_src_hit,
  input  logic [CLASS_BITS-1:0] east_src_class,
  input  logic east_dst_hit,
  input  logic [CLASS_BITS-1:0] east_dst_class,

  // stage 11 key launch
  output logic rule_valid,
  output logic rule_bubble,
  output logic rule_epoch,
  output logic [KEY_BITS-1:0] rule_key,

  // stage 22 rule results
  input  logic west_rule_hit,
  input  logic [PRIORITY_BITS-1:0] west_rule_priority,
  input  logic [LOCAL_BITS-1:0] west_rule_slice,
  input  logic [SLOT_BITS-1:0] west_rule_slot,
  input  logic east_rule_hit,
  input  logic [PRIORITY_BITS-1:0] east_rule_priority,
  input  logic [LOCAL_BITS-1:0] east_rule_slice,
  input  logic [SLOT_BITS-1:0] east_rule_slot,

  // stage 23 result
  output logic res_valid,
  output logic res_hit,
  output logic [RULE_BITS-1:0] res_rule,

  // epoch control
  input  logic commit,
  output logic current_epoch,
  output logic drained,

  // update bus from the executor
  input  logic exec_upd_valid,
  input  logic [SLICES-1:0] exec_upd_select,
  input  logic [2:0] exec_upd_op,
  input  logic [1:0] exec_upd_table,
  input  logic [SLOT_BITS-1:0] exec_upd_slot,
  input  logic exec_upd_epoch,
  input  logic [ATTR_BITS-1:0] exec_upd_attr,
  input  logic [KEY_BITS-1:0] exec_upd_value,
  input  logic [KEY_BITS-1:0] exec_upd_mask,

  // update bus to the stations
  output logic upd_valid,
  output logic [SLICES-1:0] upd_select,
  output logic [2:0] upd_op,
  output logic [1:0] upd_table,
  output logic [SLOT_BITS-1:0] upd_slot,
  output logic upd_epoch,
  output logic [ATTR_BITS-1:0] upd_attr,
  output logic [KEY_BITS-1:0] upd_value,
  output logic [KEY_BITS-1:0] upd_mask,

  // slice answers
  input  logic [HALF-1:0] west_upd_done,
  input  logic [HALF-1:0] west_upd_refused,
  input  logic [HALF-1:0] east_upd_done,
  input  logic [HALF-1:0] east_upd_refused,
  output logic [SLICES-1:0] exec_upd_done,
  output logic [SLICES-1:0] exec_upd_refused
);

  // Lookup record, indexed by stage
  // Bubbles are read up to stage 11 and epochs up to stage 20, so those
  // records stop there. The valid record runs on to the port at stage 24.
  logic [LATENCY-1:2] record_valid;
  logic [11:2] record_bubble;
  logic [20:2] record_epoch;

  logic accept_open;
  logic lookup;
  logic bubble;

  // Open the header port one cycle after reset release
  // The header sampled at E2 is still in stage 1 when the reset ends. This
  // flop keeps the port shut for that edge, so the first header taken is
  // the one sampled at E3.
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_open <= 1'b0;
    end else begin
      accept_open <= 1'b1;
    end
  end

  // Register the bubble request beside the stage 1 grant
  // Each grant is then gated with the request of the cycle in which it was given.
  logic bubble_requested;

  always_ff @(posedge clk) begin
    if (rst) begin
      bubble_requested <= 1'b0;
    end else begin
      bubble_requested <= bubble_enable;
    end
  end

  assign lookup = hdr_valid & accept_open;
  assign bubble = bubble_grant & ~hdr_valid & bubble_requested & accept_open;

  // Advance the record
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= '0;
      record_bubble <= '0;
      record_epoch <= '0;
    end else begin
      record_valid <= {record_valid[LATENCY-2:2], lookup};
      record_bubble <= {record_bubble[10:2], bubble};
      record_epoch <= {record_epoch[19:2], current_epoch};
    end
  end

  assign cmp_valid = record_valid[2];
  assign cmp_bubble = record_bubble[2];
  assign cmp_epoch = record_epoch[2];
  assign rule_valid = record_valid[11];
  assign rule_bubble = record_bubble[11];
  assign rule_epoch = record_epoch[11];
  assign res_valid = record_valid[23];

  // Flip the epoch at stage 2
  always_ff @(posedge clk) begin
    if (rst) begin
      current_epoch <= 1'b0;
    end else if (commit) begin
      current_epoch <= ~current_epoch;
    end
  end

  // Check the shadow epoch drain
  // Stages 17 to 20 of the slices still read priorities, so the check
  // runs up to stage 20.
  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= 1'b0;
    end else begin
      drained <= ~|(record_valid[20:2] & (record_epoch ^ {19{current_epoch}}));
    end
  end

  // Stage 2 prefixes and side fields
  logic header_clk;
  logic [SIDE_BITS-1:0] header_side_fields;
  wire [SIDE_BITS-1:0] side_fields [2:10];

  acl_clock_gate u_gate_header (
    .clk(clk),
    .enable(lookup),
    .test_enable(scan_en),
    .gated_clock(header_clk)
  );

  always_ff @(posedge header_clk) begin
    cmp_src_prefix <= hdr_src_prefix;
    cmp_dst_prefix <= hdr_dst_prefix;
    header_side_fields <= hdr_side_fields;
  end

  assign side_fields[2] = header_side_fields;

  // Delay the side fields to stage 10
  for (genvar stage = 3; stage <= 10; stage++) begin : gen_side
    logic side_clk;
    logic [SIDE_BITS-1:0] held_fields;

    acl_clock_gate u_gate_side (
      .clk(clk),
      .enable(record_valid[stage-1]),
      .test_enable(scan_en),
      .gated_clock(side_clk)
    );

    always_ff @(posedge side_clk) begin
      held_fields <= side_fields[stage-1];
    end

    assign side_fields[stage] = held_fields;
  end

  // Stage 11 class merge and key build
  logic key_clk;
  logic [CLASS_BITS-1:0] src_class;
  logic [CLASS_BITS-1:0] dst_class;

  always_comb begin
    src_class = '0;
    if (west_src_hit) begin
      src_class = west_src_class;
    end else if (east_src_hit) begin
      src_class = east_src_class;
    end
  end

  always_comb begin
    dst_class = '0;
    if (west_dst_hit) begin
      dst_class = west_dst_class;
    end else if (east_dst_hit) begin
      dst_class = east_dst_class;
    end
  end

  acl_clock_gate u_gate_key (
    .clk(clk),
    .enable(record_valid[10]),
    .test_enable(scan_en),
    .gated_clock(key_clk)
  );

  always_ff @(posedge key_clk) begin
    rule_key <= {src_class, dst_class, side_fields[10]};
  end

  // Stage 23 rule merge, west wins ties
  logic west_wins;
  logic [RULE_BITS-1:0] west_rule;
  logic [RULE_BITS-1:0] east_rule;

  assign west_wins = west_rule_hit & (~east_rule_hit | (west_rule_priority <= east_rule_priority));
  assign west_rule = {1'b0, west_rule_slice, west_rule_slot};
  assign east_rule = {1'b1, east_rule_slice, east_rule_slot};

  always_ff @(posedge clk) begin
    res_hit <= record_valid[22] & (west_rule_hit | east_rule_hit);
    if (!record_valid[22]) begin
      res_rule <= '0;
    end else if (west_wins) begin
      res_rule <= west_rule;
    end else if (east_rule_hit) begin
      res_rule <= east_rule;
    end else begin
      res_rule <= '0;
    end
  end

  // Relay the update bus
  logic update_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= exec_upd_valid;
    end
  end

  acl_clock_gate u_gate_update (
    .clk(clk),
    .enable(exec_upd_valid),
    .test_enable(scan_en),
    .gated_clock(update_clk)
  );

  always_ff @(posedge update_clk) begin
    upd_select <= exec_upd_select;
    upd_op <= exec_upd_op;
    upd_table <= exec_upd_table;
    upd_slot <= exec_upd_slot;
    upd_epoch <= exec_upd_epoch;
    upd_attr <= exec_upd_attr;
    upd_value <= exec_upd_value;
    upd_mask <= exec_upd_mask;
  end

  // Relay the slice answers
  always_ff @(posedge clk) begin
    if (rst) begin
      exec_upd_done <= '0;
      exec_upd_refused <= '0;
    end else begin
      exec_upd_done <= {east_upd_done, west_upd_done};
      exec_upd_refused <= {east_upd_refused, west_upd_refused};
    end
  end

endmodule
