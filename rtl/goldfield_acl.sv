// Goldfield-ACL top
module goldfield_acl
  import acl_pkg::*;
(
  // clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic ahb_hclk,
  input  logic ahb_hresetn,

  // sequencer
  input  logic seq_hdr_valid,
  input  logic [PREFIX_BITS-1:0] seq_hdr_src_prefix,
  input  logic [PREFIX_BITS-1:0] seq_hdr_dst_prefix,
  input  logic [7:0] seq_hdr_next_header,
  input  logic [15:0] seq_hdr_src_port,
  input  logic [15:0] seq_hdr_dst_port,
  input  logic [7:0] seq_hdr_tcp_flags,
  input  logic [7:0] seq_hdr_traffic_class,
  input  logic [7:0] seq_hdr_ingress_port,
  input  logic seq_bubble_grant,
  output logic seq_bubble_req,
  output logic seq_res_valid,
  output logic seq_res_hit,
  output logic [RULE_BITS-1:0] seq_res_rule,

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // scan
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int HALF = SLICES / 2;
  localparam int LOCAL_BITS = SLICE_BITS - 1;
  localparam int SIDE_BITS = KEY_BITS - 2 * CLASS_BITS;
  localparam int TOP_CHAINS = TOP_CORE_CHAINS + TOP_FABRIC_CHAINS;

  // Synchronize both resets
  logic core_rst_n;
  logic core_rst;
  logic fabric_rst_n;
  logic fabric_rst;

  acl_reset_sync u_reset_sync_core (
    .clk(clk),
    .async_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  acl_reset_sync u_reset_sync_fabric (
    .clk(ahb_hclk),
    .async_rst_n(ahb_hresetn),
    .rst_n(fabric_rst_n)
  );

  assign core_rst = ~core_rst_n;
  assign fabric_rst = ~fabric_rst_n;

  // Stage 1 header
  logic header_valid;
  logic header_grant;
  logic [PREFIX_BITS-1:0] header_src_prefix;
  logic [PREFIX_BITS-1:0] header_dst_prefix;
  logic [SIDE_BITS-1:0] header_side_fields;

  acl_port_in u_port_in (
    .clk(clk),
    .seq_hdr_valid(seq_hdr_valid),
    .seq_hdr_src_prefix(seq_hdr_src_prefix),
    .seq_hdr_dst_prefix(seq_hdr_dst_prefix),
    .seq_hdr_next_header(seq_hdr_next_header),
    .seq_hdr_src_port(seq_hdr_src_port),
    .seq_hdr_dst_port(seq_hdr_dst_port),
    .seq_hdr_tcp_flags(seq_hdr_tcp_flags),
    .seq_hdr_traffic_class(seq_hdr_traffic_class),
    .seq_hdr_ingress_port(seq_hdr_ingress_port),
    .seq_bubble_grant(seq_bubble_grant),
    .hdr_valid(header_valid),
    .bubble_grant(header_grant),
    .src_prefix(header_src_prefix),
    .dst_prefix(header_dst_prefix),
    .side_fields(header_side_fields)
  );

  // Spine to stations
  logic spine_cmp_valid;
  logic spine_cmp_bubble;
  logic spine_cmp_epoch;
  logic [PREFIX_BITS-1:0] spine_cmp_src_prefix;
  logic [PREFIX_BITS-1:0] spine_cmp_dst_prefix;
  logic spine_rule_valid;
  logic spine_rule_bubble;
  logic spine_rule_epoch;
  logic [KEY_BITS-1:0] spine_rule_key;
  logic spine_upd_valid;
  logic [SLICES-1:0] spine_upd_select;
  logic [2:0] spine_upd_op;
  logic [1:0] spine_upd_table;
  logic [SLOT_BITS-1:0] spine_upd_slot;
  logic spine_upd_epoch;
  logic [ATTR_BITS-1:0] spine_upd_attr;
  logic [KEY_BITS-1:0] spine_upd_value;
  logic [KEY_BITS-1:0] spine_upd_mask;

  // Stations to spine
  logic west_src_hit;
  logic [CLASS_BITS-1:0] west_src_class;
  logic west_dst_hit;
  logic [CLASS_BITS-1:0] west_dst_class;
  logic east_src_hit;
  logic [CLASS_BITS-1:0] east_src_class;
  logic east_dst_hit;
  logic [CLASS_BITS-1:0] east_dst_class;
  logic west_rule_hit;
  logic [PRIORITY_BITS-1:0] west_rule_priority;
  logic [LOCAL_BITS-1:0] west_rule_slice;
  logic [SLOT_BITS-1:0] west_rule_slot;
  logic east_rule_hit;
  logic [PRIORITY_BITS-1:0] east_rule_priority;
  logic [LOCAL_BITS-1:0] east_rule_slice;
  logic [SLOT_BITS-1:0] east_rule_slot;
  logic [HALF-1:0] west_upd_done;
  logic [HALF-1:0] west_upd_refused;
  logic [HALF-1:0] east_upd_done;
  logic [HALF-1:0] east_upd_refused;

  // Spine to port and executor
  logic result_valid;
  logic result_hit;
  logic [RULE_BITS-1:0] result_rule;
  logic current_epoch;
  logic drained;
  logic commit;
  logic pattern_running;
  logic [SLICES-1:0] exec_upd_done;
  logic [SLICES-1:0] exec_upd_refused;

  // Executor update bus
  logic exec_upd_valid;
  logic [SLICES-1:0] exec_upd_select;
  logic [2:0] exec_upd_op;
  logic [1:0] exec_upd_table;
  logic [SLOT_BITS-1:0] exec_upd_slot;
  logic exec_upd_epoch;
  logic [ATTR_BITS-1:0] exec_upd_attr;
  logic [KEY_BITS-1:0] exec_upd_value;
  logic [KEY_BITS-1:0] exec_upd_mask;

  // Spine centre
  acl_spine u_spine (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .hdr_valid(header_valid),
    .bubble_grant(header_grant),
    .bubble_enable(seq_bubble_req),
    .hdr_src_prefix(header_src_prefix),
    .hdr_dst_prefix(header_dst_prefix),
    .hdr_side_fields(header_side_fields),
    .cmp_valid(spine_cmp_valid),
    .cmp_bubble(spine_cmp_bubble),
    .cmp_epoch(spine_cmp_epoch),
    .cmp_src_prefix(spine_cmp_src_prefix),
    .cmp_dst_prefix(spine_cmp_dst_prefix),
    .west_src_hit(west_src_hit),
    .west_src_class(west_src_class),
    .west_dst_hit(west_dst_hit),
    .west_dst_class(west_dst_class),
    .east_src_hit(east_src_hit),
    .east_src_class(east_src_class),
    .east_dst_hit(east_dst_hit),
    .east_dst_class(east_dst_class),
    .rule_valid(spine_rule_valid),
    .rule_bubble(spine_rule_bubble),
    .rule_epoch(spine_rule_epoch),
    .rule_key(spine_rule_key),
    .west_rule_hit(west_rule_hit),
    .west_rule_priority(west_rule_priority),
    .west_rule_slice(west_rule_slice),
    .west_rule_slot(west_rule_slot),
    .east_rule_hit(east_rule_hit),
    .east_rule_priority(east_rule_priority),
    .east_rule_slice(east_rule_slice),
    .east_rule_slot(east_rule_slot),
    .res_valid(result_valid),
    .res_hit(result_hit),
    .res_rule(result_rule),
    .commit(commit),
    .current_epoch(current_epoch),
    .drained(drained),
    .exec_upd_valid(exec_upd_valid),
    .exec_upd_select(exec_upd_select),
    .exec_upd_op(exec_upd_op),
    .exec_upd_table(exec_upd_table),
    .exec_upd_slot(exec_upd_slot),
    .exec_upd_epoch(exec_upd_epoch),
    .exec_upd_attr(exec_upd_attr),
    .exec_upd_value(exec_upd_value),
    .exec_upd_mask(exec_upd_mask),
    .upd_valid(spine_upd_valid),
    .upd_select(spine_upd_select),
    .upd_op(spine_upd_op),
    .upd_table(spine_upd_table),
    .upd_slot(spine_upd_slot),
    .upd_epoch(spine_upd_epoch),
    .upd_attr(spine_upd_attr),
    .upd_value(spine_upd_value),
    .upd_mask(spine_upd_mask),
    .west_upd_done(west_upd_done),
    .west_upd_refused(west_upd_refused),
    .east_upd_done(east_upd_done),
    .east_upd_refused(east_upd_refused),
    .exec_upd_done(exec_upd_done),
    .exec_upd_refused(exec_upd_refused)
  );

  // Stage 24 result
  acl_port_out u_port_out (
    .clk(clk),
    .rst(core_rst),
    .res_valid(result_valid),
    .res_hit(result_hit),
    .res_rule(result_rule),
    .pattern_running(pattern_running),
    .seq_res_valid(seq_res_valid),
    .seq_res_hit(seq_res_hit),
    .seq_res_rule(seq_res_rule),
    .seq_bubble_req(seq_bubble_req)
  );

  // Slice ports
  logic [SLICES-1:0] slice_rst;
  logic [SLICES-1:0] slice_cmp_valid;
  logic [SLICES-1:0] slice_cmp_bubble;
  logic [SLICES-1:0] slice_cmp_epoch;
  logic [SLICES-1:0][PREFIX_BITS-1:0] slice_cmp_src_prefix;
  logic [SLICES-1:0][PREFIX_BITS-1:0] slice_cmp_dst_prefix;
  logic [SLICES-1:0] slice_cmp_src_hit;
  logic [SLICES-1:0] slice_cmp_dst_hit;
  logic [SLICES-1:0][CLASS_BITS-1:0] slice_cmp_src_class;
  logic [SLICES-1:0][CLASS_BITS-1:0] slice_cmp_dst_class;
  logic [SLICES-1:0] slice_rule_valid;
  logic [SLICES-1:0] slice_rule_bubble;
  logic [SLICES-1:0] slice_rule_epoch;
  logic [SLICES-1:0][KEY_BITS-1:0] slice_rule_key;
  logic [SLICES-1:0] slice_rule_hit;
  logic [SLICES-1:0][PRIORITY_BITS-1:0] slice_rule_priority;
  logic [SLICES-1:0][SLOT_BITS-1:0] slice_rule_slot;
  logic [SLICES-1:0] slice_upd_valid;
  logic [SLICES-1:0] slice_upd_select;
  logic [SLICES-1:0][2:0] slice_upd_op;
  logic [SLICES-1:0][1:0] slice_upd_table;
  logic [SLICES-1:0][SLOT_BITS-1:0] slice_upd_slot;
  logic [SLICES-1:0] slice_upd_epoch;
  logic [SLICES-1:0][ATTR_BITS-1:0] slice_upd_attr;
  logic [SLICES-1:0][KEY_BITS-1:0] slice_upd_value;
  logic [SLICES-1:0][KEY_BITS-1:0] slice_upd_mask;
  logic [SLICES-1:0] slice_upd_done;
  logic [SLICES-1:0] slice_upd_refused;

  // West quarter station, slices 0 to 3
  logic west_cmp_valid;
  logic west_cmp_bubble;
  logic west_cmp_epoch;
  logic [PREFIX_BITS-1:0] west_cmp_src_prefix;
  logic [PREFIX_BITS-1:0] west_cmp_dst_prefix;
  logic west_rule_valid;
  logic west_rule_bubble;
  logic west_rule_epoch;
  logic [KEY_BITS-1:0] west_rule_key;
  logic west_slice_rst;
  logic west_upd_valid;
  logic [HALF-1:0] west_upd_select;
  logic [2:0] west_upd_op;
  logic [1:0] west_upd_table;
  logic [SLOT_BITS-1:0] west_upd_slot;
  logic west_upd_epoch;
  logic [ATTR_BITS-1:0] west_upd_attr;
  logic [KEY_BITS-1:0] west_upd_value;
  logic [KEY_BITS-1:0] west_upd_mask;

  acl_station u_station_west (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .slice_rst(west_slice_rst),
    .cmp_valid_in(spine_cmp_valid),
    .cmp_bubble_in(spine_cmp_bubble),
    .cmp_epoch_in(spine_cmp_epoch),
    .cmp_src_prefix_in(spine_cmp_src_prefix),
    .cmp_dst_prefix_in(spine_cmp_dst_prefix),
    .cmp_valid(west_cmp_valid),
    .cmp_bubble(west_cmp_bubble),
    .cmp_epoch(west_cmp_epoch),
    .cmp_src_prefix(west_cmp_src_prefix),
    .cmp_dst_prefix(west_cmp_dst_prefix),
    .slice_src_hit(slice_cmp_src_hit[3:0]),
    .slice_src_class(slice_cmp_src_class[3:0]),
    .slice_dst_hit(slice_cmp_dst_hit[3:0]),
    .slice_dst_class(slice_cmp_dst_class[3:0]),
    .src_hit(west_src_hit),
    .src_class(west_src_class),
    .dst_hit(west_dst_hit),
    .dst_class(west_dst_class),
    .rule_valid_in(spine_rule_valid),
    .rule_bubble_in(spine_rule_bubble),
    .rule_epoch_in(spine_rule_epoch),
    .rule_key_in(spine_rule_key),
    .rule_valid(west_rule_valid),
    .rule_bubble(west_rule_bubble),
    .rule_epoch(west_rule_epoch),
    .rule_key(west_rule_key),
    .slice_rule_hit(slice_rule_hit[3:0]),
    .slice_rule_priority(slice_rule_priority[3:0]),
    .slice_rule_slot(slice_rule_slot[3:0]),
    .rule_hit(west_rule_hit),
    .rule_priority(west_rule_priority),
    .rule_slice(west_rule_slice),
    .rule_slot(west_rule_slot),
    .upd_valid_in(spine_upd_valid),
    .upd_select_in(spine_upd_select[3:0]),
    .upd_op_in(spine_upd_op),
    .upd_table_in(spine_upd_table),
    .upd_slot_in(spine_upd_slot),
    .upd_epoch_in(spine_upd_epoch),
    .upd_attr_in(spine_upd_attr),
    .upd_value_in(spine_upd_value),
    .upd_mask_in(spine_upd_mask),
    .upd_valid(west_upd_valid),
    .upd_select(west_upd_select),
    .upd_op(west_upd_op),
    .upd_table(west_upd_table),
    .upd_slot(west_upd_slot),
    .upd_epoch(west_upd_epoch),
    .upd_attr(west_upd_attr),
    .upd_value(west_upd_value),
    .upd_mask(west_upd_mask),
    .slice_upd_done(slice_upd_done[3:0]),
    .slice_upd_refused(slice_upd_refused[3:0]),
    .upd_done(west_upd_done),
    .upd_refused(west_upd_refused)
  );

  // Fan out to slices 0 to 3
  for (genvar port = 0; port < HALF; port++) begin : gen_west_fanout
    assign slice_rst[0 + port] = west_slice_rst;
    assign slice_cmp_valid[0 + port] = west_cmp_valid;
    assign slice_cmp_bubble[0 + port] = west_cmp_bubble;
    assign slice_cmp_epoch[0 + port] = west_cmp_epoch;
    assign slice_cmp_src_prefix[0 + port] = west_cmp_src_prefix;
    assign slice_cmp_dst_prefix[0 + port] = west_cmp_dst_prefix;
    assign slice_rule_valid[0 + port] = west_rule_valid;
    assign slice_rule_bubble[0 + port] = west_rule_bubble;
    assign slice_rule_epoch[0 + port] = west_rule_epoch;
    assign slice_rule_key[0 + port] = west_rule_key;
    assign slice_upd_valid[0 + port] = west_upd_valid;
    assign slice_upd_op[0 + port] = west_upd_op;
    assign slice_upd_table[0 + port] = west_upd_table;
    assign slice_upd_slot[0 + port] = west_upd_slot;
    assign slice_upd_epoch[0 + port] = west_upd_epoch;
    assign slice_upd_attr[0 + port] = west_upd_attr;
    assign slice_upd_value[0 + port] = west_upd_value;
    assign slice_upd_mask[0 + port] = west_upd_mask;
    assign slice_upd_select[0 + port] = west_upd_select[port];
  end

  // East quarter station, slices 4 to 7
  logic east_cmp_valid;
  logic east_cmp_bubble;
  logic east_cmp_epoch;
  logic [PREFIX_BITS-1:0] east_cmp_src_prefix;
  logic [PREFIX_BITS-1:0] east_cmp_dst_prefix;
  logic east_rule_valid;
  logic east_rule_bubble;
  logic east_rule_epoch;
  logic [KEY_BITS-1:0] east_rule_key;
  logic east_slice_rst;
  logic east_upd_valid;
  logic [HALF-1:0] east_upd_select;
  logic [2:0] east_upd_op;
  logic [1:0] east_upd_table;
  logic [SLOT_BITS-1:0] east_upd_slot;
  logic east_upd_epoch;
  logic [ATTR_BITS-1:0] east_upd_attr;
  logic [KEY_BITS-1:0] east_upd_value;
  logic [KEY_BITS-1:0] east_upd_mask;

  acl_station u_station_east (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .slice_rst(east_slice_rst),
    .cmp_valid_in(spine_cmp_valid),
    .cmp_bubble_in(spine_cmp_bubble),
    .cmp_epoch_in(spine_cmp_epoch),
    .cmp_src_prefix_in(spine_cmp_src_prefix),
    .cmp_dst_prefix_in(spine_cmp_dst_prefix),
    .cmp_valid(east_cmp_valid),
    .cmp_bubble(east_cmp_bubble),
    .cmp_epoch(east_cmp_epoch),
    .cmp_src_prefix(east_cmp_src_prefix),
    .cmp_dst_prefix(east_cmp_dst_prefix),
    .slice_src_hit(slice_cmp_src_hit[7:4]),
    .slice_src_class(slice_cmp_src_class[7:4]),
    .slice_dst_hit(slice_cmp_dst_hit[7:4]),
    .slice_dst_class(slice_cmp_dst_class[7:4]),
    .src_hit(east_src_hit),
    .src_class(east_src_class),
    .dst_hit(east_dst_hit),
    .dst_class(east_dst_class),
    .rule_valid_in(spine_rule_valid),
    .rule_bubble_in(spine_rule_bubble),
    .rule_epoch_in(spine_rule_epoch),
    .rule_key_in(spine_rule_key),
    .rule_valid(east_rule_valid),
    .rule_bubble(east_rule_bubble),
    .rule_epoch(east_rule_epoch),
    .rule_key(east_rule_key),
    .slice_rule_hit(slice_rule_hit[7:4]),
    .slice_rule_priority(slice_rule_priority[7:4]),
    .slice_rule_slot(slice_rule_slot[7:4]),
    .rule_hit(east_rule_hit),
    .rule_priority(east_rule_priority),
    .rule_slice(east_rule_slice),
    .rule_slot(east_rule_slot),
    .upd_valid_in(spine_upd_valid),
    .upd_select_in(spine_upd_select[7:4]),
    .upd_op_in(spine_upd_op),
    .upd_table_in(spine_upd_table),
    .upd_slot_in(spine_upd_slot),
    .upd_epoch_in(spine_upd_epoch),
    .upd_attr_in(spine_upd_attr),
    .upd_value_in(spine_upd_value),
    .upd_mask_in(spine_upd_mask),
    .upd_valid(east_upd_valid),
    .upd_select(east_upd_select),
    .upd_op(east_upd_op),
    .upd_table(east_upd_table),
    .upd_slot(east_upd_slot),
    .upd_epoch(east_upd_epoch),
    .upd_attr(east_upd_attr),
    .upd_value(east_upd_value),
    .upd_mask(east_upd_mask),
    .slice_upd_done(slice_upd_done[7:4]),
    .slice_upd_refused(slice_upd_refused[7:4]),
    .upd_done(east_upd_done),
    .upd_refused(east_upd_refused)
  );

  // Fan out to slices 4 to 7
  for (genvar port = 0; port < HALF; port++) begin : gen_east_fanout
    assign slice_rst[4 + port] = east_slice_rst;
    assign slice_cmp_valid[4 + port] = east_cmp_valid;
    assign slice_cmp_bubble[4 + port] = east_cmp_bubble;
    assign slice_cmp_epoch[4 + port] = east_cmp_epoch;
    assign slice_cmp_src_prefix[4 + port] = east_cmp_src_prefix;
    assign slice_cmp_dst_prefix[4 + port] = east_cmp_dst_prefix;
    assign slice_rule_valid[4 + port] = east_rule_valid;
    assign slice_rule_bubble[4 + port] = east_rule_bubble;
    assign slice_rule_epoch[4 + port] = east_rule_epoch;
    assign slice_rule_key[4 + port] = east_rule_key;
    assign slice_upd_valid[4 + port] = east_upd_valid;
    assign slice_upd_op[4 + port] = east_upd_op;
    assign slice_upd_table[4 + port] = east_upd_table;
    assign slice_upd_slot[4 + port] = east_upd_slot;
    assign slice_upd_epoch[4 + port] = east_upd_epoch;
    assign slice_upd_attr[4 + port] = east_upd_attr;
    assign slice_upd_value[4 + port] = east_upd_value;
    assign slice_upd_mask[4 + port] = east_upd_mask;
    assign slice_upd_select[4 + port] = east_upd_select[port];
  end

  // Command executor at the west end of the spine
  logic req;
  logic ack;
  logic busy;
  logic [1:0] code;
  logic [2:0] command_op;
  logic [1:0] command_table;
  logic [SLICE_BITS-1:0] command_slice;
  logic [SLOT_BITS-1:0] command_slot;
  logic [ATTR_BITS-1:0] command_attr;
  logic [KEY_BITS-1:0] command_value;
  logic [KEY_BITS-1:0] command_mask;

  acl_executor u_executor (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .req(req),
    .ack(ack),
    .busy(busy),
    .code(code),
    .fabric_op(command_op),
    .fabric_table(command_table),
    .fabric_slice(command_slice),
    .fabric_slot(command_slot),
    .fabric_attr(command_attr),
    .fabric_value(command_value),
    .fabric_mask(command_mask),
    .current_epoch(current_epoch),
    .drained(drained),
    .commit(commit),
    .pattern_running(pattern_running),
    .upd_valid(exec_upd_valid),
    .upd_select(exec_upd_select),
    .upd_op(exec_upd_op),
    .upd_table(exec_upd_table),
    .upd_slot(exec_upd_slot),
    .upd_epoch(exec_upd_epoch),
    .upd_attr(exec_upd_attr),
    .upd_value(exec_upd_value),
    .upd_mask(exec_upd_mask),
    .upd_done(exec_upd_done),
    .upd_refused(exec_upd_refused)
  );

  // AHB-Lite registers
  acl_ahb_regs u_ahb_regs (
    .ahb_hclk(ahb_hclk),
    .rst(fabric_rst),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr[11:2]),
    .ahb_htrans_active(ahb_htrans[1]),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .req(req),
    .ack(ack),
    .busy(busy),
    .code(code),
    .command_op(command_op),
    .command_table(command_table),
    .command_slice(command_slice),
    .command_slot(command_slot),
    .command_attr(command_attr),
    .command_value(command_value),
    .command_mask(command_mask)
  );

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // Leave the unread inputs without load
  // Every access is a word, and the top's own chains are stitched in
  // layout, so these inputs have no load in the RTL.
  logic unused_inputs;

  assign unused_inputs = ^{ahb_hsize, ahb_haddr[1:0], ahb_htrans[0], scan_in[SCAN_CHAINS-1 -: TOP_CHAINS]};
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // Match slices, numbered column by column from the west, south first
  acl_slice u_slice_0 (
    .clk(clk),
    .rst(slice_rst[0]),
    .cmp_valid(slice_cmp_valid[0]),
    .cmp_bubble(slice_cmp_bubble[0]),
    .cmp_epoch(slice_cmp_epoch[0]),
    .cmp_src_prefix(slice_cmp_src_prefix[0]),
    .cmp_dst_prefix(slice_cmp_dst_prefix[0]),
    .cmp_src_hit(slice_cmp_src_hit[0]),
    .cmp_dst_hit(slice_cmp_dst_hit[0]),
    .cmp_src_class(slice_cmp_src_class[0]),
    .cmp_dst_class(slice_cmp_dst_class[0]),
    .rule_valid(slice_rule_valid[0]),
    .rule_bubble(slice_rule_bubble[0]),
    .rule_epoch(slice_rule_epoch[0]),
    .rule_key(slice_rule_key[0]),
    .rule_hit(slice_rule_hit[0]),
    .rule_priority(slice_rule_priority[0]),
    .rule_slot(slice_rule_slot[0]),
    .upd_valid(slice_upd_valid[0]),
    .upd_select(slice_upd_select[0]),
    .upd_op(slice_upd_op[0]),
    .upd_table(slice_upd_table[0]),
    .upd_slot(slice_upd_slot[0]),
    .upd_epoch(slice_upd_epoch[0]),
    .upd_attr(slice_upd_attr[0]),
    .upd_value(slice_upd_value[0]),
    .upd_mask(slice_upd_mask[0]),
    .upd_done(slice_upd_done[0]),
    .upd_refused(slice_upd_refused[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  acl_slice u_slice_1 (
    .clk(clk),
    .rst(slice_rst[1]),
    .cmp_valid(slice_cmp_valid[1]),
    .cmp_bubble(slice_cmp_bubble[1]),
    .cmp_epoch(slice_cmp_epoch[1]),
    .cmp_src_prefix(slice_cmp_src_prefix[1]),
    .cmp_dst_prefix(slice_cmp_dst_prefix[1]),
    .cmp_src_hit(slice_cmp_src_hit[1]),
    .cmp_dst_hit(slice_cmp_dst_hit[1]),
    .cmp_src_class(slice_cmp_src_class[1]),
    .cmp_dst_class(slice_cmp_dst_class[1]),
    .rule_valid(slice_rule_valid[1]),
    .rule_bubble(slice_rule_bubble[1]),
    .rule_epoch(slice_rule_epoch[1]),
    .rule_key(slice_rule_key[1]),
    .rule_hit(slice_rule_hit[1]),
    .rule_priority(slice_rule_priority[1]),
    .rule_slot(slice_rule_slot[1]),
    .upd_valid(slice_upd_valid[1]),
    .upd_select(slice_upd_select[1]),
    .upd_op(slice_upd_op[1]),
    .upd_table(slice_upd_table[1]),
    .upd_slot(slice_upd_slot[1]),
    .upd_epoch(slice_upd_epoch[1]),
    .upd_attr(slice_upd_attr[1]),
    .upd_value(slice_upd_value[1]),
    .upd_mask(slice_upd_mask[1]),
    .upd_done(slice_upd_done[1]),
    .upd_refused(slice_upd_refused[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  acl_slice u_slice_2 (
    .clk(clk),
    .rst(slice_rst[2]),
    .cmp_valid(slice_cmp_valid[2]),
    .cmp_bubble(slice_cmp_bubble[2]),
    .cmp_epoch(slice_cmp_epoch[2]),
    .cmp_src_prefix(slice_cmp_src_prefix[2]),
    .cmp_dst_prefix(slice_cmp_dst_prefix[2]),
    .cmp_src_hit(slice_cmp_src_hit[2]),
    .cmp_dst_hit(slice_cmp_dst_hit[2]),
    .cmp_src_class(slice_cmp_src_class[2]),
    .cmp_dst_class(slice_cmp_dst_class[2]),
    .rule_valid(slice_rule_valid[2]),
    .rule_bubble(slice_rule_bubble[2]),
    .rule_epoch(slice_rule_epoch[2]),
    .rule_key(slice_rule_key[2]),
    .rule_hit(slice_rule_hit[2]),
    .rule_priority(slice_rule_priority[2]),
    .rule_slot(slice_rule_slot[2]),
    .upd_valid(slice_upd_valid[2]),
    .upd_select(slice_upd_select[2]),
    .upd_op(slice_upd_op[2]),
    .upd_table(slice_upd_table[2]),
    .upd_slot(slice_upd_slot[2]),
    .upd_epoch(slice_upd_epoch[2]),
    .upd_attr(slice_upd_attr[2]),
    .upd_value(slice_upd_value[2]),
    .upd_mask(slice_upd_mask[2]),
    .upd_done(slice_upd_done[2]),
    .upd_refused(slice_upd_refused[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  acl_slice u_slice_3 (
    .clk(clk),
    .rst(slice_rst[3]),
    .cmp_valid(slice_cmp_valid[3]),
    .cmp_bubble(slice_cmp_bubble[3]),
    .cmp_epoch(slice_cmp_epoch[3]),
    .cmp_src_prefix(slice_cmp_src_prefix[3]),
    .cmp_dst_prefix(slice_cmp_dst_prefix[3]),
    .cmp_src_hit(slice_cmp_src_hit[3]),
    .cmp_dst_hit(slice_cmp_dst_hit[3]),
    .cmp_src_class(slice_cmp_src_class[3]),
    .cmp_dst_class(slice_cmp_dst_class[3]),
    .rule_valid(slice_rule_valid[3]),
    .rule_bubble(slice_rule_bubble[3]),
    .rule_epoch(slice_rule_epoch[3]),
    .rule_key(slice_rule_key[3]),
    .rule_hit(slice_rule_hit[3]),
    .rule_priority(slice_rule_priority[3]),
    .rule_slot(slice_rule_slot[3]),
    .upd_valid(slice_upd_valid[3]),
    .upd_select(slice_upd_select[3]),
    .upd_op(slice_upd_op[3]),
    .upd_table(slice_upd_table[3]),
    .upd_slot(slice_upd_slot[3]),
    .upd_epoch(slice_upd_epoch[3]),
    .upd_attr(slice_upd_attr[3]),
    .upd_value(slice_upd_value[3]),
    .upd_mask(slice_upd_mask[3]),
    .upd_done(slice_upd_done[3]),
    .upd_refused(slice_upd_refused[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  acl_slice u_slice_4 (
    .clk(clk),
    .rst(slice_rst[4]),
    .cmp_valid(slice_cmp_valid[4]),
    .cmp_bubble(slice_cmp_bubble[4]),
    .cmp_epoch(slice_cmp_epoch[4]),
    .cmp_src_prefix(slice_cmp_src_prefix[4]),
    .cmp_dst_prefix(slice_cmp_dst_prefix[4]),
    .cmp_src_hit(slice_cmp_src_hit[4]),
    .cmp_dst_hit(slice_cmp_dst_hit[4]),
    .cmp_src_class(slice_cmp_src_class[4]),
    .cmp_dst_class(slice_cmp_dst_class[4]),
    .rule_valid(slice_rule_valid[4]),
    .rule_bubble(slice_rule_bubble[4]),
    .rule_epoch(slice_rule_epoch[4]),
    .rule_key(slice_rule_key[4]),
    .rule_hit(slice_rule_hit[4]),
    .rule_priority(slice_rule_priority[4]),
    .rule_slot(slice_rule_slot[4]),
    .upd_valid(slice_upd_valid[4]),
    .upd_select(slice_upd_select[4]),
    .upd_op(slice_upd_op[4]),
    .upd_table(slice_upd_table[4]),
    .upd_slot(slice_upd_slot[4]),
    .upd_epoch(slice_upd_epoch[4]),
    .upd_attr(slice_upd_attr[4]),
    .upd_value(slice_upd_value[4]),
    .upd_mask(slice_upd_mask[4]),
    .upd_done(slice_upd_done[4]),
    .upd_refused(slice_upd_refused[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  acl_slice u_slice_5 (
    .clk(clk),
    .rst(slice_rst[5]),
    .cmp_valid(slice_cmp_valid[5]),
    .cmp_bubble(slice_cmp_bubble[5]),
    .cmp_epoch(slice_cmp_epoch[5]),
    .cmp_src_prefix(slice_cmp_src_prefix[5]),
    .cmp_dst_prefix(slice_cmp_dst_prefix[5]),
    .cmp_src_hit(slice_cmp_src_hit[5]),
    .cmp_dst_hit(slice_cmp_dst_hit[5]),
    .cmp_src_class(slice_cmp_src_class[5]),
    .cmp_dst_class(slice_cmp_dst_class[5]),
    .rule_valid(slice_rule_valid[5]),
    .rule_bubble(slice_rule_bubble[5]),
    .rule_epoch(slice_rule_epoch[5]),
    .rule_key(slice_rule_key[5]),
    .rule_hit(slice_rule_hit[5]),
    .rule_priority(slice_rule_priority[5]),
    .rule_slot(slice_rule_slot[5]),
    .upd_valid(slice_upd_valid[5]),
    .upd_select(slice_upd_select[5]),
    .upd_op(slice_upd_op[5]),
    .upd_table(slice_upd_table[5]),
    .upd_slot(slice_upd_slot[5]),
    .upd_epoch(slice_upd_epoch[5]),
    .upd_attr(slice_upd_attr[5]),
    .upd_value(slice_upd_value[5]),
    .upd_mask(slice_upd_mask[5]),
    .upd_done(slice_upd_done[5]),
    .upd_refused(slice_upd_refused[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  acl_slice u_slice_6 (
    .clk(clk),
    .rst(slice_rst[6]),
    .cmp_valid(slice_cmp_valid[6]),
    .cmp_bubble(slice_cmp_bubble[6]),
    .cmp_epoch(slice_cmp_epoch[6]),
    .cmp_src_prefix(slice_cmp_src_prefix[6]),
    .cmp_dst_prefix(slice_cmp_dst_prefix[6]),
    .cmp_src_hit(slice_cmp_src_hit[6]),
    .cmp_dst_hit(slice_cmp_dst_hit[6]),
    .cmp_src_class(slice_cmp_src_class[6]),
    .cmp_dst_class(slice_cmp_dst_class[6]),
    .rule_valid(slice_rule_valid[6]),
    .rule_bubble(slice_rule_bubble[6]),
    .rule_epoch(slice_rule_epoch[6]),
    .rule_key(slice_rule_key[6]),
    .rule_hit(slice_rule_hit[6]),
    .rule_priority(slice_rule_priority[6]),
    .rule_slot(slice_rule_slot[6]),
    .upd_valid(slice_upd_valid[6]),
    .upd_select(slice_upd_select[6]),
    .upd_op(slice_upd_op[6]),
    .upd_table(slice_upd_table[6]),
    .upd_slot(slice_upd_slot[6]),
    .upd_epoch(slice_upd_epoch[6]),
    .upd_attr(slice_upd_attr[6]),
    .upd_value(slice_upd_value[6]),
    .upd_mask(slice_upd_mask[6]),
    .upd_done(slice_upd_done[6]),
    .upd_refused(slice_upd_refused[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  acl_slice u_slice_7 (
    .clk(clk),
    .rst(slice_rst[7]),
    .cmp_valid(slice_cmp_valid[7]),
    .cmp_bubble(slice_cmp_bubble[7]),
    .cmp_epoch(slice_cmp_epoch[7]),
    .cmp_src_prefix(slice_cmp_src_prefix[7]),
    .cmp_dst_prefix(slice_cmp_dst_prefix[7]),
    .cmp_src_hit(slice_cmp_src_hit[7]),
    .cmp_dst_hit(slice_cmp_dst_hit[7]),
    .cmp_src_class(slice_cmp_src_class[7]),
    .cmp_dst_class(slice_cmp_dst_class[7]),
    .rule_valid(slice_rule_valid[7]),
    .rule_bubble(slice_rule_bubble[7]),
    .rule_epoch(slice_rule_epoch[7]),
    .rule_key(slice_rule_key[7]),
    .rule_hit(slice_rule_hit[7]),
    .rule_priority(slice_rule_priority[7]),
    .rule_slot(slice_rule_slot[7]),
    .upd_valid(slice_upd_valid[7]),
    .upd_select(slice_upd_select[7]),
    .upd_op(slice_upd_op[7]),
    .upd_table(slice_upd_table[7]),
    .upd_slot(slice_upd_slot[7]),
    .upd_epoch(slice_upd_epoch[7]),
    .upd_attr(slice_upd_attr[7]),
    .upd_value(slice_upd_value[7]),
    .upd_mask(slice_upd_mask[7]),
    .upd_done(slice_upd_done[7]),
    .upd_refused(slice_upd_refused[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

endmodule
