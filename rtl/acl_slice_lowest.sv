// Lowest set bit

module acl_slice_lowest #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first,
  output logic any
);

  localparam int LEVELS = $clog2(WIDTH);

  // covered[l][i] is the OR of request[i] and the 2**l - 1 bits below it
  logic [LEVELS:0][WIDTH-1:0] covered;

  assign covered[0] = request;

  // Build the prefix OR
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= 2 ** level) begin : g_join
        assign covered[level+1][i] = covered[level][i] | covered[level][i-2**level];
      end else begin : g_pass
        assign covered[level+1][i] = covered[level][i];
      end
    end
  end

  // Keep each request that no lower one shadows
  assign first[0] = request[0];
  for (genvar i = 1; i < WIDTH; i++) begin : g_first
    assign first[i] = request[i] & ~covered[LEVELS][i-1];
  end

  assign any = covered[LEVELS][WIDTH-1];

endmodule
