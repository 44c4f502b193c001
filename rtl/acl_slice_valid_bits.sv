// Epoch-valid bits

module acl_slice_valid_bits
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic set_valid,
  input  logic clear_valid,
  input  logic copy_valid,
  input  logic [2:0] table_select,
  input  logic shadow_epoch,
  input  logic [SLOTS-1:0] slot_select,
  output logic [1:0][SLOTS-1:0] src_valid_bits,
  output logic [1:0][SLOTS-1:0] dst_valid_bits,
  output logic [1:0][SLOTS-1:0] rule_valid_bits,
  output logic [2:0] slot_busy
);

  logic reset;
  logic [2:0][1:0][SLOTS-1:0] valid_bits;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Build a bank per table and epoch
  for (genvar table_index = 0; table_index < 3; table_index++) begin : g_table
    for (genvar epoch = 0; epoch < 2; epoch++) begin : g_epoch
      logic shadow;
      logic load;
      logic bank_clock;
      logic [SLOTS-1:0] single;
      logic [SLOTS-1:0] next;
      logic [SLOTS-1:0] bank;

      assign shadow = epoch == 1 ? shadow_epoch : ~shadow_epoch;
      assign load = reset | (shadow & (copy_valid | ((set_valid | clear_valid) & table_select[table_index])));

      acl_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clock(bank_clock)
      );

      // Set or clear the selected slot, keep the rest
      assign single = (slot_select & {SLOTS{set_valid}}) | (~slot_select & valid_bits[table_index][epoch]);

      // A copy loads the other epoch's bank, which is the current one.
      assign next = copy_valid ? valid_bits[table_index][1-epoch] : single;

      always_ff @(posedge bank_clock) begin
        if (reset) begin
          bank <= '0;
        end else begin
          bank <= next;
        end
      end

      assign valid_bits[table_index][epoch] = bank;
    end

    assign slot_busy[table_index] = |(slot_select & (valid_bits[table_index][0] | valid_bits[table_index][1]));
  end

  assign src_valid_bits = valid_bits[TABLE_SRC];
  assign dst_valid_bits = valid_bits[TABLE_DST];
  assign rule_valid_bits = valid_bits[TABLE_RULE];

endmodule
