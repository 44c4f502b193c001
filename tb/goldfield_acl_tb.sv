// Goldfield-ACL top-level testbench

module goldfield_acl_tb;

  import acl_pkg::*;
  import acl_model_pkg::*;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam int ANY_CODE = -1;
  localparam int ERROR_LIMIT = 12;

  // Clocks and resets
  real period_ns;
  bit seed_ready;
  logic clk;
  logic ahb_hclk;
  logic rst_n;
  logic ahb_hresetn;

  // Sequencer interface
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

  // AHB-Lite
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

  // Scan, held off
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

  acl_model model;
  string test_name;
  int unsigned seed;
  int errors;
  int unsigned edge_count;

  // Report a failure, give up after a few
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %t, cycle %0d: %s", $realtime, edge_count, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void progress(string text);
    $display("[%t] %s: %s", $realtime, test_name, text);
  endfunction

  // Random numbers, own generator so that every simulator draws the same
  longint unsigned rng_state;

  function automatic longint unsigned rand64();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    if (limit == 0) return 0;
    return int'(rand64() % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // Clocks, with constant delays, because a computed delay slows Verilator's scheduler at every event
  localparam real CLK_PERIOD_NS = 0.709;
  localparam real HCLK_PERIOD_NS = 2.0;

  initial begin
    clk = 0;
    forever #(CLK_PERIOD_NS / 2.0) clk = !clk;
  end

  initial begin
    ahb_hclk = 0;
    wait (seed_ready);
    case (seed % 4)
      0: #0.15;
      1: #0.6;
      2: #1.05;
      default: #1.55;
    endcase
    forever #(HCLK_PERIOD_NS / 2.0) ahb_hclk = !ahb_hclk;
  end

  // ---------------------------------------------------------------------------
  // Core side: header acceptance, expected results and result checks

  typedef struct {
    int unsigned sent;
    result_t first;
    result_t second;
    int window;
    bit measured;
    header_t header;
  } expect_t;

  expect_t expected[$];
  int core_high_edges;
  bit core_checks_on;
  int core_reset_edges;
  bit at_e3;
  bit core_reset_unsampled;
  int unsigned core_resets;

  // Epoch windows around a COMMIT
  bit window_open;
  int window_id;
  bit window_switched[int];

  // Counters
  int unsigned results_checked;
  int unsigned results_hit;
  int unsigned headers_accepted;
  int unsigned headers_dropped;
  int unsigned e3_headers;
  int unsigned granted_bubbles;
  int unsigned max_latency;
  int unsigned window_mixed;

  // Workload measurement
  bit measuring;
  int unsigned measure_cycles;
  int unsigned measure_results;

  // Update engine expectations
  bit bubble_req_allowed;
  int bubble_req_grace;

  // Granted bubbles that a pattern write can have used, counted at the port
  int unsigned usable_bubbles;
  bit usable_fill;
  bit usable_write;
  logic grant_requested;

  always @(negedge rst_n) begin
    core_reset_unsampled = 1;
    expected.delete();
    window_open = 0;
    if (model != null) model.core_reset();
  end

  always @(posedge clk) begin
    edge_count++;
    at_e3 = 0;
    if (!rst_n) begin
      core_high_edges = 0;
      core_reset_unsampled = 0;
      if (core_reset_edges < 3) core_reset_edges++;
      else core_checks_on = 1;
      expected.delete();
      window_open = 0;
      bubble_req_allowed = 0;
      bubble_req_grace = 2;
      if (seq_hdr_valid) headers_dropped++;
    end else begin
      if (core_high_edges < 3) begin
        core_high_edges++;
        at_e3 = (core_high_edges == 3);
      end
      if (core_high_edges < 3) begin
        if (seq_hdr_valid) headers_dropped++;
      end else begin
        if (seq_bubble_grant && !seq_hdr_valid) granted_bubbles++;
        if (measuring && !(seq_bubble_grant && !seq_hdr_valid)) measure_cycles++;
        if (seq_hdr_valid) accept_header();
      end
    end
  end

  // Follow the read, skip and write order of a pattern write over the cycle just sampled. A grant counts
  // only if seq_bubble_req was high in the cycle in which it was given, and an idle cycle never counts.
  function automatic void count_usable_bubble();
    if (!rst_n) return;
    if (usable_fill) begin
      usable_fill = 0;
    end else if (seq_bubble_grant && !seq_hdr_valid && grant_requested === 1'b1) begin
      usable_bubbles++;
      usable_fill = !usable_write;
      usable_write = !usable_write;
    end
  endfunction

  function automatic header_t port_header();
    header_t header;
    header.src_prefix = seq_hdr_src_prefix;
    header.dst_prefix = seq_hdr_dst_prefix;
    header.next_header = seq_hdr_next_header;
    header.src_port = seq_hdr_src_port;
    header.dst_port = seq_hdr_dst_port;
    header.tcp_flags = seq_hdr_tcp_flags;
    header.traffic_class = seq_hdr_traffic_class;
    header.ingress_port = seq_hdr_ingress_port;
    return header;
  endfunction

  function automatic void accept_header();
    expect_t entry;
    entry.header = port_header();
    entry.sent = edge_count;
    entry.first = model.lookup(entry.header, model.epoch);
    entry.window = 0;
    entry.second = entry.first;
    if (window_open) begin
      entry.window = window_id;
      entry.second = model.lookup(entry.header, !model.epoch);
    end
    if (at_e3) e3_headers++;
    entry.measured = measuring;
    expected.push_back(entry);
    headers_accepted++;
  endfunction

  function automatic string rule_text(result_t result);
    if ($isunknown(result)) return $sformatf("unknown (hit %b, rule %b)", result.hit, result.rule);
    if (!result.hit) return "miss";
    return $sformatf("slice %0d slot %0d", result.rule[RULE_BITS-1 -: SLICE_BITS], result.rule[SLOT_BITS-1:0]);
  endfunction

  function automatic void check_result();
    expect_t entry;
    result_t seen;
    int unsigned latency;
    seen.hit = seq_res_hit;
    seen.rule = seq_res_rule;
    if (expected.size() == 0) begin
      fail($sformatf("result %s with no header in flight", rule_text(seen)));
      return;
    end
    entry = expected.pop_front();
    latency = edge_count - entry.sent + 1;
    if (latency > max_latency) max_latency = latency;
    if (latency != LATENCY) fail($sformatf("latency %0d cycles, expected %0d", latency, LATENCY));
    results_checked++;
    if (seen.hit) results_hit++;
    if (entry.measured) measure_results++;
    // Compare with ===, so that an unknown result fails in four-state simulation
    if (entry.window == 0 || entry.first == entry.second) begin
      if (seen !== entry.first)
        fail($sformatf("header of cycle %0d: result %s, expected %s (src %h dst %h ports %0d/%0d)",
                       entry.sent - 1, rule_text(seen), rule_text(entry.first), entry.header.src_prefix,
                       entry.header.dst_prefix, entry.header.src_port, entry.header.dst_port));
    end else if (seen === entry.second) begin
      window_switched[entry.window] = 1;
    end else if (seen === entry.first) begin
      if (window_switched.exists(entry.window))
        fail($sformatf("header of cycle %0d took the old epoch after a later one took the new", entry.sent - 1));
    end else begin
      window_mixed++;
      fail($sformatf("header of cycle %0d: result %s is neither epoch's (old %s, new %s)", entry.sent - 1,
                     rule_text(seen), rule_text(entry.first), rule_text(entry.second)));
    end
  endfunction

  // Sample outputs, then drive the next cycle
  always @(negedge clk) begin
    if (core_checks_on && !core_reset_unsampled) begin
      if (seq_res_valid === 1'b1) begin
        check_result();
      end else begin
        if (seq_res_valid !== 1'b0) fail("seq_res_valid unknown");
        if (expected.size() > 0 && edge_count >= expected[0].sent + LATENCY - 1) begin
          fail($sformatf("no result for the header of cycle %0d", expected[0].sent - 1));
          void'(expected.pop_front());
        end
        if (seq_res_hit !== 1'b0 || seq_res_rule !== '0)
          fail($sformatf("seq_res_hit %b, seq_res_rule %h while seq_res_valid is low", seq_res_hit, seq_res_rule));
      end
      if (bubble_req_grace > 0) begin
        bubble_req_grace--;
      end else if (seq_bubble_req !== 1'b0 && !bubble_req_allowed) begin
        fail($sformatf("seq_bubble_req is %b with no WRITE_PATTERN running", seq_bubble_req));
      end
    end
    count_usable_bubble();
    drive_sequencer();
    grant_requested = seq_bubble_req;
  end

  // ---------------------------------------------------------------------------
  // Sequencer traffic

  bit traffic_on;
  int header_pct;
  int bubble_pct;
  int stray_pct;
  int both_pct;
  int random_pct;
  header_t directed[$];
  int directed_pct;

  function automatic logic [63:0] fill(logic [63:0] value, logic [63:0] mask);
    return (rand64() & ~mask) | (value & mask);
  endfunction

  // Pick a header that matches stored patterns most of the time
  function automatic header_t make_header();
    header_t header;
    logic [63:0] tail;
    int count;
    int g;
    header.src_prefix = rand64();
    header.dst_prefix = rand64();
    tail = rand64();
    if (directed.size() > 0 && chance(directed_pct)) return directed[below(directed.size())];
    if (!chance(random_pct)) begin
      count = model.used_size(TABLE_SRC);
      if (count > 0 && chance(85)) begin
        g = model.used_at(TABLE_SRC, below(count));
        if (model.written[TABLE_SRC][g])
          header.src_prefix = fill(model.value[TABLE_SRC][g][63:0], model.mask[TABLE_SRC][g][63:0]);
      end
      count = model.used_size(TABLE_DST);
      if (count > 0 && chance(85)) begin
        g = model.used_at(TABLE_DST, below(count));
        if (model.written[TABLE_DST][g])
          header.dst_prefix = fill(model.value[TABLE_DST][g][63:0], model.mask[TABLE_DST][g][63:0]);
      end
      count = model.used_size(TABLE_RULE);
      if (count > 0 && chance(85)) begin
        g = model.used_at(TABLE_RULE, below(count));
        if (model.written[TABLE_RULE][g])
          tail = fill(model.value[TABLE_RULE][g][63:0], model.mask[TABLE_RULE][g][63:0]);
      end
    end
    {header.next_header, header.src_port, header.dst_port, header.tcp_flags, header.traffic_class,
     header.ingress_port} = tail;
    return header;
  endfunction

  function automatic void put_header(header_t header);
    seq_hdr_src_prefix = header.src_prefix;
    seq_hdr_dst_prefix = header.dst_prefix;
    seq_hdr_next_header = header.next_header;
    seq_hdr_src_port = header.src_port;
    seq_hdr_dst_port = header.dst_port;
    seq_hdr_tcp_flags = header.tcp_flags;
    seq_hdr_traffic_class = header.traffic_class;
    seq_hdr_ingress_port = header.ingress_port;
  endfunction

  // Paced grants, with no headers: with paced_lead set, one in every cycle until seq_bubble_req is seen
  // high, then from cycle paced_first after the rise one in every third cycle while it stays high, up to
  // paced_limit grants
  bit paced_on;
  bit paced_lead;
  int paced_first;
  int unsigned paced_limit;
  int unsigned paced_given;
  int paced_cycle;
  int paced_next;
  bit paced_lead_grant;
  int unsigned paced_rise_edge;
  int unsigned paced_last_edge;
  int unsigned paced_fall_edge;

  function automatic bit paced_grant();
    bit grant;
    grant = 0;

    // Mark the first cycle with seq_bubble_req high as cycle 0
    if (paced_cycle < 0 && seq_bubble_req === 1'b1) begin
      paced_cycle = 0;
      paced_next = paced_first;
      paced_rise_edge = edge_count;
    end

    // Mark the first cycle with seq_bubble_req low after the rise
    if (paced_cycle >= 0 && seq_bubble_req !== 1'b1 && paced_fall_edge == 0) paced_fall_edge = edge_count;

    // Grant before the rise, and keep whether the cycle before it had one
    if (paced_cycle < 0) begin
      grant = paced_lead;
      paced_lead_grant = grant;
      return grant;
    end

    // Grant every third cycle while the request stays high
    if (seq_bubble_req === 1'b1 && paced_cycle >= paced_next && paced_given < paced_limit) begin
      grant = 1;
      paced_given++;
      paced_next = paced_cycle + 3;
      paced_last_edge = edge_count;
    end
    paced_cycle++;
    return grant;
  endfunction

  function automatic void drive_sequencer();
    bit header_now;
    bit grant_now;
    header_now = 0;
    grant_now = 0;
    if (paced_on) begin
      grant_now = paced_grant();
    end else if (traffic_on) begin
      if (seq_bubble_req === 1'b1 && chance(bubble_pct)) begin
        grant_now = 1;
      end else if (chance(header_pct)) begin
        header_now = 1;
        grant_now = chance(both_pct);
      end else begin
        grant_now = chance(stray_pct);
      end
    end
    seq_hdr_valid = header_now;
    seq_bubble_grant = grant_now;
    if (header_now) put_header(make_header());
  endfunction

  task automatic traffic(int headers, int bubbles, int stray = 0, int both = 0);
    header_pct = headers;
    bubble_pct = bubbles;
    stray_pct = stray;
    both_pct = both;
    traffic_on = 1;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Let every header in flight come back
  task automatic drain();
    bit saved;
    saved = traffic_on;
    traffic_on = 0;
    core_cycles(LATENCY + 4);
    traffic_on = saved;
  endtask

  // ---------------------------------------------------------------------------
  // Fabric side: AHB-Lite master and port checks

  int unsigned hedge;
  int fabric_high_edges;
  bit fabric_checks_on;
  int fabric_reset_edges;
  bit haccept[16];
  bit hread[16];
  logic [1:0] last_result;

  always @(posedge ahb_hclk) begin
    hedge++;
    if (!ahb_hresetn) begin
      fabric_high_edges = 0;
      if (fabric_reset_edges < 3) fabric_reset_edges++;
      else fabric_checks_on = 1;
    end else if (fabric_high_edges < 3) begin
      fabric_high_edges++;
    end
    haccept[hedge % 16] = ahb_hresetn && fabric_high_edges >= 3 && ahb_hsel && ahb_hready && ahb_htrans[1];
    hread[hedge % 16] = !ahb_hwrite;
  end

  always @(negedge ahb_hclk) begin
    if (fabric_checks_on) begin
      if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if (ahb_hresp !== 1'b0) fail($sformatf("ahb_hresp is %b", ahb_hresp));
      if (!(haccept[hedge % 16] && hread[hedge % 16]) && ahb_hrdata !== 32'd0)
        fail($sformatf("ahb_hrdata %h outside a read data phase", ahb_hrdata));
    end
  end

  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [1:0] trans;
    bit select;
    bit ready;
    logic [31:0] until_mask;
    logic [31:0] until_value;
  } transfer_t;

  function automatic transfer_t wr(logic [11:0] addr, logic [31:0] data);
    transfer_t transfer;
    transfer.write = 1;
    transfer.addr = addr;
    transfer.data = data;
    transfer.trans = chance(50) ? HTRANS_NONSEQ : HTRANS_SEQ;
    transfer.select = 1;
    transfer.ready = 1;
    transfer.until_mask = '0;
    transfer.until_value = '0;
    return transfer;
  endfunction

  function automatic transfer_t rd(logic [11:0] addr);
    transfer_t transfer;
    transfer = wr(addr, 32'd0);
    transfer.write = 0;
    return transfer;
  endfunction

  // A read that the master repeats in every cycle until its masked data matches
  function automatic transfer_t rd_until(logic [11:0] addr, logic [31:0] mask, logic [31:0] value);
    transfer_t transfer;
    transfer = rd(addr);
    transfer.until_mask = mask;
    transfer.until_value = value;
    return transfer;
  endfunction

  // Transfers run in one process, which keeps a single copy of the master
  transfer_t ahb_list[$];
  logic [31:0] ahb_rdata[$];
  bit ahb_taken[$];
  int unsigned ahb_cycle[$];
  transfer_t ahb_issued[$];
  int unsigned ahb_requests;
  int unsigned ahb_served;

  task automatic ahb_run(input transfer_t list[$], output logic [31:0] rdata[$], output bit taken[$]);
    ahb_list = list;
    ahb_requests++;
    wait (ahb_served == ahb_requests);
    rdata = ahb_rdata;
    taken = ahb_taken;
  endtask

  // Drive transfers back to back, one address phase a cycle
  initial begin : ahb_master
    transfer_t current;
    bit busy_phase;
    int unsigned phase_edge;
    int repeats;
    ahb_requests = 0;
    ahb_served = 0;
    forever begin
      wait (ahb_served != ahb_requests);
      ahb_rdata = {};
      ahb_taken = {};
      ahb_cycle = {};
      ahb_issued = {};
      busy_phase = 0;
      repeats = 0;
      for (int i = 0; i <= ahb_list.size(); i++) begin
        @(negedge ahb_hclk);
        if (busy_phase) begin
          ahb_taken.push_back(haccept[phase_edge % 16]);
          ahb_rdata.push_back(ahb_hrdata);
          ahb_cycle.push_back(phase_edge);
          ahb_issued.push_back(current);
          ahb_hwdata = current.write ? current.data : 32'h0;
          if (current.until_mask != '0 && (ahb_hrdata & current.until_mask) !== current.until_value &&
              repeats < 200) begin
            repeats++;
            i--;
          end else begin
            repeats = 0;
          end
        end else begin
          ahb_hwdata = 32'h0;
        end
        busy_phase = 0;
        if (i < ahb_list.size()) begin
          current = ahb_list[i];
          ahb_hsel = current.select;
          ahb_haddr = current.addr;
          ahb_hwrite = current.write;
          ahb_htrans = current.trans;
          ahb_hready = current.ready;
          ahb_hsize = 3'b010;
          phase_edge = hedge + 1;
          busy_phase = 1;
        end else begin
          ahb_hsel = 0;
          ahb_htrans = HTRANS_IDLE;
          ahb_hwrite = 0;
          ahb_haddr = 12'h0;
          ahb_hready = 1;
        end
      end
      ahb_served = ahb_requests;
    end
  end

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    transfer_t list[$];
    logic [31:0] rdata[$];
    bit taken[$];
    list.push_back(wr(addr, data));
    ahb_run(list, rdata, taken);
    if (fabric_high_edges >= 3 && !taken[0]) fail($sformatf("write to %h was not taken", addr));
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    transfer_t list[$];
    logic [31:0] rdata[$];
    bit taken[$];
    list.push_back(rd(addr));
    ahb_run(list, rdata, taken);
    data = rdata[0];
    if (!taken[0]) fail($sformatf("read of %h was not taken", addr));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== value) fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, value));
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(negedge ahb_hclk);
  endtask

  // ---------------------------------------------------------------------------
  // Commands

  command_t running;
  bit command_pending;
  int unsigned bubbles_at_go;
  int unsigned commands_run;

  function automatic command_t make_command(logic [2:0] op, int table_id = 0, int global_slot = 0, int attr = 0,
                                            logic [KEY_BITS-1:0] value = '0, logic [KEY_BITS-1:0] mask = '0);
    command_t command;
    command.op = op;
    command.table_id = 2'(table_id);
    command.slice = 3'(global_slot / SLOTS);
    command.slot = SLOT_BITS'(global_slot % SLOTS);
    command.attr = ATTR_BITS'(attr);
    command.value = value;
    command.mask = mask;
    return command;
  endfunction

  function automatic string command_text(command_t command);
    if (command.op == OP_COMMIT || command.op == OP_COPY_VALID) return op_name(command.op);
    return $sformatf("%s table %0d slice %0d slot %0d", op_name(command.op), command.table_id, command.slice,
                     command.slot);
  endfunction

  task automatic stage(command_t command);
    transfer_t list[$];
    logic [31:0] rdata[$];
    bit taken[$];
    list.push_back(wr(REG_CMD, cmd_word(command)));
    if (command.op == OP_WRITE_ATTR) list.push_back(wr(REG_ATTR, 32'(command.attr)));
    if (command.op == OP_WRITE_PATTERN) begin
      list.push_back(wr(REG_VALUE0, command.value[31:0]));
      list.push_back(wr(REG_VALUE1, command.value[63:32]));
      list.push_back(wr(REG_VALUE2, 32'(command.value[79:64])));
      list.push_back(wr(REG_MASK0, command.mask[31:0]));
      list.push_back(wr(REG_MASK1, command.mask[63:32]));
      list.push_back(wr(REG_MASK2, 32'(command.mask[79:64])));
    end
    ahb_run(list, rdata, taken);
  endtask

  // Mark what a GO starts, as seen from the ports
  function automatic void note_go(command_t command);
    running = command;
    command_pending = 1;
    bubbles_at_go = granted_bubbles;
    if (command.op == OP_WRITE_PATTERN) begin
      bubble_req_allowed = 1;
      usable_bubbles = 0;
      usable_fill = 0;
      usable_write = 0;
    end
    if (command.op == OP_COMMIT) begin
      window_id++;
      window_open = 1;
    end
  endfunction

  task automatic wait_idle(int limit = 400);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
      if (polls > limit) begin
        fail("STATUS.BUSY never fell");
        return;
      end
    end while (status[0] !== 1'b0);
    last_result = status[5:4];
  endtask

  // Poll until BUSY falls; RESULT may only move from the old code to the new one
  task automatic wait_result(command_t command, int want, output logic [1:0] code);
    logic [31:0] status;
    logic [1:0] previous;
    bit moved;
    int polls;
    int limit;
    previous = last_result;
    moved = 0;
    polls = 0;
    limit = (command.op == OP_WRITE_PATTERN) ? 20000 : 200;
    forever begin
      ahb_read(REG_STATUS, status);
      polls++;
      if (status[31:6] !== '0 || status[3:1] !== '0) fail($sformatf("STATUS reads %h", status));
      if (want != ANY_CODE && status[5:4] !== previous && status[5:4] !== 2'(want))
        fail($sformatf("%s: STATUS.RESULT read %s while the command ran (before %s, expected %s)",
                       command_text(command), result_name(status[5:4]), result_name(previous), result_name(2'(want))));
      if (moved && status[5:4] === previous && previous !== 2'(want))
        fail($sformatf("%s: STATUS.RESULT went back to %s", command_text(command), result_name(previous)));
      if (status[5:4] !== previous) moved = 1;
      if (status[0] === 1'b0) break;
      if (polls > limit) begin
        fail($sformatf("%s: no result after %0d polls", command_text(command), polls));
        break;
      end
    end
    code = status[5:4];
    last_result = code;
  endtask

  // Apply what the result code says happened
  function automatic void settle(command_t command, logic [1:0] code);
    logic [1:0] model_code;
    int g;
    g = command.slice * SLOTS + command.slot;
    if (code == RESULT_DONE || code == RESULT_REFUSED) begin
      if (command.op == OP_WRITE_PATTERN && code == RESULT_DONE && granted_bubbles - bubbles_at_go < 2 * WORDS)
        fail($sformatf("WRITE_PATTERN done after only %0d granted bubbles", granted_bubbles - bubbles_at_go));

      // A pattern write uses every grant in this count, and needs 512 of them
      if (command.op == OP_WRITE_PATTERN && code == RESULT_DONE && usable_bubbles < 2 * WORDS)
        fail($sformatf("WRITE_PATTERN done after only %0d usable granted bubbles", usable_bubbles));
      model_code = model.execute(command);
      if (model_code != code)
        fail($sformatf("model gives %s for %s, the block %s", result_name(model_code), command_text(command),
                       result_name(code)));
    end else if (code == RESULT_ABORTED && command.op == OP_WRITE_PATTERN) begin
      model.forget_pattern(command.table_id, g);
    end
    window_open = 0;
    bubble_req_allowed = 0;
    command_pending = 0;
    commands_run++;
  endfunction

  // Commands run in one process as well; want is a result code, or ANY_CODE for the model's
  command_t command_request;
  int command_want;
  bit command_quiet;
  int unsigned command_requests;
  int unsigned command_served;

  task automatic run(command_t command, int want = ANY_CODE, bit quiet = 0);
    command_request = command;
    command_want = want;
    command_quiet = quiet;
    command_requests++;
    wait (command_served == command_requests);
  endtask

  // Stage, GO and check one command
  initial begin : command_executor
    logic [1:0] code;
    command_t command;
    int want;
    command_requests = 0;
    command_served = 0;
    forever begin
      wait (command_served != command_requests);
      command = command_request;
      want = command_want;
      if (want == ANY_CODE) want = model.outcome(command);
      stage(command);
      wait_idle();
      note_go(command);
      ahb_write(REG_CTRL, 32'd1);
      wait_result(command, want, code);
      if (code !== 2'(want))
        fail($sformatf("%s: RESULT %s, expected %s", command_text(command), result_name(code), result_name(2'(want))));
      settle(command, code);
      if (!command_quiet && command.op == OP_WRITE_PATTERN)
        progress($sformatf("%s: %s after %0d usable bubbles", command_text(command), result_name(code), usable_bubbles));
      else if (!command_quiet)
        progress($sformatf("%s: %s", command_text(command), result_name(code)));
      command_served = command_requests;
    end
  end

  // With load_over_ones set, a slot first gets a match-all pattern, so that its real pattern has to clear
  // bits in every word whatever the SRAMs held at power-up
  bit load_over_ones;

  task automatic load_slot(int table_id, int global_slot, logic [KEY_BITS-1:0] value, logic [KEY_BITS-1:0] mask,
                           int attr);
    if (load_over_ones) run(make_command(OP_WRITE_PATTERN, table_id, global_slot, 0, '0, '0), RESULT_DONE, 1);
    run(make_command(OP_WRITE_PATTERN, table_id, global_slot, 0, value, mask), RESULT_DONE);
    run(make_command(OP_WRITE_ATTR, table_id, global_slot, attr), RESULT_DONE, 1);
  endtask

  task automatic set_valid(int table_id, int global_slot);
    run(make_command(OP_SET_VALID, table_id, global_slot), RESULT_DONE, 1);
  endtask

  task automatic clear_valid(int table_id, int global_slot);
    run(make_command(OP_CLEAR_VALID, table_id, global_slot), RESULT_DONE, 1);
  endtask

  task automatic commit();
    run(make_command(OP_COMMIT), RESULT_DONE);
  endtask

  task automatic copy_valid();
    run(make_command(OP_COPY_VALID), RESULT_DONE);
  endtask

  // ---------------------------------------------------------------------------
  // Patterns

  function automatic logic [KEY_BITS-1:0] prefix_value(logic [63:0] prefix);
    return {16'd0, prefix};
  endfunction

  function automatic logic [KEY_BITS-1:0] prefix_mask(int length);
    logic [63:0] mask;
    mask = '0;
    for (int i = 0; i < length; i++) mask[63 - i] = 1;
    return {16'd0, mask};
  endfunction

  typedef struct {
    int src_class;
    int dst_class;
    int next_header;
    int src_port;
    int dst_port;
    int tcp_flags;
    int traffic_class;
    int ingress_port;
  } rule_fields_t;

  localparam int ANY = -1;

  function automatic rule_fields_t any_fields();
    rule_fields_t fields;
    fields.src_class = ANY;
    fields.dst_class = ANY;
    fields.next_header = ANY;
    fields.src_port = ANY;
    fields.dst_port = ANY;
    fields.tcp_flags = ANY;
    fields.traffic_class = ANY;
    fields.ingress_port = ANY;
    return fields;
  endfunction

  function automatic void rule_pattern(rule_fields_t fields, output logic [KEY_BITS-1:0] value,
                                       output logic [KEY_BITS-1:0] mask);
    value = '0;
    mask = '0;
    if (fields.src_class != ANY) begin value[79:72] = 8'(fields.src_class); mask[79:72] = '1; end
    if (fields.dst_class != ANY) begin value[71:64] = 8'(fields.dst_class); mask[71:64] = '1; end
    if (fields.next_header != ANY) begin value[63:56] = 8'(fields.next_header); mask[63:56] = '1; end
    if (fields.src_port != ANY) begin value[55:40] = 16'(fields.src_port); mask[55:40] = '1; end
    if (fields.dst_port != ANY) begin value[39:24] = 16'(fields.dst_port); mask[39:24] = '1; end
    if (fields.tcp_flags != ANY) begin value[23:16] = 8'(fields.tcp_flags); mask[23:16] = 8'(fields.tcp_flags); end
    if (fields.traffic_class != ANY) begin value[15:8] = 8'(fields.traffic_class); mask[15:8] = '1; end
    if (fields.ingress_port != ANY) begin value[7:0] = 8'(fields.ingress_port); mask[7:0] = '1; end
  endfunction

  // Set every slot that holds a pattern valid in the shadow epoch
  task automatic validate_used();
    for (int t = 0; t < TABLES; t++) begin
      for (int i = 0; i < model.used_size(t); i++) begin
        if (model.is_written(t, model.used_at(t, i))) set_valid(t, model.used_at(t, i));
      end
    end
  endtask

  task automatic load_prefix(int table_id, int global_slot, logic [63:0] prefix, int length, int class_id);
    load_slot(table_id, global_slot, prefix_value(prefix), prefix_mask(length), class_id);
  endtask

  task automatic load_rule(int global_slot, rule_fields_t fields, int priority_value);
    logic [KEY_BITS-1:0] value;
    logic [KEY_BITS-1:0] mask;
    rule_pattern(fields, value, mask);
    load_slot(TABLE_RULE, global_slot, value, mask, priority_value);
  endtask

  function automatic int at(int slice, int slot);
    return slice * SLOTS + slot;
  endfunction

  function automatic header_t make_directed(logic [63:0] src, logic [63:0] dst, int next_header, int dst_port,
                                            int tcp_flags, int ingress_port);
    header_t header;
    header.src_prefix = src;
    header.dst_prefix = dst;
    header.next_header = 8'(next_header);
    header.src_port = 16'(1024 + below(4096));
    header.dst_port = 16'(dst_port);
    header.tcp_flags = 8'(tcp_flags);
    header.traffic_class = 8'(below(256));
    header.ingress_port = 8'(ingress_port);
    return header;
  endfunction

  // Tables of the lookup run
  localparam logic [63:0] SRC_64 = 64'h2001_0db8_0001_0002;
  localparam logic [63:0] SRC_48 = 64'h2001_0db8_0001_0000;
  localparam logic [63:0] SRC_32 = 64'h2001_0db8_0000_0000;
  localparam logic [63:0] DST_48 = 64'hfd00_1234_5678_0000;
  localparam logic [63:0] DST_8 = 64'hfd00_0000_0000_0000;

  // Slots spread over the slices and over the bits of the slot number
  task automatic load_lookup_tables();
    rule_fields_t fields;
    progress("loading the lookup tables");
    load_prefix(TABLE_SRC, at(0, 1), SRC_64, 64, 8'h15);
    load_prefix(TABLE_SRC, at(3, 70), SRC_32, 32, 8'h10);
    load_prefix(TABLE_SRC, at(5, 0), SRC_64, 64, 8'h13);

    // a class on the empty slot below the /32, which would turn the /32's class into the /64's if it leaked
    run(make_command(OP_WRITE_ATTR, TABLE_SRC, at(3, 69), 8'h05), RESULT_DONE, 1);
    load_prefix(TABLE_DST, at(1, 113), DST_48, 48, 8'h23);
    load_prefix(TABLE_DST, at(2, 40), DST_8, 8, 8'h21);
    fields = any_fields();
    fields.dst_class = 8'h23;
    fields.next_header = 6;
    fields.dst_port = 443;
    load_rule(at(1, 19), fields, 12'h800);
    fields.dst_class = ANY;
    load_rule(at(1, 110), fields, 12'h800);
    fields.src_class = 8'h15;
    load_rule(at(5, 8), fields, 12'h7ff);
    fields = any_fields();
    fields.src_class = 0;
    fields.dst_class = 0;
    fields.tcp_flags = 8'h10;
    load_rule(at(6, 101), fields, 12'hfff);
    fields = any_fields();
    fields.dst_class = 8'h21;
    fields.next_header = 6;
    load_rule(at(3, 127), fields, 12'h800);
    validate_used();
    commit();
  endtask

  // Headers that reach every case of those tables
  task automatic add_lookup_headers();
    logic [63:0] sources[$];
    logic [63:0] destinations[$];
    int ports[$];
    sources = '{64'h2001_0db8_0001_0002, 64'h2001_0db8_0001_0003, 64'h2001_0db8_7777_0000, 64'h3000_0000_0000_0000};
    destinations = '{64'hfd00_1234_5678_0001, 64'hfd00_1234_0001_0000, 64'hfd99_0000_0000_0000,
                     64'h2001_0000_0000_0000};
    ports = '{443, 80};
    foreach (sources[s]) begin
      foreach (destinations[d]) begin
        foreach (ports[p]) begin
          directed.push_back(make_directed(sources[s], destinations[d], 6, ports[p], 8'h10, 1));
          directed.push_back(make_directed(sources[s], destinations[d], 17, ports[p], 8'h02, 5));
        end
      end
    end
  endtask

  // Hand-worked cases of those tables, which check the model itself
  task automatic check_model_cases();
    header_t header;
    result_t result;
    if (model.compress(TABLE_SRC, 64'h2001_0db8_0001_0002, model.epoch) != 8'h15)
      fail("model: the /64 in slice 0 must beat its copy in slice 5");
    if (model.compress(TABLE_SRC, 64'h2001_0db8_0001_0003, model.epoch) != 8'h10) fail("model: /32 expected");
    if (model.compress(TABLE_DST, 64'hfd00_1234_5678_9999, model.epoch) != 8'h23) fail("model: dst /48 expected");
    if (model.compress(TABLE_DST, 64'hfd01_0000_0000_0000, model.epoch) != 8'h21) fail("model: dst /8 expected");
    if (model.compress(TABLE_DST, 64'h2001_0000_0000_0000, model.epoch) != 8'h00) fail("model: dst miss expected");
    header = make_directed(64'h2001_0db8_0001_0003, 64'hfd00_1234_5678_0001, 6, 443, 8'h10, 1);
    result = model.lookup(header, model.epoch);
    if (result != {1'b1, RULE_BITS'(at(1, 19))}) fail($sformatf("model: tie within slice 1, got %s", rule_text(result)));
    header.dst_prefix = 64'hfd99_0000_0000_0000;
    result = model.lookup(header, model.epoch);
    if (result != {1'b1, RULE_BITS'(at(1, 110))}) fail($sformatf("model: tie across slices, got %s", rule_text(result)));
    header.src_prefix = 64'h2001_0db8_0001_0002;
    result = model.lookup(header, model.epoch);
    if (result != {1'b1, RULE_BITS'(at(5, 8))}) fail($sformatf("model: priority over slot, got %s", rule_text(result)));
    header.dst_port = 80;
    result = model.lookup(header, model.epoch);
    if (result != {1'b1, RULE_BITS'(at(3, 127))}) fail($sformatf("model: dst class rule, got %s", rule_text(result)));
    header = make_directed(64'h3000_0000_0000_0000, 64'h2001_0000_0000_0000, 17, 80, 8'h10, 1);
    result = model.lookup(header, model.epoch);
    if (result != {1'b1, RULE_BITS'(at(6, 101))}) fail($sformatf("model: double miss rule, got %s", rule_text(result)));
    header.tcp_flags = 8'h02;
    result = model.lookup(header, model.epoch);
    if (result.hit) fail($sformatf("model: ACK clear must miss, got %s", rule_text(result)));
    header.tcp_flags = 8'h10;
    header.src_prefix = 64'h2001_0db8_7777_0000;
    result = model.lookup(header, model.epoch);
    if (result.hit) fail($sformatf("model: rule miss expected, got %s", rule_text(result)));
    progress("model cases checked");
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Hold rst_n low for a number of tenths of a nanosecond
  task automatic core_reset_pulse(int tenths);
    rst_n = 0;
    repeat (tenths) #0.1;
    rst_n = 1;
    core_resets++;
  endtask

  // Drop rst_n for some cycles at a negedge and wait until headers are taken again
  task automatic core_reset_cycles(int cycles);
    int unsigned e3_before;
    @(negedge clk);
    #0.088;
    core_reset_pulse(7 * cycles);
    e3_before = e3_headers;
    core_cycles(4);
    if (traffic_on && header_pct == 100 && e3_headers == e3_before) fail("no header was taken at E3");
  endtask

  // Release ahb_hresetn just after an edge, so that the next transfer has its address phase at E1
  task automatic fabric_reset_release(int cycles);
    @(negedge ahb_hclk);
    ahb_hresetn = 0;
    fabric_cycles(cycles);
    @(posedge ahb_hclk);
    #0.2;
    ahb_hresetn = 1;
    last_result = RESULT_NONE;
  endtask

  // Reset the fabric and return when the next transfer has its address phase at E3
  task automatic fabric_reset_cycles(int cycles);
    fabric_reset_release(cycles);
    fabric_cycles(2);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic test_lookup();
    load_over_ones = 1;
    load_lookup_tables();
    load_over_ones = 0;
    check_model_cases();
    add_lookup_headers();
    directed_pct = 70;
    random_pct = 20;
    traffic(100, 100);
    core_cycles(500);
    progress($sformatf("%0d results, %0d hits", results_checked, results_hit));
    traffic(70, 100, 20, 20);
    core_cycles(200);
    drain();
  endtask

  task automatic test_epoch();
    rule_fields_t fields;
    header_t header;
    load_prefix(TABLE_SRC, at(0, 5), SRC_48, 48, 8'h11);
    fields = any_fields();
    fields.src_class = 8'h11;
    load_rule(at(0, 7), fields, 20);
    set_valid(TABLE_SRC, at(0, 5));
    set_valid(TABLE_RULE, at(0, 7));
    commit();
    for (int i = 0; i < 8; i++) begin
      header = make_directed(SRC_48 | 64'(below(1 << 16)), 64'(rand64()), 6, 443, 8'h10, 1);
      directed.push_back(header);
    end
    directed_pct = 70;
    random_pct = 10;

    // remap the /48 to a new class and move its rule, both in the shadow epoch
    load_prefix(TABLE_SRC, at(7, 61), SRC_48, 48, 8'h31);
    fields.src_class = 8'h31;
    load_rule(at(5, 6), fields, 20);
    load_rule(at(2, 2), fields, 15);
    set_valid(TABLE_SRC, at(7, 61));
    clear_valid(TABLE_SRC, at(0, 5));
    set_valid(TABLE_RULE, at(5, 6));
    clear_valid(TABLE_RULE, at(0, 7));
    progress("remap staged, committing under traffic");
    traffic(100, 100);
    core_cycles(40);
    commit();
    core_cycles(60);

    // two COMMITs back to back, the second while the first epoch drains
    copy_valid();
    set_valid(TABLE_RULE, at(2, 2));
    commit();
    commit();
    core_cycles(60);

    // a priority rewritten right after its slot left the epoch that lookups still use
    commit();
    clear_valid(TABLE_RULE, at(2, 2));
    clear_valid(TABLE_RULE, at(5, 6));
    commit();
    clear_valid(TABLE_RULE, at(5, 6));
    run(make_command(OP_WRITE_ATTR, TABLE_RULE, at(5, 6), 1), RESULT_DONE);
    set_valid(TABLE_RULE, at(5, 6));
    set_valid(TABLE_RULE, at(2, 2));
    commit();
    core_cycles(60);
    copy_valid();
    clear_valid(TABLE_SRC, at(7, 61));
    commit();
    core_cycles(60);
    progress($sformatf("%0d COMMIT windows, %0d saw the switch", window_id, window_switched.num()));
    if (window_switched.num() < 3) fail("too few COMMIT windows saw the new epoch");
    drain();
  endtask

  task automatic test_rewrite();
    rule_fields_t fields;
    header_t header;
    fields = any_fields();
    fields.dst_port = 80;
    load_rule(at(2, 65), fields, 1);
    load_prefix(TABLE_SRC, at(5, 3), 64'h2001_0db8_0000_0000, 32, 8'h41);
    fields = any_fields();
    fields.src_class = 8'h41;
    load_rule(at(2, 54), fields, 2);
    set_valid(TABLE_RULE, at(2, 65));
    set_valid(TABLE_RULE, at(2, 54));
    set_valid(TABLE_SRC, at(5, 3));
    commit();
    for (int i = 0; i < 4; i++) begin
      header = make_directed(64'h2001_0db8_0000_0000 | 64'(below(65536)), 64'h1, 17, 80, 0, 1);
      directed.push_back(header);
      header.dst_port = 443;
      directed.push_back(header);
      header.dst_port = 336;
      directed.push_back(header);
      header.src_prefix = 64'h2001_0db9_0000_0000 | 64'(below(65536));
      directed.push_back(header);
      header.src_prefix = 64'h2001_0cb8_0000_0000;
      directed.push_back(header);
      header.src_prefix = 64'h2001_0cb9_0000_0000;
      directed.push_back(header);
    end
    directed_pct = 80;
    traffic(100, 100);
    core_cycles(200);

    // free the slots in both epochs
    clear_valid(TABLE_RULE, at(2, 65));
    clear_valid(TABLE_SRC, at(5, 3));
    commit();
    clear_valid(TABLE_RULE, at(2, 65));
    clear_valid(TABLE_SRC, at(5, 3));

    // rewrite them with patterns that must clear bits of the old ones
    fields = any_fields();
    fields.dst_port = 443;
    load_rule(at(2, 65), fields, 1);
    load_prefix(TABLE_SRC, at(5, 3), 64'h2001_0cb9_0000_0000, 32, 8'h41);
    set_valid(TABLE_RULE, at(2, 65));
    set_valid(TABLE_SRC, at(5, 3));
    commit();
    progress("rewritten slots live");
    core_cycles(600);
    drain();
  endtask

  task automatic test_refuse();
    rule_fields_t fields;
    transfer_t list[$];
    logic [31:0] rdata[$];
    bit taken[$];
    logic [KEY_BITS-1:0] value;
    logic [KEY_BITS-1:0] mask;
    command_t pattern;
    command_t second;
    logic [1:0] code;

    // register map
    expect_read(REG_INFO, {8'd0, 8'(LATENCY), 8'(SLICES), 8'(SLOTS)}, "INFO");
    expect_read(REG_STATUS, 32'h0, "STATUS after reset");
    expect_read(REG_CTRL, 32'h0, "CTRL");
    ahb_write(REG_CMD, 32'hffff_ffff);
    expect_read(REG_CMD, 32'h007f_0737, "CMD unused bits");
    ahb_write(REG_ATTR, 32'hffff_ffff);
    expect_read(REG_ATTR, 32'h0000_0fff, "ATTR unused bits");
    ahb_write(REG_VALUE2, 32'hffff_ffff);
    expect_read(REG_VALUE2, 32'h0000_ffff, "VALUE2 unused bits");
    ahb_write(REG_MASK2, 32'hffff_ffff);
    expect_read(REG_MASK2, 32'h0000_ffff, "MASK2 unused bits");
    ahb_write(REG_INFO, 32'h0);
    expect_read(REG_INFO, {8'd0, 8'(LATENCY), 8'(SLICES), 8'(SLOTS)}, "INFO after a write");
    ahb_write(12'h034, 32'h1234_5678);
    expect_read(12'h034, 32'h0, "unmapped 034");
    expect_read(12'hffc, 32'h0, "unmapped ffc");
    expect_read(12'h01c, 32'h0, "unmapped 01c");
    ahb_write(REG_STATUS, 32'h31);
    expect_read(REG_STATUS, 32'h0, "STATUS after a write");
    ahb_write(REG_CTRL, 32'hffff_fffe);
    fabric_cycles(12);
    expect_read(REG_STATUS, 32'h0, "STATUS after a CTRL write without GO");

    // back-to-back write and read, byte offset bits ignored
    list = {};
    list.push_back(wr(REG_VALUE0, 32'hcafe_f00d));
    list.push_back(rd(REG_VALUE0));
    list.push_back(wr(REG_VALUE1 | 12'h2, 32'h1357_9bdf));
    list.push_back(rd(REG_VALUE1 | 12'h1));
    list.push_back(wr(REG_MASK0, 32'h0f0f_0f0f));
    list.push_back(wr(REG_MASK1, 32'h7777_7777));
    list.push_back(rd(REG_MASK0));
    list.push_back(rd(REG_MASK1));
    ahb_run(list, rdata, taken);
    if (rdata[1] !== 32'hcafe_f00d) fail($sformatf("read after write gave %h", rdata[1]));
    if (rdata[3] !== 32'h1357_9bdf) fail($sformatf("VALUE1 with offset bits gave %h", rdata[3]));
    if (rdata[6] !== 32'h0f0f_0f0f || rdata[7] !== 32'h7777_7777) fail("MASK0 or MASK1 read back wrong");

    // transfers that must not start
    list = {};
    list.push_back(wr(REG_VALUE0, 32'h1111_1111));
    list[0].trans = HTRANS_IDLE;
    list.push_back(wr(REG_VALUE0, 32'h2222_2222));
    list[1].trans = HTRANS_BUSY;
    list.push_back(wr(REG_VALUE0, 32'h3333_3333));
    list[2].select = 0;
    list.push_back(wr(REG_VALUE0, 32'h4444_4444));
    list[3].ready = 0;
    list.push_back(rd(REG_INFO));
    list[4].trans = HTRANS_IDLE;
    ahb_run(list, rdata, taken);
    if (rdata[4] !== 32'h0) fail("idle read returned data");
    expect_read(REG_VALUE0, 32'hcafe_f00d, "VALUE0 after transfers that do not start");
    progress("registers checked");

    // one valid rule and the source slot whose class it needs
    fields = any_fields();
    fields.src_class = 8'h33;
    fields.dst_port = 22;
    load_rule(at(1, 1), fields, 5);
    load_prefix(TABLE_SRC, at(3, 18), 64'h2001_0db8_0000_0000, 32, 8'h33);
    set_valid(TABLE_RULE, at(1, 1));
    set_valid(TABLE_SRC, at(3, 18));
    commit();
    random_pct = 10;
    traffic(90, 100);

    // GO while BUSY: a second GO and a COMMIT behind a running pattern write must not run
    clear_valid(TABLE_RULE, at(1, 1));
    fields.dst_port = 23;
    rule_pattern(fields, value, mask);
    pattern = make_command(OP_WRITE_PATTERN, TABLE_RULE, at(6, 1), 0, value, mask);
    traffic(90, 60);
    stage(pattern);
    wait_idle();
    note_go(pattern);
    list = {};
    list.push_back(wr(REG_CTRL, 32'd1));
    list.push_back(wr(REG_CTRL, 32'd1));
    ahb_run(list, rdata, taken);
    second = make_command(OP_COMMIT);
    stage(second);
    fabric_cycles(20);
    ahb_write(REG_CTRL, 32'd1);
    expect_read(REG_CMD, cmd_word(second), "CMD staged while BUSY");
    wait_result(pattern, RESULT_DONE, code);
    if (code !== RESULT_DONE) fail($sformatf("pattern write gave %s", result_name(code)));
    settle(pattern, code);
    progress("GO while BUSY ignored");
    core_cycles(60);
    traffic(90, 100);
    run(make_command(OP_WRITE_ATTR, TABLE_RULE, at(6, 1), 6), RESULT_DONE);
    set_valid(TABLE_RULE, at(6, 1));

    // valid in the current epoch, in the shadow epoch, and in the current one only
    fields.dst_port = 8080;
    rule_pattern(fields, value, mask);
    run(make_command(OP_WRITE_PATTERN, TABLE_SRC, at(3, 18), 0, value, mask), RESULT_REFUSED);
    run(make_command(OP_WRITE_ATTR, TABLE_SRC, at(3, 18), 8'h77), RESULT_REFUSED);
    run(make_command(OP_WRITE_PATTERN, TABLE_RULE, at(6, 1), 0, value, mask), RESULT_REFUSED);
    run(make_command(OP_WRITE_ATTR, TABLE_RULE, at(6, 1), 0), RESULT_REFUSED);
    run(make_command(OP_WRITE_ATTR, TABLE_RULE, at(1, 1), 0), RESULT_REFUSED);
    run(make_command(OP_WRITE_PATTERN, TABLE_RULE, at(1, 1), 0, value, mask), RESULT_REFUSED);
    core_cycles(60);

    // codes and tables that do not exist
    run(make_command(3'd0, TABLE_RULE, at(1, 2)), RESULT_REFUSED);
    run(make_command(3'd7, TABLE_RULE, at(1, 2)), RESULT_REFUSED);
    run(make_command(OP_WRITE_PATTERN, 3, at(1, 2), 0, '1, '1), RESULT_REFUSED);
    run(make_command(OP_WRITE_ATTR, 3, at(1, 2), 5), RESULT_REFUSED);
    run(make_command(OP_SET_VALID, 3, at(1, 1)), RESULT_REFUSED);
    run(make_command(OP_CLEAR_VALID, 3, at(6, 1)), RESULT_REFUSED);
    run(make_command(OP_COPY_VALID, 3, at(6, 1)), RESULT_DONE);
    run(make_command(OP_COMMIT, 3, at(6, 1)), RESULT_DONE);
    core_cycles(100);
    drain();
  endtask

  task automatic test_bubble();
    rule_fields_t fields;
    fields = any_fields();
    fields.src_port = 5000;
    load_rule(at(5, 84), fields, 3);
    set_valid(TABLE_RULE, at(5, 84));
    commit();

    // two nested destination prefixes in one slice, the lower slot with the longer prefix
    load_prefix(TABLE_DST, at(3, 20), 64'hfd00_1234_0000_0000, 32, 8'h65);
    load_prefix(TABLE_DST, at(3, 85), 64'hfd00_1200_0000_0000, 24, 8'h9a);
    random_pct = 20;

    // grants with headers, stray grants and idle cycles around pattern writes
    progress("rule pattern write among mixed cycles");
    traffic(60, 50, 30, 40);
    fields.src_port = 6000;
    fields.dst_class = 8'h65;
    load_rule(at(5, 78), fields, 2);
    progress("destination pattern write among mixed cycles");
    traffic(50, 50, 50, 50);
    load_prefix(TABLE_DST, at(4, 5), 64'hfd00_0000_0000_0000, 12, 8'h65);
    run(make_command(OP_WRITE_ATTR, TABLE_RULE, at(5, 84), 9), RESULT_REFUSED);
    set_valid(TABLE_RULE, at(5, 78));
    set_valid(TABLE_DST, at(4, 5));
    set_valid(TABLE_DST, at(3, 20));
    set_valid(TABLE_DST, at(3, 85));
    commit();

    // grants with no request, then idle, then a header with a grant in every cycle
    traffic(0, 0, 100, 0);
    core_cycles(100);
    traffic(0, 0, 0, 0);
    core_cycles(50);
    traffic(100, 0, 0, 100);
    core_cycles(200);
    traffic(30, 100, 30, 30);
    core_cycles(200);
    drain();
  endtask

  // Waits of the paced writes, in core cycles
  localparam int PACED_HOLD_CYCLES = 100;
  localparam int PACED_END_CYCLES = 200;

  // Run one WRITE_PATTERN on paced grants, which must end on exactly the 512th of them. With lead set, a
  // grant in the cycle before seq_bubble_req rises comes first and must not count, and the last grant is
  // held back until the 511th has had time to end the write.
  task automatic paced_write(command_t command, bit lead);
    logic [31:0] status;
    logic [1:0] code;
    int waited;
    int polls;
    string name;
    name = command_text(command);
    if (lead) name = {name, " behind a lead grant"};

    // Stop the traffic and let lookups in flight return
    traffic_on = 0;
    core_cycles(LATENCY + 4);

    // Arm the pacer and GO
    paced_lead = lead;
    paced_first = lead ? 2 : 1;
    paced_limit = lead ? 2 * WORDS - 1 : 2 * WORDS;
    paced_given = 0;
    paced_cycle = -1;
    paced_lead_grant = 0;
    paced_fall_edge = 0;
    stage(command);
    wait_idle();
    note_go(command);
    paced_on = 1;
    ahb_write(REG_CTRL, 32'd1);

    // Wait for the grants
    waited = 0;
    while (paced_given < paced_limit && waited < 6 * WORDS + 400) begin
      core_cycles(1);
      waited++;
    end
    if (paced_cycle < 0) fail($sformatf("%s: seq_bubble_req never rose", name));
    else if (paced_given < paced_limit) fail($sformatf("%s: seq_bubble_req fell after %0d grants", name, paced_given));

    // Hold the last grant back while the write must still run
    if (lead && paced_given == paced_limit) begin
      if (!paced_lead_grant) fail($sformatf("%s: no grant in the cycle before seq_bubble_req rose", name));
      core_cycles(PACED_HOLD_CYCLES);
      ahb_read(REG_STATUS, status);
      if (seq_bubble_req !== 1'b1 || status[0] !== 1'b1) begin
        fail($sformatf("%s: ended on the 511th grant given while seq_bubble_req was high (now %b, STATUS %h)", name,
                       seq_bubble_req, status));
      end else begin
        progress($sformatf("%s: still running %0d cycles after the 511th grant", name, PACED_HOLD_CYCLES));
        paced_limit = 2 * WORDS;
        waited = 0;
        while (paced_given < paced_limit && waited < 10) begin
          core_cycles(1);
          waited++;
        end
      end
    end

    // Wait for the request to fall after the last grant
    waited = 0;
    while (seq_bubble_req === 1'b1 && waited < PACED_END_CYCLES) begin
      core_cycles(1);
      waited++;
    end

    // Grant one at a time if it did not, to learn on which grant the write ends
    if (seq_bubble_req === 1'b1) begin
      ahb_read(REG_STATUS, status);
      fail($sformatf("%s: seq_bubble_req still high and STATUS %h, %0d cycles after the 512th grant", name, status,
                     waited));
      while (seq_bubble_req === 1'b1 && paced_given < 3 * WORDS - 1) begin
        paced_limit = paced_given + 1;
        waited = 0;
        while (seq_bubble_req === 1'b1 && waited < PACED_HOLD_CYCLES) begin
          core_cycles(1);
          waited++;
        end
      end
      if (seq_bubble_req === 1'b1) begin
        fail($sformatf("%s: seq_bubble_req still high after %0d grants, aborting with a core reset", name,
                       paced_given));
        paced_on = 0;
        core_reset_cycles(2);
        wait_result(command, RESULT_ABORTED, code);
        settle(command, code);
        return;
      end
      progress($sformatf("%s: the write ended on grant %0d", name, paced_given));
    end

    // Read STATUS until BUSY falls
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 20);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: STATUS.BUSY still 1 after %0d reads once seq_bubble_req fell", name, polls));
      wait_result(command, RESULT_DONE, code);
    end else begin
      code = status[5:4];
      last_result = code;
      if (code !== RESULT_DONE) fail($sformatf("%s: RESULT %s", name, result_name(code)));
    end
    paced_on = 0;
    settle(command, code);
    progress($sformatf("%s: %0d grants in cycles %0d to %0d of the request, which fell %0d cycles after the last, %s",
                       name, paced_given, paced_first, paced_last_edge - paced_rise_edge,
                       paced_fall_edge - paced_last_edge, result_name(code)));
  endtask

  // Prefixes of the paced writes: 0 without a lead grant, 1 with one, and 2 near both but matching neither
  function automatic logic [63:0] edge_source(int index);
    case (index)
      0: return 64'h2001_0db8_aa00_0000 | (rand64() & 64'h00ff_ffff);
      1: return 64'h2001_0db8_bb00_0000 | (rand64() & 64'h00ff_ffff);
      default: return 64'h2001_0db8_ab00_0000 | (rand64() & 64'h00ff_ffff);
    endcase
  endfunction

  function automatic logic [63:0] edge_destination(int index);
    case (index)
      0: return 64'hfd77_0000_0000_0000 | (rand64() & 64'h0000_ffff_ffff_ffff);
      1: return 64'hfd88_0000_0000_0000 | (rand64() & 64'h0000_00ff_ffff_ffff);
      default: return 64'hfd78_0000_0000_0000 | (rand64() & 64'h0000_ffff_ffff_ffff);
    endcase
  endfunction

  function automatic command_t prefix_write(int table_id, int global_slot, logic [63:0] prefix, int length);
    return make_command(OP_WRITE_PATTERN, table_id, global_slot, 0, prefix_value(prefix) & prefix_mask(length),
                        prefix_mask(length));
  endfunction

  function automatic header_t edge_header(int source, int destination, int port);
    header_t header;
    header = make_directed(edge_source(source), edge_destination(destination), 6, port, 0, 3);
    header.src_port = 16'd1000;
    return header;
  endfunction

  task automatic test_bubble_edges();
    rule_fields_t fields;
    logic [KEY_BITS-1:0] value;
    logic [KEY_BITS-1:0] mask;
    command_t writes[$];
    int attrs[$];
    result_t result;
    int unsigned hits_before;

    // Patterns for every table, one set without and one with a lead grant
    fields = any_fields();
    fields.src_class = 8'h61;
    fields.dst_class = 8'h62;
    fields.dst_port = 8443;
    rule_pattern(fields, value, mask);
    writes.push_back(prefix_write(TABLE_SRC, at(2, 33), edge_source(0), 40));
    writes.push_back(prefix_write(TABLE_DST, at(6, 90), edge_destination(0), 16));
    writes.push_back(make_command(OP_WRITE_PATTERN, TABLE_RULE, at(4, 17), 0, value, mask));
    attrs.push_back(8'h61);
    attrs.push_back(8'h62);
    attrs.push_back(7);
    fields.src_class = 8'h63;
    fields.dst_class = 8'h64;
    rule_pattern(fields, value, mask);
    writes.push_back(prefix_write(TABLE_SRC, at(5, 41), edge_source(1), 40));
    writes.push_back(prefix_write(TABLE_DST, at(1, 66), edge_destination(1), 24));
    writes.push_back(make_command(OP_WRITE_PATTERN, TABLE_RULE, at(7, 120), 0, value, mask));
    attrs.push_back(8'h63);
    attrs.push_back(8'h64);
    attrs.push_back(9);

    // Write each table on 512 grants from the cycle after the rise
    progress("512 grants, one every third cycle from the cycle after seq_bubble_req rises");
    for (int i = 0; i < 3; i++) paced_write(writes[i], 0);

    // Write each table again behind a grant in the cycle before the rise
    progress("a grant in every cycle before seq_bubble_req rises, then 512 from cycle 2");
    for (int i = 3; i < 6; i++) paced_write(writes[i], 1);

    // Give the slots classes and priorities and make them live
    random_pct = 20;
    traffic(100, 0);
    foreach (writes[i]) begin
      run(make_command(OP_WRITE_ATTR, writes[i].table_id, at(writes[i].slice, writes[i].slot), attrs[i]), RESULT_DONE,
          1);
      set_valid(writes[i].table_id, at(writes[i].slice, writes[i].slot));
    end
    commit();

    // Check the model on both hits and their near misses
    result = model.lookup(edge_header(0, 0, 8443), model.epoch);
    if (result != {1'b1, RULE_BITS'(at(4, 17))})
      fail($sformatf("model: first rule expected, got %s", rule_text(result)));
    result = model.lookup(edge_header(1, 1, 8443), model.epoch);
    if (result != {1'b1, RULE_BITS'(at(7, 120))})
      fail($sformatf("model: second rule expected, got %s", rule_text(result)));
    result = model.lookup(edge_header(0, 1, 8443), model.epoch);
    if (result.hit) fail($sformatf("model: mixed classes must miss, got %s", rule_text(result)));
    result = model.lookup(edge_header(2, 0, 8443), model.epoch);
    if (result.hit) fail($sformatf("model: near source must miss, got %s", rule_text(result)));
    result = model.lookup(edge_header(1, 2, 8443), model.epoch);
    if (result.hit) fail($sformatf("model: near destination must miss, got %s", rule_text(result)));
    result = model.lookup(edge_header(0, 0, 8444), model.epoch);
    if (result.hit) fail($sformatf("model: other port must miss, got %s", rule_text(result)));

    // Look up every pairing of the written prefixes and their near misses
    for (int s = 0; s < 3; s++) begin
      for (int d = 0; d < 3; d++) begin
        directed.push_back(edge_header(s, d, 8443));
        directed.push_back(edge_header(s, d, 8443));
        directed.push_back(edge_header(s, d, 8444));
      end
    end
    directed_pct = 60;
    hits_before = results_hit;
    traffic(100, 100);
    core_cycles(400);
    drain();
    progress($sformatf("%0d results hit after the paced writes", results_hit - hits_before));
    if (results_hit == hits_before) fail("no lookup hit after the paced writes");
  endtask

  task automatic test_core_reset();
    rule_fields_t fields;
    logic [1:0] code;
    command_t command;
    logic [KEY_BITS-1:0] value;
    logic [KEY_BITS-1:0] mask;
    fields = any_fields();
    fields.src_class = 8'h51;
    load_rule(at(2, 8), fields, 9);
    fields = any_fields();
    fields.src_class = 0;
    fields.dst_port = 53;
    load_rule(at(2, 9), fields, 4);

    // a lower global slot with a worse priority, which wins once a reset has zeroed both
    fields.src_class = ANY;
    load_rule(at(1, 55), fields, 9);
    load_prefix(TABLE_SRC, at(6, 1), 64'h2001_0db8_0000_0000, 32, 8'h51);
    set_valid(TABLE_RULE, at(2, 8));
    set_valid(TABLE_RULE, at(2, 9));
    set_valid(TABLE_RULE, at(1, 55));
    set_valid(TABLE_SRC, at(6, 1));
    commit();
    random_pct = 10;
    traffic(100, 100);
    core_cycles(100);

    // reset in mid-traffic, after which valid bits, classes and priorities read as cleared
    progress("core reset in mid-traffic");
    core_reset_cycles(3);
    core_cycles(100);
    wait_idle();
    set_valid(TABLE_RULE, at(2, 8));
    set_valid(TABLE_RULE, at(2, 9));
    set_valid(TABLE_RULE, at(1, 55));
    set_valid(TABLE_SRC, at(6, 1));
    commit();
    core_cycles(100);

    // reset during a pattern write, which must not run again
    progress("core reset during WRITE_PATTERN");
    traffic(70, 70);
    fields = any_fields();
    fields.dst_port = 7777;
    rule_pattern(fields, value, mask);
    command = make_command(OP_WRITE_PATTERN, TABLE_RULE, at(4, 4), 0, value, mask);
    stage(command);
    wait_idle();
    note_go(command);
    ahb_write(REG_CTRL, 32'd1);
    fork
      wait_result(command, RESULT_ABORTED, code);
      begin
        wait (granted_bubbles - bubbles_at_go > 150);
        core_reset_cycles(2);
      end
    join
    if (code !== RESULT_ABORTED) fail($sformatf("pattern write cut by a reset read %s", result_name(code)));
    settle(command, code);
    progress($sformatf("WRITE_PATTERN: %s", result_name(code)));
    traffic(70, 100, 30);
    core_cycles(300);

    // reset just after a COMMIT's GO, at several phases
    for (int phase = 0; phase < 3; phase++) begin
      set_valid(TABLE_RULE, at(2, 9));
      command = make_command(OP_COMMIT);
      stage(command);
      wait_idle();
      note_go(command);
      ahb_write(REG_CTRL, 32'd1);
      #0.2;
      repeat (phase) #0.3;
      core_reset_pulse(7 * (1 + phase));
      wait_result(command, RESULT_ABORTED, code);
      if (code !== RESULT_ABORTED) fail($sformatf("COMMIT cut by a reset read %s", result_name(code)));
      settle(command, code);
      progress($sformatf("COMMIT at phase %0d: %s", phase, result_name(code)));
      core_cycles(40);
    end

    // one-cycle pulses, no result from before them may leave
    progress("one-cycle core resets");
    traffic(100, 100);
    set_valid(TABLE_SRC, at(6, 1));
    set_valid(TABLE_RULE, at(2, 9));
    commit();
    core_cycles(40);
    @(negedge clk);
    core_reset_pulse(7);
    core_cycles(60);
    set_valid(TABLE_RULE, at(2, 9));
    commit();
    core_cycles(40);
    @(negedge clk);
    #0.177;
    core_reset_pulse(4);
    core_cycles(100);
    if (e3_headers + 3 < core_resets)
      fail($sformatf("only %0d of %0d resets saw a header at E3", e3_headers, core_resets));
    progress($sformatf("%0d core resets, %0d headers at E3, %0d dropped", core_resets, e3_headers, headers_dropped));
    drain();
  endtask

  task automatic test_fabric_reset();
    rule_fields_t fields;
    logic [1:0] code;
    command_t pattern;
    command_t second;
    transfer_t list[$];
    logic [31:0] rdata[$];
    bit taken[$];
    logic [KEY_BITS-1:0] value;
    logic [KEY_BITS-1:0] mask;
    fields = any_fields();
    fields.dst_port = 25;
    load_rule(at(3, 30), fields, 5);
    set_valid(TABLE_RULE, at(3, 30));
    commit();
    random_pct = 10;
    traffic(90, 80);

    // fabric reset in the middle of a pattern write
    fields.dst_port = 8080;
    rule_pattern(fields, value, mask);
    pattern = make_command(OP_WRITE_PATTERN, TABLE_RULE, at(3, 31), 0, value, mask);
    stage(pattern);
    wait_idle();
    note_go(pattern);
    ahb_write(REG_CTRL, 32'd1);
    wait (granted_bubbles - bubbles_at_go > 100);
    progress("fabric reset during WRITE_PATTERN");
    fabric_reset_release(3);

    // E1 and E2 are ignored, E3 is taken, and the GO falls while the core is busy
    second = make_command(OP_SET_VALID, TABLE_RULE, at(3, 31));
    list = {};
    list.push_back(wr(REG_VALUE0, 32'h5555_5555));
    list.push_back(rd(REG_INFO));
    list.push_back(wr(REG_CMD, cmd_word(second)));
    list.push_back(wr(REG_CTRL, 32'd1));
    list.push_back(rd(REG_STATUS));
    list.push_back(rd(REG_CMD));
    list.push_back(rd(REG_VALUE0));
    ahb_run(list, rdata, taken);
    if (taken[0] || taken[1]) fail("a transfer at E1 or E2 was taken");
    if (!taken[2]) fail("the transfer at E3 was not taken");
    if (rdata[1] !== 32'h0) fail($sformatf("read at E2 gave %h", rdata[1]));
    if (rdata[4][0] !== 1'b1) fail("STATUS.BUSY low while the core still writes");
    if (rdata[4][5:4] !== RESULT_NONE) fail($sformatf("RESULT %s after a fabric reset", result_name(rdata[4][5:4])));
    if (rdata[5] !== cmd_word(second)) fail($sformatf("CMD written at E3 reads %h", rdata[5]));
    if (rdata[6] !== 32'h0) fail($sformatf("VALUE0 written at E1 reads %h", rdata[6]));
    last_result = RESULT_NONE;
    wait_result(pattern, RESULT_NONE, code);
    if (code !== RESULT_NONE) fail($sformatf("RESULT %s after the cut-off pattern write", result_name(code)));
    settle(pattern, RESULT_DONE);
    progress("pattern write finished in the core, its result lost");

    // the SET_VALID behind the reset must not have run, so WRITE_ATTR is taken
    traffic(90, 100);
    commit();
    core_cycles(60);
    run(make_command(OP_WRITE_ATTR, TABLE_RULE, at(3, 31), 2), RESULT_DONE);
    set_valid(TABLE_RULE, at(3, 31));
    commit();
    core_cycles(100);

    // reset while idle, then an access at E3
    for (int phase = 0; phase < 3; phase++) begin
      fabric_reset_release(1 + phase);
      list = {};
      list.push_back(rd(REG_INFO));
      list.push_back(rd(REG_INFO));
      list.push_back(rd(REG_INFO));
      list.push_back(rd(REG_STATUS));
      ahb_run(list, rdata, taken);
      if (rdata[0] !== 32'h0 || rdata[1] !== 32'h0) fail("INFO read at E1 or E2 returned data");
      if (rdata[2] !== {8'd0, 8'(LATENCY), 8'(SLICES), 8'(SLOTS)}) fail($sformatf("INFO at E3 read %h", rdata[2]));
      wait_idle();
      if (last_result !== RESULT_NONE) fail("RESULT not cleared by the fabric reset");
      #0.37;
    end
    clear_valid(TABLE_RULE, at(3, 30));
    commit();
    core_cycles(100);
    drain();
  endtask

  task automatic test_handshake();
    rule_fields_t fields;
    logic [1:0] code;
    command_t command;
    command_t other;
    transfer_t list[$];
    logic [31:0] rdata[$];
    bit taken[$];
    logic [KEY_BITS-1:0] value;
    logic [KEY_BITS-1:0] mask;
    fields = any_fields();
    fields.dst_port = 3000;
    fields.traffic_class = 8'hb8;
    load_rule(at(7, 7), fields, 6);
    fields.traffic_class = ANY;
    set_valid(TABLE_RULE, at(7, 7));
    commit();
    random_pct = 10;
    traffic(90, 100);

    // staging writes right after GO must not reach the running command
    fields.dst_port = 1000;
    rule_pattern(fields, value, mask);
    command = make_command(OP_WRITE_PATTERN, TABLE_RULE, at(7, 8), 0, value, mask);
    stage(command);
    wait_idle();
    note_go(command);
    other = make_command(OP_SET_VALID, TABLE_SRC, at(0, 9));
    list = {};
    list.push_back(wr(REG_CTRL, 32'd1));
    list.push_back(wr(REG_CMD, cmd_word(other)));
    list.push_back(wr(REG_VALUE0, 32'hffff_ffff));
    list.push_back(wr(REG_MASK1, 32'h0));
    list.push_back(wr(REG_VALUE1, 32'hffff_ffff));
    ahb_run(list, rdata, taken);
    wait_result(command, RESULT_DONE, code);
    settle(command, code);
    progress($sformatf("pattern write with its staging rewritten behind it: %s", result_name(code)));
    run(make_command(OP_WRITE_ATTR, TABLE_RULE, at(7, 8), 2), RESULT_DONE, 1);
    set_valid(TABLE_RULE, at(7, 8));
    commit();
    core_cycles(60);

    // fabric reset right after GO
    fields.dst_port = 2000;
    rule_pattern(fields, value, mask);
    command = make_command(OP_WRITE_PATTERN, TABLE_RULE, at(7, 9), 0, value, mask);
    stage(command);
    wait_idle();
    note_go(command);
    ahb_write(REG_CTRL, 32'd1);
    fabric_reset_cycles(1);
    wait_result(command, RESULT_NONE, code);
    if (code !== RESULT_NONE) fail($sformatf("RESULT %s after a fabric reset", result_name(code)));
    settle(command, RESULT_DONE);
    progress("pattern write kept its command through a fabric reset");
    run(make_command(OP_WRITE_ATTR, TABLE_RULE, at(7, 9), 1), RESULT_DONE, 1);
    set_valid(TABLE_RULE, at(7, 9));
    commit();
    core_cycles(60);

    // refused commands never read DONE, starting from NONE
    for (int phase = 0; phase < 3; phase++) begin
      fabric_reset_cycles(1 + phase);
      fabric_cycles(phase);
      repeat (phase) #0.3;
      run(make_command(OP_WRITE_ATTR, TABLE_RULE, at(7, 7), 0), RESULT_REFUSED);
      run(make_command(OP_WRITE_PATTERN, TABLE_RULE, at(7, 9), 0, value, mask), RESULT_REFUSED, 1);
    end

    // short core reset around a GO, at several phases of the two clocks
    for (int phase = 0; phase < 6; phase++) begin
      command = make_command(OP_SET_VALID, TABLE_RULE, at(7, 8));
      stage(command);
      wait_idle();
      note_go(command);
      fork
        ahb_write(REG_CTRL, 32'd1);
        begin
          @(negedge ahb_hclk);
          #0.5;
          repeat (phase) #0.35;
          core_reset_pulse(10);
        end
      join
      wait_result(command, RESULT_ABORTED, code);
      if (code !== RESULT_ABORTED) fail($sformatf("GO around a core reset read %s", result_name(code)));
      settle(command, code);
      progress($sformatf("GO around a 1 ns core reset, phase %0d: %s", phase, result_name(code)));

      // a refused command after ABORTED must read REFUSED
      run(make_command(phase % 2 ? 3'd7 : OP_SET_VALID, 3, at(7, 8)), RESULT_REFUSED, 1);
      commit();
      core_cycles(30);
    end

    // GO a few fabric cycles after the reset, taken or ignored but never run
    for (int phase = 0; phase < 3; phase++) begin
      command = make_command(OP_SET_VALID, TABLE_RULE, at(7, 8));
      run(make_command(3'd0), RESULT_REFUSED, 1);
      stage(command);
      wait_idle();
      @(negedge ahb_hclk);
      core_reset_pulse(10);
      fabric_cycles(1 + phase);
      note_go(command);
      ahb_write(REG_CTRL, 32'd1);
      wait_result(command, ANY_CODE, code);
      if (code !== RESULT_ABORTED && code !== RESULT_REFUSED)
        fail($sformatf("GO %0d fabric cycles after a core reset read %s", 1 + phase, result_name(code)));
      settle(command, RESULT_ABORTED);
      progress($sformatf("GO %0d fabric cycles after a core reset: %s", 1 + phase, result_name(code)));
      commit();
      core_cycles(30);
    end
    drain();
  endtask

  // One field a fabric cycle: GO for a CTRL write, W for another write, and for a STATUS read its BUSY
  // bit followed by RESULT as N, D, R or A
  function automatic string trace_text(transfer_t list[$], logic [31:0] rdata[$], int first, int last);
    string text;
    string letters;
    letters = "NDRA";
    text = "";
    for (int i = first; i <= last && i < list.size(); i++) begin
      if (text != "") text = {text, " "};
      if (list[i].write && list[i].addr == REG_CTRL) text = {text, "GO"};
      else if (list[i].write) text = {text, "W"};
      else if ($isunknown(rdata[i][5:0])) text = {text, "X"};
      else text = {text, $sformatf("%b%c", rdata[i][0], letters[rdata[i][5:4]])};
    end
    return text;
  endfunction

  function automatic bit is_go(transfer_t transfer);
    return transfer.write && transfer.addr == REG_CTRL && transfer.data[0];
  endfunction

  function automatic bit is_status(transfer_t transfer);
    return !transfer.write && transfer.addr == REG_STATUS;
  endfunction

  // BUSY rises only at a taken GO or a reset, so BUSY 0 read in the cycle before a GO still holds in the
  // GO's own data phase. That GO must be taken, and the read in the cycle after it then shows BUSY 1.
  function automatic int check_go_rule(transfer_t list[$], logic [31:0] rdata[$], string what);
    int certain;
    certain = 0;
    for (int i = 1; i + 1 < list.size(); i++) begin
      if (is_go(list[i]) && is_status(list[i - 1]) && is_status(list[i + 1]) && go_taken(rdata[i - 1][0])) begin
        certain++;
        if (rdata[i + 1][0] !== 1'b1)
          fail($sformatf("%s: GO in fabric cycle %0d, after STATUS read %h, was lost (STATUS %h after it)", what,
                         ahb_cycle[i], rdata[i - 1], rdata[i + 1]));
      end
    end
    return certain;
  endfunction

  // Index of the first STATUS read from index first on that satisfies a test, else -1
  function automatic int find_read(transfer_t list[$], logic [31:0] rdata[$], int first, int busy, int code);
    for (int i = first; i < list.size(); i++) begin
      if (!is_status(list[i])) continue;
      if (busy >= 0 && rdata[i][0] !== 1'(busy)) continue;
      if (code >= 0 && rdata[i][5:4] !== 2'(code)) continue;
      return i;
    end
    return -1;
  endfunction

  int unsigned bubble_req_fell;

  always @(negedge seq_bubble_req) bubble_req_fell = hedge;

  task automatic test_go_busy();
    rule_fields_t fields;
    command_t pattern;
    command_t follow;
    command_t first;
    command_t second;
    transfer_t list[$];
    logic [31:0] rdata[$];
    bit taken[$];
    logic [KEY_BITS-1:0] value;
    logic [KEY_BITS-1:0] mask;
    logic [1:0] code;
    int go_count;
    int unsigned first_cycle;
    int unsigned last_cycle;
    int free_cycle;
    int done_index;
    int free_index;
    int go_index;
    int tail;
    int go_delay;
    transfer_t issued[$];
    bit go_was_taken;
    int in_tail;
    int past_tail;
    string outcome;
    random_pct = 10;
    traffic(90, 80);

    // the cycles between RESULT and BUSY of a short command, with a second GO while it runs; a refused
    // command first makes the old RESULT differ from the new one
    first = make_command(OP_WRITE_ATTR, TABLE_RULE, at(4, 60), 1);
    second = make_command(3'd0, TABLE_RULE, at(4, 61));
    run(make_command(3'd7, TABLE_RULE, at(4, 61)), RESULT_REFUSED, 1);
    stage(first);
    wait_idle();
    note_go(first);
    list = {};
    list.push_back(wr(REG_CTRL, 32'd1));
    list.push_back(wr(REG_CMD, cmd_word(second)));
    list.push_back(rd(REG_STATUS));
    list.push_back(wr(REG_CTRL, 32'd1));
    for (int i = 0; i < 24; i++) list.push_back(rd(REG_STATUS));
    ahb_run(list, rdata, taken);
    void'(check_go_rule(list, rdata, "GO while WRITE_ATTR runs"));
    done_index = find_read(list, rdata, 0, -1, RESULT_DONE);
    free_index = find_read(list, rdata, 0, 0, -1);
    progress($sformatf("STATUS from the GO in fabric cycle %0d: %s", ahb_cycle[0],
                       trace_text(list, rdata, 0, list.size() - 1)));
    tail = BUSY_TAIL_CYCLES;
    if (done_index < 0 || free_index < done_index) begin
      fail("STATUS did not read DONE ahead of BUSY 0");
    end else begin
      tail = ahb_cycle[free_index] - ahb_cycle[done_index];
      progress($sformatf("RESULT read DONE %0d fabric cycles after the GO, and BUSY fell %0d cycles later",
                         ahb_cycle[done_index] - ahb_cycle[0], tail));
      if (tail > BUSY_TAIL_CYCLES) fail($sformatf("BUSY fell %0d fabric cycles after RESULT", tail));
    end
    wait_idle();
    if (last_result !== RESULT_DONE)
      fail($sformatf("a GO while WRITE_ATTR ran gave RESULT %s", result_name(last_result)));
    settle(first, RESULT_DONE);

    // GO a set number of fabric cycles after STATUS first reads DONE
    in_tail = 0;
    past_tail = 0;
    for (int delay = 1; delay <= tail + 2; delay++) begin
      run(make_command(3'd7, TABLE_RULE, at(4, 61)), RESULT_REFUSED, 1);
      first = make_command(OP_WRITE_ATTR, TABLE_RULE, at(4, 60), 8 + delay);
      stage(first);
      wait_idle();
      note_go(first);
      list = {};
      list.push_back(wr(REG_CTRL, 32'd1));
      list.push_back(wr(REG_CMD, cmd_word(second)));
      list.push_back(rd_until(REG_STATUS, 32'h30, 32'(RESULT_DONE) << 4));
      for (int i = 1; i < delay; i++) list.push_back(rd(REG_STATUS));
      list.push_back(wr(REG_CTRL, 32'd1));
      for (int i = 0; i < 8; i++) list.push_back(rd(REG_STATUS));
      ahb_run(list, rdata, taken);
      issued = ahb_issued;
      go_index = issued.size() - 9;
      void'(check_go_rule(issued, rdata, "GO after DONE"));
      done_index = find_read(issued, rdata, 0, -1, RESULT_DONE);
      go_delay = (done_index >= 0) ? ahb_cycle[go_index] - ahb_cycle[done_index] : -1;
      if (go_delay != delay) fail($sformatf("GO landed %0d fabric cycles after DONE, not %0d", go_delay, delay));
      wait_idle();
      go_was_taken = (last_result === RESULT_REFUSED);
      if (go_was_taken) outcome = "taken";
      else outcome = "dropped";
      if (!go_was_taken && last_result !== RESULT_DONE)
        fail($sformatf("RESULT %s after a GO behind WRITE_ATTR", result_name(last_result)));
      if (go_was_taken && rdata[go_index + 1][0] !== 1'b1) fail("a taken GO read BUSY 0 in the next cycle");
      if (!go_was_taken && go_taken(rdata[go_index - 1][0])) fail("a GO written after BUSY read 0 was dropped");
      settle(first, RESULT_DONE);
      if (go_was_taken) settle(second, RESULT_REFUSED);
      if (rdata[go_index - 1][0] === 1'b1) in_tail++;
      else past_tail++;
      progress($sformatf("GO %0d fabric cycles after STATUS first read DONE: %s, STATUS %s", delay, outcome,
                         trace_text(issued, rdata, done_index, go_index + 3)));
    end
    if (in_tail == 0 || past_tail == 0)
      fail($sformatf("the GOs met BUSY 1 behind DONE %0d times and BUSY 0 %0d times, both are needed", in_tail,
                     past_tail));

    // GO again and again while a pattern write that a fabric reset cut off still runs in the core
    fields = any_fields();
    fields.dst_port = 143;
    rule_pattern(fields, value, mask);
    pattern = make_command(OP_WRITE_PATTERN, TABLE_RULE, at(4, 51), 0, value, mask);
    stage(pattern);
    wait_idle();
    note_go(pattern);
    ahb_write(REG_CTRL, 32'd1);
    wait (usable_bubbles > 40);
    progress("fabric reset during WRITE_PATTERN, then GO while the core still writes");
    fabric_reset_release(2);
    follow = make_command(OP_SET_VALID, TABLE_RULE, at(4, 51));
    list = {};
    list.push_back(rd(REG_STATUS));
    list.push_back(rd(REG_STATUS));
    list.push_back(rd(REG_STATUS));
    list.push_back(wr(REG_CMD, cmd_word(follow)));
    ahb_run(list, rdata, taken);
    if (taken[0] || taken[1] || !taken[2]) fail("transfers at E1 to E3 were taken wrongly");
    if (rdata[2] !== 32'h1) fail($sformatf("STATUS at E3 read %h, expected BUSY 1 and RESULT NONE", rdata[2]));
    go_count = 0;
    first_cycle = 0;
    while (usable_bubbles < 2 * WORDS - 120) begin
      list = {};
      for (int i = 0; i < 8; i++) begin
        list.push_back(rd(REG_STATUS));
        list.push_back(wr(REG_CTRL, 32'd1));
      end
      list.push_back(rd(REG_STATUS));
      ahb_run(list, rdata, taken);
      void'(check_go_rule(list, rdata, "fabric reset"));
      for (int i = 0; i < list.size(); i += 2) begin
        if (rdata[i] !== 32'h1)
          fail($sformatf("STATUS read %h in fabric cycle %0d while the core still writes", rdata[i], ahb_cycle[i]));
      end
      if (first_cycle == 0) first_cycle = ahb_cycle[0];
      last_cycle = ahb_cycle[list.size() - 1];
      go_count += 8;
    end
    progress($sformatf("%0d GOs in fabric cycles %0d to %0d, STATUS read 1N in every cycle between them", go_count,
                       first_cycle, last_cycle));

    // BUSY falls once the core is idle, and none of those GOs was kept
    free_cycle = -1;
    for (int round = 0; round < 100 && free_cycle < 0; round++) begin
      list = {};
      for (int i = 0; i < 8; i++) list.push_back(rd(REG_STATUS));
      ahb_run(list, rdata, taken);
      foreach (rdata[i]) begin
        if (rdata[i][5:4] !== RESULT_NONE) fail($sformatf("STATUS read %h after the fabric reset", rdata[i]));
        if (free_cycle < 0 && rdata[i][0] === 1'b0) begin
          free_cycle = ahb_cycle[i];
          if (seq_bubble_req !== 1'b0) fail("STATUS.BUSY fell while the pattern write still asks for bubbles");
        end
      end
    end
    if (free_cycle < 0) begin
      fail("STATUS.BUSY never fell after the fabric reset");
    end else begin
      progress($sformatf("STATUS read 0N from fabric cycle %0d, %0d cycles after seq_bubble_req fell", free_cycle,
                         free_cycle - int'(bubble_req_fell)));
      if (free_cycle - int'(bubble_req_fell) > BUSY_TAIL_CYCLES)
        fail($sformatf("STATUS.BUSY fell %0d fabric cycles after the core", free_cycle - int'(bubble_req_fell)));
    end
    fabric_cycles(40);
    expect_read(REG_STATUS, 32'h0, "STATUS 40 fabric cycles after BUSY fell, with no GO since");
    if (seq_bubble_req !== 1'b0) fail("a pattern write started with no GO");
    settle(pattern, RESULT_DONE);
    last_result = RESULT_NONE;

    // a SET_VALID would make the slot valid, and WRITE_ATTR would then be refused
    run(make_command(OP_WRITE_ATTR, TABLE_RULE, at(4, 51), 3), RESULT_DONE);
    progress("no GO written while BUSY read 1 ran");

    // GO in every other fabric cycle while BUSY falls after a fabric reset
    fields.dst_port = 993;
    rule_pattern(fields, value, mask);
    pattern = make_command(OP_WRITE_PATTERN, TABLE_RULE, at(4, 52), 0, value, mask);
    stage(pattern);
    wait_idle();
    note_go(pattern);
    ahb_write(REG_CTRL, 32'd1);
    wait (usable_bubbles > 40);
    progress("fabric reset during WRITE_PATTERN, then GO while BUSY falls");
    fabric_reset_release(2);
    follow = make_command(OP_WRITE_ATTR, TABLE_RULE, at(4, 52), 4);
    list = {};
    list.push_back(rd(REG_STATUS));
    list.push_back(rd(REG_STATUS));
    list.push_back(wr(REG_CMD, cmd_word(follow)));
    list.push_back(wr(REG_ATTR, 32'(follow.attr)));
    ahb_run(list, rdata, taken);
    wait (usable_bubbles >= 2 * WORDS - 8);
    list = {};
    for (int i = 0; i < 14; i++) begin
      list.push_back(rd(REG_STATUS));
      list.push_back(wr(REG_CTRL, 32'd1));
    end
    list.push_back(rd(REG_STATUS));
    ahb_run(list, rdata, taken);
    progress($sformatf("from fabric cycle %0d: %s", ahb_cycle[0], trace_text(list, rdata, 0, list.size() - 1)));
    if (check_go_rule(list, rdata, "BUSY falling after a fabric reset") == 0 && find_read(list, rdata, 0, 0, -1) >= 0)
      fail("no GO followed a read of BUSY 0");
    if (seq_bubble_req !== 1'b0) fail("the pattern write outlasted the GOs");
    settle(pattern, RESULT_DONE);
    note_go(follow);
    last_result = RESULT_NONE;
    wait_result(follow, RESULT_DONE, code);
    if (code !== RESULT_DONE) fail($sformatf("no GO was taken once BUSY fell, RESULT %s", result_name(code)));
    settle(follow, code);

    // the written slots take part in lookups from here on
    set_valid(TABLE_RULE, at(4, 51));
    set_valid(TABLE_RULE, at(4, 52));
    commit();
    core_cycles(100);
    drain();
  endtask

  task automatic test_workload();
    rule_fields_t fields;
    int unsigned nonbubble;
    load_prefix(TABLE_SRC, at(7, 3), SRC_32, 32, 8'h12);
    load_prefix(TABLE_DST, at(7, 127), DST_8, 8, 8'h21);
    fields = any_fields();
    fields.next_header = 6;
    fields.dst_port = 443;
    load_rule(at(1, 100), fields, 10);
    validate_used();
    commit();
    add_lookup_headers();
    directed_pct = 50;
    random_pct = 10;
    progress("sustained traffic");
    measure_cycles = 0;
    measure_results = 0;
    measuring = 1;
    traffic(100, 25);
    core_cycles(300);
    fields = any_fields();
    fields.src_class = 8'h12;
    fields.dst_class = 8'h21;
    load_rule(at(6, 60), fields, 1);
    set_valid(TABLE_RULE, at(6, 60));
    commit();
    core_cycles(500);
    measuring = 0;
    traffic_on = 0;
    core_cycles(LATENCY + 4);
    nonbubble = measure_cycles;
    progress($sformatf("%0d results for %0d non-bubble cycles", measure_results, nonbubble));
    if (nonbubble == 0) fail("no cycles measured");
    else $display("FIGURE lookups_per_kcycle %0d", (measure_results * 1000) / nonbubble);
  endtask

  // Random mixes of everything above
  task automatic random_load(int table_id);
    int g;
    int tries;
    rule_fields_t fields;
    tries = 0;
    do begin
      g = below(GLOBAL_SLOTS);
      tries++;
    end while (model.is_valid(table_id, g) && tries < 20);
    if (model.is_valid(table_id, g)) return;
    if (table_id == TABLE_RULE) begin
      fields = any_fields();
      if (chance(60)) fields.src_class = 8'h80 + below(3);
      if (chance(40)) fields.dst_class = 8'h90 + below(3);
      if (chance(30)) fields.dst_port = below(4);
      if (chance(20)) fields.next_header = chance(50) ? 6 : 17;
      if (chance(15)) fields.tcp_flags = 8'h01 << below(8);
      if (chance(15)) fields.ingress_port = below(4);
      if (chance(10)) fields.src_class = 0;
      load_rule(g, fields, below(6));
    end else begin
      load_prefix(table_id, g, {16'h2001 + 16'(table_id), 48'(rand64())}, 16 + 8 * below(5),
                  (table_id == TABLE_SRC ? 8'h80 : 8'h90) + below(3));
    end
  endtask

  function automatic int random_slot(int table_id);
    int count;
    count = model.used_size(table_id);
    if (count == 0) return -1;
    return model.used_at(table_id, below(count));
  endfunction

  task automatic test_random();
    int g;
    int t;
    bit loaded;
    random_pct = 25;
    directed_pct = 0;
    traffic(60, 100);
    random_load(TABLE_SRC);
    random_load(TABLE_DST);
    random_load(TABLE_RULE);
    random_load(TABLE_RULE);
    validate_used();
    commit();
    loaded = 0;
    for (int step = 0; step < 18; step++) begin
      traffic(40 + below(61), 50 + below(51), below(40), below(40));
      t = below(3);
      g = random_slot(t);
      case (below(12))
        0: begin
          if (!loaded) random_load(below(3));
          loaded = 1;
        end
        1, 2: if (g >= 0 && model.is_written(t, g)) set_valid(t, g);
        3: if (g >= 0) clear_valid(t, g);
        4, 5: commit();
        6: copy_valid();
        7: if (g >= 0) run(make_command(OP_WRITE_ATTR, t, g, below(4096)));
        8: run(make_command(chance(50) ? 3'd0 : 3'd7, below(4), below(GLOBAL_SLOTS)), RESULT_REFUSED);
        9: begin
          progress("core reset");
          core_reset_cycles(1 + below(4));
          wait_idle();
        end
        10: begin
          progress("fabric reset");
          fabric_reset_cycles(1 + below(3));
        end
        default: core_cycles(50 + below(100));
      endcase
      core_cycles(below(40));
    end
    drain();
  endtask

  // End every run with a core reset, after which the slots it loaded come back with class and priority 0
  task automatic reset_epilogue();
    progress("closing core reset");
    random_pct = 20;
    traffic(80, 100);
    core_reset_cycles(2);
    wait_idle();
    validate_used();
    commit();
    core_cycles(80);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Top

  int limit_us;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    if (!$value$plusargs("test=%s", test_name)) test_name = "lookup";
    if (!$value$plusargs("seed=%d", seed)) seed = 7;
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(rand64());
    seed_ready = 1;
    $timeformat(-9, 3, " ns", 0);
    rst_n = 0;
    ahb_hresetn = 0;
    seq_hdr_valid = 0;
    seq_bubble_grant = 0;
    put_header('0);
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 0;
    ahb_hready = 1;
    scan_en = 0;
    scan_in = '0;
    traffic_on = 0;
    paced_on = 0;
    directed_pct = 0;
    random_pct = 20;
    load_over_ones = 0;
    last_result = RESULT_NONE;
    model = new();
    traffic(60, 100);
    $display("goldfield_acl_tb: test %s, seed %0d, clk %0.3f ns, ahb_hclk %0.3f ns", test_name, seed, CLK_PERIOD_NS,
             HCLK_PERIOD_NS);
    if (period_ns < CLK_PERIOD_NS * 0.99 || period_ns > CLK_PERIOD_NS * 1.01)
      fail($sformatf("+period_ns=%0.3f, but the bench runs clk at %0.3f ns", period_ns, CLK_PERIOD_NS));

    // reset both domains
    #(10.0);
    @(negedge clk);
    rst_n = 1;
    @(negedge ahb_hclk);
    ahb_hresetn = 1;
    fabric_cycles(3);
    core_cycles(4);

    case (test_name)
      "lookup": test_lookup();
      "epoch": test_epoch();
      "rewrite": test_rewrite();
      "refuse": test_refuse();
      "bubble": begin
        test_bubble();
        test_bubble_edges();
      end
      "bubble_edges": test_bubble_edges();
      "core_reset": test_core_reset();
      "fabric_reset": begin
        test_fabric_reset();
        test_go_busy();
      end
      "go_busy": test_go_busy();
      "handshake": test_handshake();
      "workload": test_workload();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "workload") reset_epilogue();

    progress($sformatf("%0d results checked (%0d hits), %0d commands, %0d headers dropped in reset",
                       results_checked, results_hit, commands_run, headers_dropped));
    if (results_checked == 0) fail("no result was checked");
    $display("FIGURE latency_cycles %0d", max_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 400;
    repeat (limit_us) #1000.0;
    $display("BENCH FAIL: watchdog after %0d us in test %s", limit_us, test_name);
    $fatal(1, "watchdog");
  end

endmodule
