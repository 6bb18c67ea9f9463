// Miss table, walker link and fill ops. Misses queue per bank and are taken
// one a cycle: each joins the open entry of its (domain, GPN) as a waiting
// request, or opens a new entry, and entries are walked once each in the order
// they were opened while a walk credit is held. A walk result that matches its
// entry is answered with one fill op per waiting request, the first op
// carrying the install and every op that answers a write raising an event.

module iotlb_miss (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,

    // miss push from the banks
    input  wire [3:0]       miss_valid,
    input  wire [4*67-1:0]  miss_data,
    output reg  [3:0]       miss_credit,

    // walker link
    output wire             ptw_miss_valid,
    output reg  [55:0]      ptw_miss_data,
    input  wire             ptw_miss_credit,
    input  wire             ptw_fill_valid,
    input  wire [97:0]      ptw_fill_data,
    output wire             ptw_fill_credit,

    // slot lookup
    output wire [15:0]      lookup_domain,
    input  wire             lookup_enable,
    input  wire [3:0]       lookup_slot,

    // fill ops
    output reg  [3:0]       fill_valid,
    output wire [4*117-1:0] fill_data,
    input  wire [3:0]       fill_grant,
    input  wire [3:0]       fill_sent,

    // invalidation
    input  wire             inval_start,
    input  wire [1:0]       inval_kind,
    input  wire [15:0]      inval_domain,
    // Only the 1 GB region of the page is compared.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [35:0]      inval_gpn,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg              inval_pending
);

    localparam BANKS = 4;
    localparam FIFO_DEPTH = 4;
    localparam FIFO_SLOTS = BANKS * FIFO_DEPTH;
    localparam ENTRIES = 16;
    localparam WAITERS = 32;
    localparam RESULTS = 4;
    localparam WALK_CREDITS = 3'd4;

    localparam MISS_WIDTH = 67;
    localparam KEY_WIDTH = 52;
    localparam WAITER_WIDTH = 19;
    localparam RESULT_WIDTH = 103;
    localparam OP_WIDTH = 117;

    // index of a one-hot entry vector
    function [3:0] entry_index;
        input [ENTRIES-1:0] onehot;
        integer position;
        begin
            entry_index = 4'd0;
            for (position = 0; position < ENTRIES; position = position + 1) begin
                if (onehot[position]) begin
                    entry_index = entry_index | position[3:0];
                end
            end
        end
    endfunction

    // per-bank miss FIFOs

    reg  [2*BANKS-1:0]          fifo_write_pointer;
    reg  [2*BANKS-1:0]          fifo_read_pointer;
    reg  [3*BANKS-1:0]          fifo_count;
    wire [MISS_WIDTH*FIFO_SLOTS-1:0] fifo_words;
    wire [BANKS-1:0]            fifo_ready;
    wire [BANKS-1:0]            fifo_pop;

    genvar bank;
    genvar slot;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : miss_fifo
            assign fifo_ready[bank] = (fifo_count[3*bank +: 3] != 3'd0);

            for (slot = 0; slot < FIFO_DEPTH; slot = slot + 1) begin : word
                wire       gated_clock;
                reg [MISS_WIDTH-1:0] stored;
                wire       write = miss_valid[bank] && (fifo_write_pointer[2*bank +: 2] == slot);

                iotlb_clock_gate gate (
                    .clk         (clk),
                    .enable      (write || reset),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clock)
                );

                always @(posedge gated_clock) begin
                    stored <= miss_data[MISS_WIDTH*bank +: MISS_WIDTH];
                end

                assign fifo_words[MISS_WIDTH*(FIFO_DEPTH*bank+slot) +: MISS_WIDTH] = stored;
            end
        end
    endgenerate

    integer fifo;

    always @(posedge clk) begin
        if (reset) begin
            fifo_write_pointer <= {2*BANKS{1'b0}};
            fifo_read_pointer <= {2*BANKS{1'b0}};
            fifo_count <= {3*BANKS{1'b0}};
        end else begin
            for (fifo = 0; fifo < BANKS; fifo = fifo + 1) begin
                if (miss_valid[fifo]) begin
                    fifo_write_pointer[2*fifo +: 2] <= fifo_write_pointer[2*fifo +: 2] + 2'd1;
                end
                if (fifo_pop[fifo]) begin
                    fifo_read_pointer[2*fifo +: 2] <= fifo_read_pointer[2*fifo +: 2] + 2'd1;
                end
                if (miss_valid[fifo] && !fifo_pop[fifo]) begin
                    fifo_count[3*fifo +: 3] <= fifo_count[3*fifo +: 3] + 3'd1;
                end else if (!miss_valid[fifo] && fifo_pop[fifo]) begin
                    fifo_count[3*fifo +: 3] <= fifo_count[3*fifo +: 3] - 3'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            miss_credit <= 4'd0;
        end else begin
            miss_credit <= fifo_pop;
        end
    end

    // round robin over the FIFO heads
    reg [1:0] fifo_turn;
    reg [1:0] pick_bank;
    reg       pick_found;
    reg [1:0] candidate;
    integer   offset;

    always @(*) begin
        pick_bank = fifo_turn;
        pick_found = 1'b0;
        for (offset = 0; offset < BANKS; offset = offset + 1) begin
            candidate = fifo_turn + offset[1:0];
            if (!pick_found && fifo_ready[candidate]) begin
                pick_bank = candidate;
                pick_found = 1'b1;
            end
        end
    end

    wire [3:0] pick_slot = {pick_bank, fifo_read_pointer[2*pick_bank +: 2]};
    wire [MISS_WIDTH-1:0] pick_word = fifo_words[MISS_WIDTH*pick_slot +: MISS_WIDTH];

    // table entries and waiting requests

    reg  [ENTRIES-1:0]          entry_valid;
    reg  [ENTRIES-1:0]          entry_walked;
    reg  [ENTRIES-1:0]          entry_has_result;
    reg  [ENTRIES-1:0]          entry_closed;
    wire [KEY_WIDTH*ENTRIES-1:0] entry_keys;

    reg  [WAITERS-1:0]          waiter_valid;
    wire [WAITER_WIDTH*WAITERS-1:0] waiter_words;

    // miss being placed
    reg                  request_valid;
    reg [MISS_WIDTH-1:0] request;

    wire [KEY_WIDTH-1:0] request_key = request[51:0];
    wire [14:0]          request_answer = request[66:52];

    // The invalidation pulse is registered to keep the compare off the join
    // path. A miss that joins in the next cycle entered the block before the
    // invalidation, and a fill granted then still precedes every sweep step.
    reg inval_seen;

    always @(posedge clk) begin
        if (reset) begin
            inval_seen <= 1'b0;
        end else begin
            inval_seen <= inval_start;
        end
    end

    wire [ENTRIES-1:0] closing;
    wire [ENTRIES-1:0] entry_open = entry_valid & ~entry_has_result & ~entry_closed;
    wire [ENTRIES-1:0] match;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : table_entry
            wire [KEY_WIDTH-1:0] key = entry_keys[KEY_WIDTH*entry +: KEY_WIDTH];
            wire domain_match = (key[51:36] == inval_domain);
            wire region_match = (key[35:18] == inval_gpn[35:18]);

            // The mapping size of a walk is not known before its result, so a
            // page invalidation closes every walk in the page's 1 GB region.
            assign closing[entry] = inval_seen && entry_valid[entry]
                                 && ((inval_kind == 2'd0) || (domain_match && ((inval_kind == 2'd1) || region_match)));

            assign match[entry] = entry_open[entry] && (key == request_key);
        end
    endgenerate

    // lowest free entry and waiter slot
    wire [ENTRIES-1:0] entry_pick = ~entry_valid & (entry_valid + {{ENTRIES-1{1'b0}}, 1'b1});
    wire [WAITERS-1:0] waiter_pick = ~waiter_valid & (waiter_valid + {{WAITERS-1{1'b0}}, 1'b1});
    wire               match_any = |match;
    wire               entry_available = !(&entry_valid);
    wire               waiter_available = !(&waiter_valid);

    // A miss with a free entry and a free waiter slot always goes, so the
    // FIFO pop does not wait for the key compare. A join into a full table
    // costs one extra cycle.
    wire act_direct = request_valid && waiter_available && entry_available;
    wire act = act_direct || (request_valid && waiter_available && match_any);
    wire allocate = act && !match_any;
    wire request_load = (!request_valid || act_direct) && (|fifo_ready);

    wire [ENTRIES-1:0] entry_allocate = allocate ? entry_pick : {ENTRIES{1'b0}};
    wire [WAITERS-1:0] waiter_write = act ? waiter_pick : {WAITERS{1'b0}};
    wire [3:0]         allocate_index = entry_index(entry_pick);
    wire [3:0]         join_index = match_any ? entry_index(match) : allocate_index;

    assign fifo_pop = request_load ? (4'b0001 << pick_bank) : 4'b0000;

    always @(posedge clk) begin
        if (reset) begin
            request_valid <= 1'b0;
            fifo_turn <= 2'd0;
        end else if (request_load) begin
            request_valid <= 1'b1;
            fifo_turn <= pick_bank + 2'd1;
        end else if (act) begin
            request_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (request_load) begin
            request <= pick_word;
        end
    end

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : entry_key
            wire                 gated_clock;
            reg [KEY_WIDTH-1:0]  stored;

            iotlb_clock_gate gate (
                .clk         (clk),
                .enable      (entry_allocate[entry] || reset),
                .test_enable (scan_en),
                .gated_clk   (gated_clock)
            );

            always @(posedge gated_clock) begin
                stored <= request_key;
            end

            assign entry_keys[KEY_WIDTH*entry +: KEY_WIDTH] = stored;
        end

        for (slot = 0; slot < WAITERS; slot = slot + 1) begin : waiter
            wire                    gated_clock;
            reg [WAITER_WIDTH-1:0]  stored;

            iotlb_clock_gate gate (
                .clk         (clk),
                .enable      (waiter_write[slot] || reset),
                .test_enable (scan_en),
                .gated_clk   (gated_clock)
            );

            always @(posedge gated_clock) begin
                stored <= {join_index, request_answer};
            end

            assign waiter_words[WAITER_WIDTH*slot +: WAITER_WIDTH] = stored;
        end
    endgenerate

    // walk requests, in the order the entries were opened

    reg  [4*ENTRIES-1:0] walk_queue;
    reg  [3:0]           walk_write_pointer;
    reg  [3:0]           walk_read_pointer;
    reg  [4:0]           walk_count;
    reg  [2:0]           walk_credits;
    reg                  walk_credit_returned;
    reg                  walk_out_valid;

    wire [3:0] walk_index = walk_queue[4*walk_read_pointer +: 4];
    wire       walk_send = (walk_count != 5'd0) && (walk_credits != 3'd0);

    // Slots are written at constant offsets. Yosys turns a write at the
    // pointer's offset into a part-select at a negative offset, which a
    // model built by Verilator takes as zero, so every slot but the first
    // would load zeros.
    integer queue_slot;

    always @(posedge clk) begin
        for (queue_slot = 0; queue_slot < ENTRIES; queue_slot = queue_slot + 1) begin
            if (allocate && (walk_write_pointer == queue_slot[3:0])) begin
                walk_queue[4*queue_slot +: 4] <= allocate_index;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            walk_write_pointer <= 4'd0;
            walk_read_pointer <= 4'd0;
            walk_count <= 5'd0;
            walk_credits <= WALK_CREDITS;
            walk_credit_returned <= 1'b0;
            walk_out_valid <= 1'b0;
        end else begin
            if (allocate) begin
                walk_write_pointer <= walk_write_pointer + 4'd1;
            end
            if (walk_send) begin
                walk_read_pointer <= walk_read_pointer + 4'd1;
            end
            if (allocate && !walk_send) begin
                walk_count <= walk_count + 5'd1;
            end else if (!allocate && walk_send) begin
                walk_count <= walk_count - 5'd1;
            end
            if (walk_credit_returned && !walk_send) begin
                walk_credits <= walk_credits + 3'd1;
            end else if (!walk_credit_returned && walk_send) begin
                walk_credits <= walk_credits - 3'd1;
            end
            walk_credit_returned <= ptw_miss_credit;
            walk_out_valid <= walk_send;
        end
    end

    always @(posedge clk) begin
        if (walk_send) begin
            ptw_miss_data <= {walk_index, entry_keys[KEY_WIDTH*walk_index +: KEY_WIDTH]};
        end
    end

    // Both walker outputs are registers that clear at the first edge of the
    // asynchronously asserted reset, so they need no mask by the reset.
    assign ptw_miss_valid = walk_out_valid;

    // walk results

    reg        fill_in_valid;
    reg [97:0] fill_in;

    always @(posedge clk) begin
        if (reset) begin
            fill_in_valid <= 1'b0;
        end else begin
            fill_in_valid <= ptw_fill_valid;
        end
    end

    always @(posedge clk) begin
        fill_in <= ptw_fill_data;
    end

    wire [3:0]           result_index = fill_in[97:94];
    wire [KEY_WIDTH-1:0] result_key = fill_in[93:42];
    wire                 result_match = fill_in_valid
                                     && entry_valid[result_index]
                                     && entry_walked[result_index]
                                     && !entry_has_result[result_index]
                                     && (entry_keys[KEY_WIDTH*result_index +: KEY_WIDTH] == result_key);
    wire                 result_drop = fill_in_valid && !result_match;

    assign lookup_domain = fill_in[93:78];

    // result buffer, with the slot lookup beside each result
    reg  [1:0] result_write_pointer;
    reg  [1:0] result_read_pointer;
    reg  [2:0] result_count;
    wire       result_pop;
    wire [RESULT_WIDTH*RESULTS-1:0] result_words;

    generate
        for (slot = 0; slot < RESULTS; slot = slot + 1) begin : result
            wire                    gated_clock;
            reg [RESULT_WIDTH-1:0]  stored;

            iotlb_clock_gate gate (
                .clk         (clk),
                .enable      ((result_match && (result_write_pointer == slot)) || reset),
                .test_enable (scan_en),
                .gated_clk   (gated_clock)
            );

            always @(posedge gated_clock) begin
                stored <= {lookup_enable, lookup_slot, fill_in};
            end

            assign result_words[RESULT_WIDTH*slot +: RESULT_WIDTH] = stored;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            result_write_pointer <= 2'd0;
            result_read_pointer <= 2'd0;
            result_count <= 3'd0;
        end else begin
            if (result_match) begin
                result_write_pointer <= result_write_pointer + 2'd1;
            end
            if (result_pop) begin
                result_read_pointer <= result_read_pointer + 2'd1;
            end
            if (result_match && !result_pop) begin
                result_count <= result_count + 3'd1;
            end else if (!result_match && result_pop) begin
                result_count <= result_count - 3'd1;
            end
        end
    end

    // Each freed result buffer entry and each dropped result returns one
    // credit. Both can happen in one cycle, so credits owed are counted and
    // sent one a cycle.
    reg       result_dropped;
    reg       result_popped;
    reg [2:0] fill_credit_owed;
    reg       fill_credit_out;

    wire [2:0] owed_total = fill_credit_owed + {2'd0, result_dropped} + {2'd0, result_popped};
    wire       credit_send = (owed_total != 3'd0);

    always @(posedge clk) begin
        if (reset) begin
            result_dropped <= 1'b0;
            result_popped <= 1'b0;
            fill_credit_owed <= 3'd0;
            fill_credit_out <= 1'b0;
        end else begin
            result_dropped <= result_drop;
            result_popped <= result_pop;
            fill_credit_owed <= owed_total - {2'd0, credit_send};
            fill_credit_out <= credit_send;
        end
    end

    assign ptw_fill_credit = fill_credit_out;

    // fill ops, one per waiting request of the result at the buffer head

    wire [RESULT_WIDTH-1:0] head = result_words[RESULT_WIDTH*result_read_pointer +: RESULT_WIDTH];
    wire                    head_log_enable = head[102];
    wire [3:0]              head_log_slot = head[101:98];
    wire [3:0]              head_index = head[97:94];
    wire [KEY_WIDTH-1:0]    head_key = head[93:42];
    wire [35:0]             head_hpn = head[41:6];
    wire [1:0]              head_perm = head[5:4];
    wire [1:0]              head_size = head[3:2];
    wire [1:0]              head_status = head[1:0];

    wire [WAITERS-1:0] head_waiters;

    generate
        for (slot = 0; slot < WAITERS; slot = slot + 1) begin : head_waiter
            assign head_waiters[slot] = waiter_valid[slot]
                                     && (waiter_words[WAITER_WIDTH*slot+15 +: 4] == head_index);
        end
    endgenerate

    reg               sequence_active;
    reg               sequence_first;
    reg [WAITERS-1:0] sequence_mask;

    wire [WAITERS-1:0] sequence_pick = sequence_mask & (~sequence_mask + {{WAITERS-1{1'b0}}, 1'b1});
    wire [WAITERS-1:0] sequence_remaining = sequence_mask & ~sequence_pick;
    wire               sequence_last = (sequence_remaining == {WAITERS{1'b0}});

    reg  [14:0] picked_answer;
    integer     waiter_slot;

    always @(*) begin
        picked_answer = 15'd0;
        for (waiter_slot = 0; waiter_slot < WAITERS; waiter_slot = waiter_slot + 1) begin
            picked_answer = picked_answer
                          | ({15{sequence_pick[waiter_slot]}} & waiter_words[WAITER_WIDTH*waiter_slot +: 15]);
        end
    end

    wire op_taken = |(fill_valid & fill_grant);
    wire op_free = (fill_valid == 4'd0) || op_taken;
    wire op_load = sequence_active && op_free;
    wire sequence_load = !sequence_active && (result_count != 3'd0);
    assign result_pop = op_load && sequence_last;

    wire op_install = sequence_first && (head_status == 2'd0)
                   && !entry_closed[head_index] && !closing[head_index];
    // Every answered write raises its own event, decided with the buffer its
    // bank reads then: a harvest accepted between two ops of one walk must
    // see the later write in its new buffer.
    wire op_event = picked_answer[0];
    wire [OP_WIDTH-1:0] op_next = {op_install, 1'b1, op_event, picked_answer, head_key,
                                   head_hpn, head_perm, head_size, head_status,
                                   head_log_enable, head_log_slot};

    always @(posedge clk) begin
        if (reset) begin
            sequence_active <= 1'b0;
        end else if (sequence_load) begin
            sequence_active <= 1'b1;
        end else if (result_pop) begin
            sequence_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (sequence_load) begin
            sequence_first <= 1'b1;
            sequence_mask <= head_waiters;
        end else if (op_load) begin
            sequence_first <= 1'b0;
            sequence_mask <= sequence_remaining;
        end
    end

    // op register
    reg [OP_WIDTH-1:0] op;
    reg [3:0]          op_entry;
    reg                op_last;

    always @(posedge clk) begin
        if (reset) begin
            fill_valid <= 4'd0;
        end else if (op_load) begin
            fill_valid <= 4'b0001 << head_key[1:0];
        end else if (op_taken) begin
            fill_valid <= 4'd0;
        end
    end

    // An invalidation that closes the entry of a waiting op takes back its install.
    always @(posedge clk) begin
        if (op_load) begin
            op <= op_next;
            op_entry <= head_index;
            op_last <= sequence_last;
        end else if (closing[op_entry]) begin
            op[OP_WIDTH-1] <= 1'b0;
        end
    end

    assign fill_data = {BANKS{op}};

    // An entry is freed when its bank grants its last op, not when the bank takes the op. A bank can
    // hold an op for as long as its port holds back responses, and an invalidation pending on the
    // entry then covers the event that the op will raise, so a disable drains that event too.
    reg [3:0]       held_entry [0:BANKS-1];
    reg [BANKS-1:0] held_last;

    integer taken_bank;

    always @(posedge clk) begin
        for (taken_bank = 0; taken_bank < BANKS; taken_bank = taken_bank + 1) begin
            if (fill_valid[taken_bank] && fill_grant[taken_bank]) begin
                held_entry[taken_bank] <= op_entry;
                held_last[taken_bank] <= op_last;
            end
        end
    end

    reg [ENTRIES-1:0] release_entry;
    integer           sent_bank;

    always @(*) begin
        release_entry = {ENTRIES{1'b0}};
        for (sent_bank = 0; sent_bank < BANKS; sent_bank = sent_bank + 1) begin
            release_entry = release_entry
                          | ({ENTRIES{fill_sent[sent_bank] && held_last[sent_bank]}} & (16'd1 << held_entry[sent_bank]));
        end
    end

    // entry and waiter state

    integer index;

    always @(posedge clk) begin
        if (reset) begin
            entry_valid <= {ENTRIES{1'b0}};
            entry_walked <= {ENTRIES{1'b0}};
            entry_has_result <= {ENTRIES{1'b0}};
            entry_closed <= {ENTRIES{1'b0}};
        end else begin
            for (index = 0; index < ENTRIES; index = index + 1) begin
                if (entry_allocate[index]) begin
                    entry_valid[index] <= 1'b1;
                    entry_walked[index] <= 1'b0;
                    entry_has_result[index] <= 1'b0;
                    entry_closed[index] <= 1'b0;
                end else begin
                    if (walk_send && (walk_index == index[3:0])) begin
                        entry_walked[index] <= 1'b1;
                    end
                    if (result_match && (result_index == index[3:0])) begin
                        entry_has_result[index] <= 1'b1;
                    end
                    if (closing[index]) begin
                        entry_closed[index] <= 1'b1;
                    end
                    if (release_entry[index]) begin
                        entry_valid[index] <= 1'b0;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            waiter_valid <= {WAITERS{1'b0}};
        end else begin
            waiter_valid <= (waiter_valid & ~(op_load ? sequence_pick : {WAITERS{1'b0}})) | waiter_write;
        end
    end

    // invalidation in progress
    always @(posedge clk) begin
        if (reset) begin
            inval_pending <= 1'b0;
        end else begin
            inval_pending <= inval_start || inval_seen || (|(entry_valid & entry_closed));
        end
    end

endmodule
