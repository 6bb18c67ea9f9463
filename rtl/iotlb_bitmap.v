// Bitmap cache of 4 ways by 16 sets, tags in flops and line halves in two memories.
// Events are taken one at a time into a head register. The head's lookup is registered and then decides a
// bit set, an allocation with a line read, an eviction or a wait. A bit set is a read-modify-write of one
// line half, whose write happens in the cycle after the read, straight from the memory output. A harvest
// or disable flush scans the sets and writes back every line of its slot until none is left.
module iotlb_bitmap (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         merged_valid,
    output wire         merged_ready,
    input  wire [40:0]  merged_data,

    input  wire [575:0] slot_base,
    input  wire [79:0]  slot_size,
    output wire         error_set,
    output wire [3:0]   error_slot,
    output wire         error_buffer,

    input  wire         flush_start,
    input  wire [3:0]   flush_slot,
    input  wire         flush_buffer,
    input  wire         flush_both,
    output wire         flush_busy,

    output wire         read_valid,
    input  wire         read_ready,
    output wire [47:0]  read_address,
    output reg  [3:0]   read_slot,
    output reg  [5:0]   read_entry,
    output reg  [8:0]   read_bit,

    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [255:0] fill_data,
    input  wire         fill_last,
    input  wire [5:0]   fill_entry,
    input  wire [8:0]   fill_bit,
    input  wire [3:0]   fill_slot,
    input  wire         fill_error,

    input  wire         write_ready,
    output wire         write_valid,
    output wire [47:0]  write_address,
    output wire [3:0]   write_slot,
    output wire         write_buffer,
    output wire [5:0]   write_entry,
    output wire [511:0] write_data,

    input  wire         write_done,
    input  wire [5:0]   write_done_entry,
    input  wire         write_error,
    input  wire [3:0]   write_error_slot,
    input  wire         write_error_buffer
);

    localparam HALF_LOW = 0;
    localparam HALF_HIGH = 1;

    integer index;
    integer way;
    genvar entry;
    genvar half;

    // slot settings by slot
    wire [35:0] base_word [0:15];
    wire [4:0]  size_word [0:15];

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : setting_slice
            assign base_word[slot] = slot_base[36*slot+35:36*slot];
            assign size_word[slot] = slot_size[5*slot+4:5*slot];
        end
    endgenerate

    // Set index folds line bits 7:4 and the slot into line bits 3:0, so consecutive lines and equal
    // lines of different slots spread over the sets. Line bits 3:0 are not kept in the tag.
    function [3:0] set_index;
        input [3:0] slot_number;
        input [7:0] line_low;
        begin
            set_index = line_low[3:0] ^ line_low[7:4] ^ slot_number;
        end
    endfunction

    // way state and tags
    // A way is filling from allocation until its last fill beat is written, and flushing from its
    // write-back until the write response returns. It keeps its tag in both states.
    reg  [63:0] way_valid;
    reg  [63:0] way_filling;
    reg  [63:0] way_flushing;
    wire [27:0] tag_word [0:63];

    // next event and head event
    reg         next_valid;
    reg  [3:0]  next_slot;
    reg         next_buffer;
    reg  [26:0] next_line;
    reg  [8:0]  next_bit;
    reg  [3:0]  next_set;
    reg         next_outside;
    reg         head_valid;
    reg  [3:0]  head_slot;
    reg         head_buffer;
    reg  [26:0] head_line;
    reg  [8:0]  head_bit;
    reg  [3:0]  head_set;
    reg         head_outside;

    wire [27:0] head_tag = {head_slot, head_buffer, head_line[26:4]};

    // registered lookup of the head event
    reg         lookup_valid;
    reg         lookup_hit;
    reg  [1:0]  lookup_way;
    reg         lookup_hit_waits;
    reg         lookup_free;
    reg  [1:0]  lookup_free_way;
    reg         lookup_flushing;
    reg         lookup_victim;
    reg  [1:0]  lookup_victim_way;
    reg  [1:0]  victim_start;

    // flush scan
    reg         flush_active;
    reg  [1:0]  flush_wait;
    reg  [3:0]  flush_set;
    reg         flush_found;
    reg         scan_valid;
    reg         scan_owned;
    reg         scan_ready;
    reg  [1:0]  scan_ready_way;

    // memory ports, read stage and write stage of each half
    reg  [1:0]  stage_read;
    reg  [1:0]  stage_modify;
    reg  [5:0]  stage_read_entry [0:1];
    reg  [7:0]  stage_read_bit [0:1];
    reg  [1:0]  stage_write;
    reg  [5:0]  stage_write_entry [0:1];
    reg  [7:0]  stage_write_bit [0:1];
    wire [255:0] half_data [0:1];

    // address unit, holding a line read until the AXI unit takes it or a write-back until it is sent
    reg         unit_read;
    reg  [35:0] unit_base;
    reg  [31:0] unit_offset;

    // write-back steps: tag fetch, address, memory read, send
    reg         writeback_fetch;
    reg         writeback_address;
    reg         writeback_read;
    reg         writeback_send;
    reg  [5:0]  writeback_entry;
    reg  [3:0]  writeback_slot;
    reg         writeback_buffer;
    reg  [26:0] writeback_line;

    reg  [31:0] error_pending;

    // next event and head event
    // The next register takes an event only when it is empty, so merged_ready comes from a flop.
    wire        event_done;
    wire        event_accept = merged_valid && merged_ready;
    wire        head_load = next_valid && (!head_valid || event_done);
    wire [3:0]  merged_slot = merged_data[40:37];
    wire [26:0] merged_line = merged_data[35:9];
    wire [4:0]  merged_size = size_word[merged_slot];

    assign merged_ready = !next_valid;

    always @(posedge clk) begin
        if (reset) begin
            next_valid <= 1'b0;
        end else if (event_accept) begin
            next_valid <= 1'b1;
        end else if (head_load) begin
            next_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (event_accept) begin
            next_slot <= merged_slot;
            next_buffer <= merged_data[36];
            next_line <= merged_line;
            next_bit <= merged_data[8:0];
            next_set <= set_index(merged_slot, merged_line[7:0]);
            next_outside <= ((merged_line >> merged_size) != 27'd0);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= 1'b1;
        end else if (event_done) begin
            head_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (head_load) begin
            head_slot <= next_slot;
            head_buffer <= next_buffer;
            head_line <= next_line;
            head_bit <= next_bit;
            head_set <= next_set;
            head_outside <= next_outside;
        end
    end

    // per-set views of the ways
    wire [111:0] set_tags [0:15];
    wire [3:0]   set_valid [0:15];
    wire [3:0]   set_filling [0:15];
    wire [3:0]   set_flushing [0:15];

    genvar set;
    generate
        for (set = 0; set < 16; set = set + 1) begin : set_slice
            assign set_tags[set] = {tag_word[4*set+3], tag_word[4*set+2], tag_word[4*set+1], tag_word[4*set]};
            assign set_valid[set] = way_valid[4*set+3:4*set];
            assign set_filling[set] = way_filling[4*set+3:4*set];
            assign set_flushing[set] = way_flushing[4*set+3:4*set];
        end
    endgenerate

    // lookup
    // The cycle after a write-back decision borrows the set multiplexer to fetch the line's tag. No decision
    // uses the lookup of that cycle, since every action makes the lookup stale. The set select is a
    // one-hot register of its own, which keeps the decode off the lookup path.
    reg  [15:0]  lookup_select;
    reg  [111:0] selected_tags;
    reg  [3:0]   selected_valid;
    reg  [3:0]   selected_filling;
    reg  [3:0]   selected_flushing;

    integer select_index;
    always @(*) begin
        selected_tags = 112'd0;
        selected_valid = 4'd0;
        selected_filling = 4'd0;
        selected_flushing = 4'd0;
        for (select_index = 0; select_index < 16; select_index = select_index + 1) begin
            selected_tags = selected_tags | ({112{lookup_select[select_index]}} & set_tags[select_index]);
            selected_valid = selected_valid | ({4{lookup_select[select_index]}} & set_valid[select_index]);
            selected_filling = selected_filling | ({4{lookup_select[select_index]}} & set_filling[select_index]);
            selected_flushing = selected_flushing | ({4{lookup_select[select_index]}} & set_flushing[select_index]);
        end
    end

    reg [3:0] match;
    reg [3:0] waits;
    reg [3:0] free;
    reg [3:0] flushing;
    reg [3:0] present;
    reg [1:0] victim_candidate;
    reg       victim_found;
    reg [1:0] match_way;
    reg [1:0] free_way;

    always @(*) begin
        for (way = 0; way < 4; way = way + 1) begin
            match[way] = selected_valid[way] && (selected_tags[28*way+:28] == head_tag);
            waits[way] = selected_filling[way] || selected_flushing[way];
            free[way] = !selected_valid[way];
            flushing[way] = selected_valid[way] && selected_flushing[way];
            present[way] = selected_valid[way] && !waits[way];
        end
    end

    always @(*) begin
        match_way = {match[3] | match[2], match[3] | match[1]};
        free_way = 2'd0;
        for (way = 3; way >= 0; way = way - 1) begin
            if (free[way]) begin
                free_way = way[1:0];
            end
        end
    end

    // victim: the first present way from a rotating start
    always @(*) begin
        victim_candidate = 2'd0;
        victim_found = 1'b0;
        for (way = 3; way >= 0; way = way - 1) begin
            if (present[victim_start + way[1:0]]) begin
                victim_candidate = victim_start + way[1:0];
                victim_found = 1'b1;
            end
        end
    end

    // decision on the registered lookup
    // Every action makes the lookup stale for a cycle, and a write-back borrows the lookup for one more,
    // so a bit set is decided at least two cycles after another and three after a write-back. Its read
    // therefore never meets the write of the previous bit set or the read of a write-back. A half takes
    // no new bit set while a fill beat waits for it, so bit sets can never starve the fills.
    wire       fill_half = fill_last;
    wire [1:0] fill_waiting = fill_valid ? {fill_half, !fill_half} : 2'b00;
    wire [1:0] half_free = ~fill_waiting;
    wire       head_half = head_bit[8];
    wire       writeback_busy = writeback_fetch || writeback_address || writeback_read || writeback_send;
    wire       unit_free = !unit_read && !writeback_busy;
    wire       writeback_free = write_ready && unit_free;

    wire flush_action = scan_valid && scan_ready && writeback_free;
    wire event_decides = lookup_valid && !flush_action;
    wire event_modify = !head_outside && lookup_hit && !lookup_hit_waits && half_free[head_half];
    wire event_allocate = !head_outside && !lookup_hit && lookup_free && unit_free;
    wire event_evict = !head_outside && !lookup_hit && !lookup_free && !lookup_flushing && lookup_victim && writeback_free;

    assign event_done = event_decides && (head_outside || event_modify || event_allocate);

    wire evict_action = event_decides && event_evict;
    wire allocate_action = event_decides && event_allocate;
    wire modify_action = event_decides && event_modify;
    wire writeback_action = evict_action || flush_action;
    wire any_action = flush_action || event_done || evict_action;

    wire [5:0] allocate_entry = {head_set, lookup_free_way};
    wire [5:0] modify_entry = {head_set, lookup_way};
    wire [5:0] evict_entry = {head_set, lookup_victim_way};
    wire [5:0] flush_entry = {flush_set, scan_ready_way};

    // A lookup is stale after any action, so it is taken again before the next decision.
    always @(posedge clk) begin
        if (reset) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= head_valid && !any_action && !writeback_fetch;
        end
    end

    always @(posedge clk) begin
        if (evict_action) begin
            lookup_select <= 16'd1 << head_set;
        end else if (flush_action) begin
            lookup_select <= 16'd1 << flush_set;
        end else if (head_load) begin
            lookup_select <= 16'd1 << next_set;
        end else begin
            lookup_select <= 16'd1 << head_set;
        end
    end

    always @(posedge clk) begin
        lookup_hit <= (match != 4'd0);
        lookup_way <= match_way;
        lookup_hit_waits <= ((match & waits) != 4'd0);
        lookup_free <= (free != 4'd0);
        lookup_free_way <= free_way;
        lookup_flushing <= (flushing != 4'd0);
        lookup_victim <= victim_found;
        lookup_victim_way <= victim_candidate;
    end

    always @(posedge clk) begin
        if (reset) begin
            victim_start <= 2'd0;
        end else if (evict_action) begin
            victim_start <= victim_start + 2'd1;
        end
    end

    // flush scan
    // The scan starts once the events accepted before the flush command, in the head and next registers,
    // have been decided. Each pass visits the sets in turn and writes back the present lines of the slot.
    // A line that is filling or flushing makes another pass, and the flush ends after a pass that finds none.
    reg [3:0] owned;
    reg [3:0] owned_ready;
    reg [1:0] owned_ready_way;

    wire [111:0] scan_tags = set_tags[flush_set];
    wire [3:0]   scan_valid_ways = set_valid[flush_set];
    wire [3:0]   scan_busy_ways = set_filling[flush_set] | set_flushing[flush_set];

    always @(*) begin
        for (way = 0; way < 4; way = way + 1) begin
            owned[way] = scan_valid_ways[way]
                      && (scan_tags[28*way+24+:4] == flush_slot)
                      && (flush_both || scan_tags[28*way+23] == flush_buffer);
            owned_ready[way] = owned[way] && !scan_busy_ways[way];
        end
        owned_ready_way = 2'd0;
        for (way = 3; way >= 0; way = way - 1) begin
            if (owned_ready[way]) begin
                owned_ready_way = way[1:0];
            end
        end
    end

    wire scan_advance = scan_valid && !scan_ready;
    wire pass_ends = scan_advance && (flush_set == 4'd15);
    wire pass_found = flush_found || scan_owned;

    always @(posedge clk) begin
        if (reset) begin
            flush_active <= 1'b0;
            flush_wait <= 2'd0;
            flush_set <= 4'd0;
            flush_found <= 1'b0;
            scan_valid <= 1'b0;
        end else begin
            if (flush_start) begin
                flush_active <= 1'b1;
                flush_wait <= {1'b0, head_valid} + {1'b0, next_valid} - {1'b0, event_done};
                flush_set <= 4'd0;
                flush_found <= 1'b0;
            end else begin
                if (event_done && flush_wait != 2'd0) begin
                    flush_wait <= flush_wait - 2'd1;
                end
                if (scan_advance) begin
                    flush_set <= flush_set + 4'd1;
                    flush_found <= pass_found && !pass_ends;
                end
                if (pass_ends && !pass_found) begin
                    flush_active <= 1'b0;
                end
            end
            scan_valid <= flush_active && !flush_start && (flush_wait == 2'd0) && !any_action && !scan_advance;
        end
    end

    always @(posedge clk) begin
        scan_owned <= (owned != 4'd0);
        scan_ready <= (owned_ready != 4'd0);
        scan_ready_way <= owned_ready_way;
    end

    // way state
    wire fill_taken = fill_valid && fill_ready;
    wire fill_ends = fill_taken && fill_last;

    wire [63:0] allocate_select = allocate_action ? (64'd1 << allocate_entry) : 64'd0;
    wire [63:0] fill_select = fill_ends ? (64'd1 << fill_entry) : 64'd0;
    wire [63:0] writeback_select = evict_action ? (64'd1 << evict_entry)
                                 : (flush_action ? (64'd1 << flush_entry) : 64'd0);
    wire [63:0] done_select = write_done ? (64'd1 << write_done_entry) : 64'd0;
    wire [63:0] drop_select = fill_error ? fill_select : 64'd0;

    always @(posedge clk) begin
        if (reset) begin
            way_valid <= 64'd0;
            way_filling <= 64'd0;
            way_flushing <= 64'd0;
        end else begin
            way_valid <= (way_valid | allocate_select) & ~drop_select & ~done_select;
            way_filling <= (way_filling | allocate_select) & ~fill_select;
            way_flushing <= (way_flushing | writeback_select) & ~done_select;
        end
    end

    // tags, written at allocation from the head register
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : tag_slice
            wire       tag_clk;
            reg [27:0] tag;

            iotlb_clock_gate u_gate (
                .clk         (clk),
                .enable      (reset | allocate_select[entry]),
                .test_enable (scan_en),
                .gated_clk   (tag_clk)
            );

            always @(posedge tag_clk) begin
                tag <= head_tag;
            end

            assign tag_word[entry] = tag;
        end
    endgenerate

    // line read request
    always @(posedge clk) begin
        if (allocate_action) begin
            read_slot <= head_slot;
            read_entry <= allocate_entry;
            read_bit <= head_bit;
        end
    end

    // write-back
    // The decision marks the way flushing, the next cycle reads its tag through the lookup multiplexer,
    // the address unit takes it in the third cycle, both halves are read in the fourth and the line is
    // sent in the fifth.
    wire [27:0] writeback_tag = selected_tags[28*writeback_entry[1:0]+:28];

    always @(posedge clk) begin
        if (reset) begin
            writeback_fetch <= 1'b0;
            writeback_address <= 1'b0;
            writeback_read <= 1'b0;
            writeback_send <= 1'b0;
        end else begin
            writeback_fetch <= writeback_action;
            writeback_address <= writeback_fetch;
            writeback_read <= writeback_address;
            writeback_send <= writeback_read;
        end
    end

    always @(posedge clk) begin
        if (evict_action) begin
            writeback_entry <= evict_entry;
        end else if (flush_action) begin
            writeback_entry <= flush_entry;
        end
    end

    always @(posedge clk) begin
        if (writeback_fetch) begin
            writeback_slot <= writeback_tag[27:24];
            writeback_buffer <= writeback_tag[23];
            writeback_line <= {writeback_tag[22:0], writeback_entry[5:2] ^ writeback_tag[3:0] ^ writeback_tag[27:24]};
        end
    end

    // address unit
    // A line lies at base + ((buffer << size) | line) * 64, since the line is below 2**size. The slot's
    // base and the line offset are registered, and the sum is formed on the way to the AXI unit, which
    // keeps the slot multiplexers and the adder in separate cycles.
    wire [3:0]  address_slot = writeback_address ? writeback_slot : head_slot;
    wire        address_buffer = writeback_address ? writeback_buffer : head_buffer;
    wire [26:0] address_line = writeback_address ? writeback_line : head_line;
    wire [4:0]  address_size = size_word[address_slot];
    wire        unit_clk;

    iotlb_clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (reset | allocate_action | writeback_address),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    always @(posedge unit_clk) begin
        unit_base <= base_word[address_slot];
        unit_offset <= ({31'd0, address_buffer} << address_size) | {5'd0, address_line};
    end

    always @(posedge clk) begin
        if (reset) begin
            unit_read <= 1'b0;
        end else if (allocate_action) begin
            unit_read <= 1'b1;
        end else if (read_ready) begin
            unit_read <= 1'b0;
        end
    end

    wire [47:0] memory_address = {unit_base, 12'd0} + {10'd0, unit_offset, 6'd0};

    assign read_valid = unit_read;
    assign read_address = memory_address;

    assign write_valid = writeback_send;
    assign write_address = memory_address;
    assign write_slot = writeback_slot;
    assign write_buffer = writeback_buffer;
    assign write_entry = writeback_entry;
    assign write_data = {half_data[HALF_HIGH], half_data[HALF_LOW]};

    // memory ports
    // A read-modify-write reads in one cycle and writes the merged half in the next, straight from the
    // memory output, so a later read of the same half always sees the new bits. Fill beats take a port
    // only when it is idle.
    wire [1:0] port_idle = ~(stage_read | stage_write);

    assign fill_ready = port_idle[fill_half];

    wire [1:0] modify_half = modify_action ? {head_half, !head_half} : 2'b00;

    always @(posedge clk) begin
        if (reset) begin
            stage_read <= 2'b00;
            stage_modify <= 2'b00;
            stage_write <= 2'b00;
        end else begin
            stage_read <= modify_half | {2{writeback_address}};
            stage_modify <= modify_half;
            stage_write <= stage_read & stage_modify;
        end
    end

    integer half_index;
    always @(posedge clk) begin
        for (half_index = 0; half_index < 2; half_index = half_index + 1) begin
            stage_read_entry[half_index] <= modify_action ? modify_entry : writeback_entry;
            stage_read_bit[half_index] <= head_bit[7:0];
            stage_write_entry[half_index] <= stage_read_entry[half_index];
            stage_write_bit[half_index] <= stage_read_bit[half_index];
        end
    end

    wire [255:0] write_word [0:1];
    wire [5:0]   port_address [0:1];
    wire [1:0]   port_enable;
    wire [1:0]   port_write;

    generate
        for (half = 0; half < 2; half = half + 1) begin : half_slice
            reg  [255:0] bit_mask;
            wire [7:0]   bit_number = stage_write[half] ? stage_write_bit[half] : fill_bit[7:0];
            wire         bit_here = stage_write[half] || (fill_bit[8] == half);
            wire         fill_write = fill_taken && (fill_half == half);

            always @(*) begin
                bit_mask = 256'd0;
                bit_mask[bit_number] = bit_here;
            end

            assign write_word[half] = (stage_write[half] ? half_data[half] : fill_data) | bit_mask;
            assign port_address[half] = stage_write[half] ? stage_write_entry[half]
                                      : (stage_read[half] ? stage_read_entry[half] : fill_entry);
            assign port_enable[half] = stage_read[half] | stage_write[half] | fill_write;
            assign port_write[half] = stage_write[half] | fill_write;
        end
    endgenerate

    iotlb_sram_64x256 u_half_low (
        .clk     (clk),
        .ce_in   (port_enable[HALF_LOW]),
        .we_in   (port_write[HALF_LOW]),
        .addr_in (port_address[HALF_LOW]),
        .wd_in   (write_word[HALF_LOW]),
        .rd_out  (half_data[HALF_LOW])
    );

    iotlb_sram_64x256 u_half_high (
        .clk     (clk),
        .ce_in   (port_enable[HALF_HIGH]),
        .we_in   (port_write[HALF_HIGH]),
        .addr_in (port_address[HALF_HIGH]),
        .wd_in   (write_word[HALF_HIGH]),
        .rd_out  (half_data[HALF_HIGH])
    );

    // error report to the slot table, one slot and buffer a cycle
    // Pending errors are kept by slot and buffer, bit 16 * buffer + slot. A failed line read takes its
    // buffer from the line's tag, and a failed write-back from the AXI unit's tracker, since the slot's
    // active buffer may have changed since the access.
    wire        fill_buffer = tag_word[fill_entry][23];

    wire [31:0] error_raise = ({32{event_done && head_outside}} & (32'd1 << {head_buffer, head_slot}))
                            | ({32{fill_ends && fill_error}} & (32'd1 << {fill_buffer, fill_slot}))
                            | ({32{write_error}} & (32'd1 << {write_error_buffer, write_error_slot}));

    reg [4:0] error_first;
    always @(*) begin
        error_first = 5'd0;
        for (index = 31; index >= 0; index = index - 1) begin
            if (error_pending[index]) begin
                error_first = index[4:0];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            error_pending <= 32'd0;
        end else begin
            error_pending <= (error_pending & ~({32{error_set}} & (32'd1 << error_first))) | error_raise;
        end
    end

    assign error_set = (error_pending != 32'd0);
    assign error_slot = error_first[3:0];
    assign error_buffer = error_first[4];

    // A flush stays busy until its errors have reached the slot table.
    assign flush_busy = flush_start || flush_active || (error_pending != 32'd0);

endmodule
