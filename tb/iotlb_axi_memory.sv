// AXI4 memory that holds the dirty bitmaps. It delays, reorders and fails transfers as a test
// asks, and checks every burst against the protocol and the bitmap rules.
module iotlb_axi_memory
  import iotlb_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [3:0] axi_awid,
  input  logic [47:0] axi_awaddr,
  input  logic [7:0] axi_awlen,
  input  logic [2:0] axi_awsize,
  input  logic [1:0] axi_awburst,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0] axi_wstrb,
  input  logic axi_wlast,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [3:0] axi_bid,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [3:0] axi_arid,
  input  logic [47:0] axi_araddr,
  input  logic [7:0] axi_arlen,
  input  logic [2:0] axi_arsize,
  input  logic [1:0] axi_arburst,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [3:0] axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rlast
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef struct {
    logic [3:0] id;
    logic [41:0] line;
    logic [511:0] data;
    logic [63:0] strobe;
    longint due;
  } transfer_t;

  // Settings of the test
  int ready_percent = 80;
  int read_latency_low = 2;
  int read_latency_high = 12;
  int write_latency_low = 2;
  int write_latency_high = 12;
  bit error_read [logic [41:0]];
  bit error_write [logic [41:0]];

  // Lines whose responses wait until the test releases them at a chosen cycle
  bit hold_read [logic [41:0]];
  bit hold_write [logic [41:0]];

  // Channels
  transfer_t address_writes [$];
  logic [255:0] beat_data [$];
  logic [31:0] beat_strobe [$];
  bit beat_last [$];
  transfer_t writes [$];
  transfer_t reads [$];
  int writes_open [logic [41:0]];
  bit read_failed [logic [41:0]];
  transfer_t response;
  bit response_on = 0;
  bit response_error = 0;
  transfer_t read_out;
  bit read_on = 0;
  int read_beat = 0;
  bit read_error = 0;

  // Manager payload held since the last cycle without ready
  bit aw_waiting = 0;
  bit w_waiting = 0;
  bit ar_waiting = 0;
  logic [64:0] aw_held;
  logic [288:0] w_held;
  logic [64:0] ar_held;

  // Cycle of the last error response taken for each line
  longint failed_at [logic [41:0]];

  // Cycles of the last read address and last read beat taken for each line
  longint read_sent_at [logic [41:0]];
  longint read_done_at [logic [41:0]];

  // Bursts in the order of their address handshakes, {write, line}, while a test records them
  bit record_bursts = 0;
  logic [42:0] bursts [$];

  // Counts
  longint reads_total = 0;
  longint writes_total = 0;
  longint errors_total = 0;
  longint last_activity = 0;
  int reset_edges = 0;

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 0;
    response = '{default: '0};
    read_out = '{default: '0};
    aw_held = '0;
    w_held = '0;
    ar_held = '0;
  end

  // A held burst of a line has arrived and waits for its response
  function automatic bit waiting(logic [41:0] line, bit write);
    if (write) begin
      foreach (writes[i]) begin
        if (writes[i].line == line) begin
          return 1;
        end
      end
    end else begin
      foreach (reads[i]) begin
        if (reads[i].line == line) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // The held bursts of a line answer from a given cycle on, if nothing older of their ID is in the way
  function automatic void release_at(logic [41:0] line, bit write, longint due);
    if (write) begin
      foreach (writes[i]) begin
        if (writes[i].line == line) begin
          writes[i].due = due;
        end
      end
      if (hold_write.exists(line)) begin
        hold_write.delete(line);
      end
    end else begin
      foreach (reads[i]) begin
        if (reads[i].line == line) begin
          reads[i].due = due;
        end
      end
      if (hold_read.exists(line)) begin
        hold_read.delete(line);
      end
    end
  endfunction

  function automatic bit quiet();
    return address_writes.size() == 0 && beat_data.size() == 0 && writes.size() == 0 && reads.size() == 0 &&
           !response_on && !read_on;
  endfunction

  // A burst covers one line of an enabled slot, in either buffer, with the slot as its ID. The
  // bitmap of a slot whose disable has completed belongs to software again.
  function automatic void check_burst(string what, logic [3:0] id, logic [47:0] address, logic [7:0] length,
                                      logic [2:0] size, logic [1:0] burst);
    logic [41:0] first;
    logic [41:0] line;
    int slot;
    int freed;
    slot = int'(id);
    line = address[47:6];
    if (length != 8'd1 || size != 3'd5 || burst != 2'b01 || address[5:0] != 6'd0) begin
      bench::fail($sformatf("%s burst at %012x: length %0d size %0d burst %0d, expected two beats of 32 bytes INCR on a line",
                     what, address, length, size, burst));
    end
    freed = iotlb_model::scoreboard::freed_slot(line);
    if (freed >= 0) begin
      bench::fail($sformatf("%s of line %012x with ID %0d: the bitmap of slot %0d, whose disable completed at cycle %0d",
                            what, address, id, freed, iotlb_model::slots[freed].freed_at));
      return;
    end
    if (!iotlb_model::slots[slot].configured) begin
      bench::fail($sformatf("%s of line %012x with ID %0d, a slot that is not enabled", what, address, id));
      return;
    end
    first = iotlb_model::scoreboard::buffer_line(slot, 0);
    if (line < first || line >= first + (42'd2 << iotlb_model::slots[slot].size)) begin
      bench::fail($sformatf("%s of line %012x with ID %0d lies outside the slot's bitmap", what, address, id));
    end
  endfunction

  // A write lands: strobed bytes carry set bits, and no bit in memory is cleared
  function automatic void land(transfer_t write);
    logic [511:0] old;
    logic [511:0] merged;
    old = bench::memory_line(write.line);
    merged = old;
    for (int b = 0; b < 64; b++) begin
      if (write.strobe[b]) begin
        if (write.data[8*b+:8] == 8'd0) begin
          bench::fail($sformatf("write of line %011x strobes byte %0d, which holds no set bit", write.line, b));
        end
        if ((old[8*b+:8] & ~write.data[8*b+:8]) != 8'd0) begin
          bench::fail($sformatf("write of line %011x clears a bit in byte %0d", write.line, b));
        end
        merged[8*b+:8] = write.data[8*b+:8];
      end
    end
    memory_lines[write.line] = merged;
  endfunction

  // Oldest transfer of its ID among those due, picked at random across IDs
  function automatic int pick_due(ref transfer_t list [$], ref bit held [logic [41:0]]);
    int due [$];
    bit older;
    foreach (list[i]) begin
      older = 0;
      for (int j = 0; j < i; j++) begin
        if (list[j].id == list[i].id) begin
          older = 1;
        end
      end
      if (!older && list[i].due <= cycle && !held.exists(list[i].line)) begin
        due.push_back(i);
      end
    end
    if (due.size() == 0) begin
      return -1;
    end
    return due[bench::random_below(due.size())];
  endfunction

  always @(posedge clk) begin
    transfer_t transfer;
    int pick;

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 2 && (axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready)) begin
        bench::fail("an AXI valid or ready output is high during reset");
      end
      address_writes.delete();
      beat_data.delete();
      beat_strobe.delete();
      beat_last.delete();
      writes.delete();
      reads.delete();
      writes_open.delete();
      read_failed.delete();
      response_on = 0;
      read_on = 0;
      aw_waiting = 0;
      w_waiting = 0;
      ar_waiting = 0;
      axi_awready <= 0;
      axi_wready <= 0;
      axi_arready <= 0;
      axi_bvalid <= 0;
      axi_rvalid <= 0;
      axi_rlast <= 0;
    end else begin
      reset_edges = 0;

      // Valid and payload stay until ready
      if (aw_waiting && (!axi_awvalid || aw_held != {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst})) begin
        bench::fail($sformatf("write address withdrawn or changed before axi_awready: valid %0d, %0h then %0h", axi_awvalid, aw_held, {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}));
      end
      if (w_waiting && (!axi_wvalid || w_held != {axi_wdata, axi_wstrb, axi_wlast})) begin
        bench::fail($sformatf("write data withdrawn or changed before axi_wready: valid %0d, %0h then %0h", axi_wvalid, w_held, {axi_wdata, axi_wstrb, axi_wlast}));
      end
      if (ar_waiting && (!axi_arvalid || ar_held != {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst})) begin
        bench::fail($sformatf("read address withdrawn or changed before axi_arready: valid %0d, %0h then %0h", axi_arvalid, ar_held, {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}));
      end
      aw_waiting = axi_awvalid && !axi_awready;
      w_waiting = axi_wvalid && !axi_wready;
      ar_waiting = axi_arvalid && !axi_arready;
      aw_held = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
      w_held = {axi_wdata, axi_wstrb, axi_wlast};
      ar_held = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};

      // Write response taken
      if (response_on && axi_bready) begin
        writes_open[response.line] = writes_open[response.line] - 1;
        if (response_error) begin
          iotlb_model::scoreboard::axi_error(int'(response.id), response.line);
          iotlb_model::scoreboard::write_error(int'(response.id));
          failed_at[response.line] = cycle;
        end
        response_on = 0;
        last_activity = cycle;
      end

      // Write address: a line whose read failed gets no write-back until it is read again
      if (axi_awvalid && axi_awready) begin
        check_burst("write", axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
        if (read_failed.exists(axi_awaddr[47:6])) begin
          bench::fail($sformatf("write-back of line %012x after its read failed", axi_awaddr));
        end
        transfer = '{default: '0};
        transfer.id = axi_awid;
        transfer.line = axi_awaddr[47:6];
        address_writes.push_back(transfer);
        if (!writes_open.exists(transfer.line)) begin
          writes_open[transfer.line] = 0;
        end
        writes_open[transfer.line] = writes_open[transfer.line] + 1;
        if (record_bursts) begin
          bursts.push_back({1'b1, transfer.line});
        end
        writes_total++;
        last_activity = cycle;
      end

      if (axi_wvalid && axi_wready) begin
        beat_data.push_back(axi_wdata);
        beat_strobe.push_back(axi_wstrb);
        beat_last.push_back(axi_wlast);
        last_activity = cycle;
      end

      // Two beats complete the oldest write burst
      while (address_writes.size() != 0 && beat_data.size() >= 2) begin
        transfer = address_writes.pop_front();
        if (beat_last[0] || !beat_last[1]) begin
          bench::fail($sformatf("write of line %011x: axi_wlast not on the second beat alone", transfer.line));
        end
        transfer.data = {beat_data[1], beat_data[0]};
        transfer.strobe = {beat_strobe[1], beat_strobe[0]};
        transfer.due = cycle + bench::random_range(write_latency_low, write_latency_high);
        void'(beat_data.pop_front());
        void'(beat_data.pop_front());
        void'(beat_strobe.pop_front());
        void'(beat_strobe.pop_front());
        void'(beat_last.pop_front());
        void'(beat_last.pop_front());
        writes.push_back(transfer);
      end
      if (address_writes.size() == 0 && beat_data.size() > 2) begin
        bench::fail("more write data beats than write addresses");
      end

      // Read address: a line read waits for the write response of the same line
      if (axi_arvalid && axi_arready) begin
        check_burst("read", axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
        if (writes_open.exists(axi_araddr[47:6]) && writes_open[axi_araddr[47:6]] != 0) begin
          bench::fail($sformatf("read of line %012x issued before the write response of that line", axi_araddr));
        end
        transfer = '{default: '0};
        transfer.id = axi_arid;
        transfer.line = axi_araddr[47:6];
        transfer.due = cycle + bench::random_range(read_latency_low, read_latency_high);
        reads.push_back(transfer);
        read_sent_at[transfer.line] = cycle;
        if (record_bursts) begin
          bursts.push_back({1'b0, transfer.line});
        end
        reads_total++;
        last_activity = cycle;
      end

      // Read data taken
      if (read_on && axi_rready) begin
        last_activity = cycle;
        if (read_beat == 1) begin
          read_on = 0;
          read_done_at[read_out.line] = cycle;
          iotlb_model::scoreboard::line_read_done(read_out.line);
          if (read_error) begin
            iotlb_model::scoreboard::axi_error(int'(read_out.id), read_out.line);
            failed_at[read_out.line] = cycle;
          end
        end else begin
          read_beat = 1;
        end
      end

      // Next write response: the write lands as it is answered
      if (!response_on) begin
        pick = pick_due(writes, hold_write);
        if (pick >= 0) begin
          response = writes[pick];
          writes.delete(pick);
          response_on = 1;
          response_error = error_write.exists(response.line);
          if (!response_error) begin
            land(response);
          end else begin
            errors_total++;
          end
        end
      end

      // Next read burst: data as memory holds it now, or garbage with an error
      if (!read_on) begin
        pick = pick_due(reads, hold_read);
        if (pick >= 0) begin
          read_out = reads[pick];
          reads.delete(pick);
          read_on = 1;
          read_beat = 0;
          read_error = error_read.exists(read_out.line);
          if (read_error) begin
            read_out.data = '1;
            read_failed[read_out.line] = 1;
            errors_total++;
          end else begin
            read_out.data = bench::memory_line(read_out.line);
            if (read_failed.exists(read_out.line)) begin
              read_failed.delete(read_out.line);
            end
          end
        end
      end

      axi_bvalid <= response_on;
      axi_bid <= response.id;
      axi_bresp <= response_on && response_error ? RESP_SLVERR : 2'b00;
      axi_rvalid <= read_on;
      axi_rid <= read_out.id;
      axi_rdata <= read_beat == 1 ? read_out.data[511:256] : read_out.data[255:0];
      axi_rresp <= read_on && read_error ? RESP_SLVERR : 2'b00;
      axi_rlast <= read_on && read_beat == 1;
      axi_awready <= bench::random_percent(ready_percent);
      axi_wready <= bench::random_percent(ready_percent);
      axi_arready <= bench::random_percent(ready_percent);
    end
  end

endmodule
