// Sequencer input register
module acl_port_in
  import acl_pkg::*;
(
  input  logic clk,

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

  output logic hdr_valid,
  output logic bubble_grant,
  output logic [PREFIX_BITS-1:0] src_prefix,
  output logic [PREFIX_BITS-1:0] dst_prefix,
  output logic [KEY_BITS-2*CLASS_BITS-1:0] side_fields
);

  // Stage 1
  // These flops take no reset, so each input is a bare wire into its flop
  // within the interface budget. The spine qualifies the valid and the
  // grant with its own reset flop at stage 2.
  always_ff @(posedge clk) begin
    hdr_valid <= seq_hdr_valid;
    bubble_grant <= seq_bubble_grant;
    src_prefix <= seq_hdr_src_prefix;
    dst_prefix <= seq_hdr_dst_prefix;
    side_fields <= {seq_hdr_next_header,
                    seq_hdr_src_port,
                    seq_hdr_dst_port,
                    seq_hdr_tcp_flags,
                    seq_hdr_traffic_class,
                    seq_hdr_ingress_port};
  end

endmodule
