// Constants, random numbers and the walker's page mapping shared by the bench
package iotlb_tb_pkg;

  localparam int PORTS = 8;
  localparam int BANKS = 4;
  localparam int SLOTS = 16;
  localparam int TAGS = 2048;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // Longest hit latency under light traffic while a sweep runs. A bank's round robin over ten
  // requesters gives a sweep one grant in turn, so a hit waits for a few grants, not for 128 sets.
  localparam int SWEEP_HIT_LATENCY = 40;

  // Register addresses
  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_COMMAND = 8'h02;
  localparam logic [7:0] REG_INV_DOMAIN = 8'h03;
  localparam logic [7:0] REG_INV_PAGE_LO = 8'h04;
  localparam logic [7:0] REG_INV_PAGE_HI = 8'h05;
  localparam logic [7:0] REG_BITMAP_ERROR = 8'h06;
`ifdef IOTLB_ECO
  localparam logic [31:0] IDENT_VALUE = 32'h0001_0001;
`else
  localparam logic [31:0] IDENT_VALUE = 32'h0001_0000;
`endif

  // Command kinds
  localparam int COMMAND_HARVEST = 0;
  localparam int COMMAND_INVALIDATE_ALL = 1;
  localparam int COMMAND_INVALIDATE_DOMAIN = 2;
  localparam int COMMAND_INVALIDATE_PAGE = 3;

  // Response and walk status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_PERMISSION = 2'd1;
  localparam logic [1:0] STATUS_TRANSLATION = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // Guest page regions: one 1 GB mapping and a range of 2 MB mappings in every domain
  localparam logic [17:0] REGION_2M = 18'h00002;
  localparam logic [17:0] REGION_1G = 18'h00003;

  // Page kinds of the 4 KB region, drawn from the page hash
  localparam int KIND_READ_WRITE = 0;
  localparam int KIND_READ_ONLY = 1;
  localparam int KIND_WRITE_ONLY = 2;
  localparam int KIND_NO_ACCESS = 3;
  localparam int KIND_FAULT = 4;
  localparam int KIND_ERROR = 5;
  localparam int KIND_HUGE = 6;

  // Domains of the tests. The walker's stray results use one that no request carries.
  localparam logic [15:0] DOMAIN_PLAIN = 16'h0011;
  localparam logic [15:0] DOMAIN_OTHER = 16'h0a5c;
  localparam logic [15:0] DOMAIN_LOG_A = 16'h0222;
  localparam logic [15:0] DOMAIN_LOG_B = 16'h7333;
  localparam logic [15:0] DOMAIN_LOG_C = 16'h0444;
  localparam logic [15:0] DOMAIN_STRAY = 16'hfffe;

  // Clock count and verdict
  longint cycle = 0;
  bit failed = 0;
  bit core_in_reset = 1;

  // Random numbers (xorshift64*), seeded by the test
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  // Walker mapping
  typedef struct packed {
    logic [1:0] status;
    logic [1:0] size;
    logic [1:0] perm;
    logic [35:0] hpn;
  } mapping_t;

  // Remapping table. A change keeps the old host page acceptable for requests
  // accepted before the invalidation that covers it has been seen to complete.
  typedef struct {
    bit valid;
    logic [15:0] domain;
    logic [1:0] size;
    logic [35:0] key;
    logic [35:0] change_now;
    logic [35:0] change_old;
    longint old_until;
  } remap_t;

  localparam int REMAPS = 16;
  remap_t remaps [REMAPS];

  // Bitmap memory behind the AXI port, one 512-bit line per 64-byte address
  logic [511:0] memory_lines [logic [41:0]];

  // Page allocation: at most two pages a bank set, so that installed pages stay cached
  int set_use [BANKS][128];
  int set_next [BANKS];
  bit page_used [logic [51:0]];

  // The simulator inlines package functions at every call but keeps class methods
  // as functions of their own, so the helpers live in a class to keep the build small.
  class bench;

    static function automatic void fail(string reason);
      if (!failed) begin
        $display("BENCH FAIL cycle %0d: %s", cycle, reason);
      end
      failed = 1;
      $finish;
    endfunction

    static function automatic void random_seed(longint unsigned seed);
      random_state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (random_state == 0) begin
        random_state = 1;
      end
    endfunction

    static function automatic longint unsigned random_word();
      random_state = random_state ^ (random_state >> 12);
      random_state = random_state ^ (random_state << 25);
      random_state = random_state ^ (random_state >> 27);
      return random_state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    static function automatic int random_below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'((random_word() >> 16) % longint'(limit));
    endfunction

    static function automatic int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    static function automatic bit random_percent(int percent);
      return random_below(100) < percent;
    endfunction

    static function automatic logic [63:0] mix(logic [63:0] value);
      logic [63:0] x;
      x = value;
      x = x ^ (x >> 33);
      x = x * 64'hff51_afd7_ed55_8ccd;
      x = x ^ (x >> 33);
      x = x * 64'hc4ce_b9fe_1a85_ec53;
      x = x ^ (x >> 33);
      return x;
    endfunction

    static function automatic logic [1:0] mapping_size(logic [35:0] gpn);
      if (gpn[35:18] == REGION_1G) begin
        return 2'd2;
      end
      if (gpn[35:18] == REGION_2M) begin
        return 2'd1;
      end
      return 2'd0;
    endfunction

    static function automatic int page_kind(logic [15:0] domain, logic [35:0] gpn);
      logic [63:0] hash;
      int draw;
      if (mapping_size(gpn) != 0) begin
        return KIND_HUGE;
      end
      hash = mix({12'h5a1, domain, gpn});
      draw = int'(hash[63:58]);
      if (draw < 3) begin
        return KIND_FAULT;
      end
      if (draw == 3) begin
        return KIND_ERROR;
      end
      if (draw < 10) begin
        return KIND_READ_ONLY;
      end
      if (draw == 10) begin
        return KIND_WRITE_ONLY;
      end
      if (draw == 11) begin
        return KIND_NO_ACCESS;
      end
      return KIND_READ_WRITE;
    endfunction

    static function automatic mapping_t natural_mapping(logic [15:0] domain, logic [35:0] gpn);
      mapping_t mapping;
      logic [63:0] hash;
      int kind;
      mapping.size = mapping_size(gpn);
      mapping.status = STATUS_OK;
      mapping.perm = 2'b11;

      // 1 GB and 2 MB mappings keep the page offset within the mapping
      if (mapping.size == 2) begin
        hash = mix({28'h0000_1c3, domain, 2'b00, gpn[35:18]});
        mapping.hpn = {hash[17:0], gpn[17:0]};
        return mapping;
      end
      if (mapping.size == 1) begin
        hash = mix({21'h0_02b7, domain, gpn[35:9]});
        mapping.hpn = {hash[26:0], gpn[8:0]};
        if (gpn[9]) begin
          mapping.perm = 2'b01;
        end
        return mapping;
      end

      // 4 KB pages
      hash = mix({12'h3c7, domain, gpn});
      mapping.hpn = hash[35:0];
      kind = page_kind(domain, gpn);
      if (kind == KIND_FAULT || kind == KIND_ERROR) begin
        mapping.status = (kind == KIND_FAULT) ? STATUS_TRANSLATION : STATUS_ERROR;
        mapping.perm = 2'b00;
        mapping.hpn = '0;
      end else if (kind == KIND_READ_ONLY) begin
        mapping.perm = 2'b01;
      end else if (kind == KIND_WRITE_ONLY) begin
        mapping.perm = 2'b10;
      end else if (kind == KIND_NO_ACCESS) begin
        mapping.perm = 2'b00;
      end
      return mapping;
    endfunction

    static function automatic logic [35:0] mapping_key(logic [35:0] gpn, logic [1:0] size);
      if (size == 2) begin
        return {gpn[35:18], 18'b0};
      end
      if (size == 1) begin
        return {gpn[35:9], 9'b0};
      end
      return gpn;
    endfunction

    static function automatic logic [35:0] shifted_change(logic [35:0] change, logic [1:0] size);
      if (size == 2) begin
        return {change[17:0], 18'b0};
      end
      if (size == 1) begin
        return {change[26:0], 9'b0};
      end
      return change;
    endfunction

    static function automatic int remap_find(logic [15:0] domain, logic [35:0] gpn);
      logic [1:0] size;
      size = mapping_size(gpn);
      for (int i = 0; i < REMAPS; i++) begin
        if (remaps[i].valid && remaps[i].domain == domain && remaps[i].key == mapping_key(gpn, size)) begin
          return i;
        end
      end
      return -1;
    endfunction

    static function automatic mapping_t current_mapping(logic [15:0] domain, logic [35:0] gpn);
      mapping_t mapping;
      int entry;
      mapping = natural_mapping(domain, gpn);
      entry = remap_find(domain, gpn);
      if (entry >= 0 && mapping.status == STATUS_OK) begin
        mapping.hpn = mapping.hpn ^ shifted_change(remaps[entry].change_now, mapping.size);
      end
      return mapping;
    endfunction

    // The previous mapping, if a request accepted at that cycle may still see it
    static function automatic bit old_mapping(logic [15:0] domain, logic [35:0] gpn, longint accepted, output mapping_t mapping);
      int entry;
      mapping = natural_mapping(domain, gpn);
      entry = remap_find(domain, gpn);
      if (entry < 0 || mapping.status != STATUS_OK || accepted >= remaps[entry].old_until) begin
        return 0;
      end
      mapping.hpn = mapping.hpn ^ shifted_change(remaps[entry].change_old, mapping.size);
      return 1;
    endfunction

    // A new remapping of the mapping that holds this page
    static function automatic void remap(logic [15:0] domain, logic [35:0] gpn, logic [35:0] change);
      int entry;
      logic [1:0] size;
      size = mapping_size(gpn);
      entry = remap_find(domain, gpn);
      if (entry < 0) begin
        for (int i = 0; i < REMAPS; i++) begin
          if (entry < 0 && !remaps[i].valid) begin
            entry = i;
          end
        end
        if (entry < 0) begin
          fail("bench remapping table is full");
          return;
        end
        remaps[entry].valid = 1;
        remaps[entry].domain = domain;
        remaps[entry].size = size;
        remaps[entry].key = mapping_key(gpn, size);
        remaps[entry].change_now = '0;
      end
      if (remaps[entry].old_until == NEVER) begin
        fail("bench remapped a page twice before invalidating it");
      end
      remaps[entry].change_old = remaps[entry].change_now;
      remaps[entry].change_now = change;
      remaps[entry].old_until = NEVER;
    endfunction

    // An invalidation seen complete at cycle done: requests accepted later see the new mapping
    static function automatic void remap_invalidated(int kind, logic [15:0] domain, logic [35:0] gpn, longint done);
      bit covered;
      for (int i = 0; i < REMAPS; i++) begin
        covered = remaps[i].valid && remaps[i].old_until == NEVER;
        if (kind == COMMAND_INVALIDATE_DOMAIN) begin
          covered = covered && remaps[i].domain == domain;
        end
        if (kind == COMMAND_INVALIDATE_PAGE) begin
          covered = covered && remaps[i].domain == domain && remaps[i].key == mapping_key(gpn, remaps[i].size);
        end
        if (covered) begin
          remaps[i].old_until = done;
        end
      end
    endfunction

    static function automatic void remap_clear();
      for (int i = 0; i < REMAPS; i++) begin
        remaps[i].valid = 0;
        remaps[i].old_until = 0;
      end
    endfunction

    static function automatic logic [511:0] memory_line(logic [41:0] line);
      if (memory_lines.exists(line)) begin
        return memory_lines[line];
      end
      return '0;
    endfunction

    static function automatic void pages_reset();
      for (int b = 0; b < BANKS; b++) begin
        set_next[b] = 0;
        for (int s = 0; s < 128; s++) begin
          set_use[b][s] = 0;
        end
      end
      page_used.delete();
    endfunction

    static function automatic int take_set(int bank);
      int set;
      for (int i = 0; i < 128; i++) begin
        set = (set_next[bank] * 37 + 5) % 128;
        set_next[bank] = set_next[bank] + 1;
        if (set_use[bank][set] < 2) begin
          set_use[bank][set] = set_use[bank][set] + 1;
          return set;
        end
      end
      fail("bench ran out of free bank sets");
      return 0;
    endfunction

    static function automatic bit kind_fits(int kind, int want);
      if (want < 0) begin
        return kind != KIND_HUGE;
      end
      return kind == want;
    endfunction

    // A fresh 4 KB page of a kind (any kind for -1) in lines below line_limit
    static function automatic logic [35:0] new_page(logic [15:0] domain, int want, int bank, int line_limit);
      int set;
      logic [35:0] gpn;
      int line;
      for (int attempt = 0; attempt < 64; attempt++) begin
        set = take_set(bank);
        line = random_below(line_limit);
        for (int i = 0; i < line_limit; i++) begin
          gpn = {27'(line), 7'(set), 2'(bank)};
          if (kind_fits(page_kind(domain, gpn), want) && !page_used.exists({domain, gpn})) begin
            page_used[{domain, gpn}] = 1;
            return gpn;
          end
          line = (line + 1) % line_limit;
        end
      end
      fail($sformatf("bench found no page of kind %0d in bank %0d", want, bank));
      return '0;
    endfunction

    // A page of a huge mapping at a fresh bank set. The index picks the 2 MB mapping,
    // or the 2 MB block within the 1 GB mapping.
    static function automatic logic [35:0] new_huge_page(logic [15:0] domain, int size, int index, int bank);
      int set;
      logic [35:0] gpn;
      set = take_set(bank);
      if (size == 2) begin
        gpn = {REGION_1G, 9'(index), 7'(set), 2'(bank)};
      end else begin
        gpn = {REGION_2M, 9'(index), 7'(set), 2'(bank)};
      end
      page_used[{domain, gpn}] = 1;
      return gpn;
    endfunction
  endclass

endpackage
