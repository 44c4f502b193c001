// Command executor
module acl_executor
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // handshake with the fabric
  input  logic req,
  output logic ack,
  output logic busy,
  output logic [1:0] code,

  // fabric command register, stable while req is high
  input  logic [2:0] fabric_op,
  input  logic [1:0] fabric_table,
  input  logic [SLICE_BITS-1:0] fabric_slice,
  input  logic [SLOT_BITS-1:0] fabric_slot,
  input  logic [ATTR_BITS-1:0] fabric_attr,
  input  logic [KEY_BITS-1:0] fabric_value,
  input  logic [KEY_BITS-1:0] fabric_mask,

  // epoch control
  input  logic current_epoch,
  input  logic drained,
  output logic commit,
  output logic pattern_running,

  // update bus
  output logic upd_valid,
  output logic [SLICES-1:0] upd_select,
  output logic [2:0] upd_op,
  output logic [1:0] upd_table,
  output logic [SLOT_BITS-1:0] upd_slot,
  output logic upd_epoch,
  output logic [ATTR_BITS-1:0] upd_attr,
  output logic [KEY_BITS-1:0] upd_value,
  output logic [KEY_BITS-1:0] upd_mask,
  input  logic [SLICES-1:0] upd_done,
  input  logic [SLICES-1:0] upd_refused
);

  localparam int HOLD_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [3:0] {
    STATE_HOLD,
    STATE_ACK,
    STATE_RELEASE,
    STATE_IDLE,
    STATE_DECODE,
    STATE_DRAIN,
    STATE_SEND,
    STATE_COLLECT,
    STATE_SETTLE,
    STATE_FINISH
  } state_t;

  state_t state;
  logic req_sync;
  logic accept;
  logic command_clk;
  logic [1:0] command_table;
  logic [SLICE_BITS-1:0] command_slice;
  logic [$clog2(HOLD_CYCLES)-1:0] hold_count;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle_count;
  logic [SLICES-1:0] answered;
  logic refused_any;
  logic needs_table;
  logic refuse;
  logic valid_bit_op;

  // Synchronize the request
  acl_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync_req (
    .clk(clk),
    .rst(rst),
    .d(req),
    .q(req_sync)
  );

  // Copy the fabric command on acceptance
  assign accept = (state == STATE_IDLE) & req_sync;

  acl_clock_gate u_gate_command (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clock(command_clk)
  );

  always_ff @(posedge command_clk) begin
    upd_op <= fabric_op;
    command_table <= fabric_table;
    command_slice <= fabric_slice;
    upd_slot <= fabric_slot;
    upd_attr <= fabric_attr;
    upd_value <= fabric_value;
    upd_mask <= fabric_mask;
  end

  // Decode the command
  assign valid_bit_op = (upd_op == OP_SET_VALID)
                      | (upd_op == OP_CLEAR_VALID)
                      | (upd_op == OP_COPY_VALID);
  assign needs_table = (upd_op == OP_WRITE_PATTERN)
                     | (upd_op == OP_WRITE_ATTR)
                     | (upd_op == OP_SET_VALID)
                     | (upd_op == OP_CLEAR_VALID);
  assign refuse = (upd_op == 3'd0)
                | (upd_op == 3'd7)
                | (needs_table & (command_table == 2'd3));

  // Send a valid table with COPY_VALID, which ignores TABLE
  assign upd_table = (upd_op == OP_COPY_VALID) ? TABLE_SRC : command_table;

  // Select slices, every slice for COPY_VALID
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      upd_select[slice] = (upd_op == OP_COPY_VALID) | (command_slice == SLICE_BITS'(slice));
    end
  end

  // Run the command
  // After a core reset the acknowledge is raised with the code ABORTED and
  // held for HOLD_CYCLES, so that a request that was in flight around the
  // reset is seen, answered as aborted and never run. A reset can change
  // the code while the acknowledge is already up, which is safe because
  // DONE and REFUSED each differ from ABORTED in one bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_HOLD;
      ack <= 1'b1;
      busy <= 1'b1;
      code <= RESULT_ABORTED;
      hold_count <= '0;
      settle_count <= '0;
      commit <= 1'b0;
      pattern_running <= 1'b0;
      upd_valid <= 1'b0;
      upd_epoch <= 1'b0;
      answered <= '0;
      refused_any <= 1'b0;
    end else begin
      commit <= 1'b0;
      upd_valid <= 1'b0;

      unique case (state)
        STATE_HOLD: begin
          hold_count <= hold_count + 1'b1;
          if (hold_count == $bits(hold_count)'(HOLD_CYCLES - 1)) begin
            state <= STATE_ACK;
          end
        end

        STATE_ACK: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= STATE_RELEASE;
          end
        end

        STATE_RELEASE: begin
          busy <= 1'b0;
          state <= STATE_IDLE;
        end

        STATE_IDLE: begin
          if (req_sync) begin
            busy <= 1'b1;
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          upd_epoch <= ~current_epoch;
          if (refuse) begin
            code <= RESULT_REFUSED;
            state <= STATE_FINISH;
          end else if (upd_op == OP_COMMIT) begin
            commit <= 1'b1;
            settle_count <= '0;
            state <= STATE_SETTLE;
          end else if (valid_bit_op) begin
            state <= STATE_DRAIN;
          end else begin
            pattern_running <= (upd_op == OP_WRITE_PATTERN);
            state <= STATE_SEND;
          end
        end

        STATE_DRAIN: begin
          if (drained) begin
            state <= STATE_SEND;
          end
        end

        STATE_SEND: begin
          upd_valid <= 1'b1;
          answered <= '0;
          refused_any <= 1'b0;
          state <= STATE_COLLECT;
        end

        STATE_COLLECT: begin
          answered <= answered | upd_done;
          refused_any <= refused_any | (|(upd_done & upd_refused));
          if (&(answered | upd_done)) begin
            code <= (refused_any | (|(upd_done & upd_refused))) ? RESULT_REFUSED : RESULT_DONE;
            pattern_running <= 1'b0;
            state <= STATE_FINISH;
          end
        end

        // Let the new epoch reach the drain check before the next command
        STATE_SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == $bits(settle_count)'(SETTLE_CYCLES - 1)) begin
            code <= RESULT_DONE;
            state <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          ack <= 1'b1;
          state <= STATE_ACK;
        end

        default: begin
          state <= STATE_HOLD;
        end
      endcase
    end
  end

endmodule
