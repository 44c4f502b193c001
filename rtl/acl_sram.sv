// Chunk SRAM wrapper

module acl_sram
  import acl_pkg::*;
(
  input  logic clk,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [CHUNK_BITS-1:0] address,
  input  logic [SLOTS-1:0] write_data,
  output logic [SLOTS-1:0] read_data
);

  // Pick the macro by slot count
  if (SLOTS == 64) begin : g_ram
    fakeram_256x64 u_ram (
      .clk(clk),
      .ce_in(chip_enable),
      .we_in(write_enable),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end else begin : g_ram
    fakeram_256x128 u_ram (
      .clk(clk),
      .ce_in(chip_enable),
      .we_in(write_enable),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end

endmodule
