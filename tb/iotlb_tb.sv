`timescale 1ns/1ps

// Self-checking top-level testbench of iotlb
module iotlb_tb;
  import iotlb_tb_pkg::*;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic test_mode = 0;

  logic [22:0] scan_out;
  logic [7:0] rp_req_valid;
  logic [7:0] rp_req_ready;
  logic [511:0] rp_req_data;
  logic [7:0] rp_rsp_valid;
  logic [7:0] rp_rsp_ready;
  logic [415:0] rp_rsp_data;
  logic ptw_miss_valid;
  logic [55:0] ptw_miss_data;
  logic ptw_miss_credit;
  logic ptw_fill_valid;
  logic [97:0] ptw_fill_data;
  logic ptw_fill_credit;
  logic axi_awvalid;
  logic axi_awready;
  logic [3:0] axi_awid;
  logic [47:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [3:0] axi_arid;
  logic [47:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [3:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;

  iotlb dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(23'h000000),
    .scan_out(scan_out),
    .rp_req_valid(rp_req_valid),
    .rp_req_ready(rp_req_ready),
    .rp_req_data(rp_req_data),
    .rp_rsp_valid(rp_rsp_valid),
    .rp_rsp_ready(rp_rsp_ready),
    .rp_rsp_data(rp_rsp_data),
    .ptw_miss_valid(ptw_miss_valid),
    .ptw_miss_data(ptw_miss_data),
    .ptw_miss_credit(ptw_miss_credit),
    .ptw_fill_valid(ptw_fill_valid),
    .ptw_fill_data(ptw_fill_data),
    .ptw_fill_credit(ptw_fill_credit),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  iotlb_port_driver ports (
    .clk(clk),
    .rst_n(rst_n),
    .rp_req_valid(rp_req_valid),
    .rp_req_ready(rp_req_ready),
    .rp_req_data(rp_req_data),
    .rp_rsp_valid(rp_rsp_valid),
    .rp_rsp_ready(rp_rsp_ready),
    .rp_rsp_data(rp_rsp_data)
  );

  iotlb_walker_model walker (
    .clk(clk),
    .rst_n(rst_n),
    .ptw_miss_valid(ptw_miss_valid),
    .ptw_miss_data(ptw_miss_data),
    .ptw_miss_credit(ptw_miss_credit),
    .ptw_fill_valid(ptw_fill_valid),
    .ptw_fill_data(ptw_fill_data),
    .ptw_fill_credit(ptw_fill_credit)
  );

  iotlb_axi_memory memory (
    .clk(clk),
    .rst_n(rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

  iotlb_ring_manager ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Clocks. The ring clock is offset so that its edges never meet a clk edge.
  real clk_period = 1.0;
  longint watchdog = 400000;

  initial begin : core_clock
    real half;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    half = clk_period / 2.0;
    forever begin
      #(half);
      clk = ~clk;
    end
  end

  initial begin : ring_clock
    int seed_value;
    real phase;
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    phase = 0.13 + 0.08 * real'(seed_value % 4);
    #(phase);
    forever begin
      #2.5;
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog) begin
      bench::fail($sformatf("watchdog: the run passed %0d cycles", watchdog));
    end
  end

  // Steps, resets and root-port requests

  task automatic step(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (!ports.idle() || iotlb_model::open_requests != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench::fail($sformatf("%s: %0d requests still open after %0d cycles", what, iotlb_model::open_requests, limit));
      end
    end
  endtask

  task automatic wait_ready(string what);
    int waited;
    waited = 0;
    while (!ports.ready_seen) begin
      @(negedge clk);
      waited++;
      if (waited > 600) begin
        bench::fail($sformatf("%s: rp_req_ready never rose after reset", what));
      end
    end
    step(2);
  endtask

  function automatic void core_reset_assert();
    rst_n = 0;
    core_in_reset = 1;
    iotlb_model::scoreboard::reset_core();
  endfunction

  function automatic void core_reset_release();
    rst_n = 1;
    core_in_reset = 0;
  endfunction

  task automatic start();
    @(negedge clk);
    core_reset_assert();
    ring_rst_n = 0;
    step(50);
    core_reset_release();
    #1.7;
    ring_rst_n = 1;
    wait_ready("start");
  endtask

  function automatic void send(int port, logic [15:0] domain, logic [35:0] gpn, bit write);
    ports.push(port, domain, gpn, write);
  endfunction

  // Read or write every page once, spread over the ports
  task automatic warm(logic [51:0] pages [$], bit write);
    foreach (pages[i]) begin
      send(i % PORTS, pages[i][51:36], pages[i][35:0], write);
    end
    wait_quiet(20000, "warm-up");
  endtask

  // Read every page once more and check which ones walk again
  task automatic expect_walks(logic [51:0] pages [$], bit walk [$], string what);
    int walks_before [$];
    foreach (pages[i]) begin
      walks_before.push_back(walker.walks_of(pages[i][51:36], pages[i][35:0]));
      send(bench::random_below(PORTS), pages[i][51:36], pages[i][35:0], 0);
    end
    wait_quiet(20000, what);
    foreach (pages[i]) begin
      if (walk[i] && walker.walks_of(pages[i][51:36], pages[i][35:0]) == walks_before[i]) begin
        bench::fail($sformatf("%s: domain %04x gpn %09x hit, but it should have been invalidated", what, pages[i][51:36],
                       pages[i][35:0]));
      end
      if (!walk[i] && walker.walks_of(pages[i][51:36], pages[i][35:0]) != walks_before[i]) begin
        bench::fail($sformatf("%s: domain %04x gpn %09x walked again, but it should have stayed cached", what,
                       pages[i][51:36], pages[i][35:0]));
      end
    end
  endtask

  // Register accesses over the ring

  // A read-write page of a line, bank set and bank, or of a later line
  function automatic logic [35:0] page_in_line(logic [15:0] domain, int line, int set, int bank);
    logic [35:0] gpn;
    gpn = {27'(line), 7'(set), 2'(bank)};
    while (bench::page_kind(domain, gpn) != KIND_READ_WRITE) begin
      gpn = gpn + 36'h200;
    end
    return gpn;
  endfunction

  // Ring reset alone at its minimum length, with no access outstanding
  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (8) @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1;
    repeat (3) @(posedge ring_clk);
    step(20);
  endtask

  function automatic logic [7:0] slot_register(int slot, int offset);
    return 8'h40 + 8'(slot * 4 + offset);
  endfunction

  function automatic logic [47:0] slot_base(int slot);
    return 48'h0100_0000_0000 + 48'(slot) * 48'h0010_0000;
  endfunction

  // Every ring word goes through one process, which keeps the simulator's code small
  logic [47:0] ring_word = '0;
  bit ring_forward = 0;
  event ring_request;
  event ring_finish;

  initial begin : ring_server
    forever begin
      @(ring_request);
      ring.transfer(ring_word, ring_forward);
      @(negedge clk);
      -> ring_finish;
    end
  end

  task automatic ring_word_transfer(input logic [47:0] word, input bit forward);
    ring_word = word;
    ring_forward = forward;
    -> ring_request;
    @(ring_finish);
  endtask

  task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                             output bit answered, output logic [1:0] status, output logic [31:0] read_data);
    ring_word_transfer({kind, 4'd0, 2'd0, address, data}, 0);
    answered = ring.answered;
    status = ring.answer_word[41:40];
    read_data = ring.answer_word[31:0];
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit answered;
    logic [1:0] status;
    ring_access(2'd1, address, 32'd0, answered, status, data);
    if (!answered || status != 2'd0) begin
      bench::fail($sformatf("read of register %02x answered with status %0d", address, status));
    end
  endtask

  task automatic reg_write_status(input logic [7:0] address, input logic [31:0] data, output logic [1:0] status);
    bit answered;
    logic [31:0] read_data;
    ring_access(2'd2, address, data, answered, status, read_data);
    if (!answered) begin
      bench::fail($sformatf("write of register %02x not answered", address));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] status;
    reg_write_status(address, data, status);
    if (status != 2'd0) begin
      bench::fail($sformatf("write of %08x to register %02x answered with status %0d", data, address, status));
    end
  endtask

  task automatic reg_write_refused(input logic [7:0] address, input logic [31:0] data, input string what);
    logic [1:0] status;
    reg_write_status(address, data, status);
    if (status != 2'd1) begin
      bench::fail($sformatf("%s: write of %08x to register %02x answered with status %0d, expected error", what, data,
                     address, status));
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != value) begin
      bench::fail($sformatf("%s: register %02x reads %08x, expected %08x under mask %08x", what, address, data, value, mask));
    end
  endtask

  // Poll until no command is busy, giving the cycle of the last poll that saw it busy
  task automatic wait_idle(input longint since, output longint last_busy, input string what);
    logic [31:0] status;
    longint sent;
    last_busy = since;
    for (int i = 0; i < 400; i++) begin
      sent = cycle;
      reg_read(REG_STATUS, status);
      if (!status[1]) begin
        return;
      end
      last_busy = sent;
    end
    bench::fail($sformatf("%s: command still busy after 400 polls", what));
  endtask

  task automatic command(input int kind, input int slot, output longint low, output longint high,
                         output logic [1:0] status);
    low = cycle;
    reg_write_status(REG_COMMAND, {25'd0, 3'(kind), 4'(slot)}, status);
    high = cycle;
  endtask

  // Harvest of a slot, in two halves so that a test can act while it runs, and the last one's status
  bit harvest_error = 0;

  task automatic harvest_start(int slot);
    logic [31:0] data;
    logic [1:0] status;
    longint low;
    longint high;
    reg_read(slot_register(slot, 3), data);
    if (data[0] != iotlb_model::slots[slot].buffer) begin
      bench::fail($sformatf("SLOT_STATUS[%0d] gives active buffer %0d, expected %0d", slot, data[0],
                     iotlb_model::slots[slot].buffer));
    end
    iotlb_model::scoreboard::harvest_begin(slot, cycle);
    command(COMMAND_HARVEST, slot, low, high, status);
    if (status != 2'd0) begin
      bench::fail($sformatf("harvest of enabled slot %0d refused", slot));
    end
    iotlb_model::scoreboard::harvest_accepted(slot, high);
  endtask

  task automatic harvest_finish(int slot);
    harvest_complete(slot);
    iotlb_model::scoreboard::clear_buffer(slot, !iotlb_model::slots[slot].buffer);
  endtask

  // Completion and its checks, leaving the released buffer for software to read
  task automatic harvest_complete(int slot);
    logic [31:0] data;
    longint last_busy;
    wait_idle(iotlb_model::slots[slot].harvest_low, last_busy, "harvest");
    iotlb_model::scoreboard::harvest_busy(slot, last_busy);
    reg_read(REG_COMMAND, data);
    if (data[31] || data[6:4] != 3'(COMMAND_HARVEST) || data[3:0] != 4'(slot)) begin
      bench::fail($sformatf("COMMAND reads %08x after the harvest of slot %0d", data, slot));
    end
    harvest_error = data[30];
    iotlb_model::scoreboard::harvest_done(slot, data[30]);
    slot_status_check(slot, "harvest");
  endtask

  // SLOT_STATUS against the model: active buffer, not busy, and each buffer's error bit
  function automatic logic [31:0] error_bit(bit buffer);
    return buffer ? 32'h0000_0008 : 32'h0000_0002;
  endfunction

  function automatic logic [31:0] active_error_bit(int slot);
    return error_bit(iotlb_model::slots[slot].buffer);
  endfunction

  task automatic slot_status_check(int slot, string what);
    logic [31:0] data;
    longint sent;
    bit must;
    bit may;
    sent = cycle;
    reg_read(slot_register(slot, 3), data);
    if (data[0] != iotlb_model::slots[slot].buffer || data[2]) begin
      bench::fail($sformatf("%s: SLOT_STATUS[%0d] reads %08x, expected buffer %0d and not busy", what, slot, data,
                            iotlb_model::slots[slot].buffer));
    end
    for (int b = 0; b < 2; b++) begin
      iotlb_model::scoreboard::error_expected(slot, b[0], sent, must, may);
      if (must && (data & error_bit(b[0])) == 0) begin
        bench::fail($sformatf("%s: SLOT_STATUS[%0d] reads %08x, but error%0d must be set after an AXI error on buffer %0d",
                              what, slot, data, b, b));
      end
    end
    for (int b = 0; b < 2; b++) begin
      iotlb_model::scoreboard::error_expected(slot, b[0], sent, must, may);
      if (!may && (data & error_bit(b[0])) != 0) begin
        bench::fail($sformatf("%s: SLOT_STATUS[%0d] reads %08x, but no error is charged to buffer %0d", what, slot, data,
                              b));
      end
    end
  endtask

  // The bit of a page in one buffer of a slot, as memory holds it
  function automatic bit bitmap_bit(int slot, bit buffer, logic [35:0] gpn);
    logic [511:0] data;
    data = bench::memory_line(iotlb_model::scoreboard::buffer_line(slot, buffer) + 42'(gpn[35:9]));
    return data[gpn[8:0]];
  endfunction

  // A 4 KB read-write page in a given bitmap line and bank, at a fresh bank set
  function automatic logic [35:0] page_at_line(logic [15:0] domain, int line, int bank);
    logic [35:0] gpn;
    for (int attempt = 0; attempt < 64; attempt++) begin
      gpn = {27'(line), 7'(bench::take_set(bank)), 2'(bank)};
      if (bench::page_kind(domain, gpn) == KIND_READ_WRITE && !page_used.exists({domain, gpn})) begin
        page_used[{domain, gpn}] = 1;
        return gpn;
      end
    end
    bench::fail($sformatf("bench found no read-write page in line %0d of bank %0d", line, bank));
    return '0;
  endfunction

  task automatic harvest(int slot);
    harvest_start(slot);
    harvest_finish(slot);
  endtask

  // Software clears both error bits of a slot
  task automatic slot_error_clear(int slot);
    reg_write(slot_register(slot, 3), 32'h0000_000a);
    iotlb_model::scoreboard::error_clear(slot, 2'b11);
    reg_expect(slot_register(slot, 3), 32'h0000_000a, 32'h0, "error bits after their clear");
  endtask

  // BITMAP_ERROR against the model, and against the value that the test expects of the ECO revision
  task automatic bitmap_error_expect(logic [31:0] value, string what);
    logic [31:0] data;
    iotlb_model::scoreboard::bitmap_error_begin();
    reg_read(REG_BITMAP_ERROR, data);
    iotlb_model::scoreboard::bitmap_error_read(data, what);
`ifndef IOTLB_ECO
    value = 32'h0;
`endif
    if (data != value) begin
      bench::fail($sformatf("%s: BITMAP_ERROR reads %08x, expected %08x", what, data, value));
    end
  endtask

  task automatic bitmap_error_write(logic [31:0] data);
    iotlb_model::scoreboard::bitmap_error_begin();
    reg_write(REG_BITMAP_ERROR, data);
    iotlb_model::scoreboard::bitmap_error_written(data, 1);
  endtask

  function automatic logic [31:0] bitmap_error_value(bit error, int slot);
    return {error, 27'd0, 4'(slot)};
  endfunction

  // A harvest whose flush of one dirty line fails, optionally held in memory until the test releases it
  task automatic failing_flush_start(input int slot, input logic [15:0] domain, input int line, input bit hold,
                                     output logic [41:0] address);
    logic [35:0] page;
    page = page_at_line(domain, line, line % BANKS);
    address = iotlb_model::scoreboard::buffer_line(slot, iotlb_model::slots[slot].buffer) + 42'(page[35:9]);
    memory.error_write[address] = 1;
    if (hold) begin
      memory.hold_write[address] = 1;
    end
    send(line % PORTS, domain, page, 1);
    wait_quiet(2000, "write to a line whose flush fails");
    harvest_start(slot);
  endtask

  task automatic failing_flush(int slot, logic [15:0] domain, int line);
    logic [41:0] address;
    failing_flush_start(slot, domain, line, 0, address);
    harvest_finish(slot);
    if (!harvest_error) begin
      bench::fail($sformatf("harvest of slot %0d completed ok after its flush of line %011x failed", slot, address));
    end
    memory.error_write.delete(address);
  endtask

  task automatic wait_write_held(logic [41:0] address, string what);
    int waited;
    waited = 0;
    while (!memory.waiting(address, 1)) begin
      step(1);
      waited++;
      if (waited > 3000) begin
        bench::fail($sformatf("%s: the write of line %011x never reached memory", what, address));
      end
    end
  endtask

  // Latency of the last response on a port
  function automatic int response_latency(int port);
    return int'(iotlb_model::last_response_cycle[port] -
                iotlb_model::requests[port][iotlb_model::last_response[port][51:41]].accepted);
  endfunction

  function automatic longint accepted_cycle(int port);
    return iotlb_model::requests[port][iotlb_model::last_response[port][51:41]].accepted;
  endfunction

  // Requests answered, and memory at rest, so that the bitmap unit is idle
  task automatic quiet_memory(string what);
    int waited;
    wait_quiet(5000, what);
    waited = 0;
    while (!memory.quiet()) begin
      step(1);
      waited++;
      if (waited > 5000) begin
        bench::fail($sformatf("%s: memory still busy", what));
      end
    end
    step(20);
  endtask

  task automatic slot_enable(int slot, logic [15:0] domain, int size, logic [47:0] base);
    logic [31:0] data;
    longint low;
    longint last_busy;
    reg_write(slot_register(slot, 1), base[43:12]);
    reg_write(slot_register(slot, 2), {28'd0, base[47:44]});
    reg_write(slot_register(slot, 0), {11'd0, 5'(size), domain});
    iotlb_model::scoreboard::enable_begin(slot, domain, size, base);
    walker.invalidation_seen = NEVER;
    low = cycle;
    reg_write(slot_register(slot, 0), {1'b1, 10'd0, 5'(size), domain});
    wait_idle(low, last_busy, "enable");
    walker.invalidation_seen = cycle;
    reg_read(slot_register(slot, 3), data);
    if (data[2]) begin
      bench::fail($sformatf("SLOT_STATUS[%0d] busy after its enable completed", slot));
    end
    reg_expect(slot_register(slot, 0), 32'hffff_ffff, {1'b1, 10'd0, 5'(size), domain}, "enabled slot");
    iotlb_model::scoreboard::enable_done(slot, low, data[0]);
  endtask

  task automatic slot_disable(int slot);
    longint low;
    longint last_busy;
    iotlb_model::scoreboard::disable_begin(slot);
    walker.invalidation_seen = NEVER;
    low = cycle;
    reg_write(slot_register(slot, 0), {11'd0, 5'(iotlb_model::slots[slot].size), iotlb_model::slots[slot].domain});
    wait_idle(low, last_busy, "disable");
    walker.invalidation_seen = cycle;
    iotlb_model::scoreboard::disable_done(slot, low, cycle);
  endtask

  task automatic invalidate_start(int kind, logic [15:0] domain, logic [35:0] gpn);
    logic [1:0] status;
    longint low;
    longint high;
    if (kind != COMMAND_INVALIDATE_ALL) begin
      reg_write(REG_INV_DOMAIN, {16'd0, domain});
    end
    if (kind == COMMAND_INVALIDATE_PAGE) begin
      reg_write(REG_INV_PAGE_LO, gpn[31:0]);
      reg_write(REG_INV_PAGE_HI, {28'd0, gpn[35:32]});
    end
    walker.invalidation_seen = NEVER;
    command(kind, 0, low, high, status);
    if (status != 2'd0) begin
      bench::fail($sformatf("invalidation of kind %0d refused", kind));
    end
  endtask

  task automatic invalidate_finish(int kind, logic [15:0] domain, logic [35:0] gpn);
    logic [31:0] data;
    longint last_busy;
    wait_idle(cycle, last_busy, "invalidation");
    walker.invalidation_seen = cycle;
    reg_read(REG_COMMAND, data);
    if (data[31] || data[30] || data[6:4] != 3'(kind)) begin
      bench::fail($sformatf("COMMAND reads %08x after an invalidation of kind %0d", data, kind));
    end
    bench::remap_invalidated(kind, domain, gpn, cycle);
  endtask

  task automatic invalidate(int kind, logic [15:0] domain, logic [35:0] gpn);
    invalidate_start(kind, domain, gpn);
    invalidate_finish(kind, domain, gpn);
  endtask

  // Wait until the walker has seen a number of walks of a page
  task automatic wait_walks(logic [15:0] domain, logic [35:0] gpn, int count, string what);
    int waited;
    waited = 0;
    while (walker.walks_of(domain, gpn) < count) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        bench::fail($sformatf("%s: gpn %09x has %0d walks, expected %0d", what, gpn, walker.walks_of(domain, gpn), count));
      end
    end
  endtask

  task automatic wait_response(int port, longint after, string what);
    int waited;
    waited = 0;
    while (iotlb_model::last_response_cycle[port] <= after) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        bench::fail($sformatf("%s: no response on port %0d", what, port));
      end
    end
  endtask

  // Everything returns to rest: requests answered, walker credits back, memory idle
  task automatic settle(string what);
    int waited;
    ports.traffic_on = 0;
    wait_quiet(60000, what);
    waited = 0;
    while (!walker.quiet() || !memory.quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        bench::fail($sformatf("%s: %0d walk credits and %0d result credits at the walker (%0d results sent, %0d credits returned), %0d walks open, memory %s",
                              what, walker.block_credits, walker.fill_credits, walker.results_total,
                              walker.credits_returned, walker.walks.size(), memory.quiet() ? "at rest" : "busy"));
      end
    end
  endtask

  function automatic void traffic(logic [52:0] pages [$], int percent, int write_percent);
    ports.traffic_pages = pages;
    ports.traffic_percent = percent;
    ports.traffic_write_percent = write_percent;
    ports.traffic_on = 1;
  endfunction

  function automatic void response_ready(int percent);
    for (int p = 0; p < PORTS; p++) begin
      ports.ready_percent[p] = percent;
    end
  endfunction

  function automatic void walker_timing(int latency_low, int latency_high, int credit_low, int credit_high);
    walker.latency_low = latency_low;
    walker.latency_high = latency_high;
    walker.credit_low = credit_low;
    walker.credit_high = credit_high;
  endfunction

  function automatic void memory_timing(int ready, int read_low, int read_high, int write_low, int write_high);
    memory.ready_percent = ready;
    memory.read_latency_low = read_low;
    memory.read_latency_high = read_high;
    memory.write_latency_low = write_low;
    memory.write_latency_high = write_high;
  endfunction

  // Pages of a domain for random traffic, each with its write permission
  function automatic void add_pool(ref logic [52:0] pool [$], input logic [15:0] domain, input int count,
                                   input int line_limit, input int want);
    logic [35:0] gpn;
    for (int i = 0; i < count; i++) begin
      gpn = bench::new_page(domain, want, i % BANKS, line_limit);
      pool.push_back({domain, gpn, write_allowed_page(domain, gpn)});
    end
  endfunction

  function automatic bit write_allowed_page(logic [15:0] domain, logic [35:0] gpn);
    return iotlb_model::scoreboard::write_allowed(domain, gpn);
  endfunction

  `include "iotlb_tb_tests.svh"

  // Run selection. Each run has a process of its own, which keeps each compiled function small.
  string test_name = "workload";
  event run_start;
  event run_end;

  initial begin : run_workload
    @(run_start);
    if (test_name == "workload") begin
      test_workload();
      -> run_end;
    end
  end

  initial begin : run_latency
    @(run_start);
    if (test_name == "latency") begin
      test_latency();
      -> run_end;
    end
  end

  initial begin : run_miss
    @(run_start);
    if (test_name == "miss") begin
      test_miss();
      -> run_end;
    end
  end

  initial begin : run_logging
    @(run_start);
    if (test_name == "logging") begin
      test_logging();
      -> run_end;
    end
  end

  initial begin : run_harvest
    @(run_start);
    if (test_name == "harvest") begin
      test_harvest();
      -> run_end;
    end
  end

  initial begin : run_invalidate
    @(run_start);
    if (test_name == "invalidate") begin
      test_invalidate();
      -> run_end;
    end
  end

  initial begin : run_axi
    @(run_start);
    if (test_name == "axi") begin
      test_axi();
      -> run_end;
    end
  end

  initial begin : run_ring
    @(run_start);
    if (test_name == "ring") begin
      test_ring();
      -> run_end;
    end
  end

  initial begin : run_reset_core
    @(run_start);
    if (test_name == "reset_core") begin
      test_reset_core();
      -> run_end;
    end
  end

  initial begin : run_reset_ring
    @(run_start);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      -> run_end;
    end
  end

  initial begin : run_reset_both
    @(run_start);
    if (test_name == "reset_both") begin
      test_reset_both();
      -> run_end;
    end
  end

  initial begin : run_random
    @(run_start);
    if (test_name == "random") begin
      test_random();
      -> run_end;
    end
  end

  initial begin : main
    int seed_value;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    bench::random_seed(longint'(seed_value));
    bench::remap_clear();
    bench::pages_reset();
    iotlb_model::scoreboard::reset_core();
    rst_n = 0;
    ring_rst_n = 0;
    core_in_reset = 1;
    if (!(test_name inside {"workload", "latency", "miss", "logging", "harvest", "invalidate", "axi", "ring",
                            "reset_core", "reset_ring", "reset_both", "random"})) begin
      bench::fail($sformatf("unknown test %s", test_name));
    end

    #0.1;
    -> run_start;
    @(run_end);
    settle("end of run");
    $display("run %s: %0d requests answered, %0d walks, %0d stray results, %0d line reads, %0d line writes, %0d cycles",
             test_name, iotlb_model::answered_count, walker.walks_total, walker.strays_total, memory.reads_total,
             memory.writes_total, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
