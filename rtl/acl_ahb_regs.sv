// AHB-Lite register block
module acl_ahb_regs
  import acl_pkg::*;
(
  input  logic ahb_hclk,
  input  logic rst,
  input  logic scan_en,

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic ahb_htrans_active,
  input  logic ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,

  // handshake with the core
  output logic req,
  input  logic ack,
  input  logic busy,
  input  logic [1:0] code,

  // fabric command register
  output logic [2:0] command_op,
  output logic [1:0] command_table,
  output logic [SLICE_BITS-1:0] command_slice,
  output logic [SLOT_BITS-1:0] command_slot,
  output logic [ATTR_BITS-1:0] command_attr,
  output logic [KEY_BITS-1:0] command_value,
  output logic [KEY_BITS-1:0] command_mask
);

  localparam int HIGH_BITS = KEY_BITS - 64;

  logic write_pending;
  logic read_pending;
  logic [9:0] offset;

  // Capture the address phase
  always_ff @(posedge ahb_hclk) begin
    if (rst) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
    end else if (ahb_hready) begin
      write_pending <= ahb_hsel & ahb_htrans_active & ahb_hwrite;
      read_pending <= ahb_hsel & ahb_htrans_active & ~ahb_hwrite;
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (ahb_hready) begin
      offset <= ahb_haddr;
    end
  end

  // Decode the data phase of a write
  logic write_ctrl;
  logic write_cmd;
  logic write_attr;
  logic [2:0] write_value;
  logic [2:0] write_mask;

  assign write_ctrl = write_pending & (offset == REG_CTRL[11:2]);
  assign write_cmd = write_pending & (offset == REG_CMD[11:2]);
  assign write_attr = write_pending & (offset == REG_ATTR[11:2]);
  assign write_value[0] = write_pending & (offset == REG_VALUE0[11:2]);
  assign write_value[1] = write_pending & (offset == REG_VALUE1[11:2]);
  assign write_value[2] = write_pending & (offset == REG_VALUE2[11:2]);
  assign write_mask[0] = write_pending & (offset == REG_MASK0[11:2]);
  assign write_mask[1] = write_pending & (offset == REG_MASK1[11:2]);
  assign write_mask[2] = write_pending & (offset == REG_MASK2[11:2]);

  // Staging registers
  // Reset is part of each gate enable, since these banks see no other clock.
  logic cmd_clk;
  logic attr_clk;
  logic [2:0] value_clk;
  logic [2:0] mask_clk;
  logic [2:0] cmd_op;
  logic [1:0] cmd_table;
  logic [SLICE_BITS-1:0] cmd_slice;
  logic [SLOT_BITS-1:0] cmd_slot;
  logic [ATTR_BITS-1:0] attr;
  wire [KEY_BITS-1:0] value;
  wire [KEY_BITS-1:0] mask;

  acl_clock_gate u_gate_cmd (
    .clk(ahb_hclk),
    .enable(write_cmd | rst),
    .test_enable(scan_en),
    .gated_clock(cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    if (rst) begin
      cmd_op <= '0;
      cmd_table <= '0;
      cmd_slice <= '0;
      cmd_slot <= '0;
    end else begin
      cmd_op <= ahb_hwdata[2:0];
      cmd_table <= ahb_hwdata[5:4];
      cmd_slice <= ahb_hwdata[8 +: SLICE_BITS];
      cmd_slot <= ahb_hwdata[16 +: SLOT_BITS];
    end
  end

  acl_clock_gate u_gate_attr (
    .clk(ahb_hclk),
    .enable(write_attr | rst),
    .test_enable(scan_en),
    .gated_clock(attr_clk)
  );

  always_ff @(posedge attr_clk) begin
    if (rst) begin
      attr <= '0;
    end else begin
      attr <= ahb_hwdata[ATTR_BITS-1:0];
    end
  end

  // Pattern words 0 and 1 are full, word 2 holds the upper key bits
  for (genvar word = 0; word < 3; word++) begin : gen_pattern
    localparam int LOW = 32 * word;
    localparam int WIDTH = (word == 2) ? HIGH_BITS : 32;

    logic [WIDTH-1:0] value_word;
    logic [WIDTH-1:0] mask_word;

    acl_clock_gate u_gate_value (
      .clk(ahb_hclk),
      .enable(write_value[word] | rst),
      .test_enable(scan_en),
      .gated_clock(value_clk[word])
    );

    always_ff @(posedge value_clk[word]) begin
      if (rst) begin
        value_word <= '0;
      end else begin
        value_word <= ahb_hwdata[WIDTH-1:0];
      end
    end

    acl_clock_gate u_gate_mask (
      .clk(ahb_hclk),
      .enable(write_mask[word] | rst),
      .test_enable(scan_en),
      .gated_clock(mask_clk[word])
    );

    always_ff @(posedge mask_clk[word]) begin
      if (rst) begin
        mask_word <= '0;
      end else begin
        mask_word <= ahb_hwdata[WIDTH-1:0];
      end
    end

    assign value[LOW +: WIDTH] = value_word;
    assign mask[LOW +: WIDTH] = mask_word;
  end

  // Synchronize the core acknowledge and busy level
  // Both reset to 1, so that a command still running in the core after a
  // fabric reset holds off the next GO.
  logic ack_sync;
  logic busy_sync;
  logic status_busy;
  logic go_accept;
  logic [1:0] result;

  acl_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_ack (
    .clk(ahb_hclk),
    .rst(rst),
    .d(ack),
    .q(ack_sync)
  );

  acl_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_busy (
    .clk(ahb_hclk),
    .rst(rst),
    .d(busy),
    .q(busy_sync)
  );

  assign status_busy = req | ack_sync | busy_sync;
  assign go_accept = write_ctrl & ahb_hwdata[0] & ~status_busy;

  // Raise the request at GO, drop it once the code is taken
  // The code has been stable for at least one core cycle when ack rises
  // and stays so until req falls, so it is sampled here as plain data.
  always_ff @(posedge ahb_hclk) begin
    if (rst) begin
      req <= 1'b0;
      result <= RESULT_NONE;
    end else if (go_accept) begin
      req <= 1'b1;
    end else if (req & ack_sync) begin
      req <= 1'b0;
      result <= code;
    end
  end

  // Load the command register at GO
  logic command_clk;

  acl_clock_gate u_gate_command (
    .clk(ahb_hclk),
    .enable(go_accept),
    .test_enable(scan_en),
    .gated_clock(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op <= cmd_op;
    command_table <= cmd_table;
    command_slice <= cmd_slice;
    command_slot <= cmd_slot;
    command_attr <= attr;
    command_value <= value;
    command_mask <= mask;
  end

  // Return read data in the data phase
  always_comb begin
    ahb_hrdata = '0;
    if (read_pending) begin
      case (offset)
        REG_STATUS[11:2]: begin
          ahb_hrdata[0] = status_busy;
          ahb_hrdata[5:4] = result;
        end
        REG_CMD[11:2]: begin
          ahb_hrdata[2:0] = cmd_op;
          ahb_hrdata[5:4] = cmd_table;
          ahb_hrdata[8 +: SLICE_BITS] = cmd_slice;
          ahb_hrdata[16 +: SLOT_BITS] = cmd_slot;
        end
        REG_ATTR[11:2]: ahb_hrdata[ATTR_BITS-1:0] = attr;
        REG_VALUE0[11:2]: ahb_hrdata = value[31:0];
        REG_VALUE1[11:2]: ahb_hrdata = value[63:32];
        REG_VALUE2[11:2]: ahb_hrdata[HIGH_BITS-1:0] = value[KEY_BITS-1:64];
        REG_MASK0[11:2]: ahb_hrdata = mask[31:0];
        REG_MASK1[11:2]: ahb_hrdata = mask[63:32];
        REG_MASK2[11:2]: ahb_hrdata[HIGH_BITS-1:0] = mask[KEY_BITS-1:64];
        REG_INFO[11:2]: begin
          ahb_hrdata[7:0] = 8'(SLOTS);
          ahb_hrdata[15:8] = 8'(SLICES);
          ahb_hrdata[23:16] = 8'(LATENCY);
        end
        default: ahb_hrdata = '0;
      endcase
    end
  end

endmodule
