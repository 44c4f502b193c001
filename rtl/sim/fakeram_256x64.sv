// Replace-write model of fakeram_256x64

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] mem [256];

  // A write replaces the word, where the kit's model ORs it in. An access
  // with an unknown enable, write enable or address corrupts every word, so
  // that such a fault shows in four-state simulation.
  always_ff @(posedge clk) begin
    if ($isunknown({ce_in, we_in, addr_in}) && ce_in !== 1'b0) begin
      rd_out <= 'x;
      for (int word = 0; word < 256; word++) begin
        mem[word] <= 'x;
      end
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
