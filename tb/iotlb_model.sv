// Reference model of the block as the root ports, the walker and software see it. It predicts
// every response from the walker's mapping, and after each harvest or disable it checks the
// bitmap in memory against the writes made while that buffer was active.
package iotlb_model;
  import iotlb_tb_pkg::*;

  // Requests between acceptance and response
  typedef struct {
    logic [15:0] domain;
    logic [35:0] gpn;
    bit write;
    longint accepted;
    int slot;
    bit slot_stable;
  } request_t;

  request_t requests [PORTS][TAGS];
  bit open_tag [PORTS][TAGS];
  int open_requests = 0;
  longint accepted_count = 0;
  longint answered_count = 0;
  int latency_last = 0;
  int latency_max = 0;


  // Responses kept for directed checks
  logic [51:0] last_response [PORTS];
  longint last_response_cycle [PORTS];
  int log_port = -1;
  logic [51:0] response_log [$];
  longint response_cycles [$];
  int latency_min = 1000000;

  // Slots as software set them up
  typedef struct {
    bit configured;
    bit enabled;
    bit changing;
    logic [15:0] domain;
    int size;
    logic [47:0] base;
    bit buffer;
    bit harvesting;
    longint epoch_low;
    longint epoch_high;
    longint harvest_low;
    longint harvest_high;
    longint busy_seen;
    longint rearm;
    longint rearm_seen;
    longint freed_at;
  } slot_t;

  slot_t slots [SLOTS];

  // Writes through a logged slot, kept until no harvest window can need them
  typedef struct {
    logic [35:0] gpn;
    longint accepted;
    longint answered;
    bit optional;
    bit logged;
  } write_t;

  write_t writes [SLOTS][$];
  int open_writes [logic [39:0]];

  // Errors of a slot's buffers since a harvest or software last cleared them: AXI error responses
  // and events outside the buffer. An event close to a P may be charged to either buffer.
  typedef struct {
    logic [41:0] line;
    longint seen;
    bit outside;
    logic [1:0] buffers;
  } slot_error_t;

  slot_error_t slot_errors [SLOTS][$];

  // Lines whose bits an AXI error may have lost, until software clears the buffer
  bit error_lines [logic [41:0]];

  // Bitmap unit input held by a test. While the read of one line is outstanding, the unit can
  // take only so many events (its next register and the event that waits for the line), so only
  // that many responses with logged clear may leave until the line's data has returned.
  bit hold_armed = 0;
  int hold_room = 0;
  logic [41:0] hold_line = '0;
  longint hold_opened = NEVER;
  int hold_released = 0;

  // BITMAP_ERROR as the set of values {error, slot} it may hold, one bit each. Errors that arrive
  // while a register access crosses are kept, since the access takes effect in an unknown cycle.
  logic [31:0] bitmap_error_states = 32'h1;
  logic [31:0] bitmap_error_before = 32'h1;
  logic [4:0] bitmap_error_window [$];

  // Methods of a class, like the bench functions, so that the simulator does not inline them
  class scoreboard;

    static function automatic void reset_core();
      for (int p = 0; p < PORTS; p++) begin
        for (int t = 0; t < TAGS; t++) begin
          open_tag[p][t] = 0;
        end
        last_response[p] = '0;
        last_response_cycle[p] = 0;
      end
      open_requests = 0;
      for (int s = 0; s < SLOTS; s++) begin
        slots[s].configured = 0;
        slots[s].enabled = 0;
        slots[s].changing = 0;
        slots[s].domain = '0;
        slots[s].size = 0;
        slots[s].base = '0;
        slots[s].buffer = 0;
        slots[s].harvesting = 0;
        slots[s].epoch_low = 0;
        slots[s].epoch_high = 0;
        slots[s].harvest_low = 0;
        slots[s].harvest_high = 0;
        slots[s].busy_seen = 0;
        slots[s].rearm = 0;
        slots[s].rearm_seen = 0;
        slots[s].freed_at = NEVER;
        writes[s].delete();
        slot_errors[s].delete();
      end
      open_writes.delete();
      error_lines.delete();
      hold_armed = 0;
      bitmap_error_states = 32'h1;
      bitmap_error_before = 32'h1;
      bitmap_error_window.delete();
      for (int i = 0; i < REMAPS; i++) begin
        if (remaps[i].old_until == NEVER) begin
          remaps[i].old_until = cycle;
        end
      end
    endfunction

    static function automatic int domain_slot(logic [15:0] domain, output bit stable);
      stable = 1;
      for (int s = 0; s < SLOTS; s++) begin
        if ((slots[s].enabled || slots[s].changing) && slots[s].domain == domain) begin
          stable = !slots[s].changing;
          return s;
        end
      end
      return -1;
    endfunction

    static function automatic logic [39:0] write_key(int slot, logic [35:0] gpn);
      return {slot[3:0], gpn};
    endfunction

    static function automatic bit write_allowed(logic [15:0] domain, logic [35:0] gpn);
      mapping_t mapping;
      mapping = bench::current_mapping(domain, gpn);
      return mapping.status == STATUS_OK && mapping.perm[1];
    endfunction

    // Acceptance of a request at a root port
    static function automatic void accept(int port, logic [63:0] word);
      request_t request;
      logic [10:0] tag;
      logic [39:0] key;
      tag = word[10:0];
      if (open_tag[port][tag]) begin
        bench::fail($sformatf("bench offered tag %03x on port %0d twice", tag, port));
      end
      request.domain = word[63:48];
      request.gpn = word[47:12];
      request.write = word[11];
      request.accepted = cycle;
      request.slot = domain_slot(request.domain, request.slot_stable);
      if (request.slot >= 0 && request.write && write_allowed(request.domain, request.gpn)) begin
        key = write_key(request.slot, request.gpn);
        if (!open_writes.exists(key)) begin
          open_writes[key] = 0;
        end
        open_writes[key] = open_writes[key] + 1;
      end
      requests[port][tag] = request;
      open_tag[port][tag] = 1;
      open_requests++;
      accepted_count++;
    endfunction

    static function automatic string response_text(logic [51:0] word);
      return $sformatf("tag %03x hpn %09x perm %0d status %0d logged %0d", word[51:41], word[40:5], word[4:3], word[2:1], word[0]);
    endfunction

    // Response fields other than logged, for one mapping
    static function automatic logic [50:0] expected_fields(logic [10:0] tag, mapping_t mapping, bit write);
      logic [35:0] hpn;
      logic [1:0] perm;
      logic [1:0] status;
      hpn = mapping.hpn;
      perm = mapping.perm;
      status = STATUS_OK;
      if (mapping.status != STATUS_OK) begin
        status = mapping.status;
        hpn = '0;
        perm = '0;
      end else if (!(write ? mapping.perm[1] : mapping.perm[0])) begin
        status = STATUS_PERMISSION;
        hpn = '0;
      end
      return {tag, hpn, perm, status};
    endfunction

    static function automatic void respond(int port, logic [51:0] word);
      request_t request;
      logic [10:0] tag;
      mapping_t mapping;
      mapping_t previous;
      logic [50:0] expected;
      bit logged;
      bit raised_ok;
      logic [39:0] key;
      write_t record;
      slot_error_t error;
      int slot_now;
      int slot;
      bit stable_now;
      bit certain;
      tag = word[51:41];
      logged = word[0];
      if (!open_tag[port][tag]) begin
        bench::fail($sformatf("port %0d answered tag %03x that has no request open (%s)", port, tag, response_text(word)));
        return;
      end
      request = requests[port][tag];
      open_tag[port][tag] = 0;
      open_requests--;
      answered_count++;
      latency_last = int'(cycle - request.accepted);
      if (latency_last > latency_max) begin
        latency_max = latency_last;
      end
      if (latency_last < latency_min) begin
        latency_min = latency_last;
      end
      if (port == log_port) begin
        response_log.push_back(word);
        response_cycles.push_back(cycle);
      end
      last_response[port] = word;
      last_response_cycle[port] = cycle;

      // Translation against the current mapping, or the one before an invalidation still in progress
      mapping = bench::current_mapping(request.domain, request.gpn);
      expected = expected_fields(tag, mapping, request.write);
      if (word[51:1] != expected && bench::old_mapping(request.domain, request.gpn, request.accepted, previous)) begin
        if (word[51:1] == expected_fields(tag, previous, request.write)) begin
          mapping = previous;
          expected = word[51:1];
        end
      end
      if (word[51:1] != expected) begin
        bench::fail($sformatf("port %0d domain %04x gpn %09x %s accepted at %0d: got %s, expected %s", port, request.domain,
                       request.gpn, request.write ? "write" : "read", request.accepted, response_text(word),
                       response_text({expected, 1'b1})));
        return;
      end

      // Logged bit. A slot enabled or disabled while the request was open leaves it free.
      raised_ok = request.write && word[2:1] == STATUS_OK;
      slot_now = domain_slot(request.domain, stable_now);
      slot = request.slot >= 0 ? request.slot : slot_now;
      certain = request.slot == slot_now && request.slot_stable && stable_now;
      if (!raised_ok || slot < 0) begin
        if (!logged) begin
          bench::fail($sformatf("port %0d domain %04x gpn %09x: logged clear on a response that raises no event (%s)", port,
                         request.domain, request.gpn, response_text(word)));
        end
        return;
      end
`ifdef IOTLB_ECO
      if (!logged) begin
        release_check(port, request);
      end
`endif
      if (request.slot >= 0) begin
        key = write_key(request.slot, request.gpn);
        open_writes[key] = open_writes[key] - 1;
      end
      record.gpn = request.gpn;
      record.accepted = request.accepted;
      record.answered = cycle;
      record.optional = !certain;
      record.logged = logged;
      writes[slot].push_back(record);

      // An event for a line outside the buffer sets the error bit of the buffer it was raised for
      if (request.gpn[35:9] >= (36'd1 << slots[slot].size)) begin
        error.line = '0;
        error.seen = logged ? NEVER : cycle;
        error.outside = 1;
        error.buffers = event_buffers(slot, request.accepted, cycle);
        slot_errors[slot].push_back(error);
      end
    endfunction

    // A response with logged clear is offered no earlier than the second cycle after the bitmap unit
    // has accepted its event. The event is raised with the response and needs a cycle each for the
    // bank's FIFO and the queue's output register, so a hit answers 8 cycles after acceptance at the
    // earliest.
    static function automatic void release_check(int port, request_t request);
      if (cycle - request.accepted < 8) begin
        bench::fail($sformatf("port %0d gpn %09x: response with logged clear %0d cycles after acceptance, before its event can reach the bitmap unit",
                              port, request.gpn, cycle - request.accepted));
      end
      if (hold_armed && cycle <= hold_opened) begin
        if (hold_room == 0) begin
          bench::fail($sformatf("port %0d gpn %09x: response with logged clear while the bitmap unit waits for line %011x and can take no event",
                                port, request.gpn, hold_line));
        end else begin
          hold_room--;
        end
      end
      if (hold_armed) begin
        hold_released++;
      end
    endfunction

    static function automatic void hold_arm(logic [41:0] line, int room);
      hold_armed = 1;
      hold_line = line;
      hold_room = room;
      hold_opened = NEVER;
      hold_released = 0;
    endfunction

    static function automatic void hold_disarm();
      hold_armed = 0;
    endfunction

    // The last beat of a line read has been taken
    static function automatic void line_read_done(logic [41:0] line);
      if (hold_armed && line == hold_line && hold_opened == NEVER) begin
        hold_opened = cycle;
      end
    endfunction

    // BITMAP_ERROR: a failed bitmap write sets the flag and names its slot, and a clear takes
    // effect only when it names the stored slot while the flag is set
    static function automatic logic [4:0] error_clear_applied(logic [4:0] state, logic [3:0] slot);
      if (state[4] && state[3:0] == slot) begin
        return {1'b0, state[3:0]};
      end
      return state;
    endfunction

    static function automatic void write_error(int slot);
`ifdef IOTLB_ECO
      bitmap_error_states = 32'h1 << {1'b1, 4'(slot)};
      bitmap_error_window.push_back({1'b1, 4'(slot)});
`endif
    endfunction

    static function automatic void bitmap_error_begin();
      bitmap_error_before = bitmap_error_states;
      bitmap_error_window.delete();
    endfunction

    static function automatic string bitmap_error_text(logic [31:0] states);
      string text;
      text = "";
      for (int v = 0; v < 32; v++) begin
        if (states[v]) begin
          text = {text, $sformatf(" %08x", {v[4], 27'd0, v[3:0]})};
        end
      end
      return text;
    endfunction

    // A read sees the register in some cycle of its crossing
    static function automatic void bitmap_error_read(logic [31:0] data, string what);
      logic [31:0] allowed;
      allowed = bitmap_error_before;
      foreach (bitmap_error_window[i]) begin
        allowed[bitmap_error_window[i]] = 1;
      end
      if ((data & 32'h7fff_fff0) != 0 || !allowed[{data[31], data[3:0]}]) begin
        bench::fail($sformatf("%s: BITMAP_ERROR reads %08x, expected one of%s", what, data, bitmap_error_text(allowed)));
        return;
      end
      if (bitmap_error_window.size() == 0) begin
        bitmap_error_states = 32'h1 << {data[31], data[3:0]};
      end
    endfunction

    // A write takes effect between any two of the errors that arrived while it crossed, or not at
    // all when a ring reset met it
    static function automatic void bitmap_error_written(logic [31:0] data, bit performed);
      logic [31:0] states;
      logic [4:0] state;
      int count;
      states = performed ? 32'h0 : bitmap_error_states;
      count = bitmap_error_window.size();
      for (int start = 0; start < 32; start++) begin
        if (bitmap_error_before[start]) begin
          for (int position = 0; position <= count; position++) begin
            state = 5'(start);
            for (int i = 0; i < count; i++) begin
              if (i == position && data[31]) begin
                state = error_clear_applied(state, data[3:0]);
              end
              state = bitmap_error_window[i];
            end
            if (position == count && data[31]) begin
              state = error_clear_applied(state, data[3:0]);
            end
            states[state] = 1;
          end
        end
      end
`ifndef IOTLB_ECO
      states = 32'h1;
`endif
      bitmap_error_states = states;
      bitmap_error_window.delete();
    endfunction

    // Buffers that an event of a write may have gone to. Around a P the write may have raised its
    // event on either side of it.
    static function automatic logic [1:0] event_buffers(int slot, longint accepted, longint answered);
      logic [1:0] active;
      active = slots[slot].buffer ? 2'b10 : 2'b01;
      if (slots[slot].harvesting) begin
        if (answered < slots[slot].harvest_low) begin
          return active;
        end
        if (accepted > slots[slot].harvest_high) begin
          return ~active;
        end
        return 2'b11;
      end
      if (accepted <= slots[slot].epoch_high && answered >= slots[slot].epoch_low) begin
        return 2'b11;
      end
      return active;
    endfunction

    // AXI error response delivered for a line of a slot, charged to the buffer that holds the line
    static function automatic void axi_error(int slot, logic [41:0] line);
      slot_error_t error;
      error.line = line;
      error.seen = cycle;
      error.outside = 0;
      error.buffers = line >= buffer_line(slot, 1) ? 2'b10 : 2'b01;
      slot_errors[slot].push_back(error);
      error_lines[line] = 1;
    endfunction

    // Software clears error bits by writing 1: bit 0 of the mask for buffer 0, bit 1 for buffer 1
    static function automatic void error_clear(int slot, logic [1:0] buffers);
      slot_error_t kept [$];
      foreach (slot_errors[slot][i]) begin
        if ((slot_errors[slot][i].buffers & ~buffers) != 2'b00) begin
          kept.push_back(slot_errors[slot][i]);
          kept[kept.size() - 1].buffers = slot_errors[slot][i].buffers & ~buffers;
        end
      end
      slot_errors[slot] = kept;
    endfunction

    // The error bit of one buffer as a read sent at a cycle must show it, and as it may show it. An AXI
    // error certainly charged to the buffer and answered before the read must be set. An outside event
    // may still wait behind a line read, so only a harvest's completion (sent at NEVER) must show it.
    static function automatic void error_expected(int slot, bit buffer, longint sent, output bit must, output bit may);
      logic [1:0] mine;
      mine = buffer ? 2'b10 : 2'b01;
      must = 0;
      may = 0;
      foreach (slot_errors[slot][i]) begin
        if ((slot_errors[slot][i].buffers & mine) != 2'b00) begin
          may = 1;
          if (slot_errors[slot][i].buffers == mine && slot_errors[slot][i].seen < sent &&
              (sent == NEVER || !slot_errors[slot][i].outside)) begin
            must = 1;
          end
        end
      end
    endfunction

    static function automatic logic [41:0] buffer_line(int slot, bit buffer);
      logic [41:0] base_line;
      base_line = slots[slot].base[47:6];
      if (buffer) begin
        base_line = base_line + (42'd1 << slots[slot].size);
      end
      return base_line;
    endfunction

    // Software clears a released buffer
    static function automatic void clear_buffer(int slot, bit buffer);
      logic [41:0] first;
      int lines;
      first = buffer_line(slot, buffer);
      lines = 1 << slots[slot].size;
      for (int l = 0; l < lines; l++) begin
        if (memory_lines.exists(first + l)) begin
          memory_lines.delete(first + l);
        end
        if (error_lines.exists(first + l)) begin
          error_lines.delete(first + l);
        end
      end
    endfunction

    // Bits of one buffer against the writes of its epoch, which ends in the window low to high
    static function automatic void check_buffer(int slot, bit buffer, longint low, longint high, string what);
      bit allowed [logic [35:0]];
      bit required [logic [35:0]];
      logic [41:0] first;
      logic [511:0] data;
      logic [35:0] gpn;
      int lines;
      lines = 1 << slots[slot].size;
      first = buffer_line(slot, buffer);
      foreach (writes[slot][i]) begin
        if (writes[slot][i].gpn[35:9] < lines) begin
          if (writes[slot][i].answered >= slots[slot].epoch_low && writes[slot][i].accepted <= high) begin
            allowed[writes[slot][i].gpn] = 1;
          end
          if (!writes[slot][i].optional && writes[slot][i].accepted > slots[slot].epoch_high && writes[slot][i].answered < low) begin
            required[writes[slot][i].gpn] = 1;
          end
        end
      end
      for (int l = 0; l < lines; l++) begin
        data = bench::memory_line(first + l);
        if (data != '0) begin
          for (int b = 0; b < 512; b++) begin
            if (data[b]) begin
              gpn = 36'(l) * 512 + 36'(b);
              if (!allowed.exists(gpn)) begin
                bench::fail($sformatf("%s of slot %0d: buffer %0d has the bit of gpn %09x, which no write of its epoch set",
                               what, slot, buffer, gpn));
                return;
              end
            end
          end
        end
      end
      foreach (required[page]) begin
        data = bench::memory_line(first + page[35:9]);
        if (!error_lines.exists(first + page[35:9]) && !data[page[8:0]]) begin
          bench::fail($sformatf("%s of slot %0d: gpn %09x was written in the epoch of buffer %0d but its bit is clear",
                         what, slot, page, buffer));
          return;
        end
      end
    endfunction

    static function automatic bit buffer_empty(int slot, bit buffer);
      logic [41:0] first;
      first = buffer_line(slot, buffer);
      for (int l = 0; l < (1 << slots[slot].size); l++) begin
        if (bench::memory_line(first + l) != '0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // A harvest completes with the released buffer's error bit as its status and clears that bit.
    // The other buffer's errors stay for the harvest that releases it.
    static function automatic void check_error_status(int slot, bit released, bit status_error, string what);
      bit must;
      bit may;
      error_expected(slot, released, NEVER, must, may);
      if (must && !status_error) begin
        bench::fail($sformatf("%s of slot %0d completed without error status after an error on its released buffer %0d",
                              what, slot, released));
      end
      if (!may && status_error) begin
        bench::fail($sformatf("%s of slot %0d completed with error status, but its released buffer %0d had no error",
                              what, slot, released));
      end
      error_clear(slot, released ? 2'b10 : 2'b01);
    endfunction

    // Every translation of a slot is unlogged once the slot is re-armed, so a write
    // answered with logged set after that needs an earlier event for its page: a
    // write answered with logged clear, accepted before it was answered.
    static function automatic void check_raised(int slot, longint answered_before, string what);
      longint raised [logic [35:0]];
      logic [35:0] gpn;
      foreach (writes[slot][i]) begin
        gpn = writes[slot][i].gpn;
        if (!writes[slot][i].logged && writes[slot][i].answered >= slots[slot].rearm) begin
          if (!raised.exists(gpn) || raised[gpn] > writes[slot][i].accepted) begin
            raised[gpn] = writes[slot][i].accepted;
          end
        end
      end
      foreach (writes[slot][i]) begin
        gpn = writes[slot][i].gpn;
        if (writes[slot][i].logged && !writes[slot][i].optional && writes[slot][i].accepted > slots[slot].rearm_seen &&
            writes[slot][i].answered < answered_before && (!raised.exists(gpn) || raised[gpn] >= writes[slot][i].answered) &&
            open_writes[write_key(slot, gpn)] == 0) begin
          bench::fail($sformatf("%s of slot %0d: write of gpn %09x answered at %0d with logged set, but no write raised an event for its page since the slot was re-armed",
                                what, slot, gpn, writes[slot][i].answered));
        end
      end
    endfunction

    // Logging setting changes
    static function automatic void enable_begin(int slot, logic [15:0] domain, int size, logic [47:0] base);
      slots[slot].configured = 1;
      slots[slot].changing = 1;
      slots[slot].domain = domain;
      slots[slot].size = size;
      slots[slot].base = base;
      slots[slot].freed_at = NEVER;
      writes[slot].delete();
      slot_errors[slot].delete();
      clear_buffer(slot, 0);
      clear_buffer(slot, 1);
    endfunction

    static function automatic void enable_done(int slot, longint low, bit buffer);
      slots[slot].enabled = 1;
      slots[slot].changing = 0;
      slots[slot].buffer = buffer;
      slots[slot].epoch_low = low;
      slots[slot].epoch_high = cycle;
      slots[slot].rearm = low;
      slots[slot].rearm_seen = cycle;
    endfunction

    static function automatic void disable_begin(int slot);
      slots[slot].changing = 1;
    endfunction

    static function automatic void disable_done(int slot, longint low, longint high);
      check_buffer(slot, slots[slot].buffer, low, high, "disable");
      check_raised(slot, low, "disable");
      if (!buffer_empty(slot, !slots[slot].buffer)) begin
        bench::fail($sformatf("disable of slot %0d: the released buffer %0d holds bits after software cleared it", slot,
                       !slots[slot].buffer));
      end
      slots[slot].configured = 0;
      slots[slot].enabled = 0;
      slots[slot].changing = 0;
      slots[slot].freed_at = high;
      writes[slot].delete();
    endfunction

    // The slot whose disabled bitmap holds a line, or -1
    static function automatic int freed_slot(logic [41:0] line);
      for (int s = 0; s < SLOTS; s++) begin
        if (slots[s].freed_at != NEVER && line >= buffer_line(s, 0) &&
            line < buffer_line(s, 0) + (42'd2 << slots[s].size)) begin
          return s;
        end
      end
      return -1;
    endfunction

    // Harvest of a slot: the command window, polls that saw it busy, completion
    static function automatic void harvest_begin(int slot, longint low);
      slots[slot].harvesting = 1;
      slots[slot].harvest_low = low;
      slots[slot].harvest_high = NEVER;
      slots[slot].busy_seen = low;
    endfunction

    static function automatic void harvest_accepted(int slot, longint high);
      slots[slot].harvest_high = high;
    endfunction

    static function automatic void harvest_refused(int slot);
      slots[slot].harvesting = 0;
    endfunction

    static function automatic void harvest_busy(int slot, longint seen);
      slots[slot].busy_seen = seen;
    endfunction

    static function automatic void harvest_done(int slot, bit status_error);
      bit released;
      write_t kept [$];
      released = slots[slot].buffer;
      check_error_status(slot, released, status_error, "harvest");
      check_buffer(slot, released, slots[slot].harvest_low, slots[slot].harvest_high, "harvest");
      check_raised(slot, slots[slot].harvest_low, "harvest");

      // Writes decided while the harvest was surely running raise events
      foreach (writes[slot][i]) begin
        if (!writes[slot][i].optional && writes[slot][i].logged && writes[slot][i].accepted > slots[slot].harvest_high &&
            writes[slot][i].answered < slots[slot].busy_seen) begin
          bench::fail($sformatf("harvest of slot %0d: write of gpn %09x during the harvest answered with logged set", slot,
                         writes[slot][i].gpn));
        end
      end

      // The next epoch of the other buffer starts here
      slots[slot].epoch_low = slots[slot].harvest_low;
      slots[slot].epoch_high = slots[slot].harvest_high;
      slots[slot].rearm = slots[slot].busy_seen;
      slots[slot].rearm_seen = cycle;
      slots[slot].harvesting = 0;
      slots[slot].buffer = !released;
      foreach (writes[slot][i]) begin
        if (writes[slot][i].answered >= slots[slot].harvest_low) begin
          kept.push_back(writes[slot][i]);
        end
      end
      writes[slot] = kept;
    endfunction

  endclass

endpackage
