// Per-slot attribute bank

module acl_slice_attr_bank
  import acl_pkg::*;
#(
  parameter int WIDTH = CLASS_BITS
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic write,
  input  logic [SLOTS-1:0] slot_select,
  input  logic [WIDTH-1:0] write_data,
  output logic [SLOTS-1:0][WIDTH-1:0] values
);

  logic reset;
  logic [WIDTH-1:0] load_data;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Load zero during reset
  assign load_data = write_data & {WIDTH{~reset}};

  // Each slot has a clock gate of its own, so its flops need no hold mux.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clock;
    logic [WIDTH-1:0] value;

    acl_clock_gate u_gate (
      .clk(clk),
      .enable(reset | (write & slot_select[slot])),
      .test_enable(scan_en),
      .gated_clock(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= load_data;
    end

    assign values[slot] = value;
  end

endmodule
