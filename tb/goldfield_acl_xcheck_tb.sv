// Goldfield-ACL four-state reset check

module goldfield_acl_xcheck_tb;

  import acl_pkg::*;

  localparam real CLK_PERIOD_NS = 0.709;
  localparam real HCLK_PERIOD_NS = 2.0;

  logic clk;
  logic ahb_hclk;
  logic rst_n;
  logic ahb_hresetn;

  logic seq_hdr_valid;
  logic [PREFIX_BITS-1:0] seq_hdr_src_prefix;
  logic [PREFIX_BITS-1:0] seq_hdr_dst_prefix;
  logic [7:0] seq_hdr_next_header;
  logic [15:0] seq_hdr_src_port;
  logic [15:0] seq_hdr_dst_port;
  logic [7:0] seq_hdr_tcp_flags;
  logic [7:0] seq_hdr_traffic_class;
  logic [7:0] seq_hdr_ingress_port;
  logic seq_bubble_grant;
  wire seq_bubble_req;
  wire seq_res_valid;
  wire seq_res_hit;
  wire [RULE_BITS-1:0] seq_res_rule;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  goldfield_acl dut (
    .clk(clk),
    .rst_n(rst_n),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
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
    .seq_bubble_req(seq_bubble_req),
    .seq_res_valid(seq_res_valid),
    .seq_res_hit(seq_res_hit),
    .seq_res_rule(seq_res_rule),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int core_reset_edges;
  int fabric_reset_edges;
  int core_checked;
  int fabric_checked;
  int unknowns;

  initial begin
    clk = 0;
    forever #(CLK_PERIOD_NS / 2.0) clk = !clk;
  end

  initial begin
    ahb_hclk = 0;
    #0.3;
    forever #(HCLK_PERIOD_NS / 2.0) ahb_hclk = !ahb_hclk;
  end

  function automatic void report_unknown(string name, logic [31:0] value);
    unknowns++;
    if (unknowns <= 10) $display("XCHECK FAIL at %t: %s is %b", $realtime, name, value);
  endfunction

  // Check the core outputs once the reset has acted on them
  always @(posedge clk) begin
    if (!rst_n && core_reset_edges < 3) core_reset_edges++;
  end

  always @(negedge clk) begin
    if (core_reset_edges >= 2) begin
      core_checked++;
      if ($isunknown(seq_res_valid)) report_unknown("seq_res_valid", 32'(seq_res_valid));
      if ($isunknown(seq_res_hit)) report_unknown("seq_res_hit", 32'(seq_res_hit));
      if ($isunknown(seq_bubble_req)) report_unknown("seq_bubble_req", 32'(seq_bubble_req));
    end
  end

  always @(posedge ahb_hclk) begin
    if (!ahb_hresetn && fabric_reset_edges < 3) fabric_reset_edges++;
  end

  always @(negedge ahb_hclk) begin
    if (fabric_reset_edges >= 2) begin
      fabric_checked++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", 32'(ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", 32'(ahb_hresp));
    end
  end

  // Drive the sequencer from a counter, with a grant in some cycles
  int unsigned cycle;
  always @(negedge clk) begin
    cycle++;
    seq_hdr_valid = rst_n && (cycle % 4 != 3);
    seq_bubble_grant = (cycle % 4 == 3) || (cycle % 7 == 0);
    seq_hdr_src_prefix = {32'h2001_0db8, cycle};
    seq_hdr_dst_prefix = {32'hfd00_0000, ~cycle};
    seq_hdr_next_header = 8'(cycle);
    seq_hdr_src_port = 16'(cycle * 3);
    seq_hdr_dst_port = 16'(443 + cycle);
    seq_hdr_tcp_flags = 8'h10;
    seq_hdr_traffic_class = 8'(cycle >> 2);
    seq_hdr_ingress_port = 8'(cycle >> 4);
  end

  task automatic ahb_transfer(bit write, logic [11:0] addr, logic [31:0] data);
    @(negedge ahb_hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    @(negedge ahb_hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = data;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_n = 0;
    ahb_hresetn = 0;
    seq_hdr_valid = 0;
    seq_bubble_grant = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 0;
    ahb_hready = 1;
    scan_en = 0;
    scan_in = '0;
    core_reset_edges = 0;
    fabric_reset_edges = 0;
    cycle = 0;

    // reset both domains, then look up against SRAMs that were never written
    #10.0;
    rst_n = 1;
    #1.3;
    ahb_hresetn = 1;
    repeat (60) @(negedge clk);

    // commands that touch the engine, the valid bits and the epoch
    ahb_transfer(1, REG_CMD, 32'h0002_0103);
    ahb_transfer(1, REG_CTRL, 32'h1);
    repeat (30) @(negedge ahb_hclk);
    ahb_transfer(1, REG_CMD, 32'h0000_0006);
    ahb_transfer(1, REG_CTRL, 32'h1);
    repeat (20) @(negedge ahb_hclk);
    ahb_transfer(0, REG_STATUS, 32'h0);
    ahb_transfer(1, REG_CMD, 32'h0005_0021);
    ahb_transfer(1, REG_CTRL, 32'h1);
    repeat (600) @(negedge clk);

    // a short core reset and a fabric reset in mid-traffic
    rst_n = 0;
    #1.0;
    rst_n = 1;
    repeat (40) @(negedge clk);
    @(negedge ahb_hclk);
    ahb_hresetn = 0;
    repeat (2) @(negedge ahb_hclk);
    ahb_hresetn = 1;
    repeat (60) @(negedge clk);

    $display("checked %0d core and %0d fabric cycles", core_checked, fabric_checked);
    if (unknowns == 0 && core_checked > 500 && fabric_checked > 200) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown values", unknowns);
      $fatal(1, "control output unknown after reset");
    end
    $finish;
  end

endmodule
