// Request queue of one root port. Entries leave out of order, one per bank
// and cycle, so each bank keeps its own list of entry numbers in arrival
// order. The head of each list is a register, which gives the bank arbiters
// a registered presence bit and oldest entry, and a grant only shifts the
// list. The lane word of a granted bank is read in the cycle after the grant.

module iotlb_ingress #(
    parameter INGRESS_DEPTH = 4
) (
    input  wire              clk,
    input  wire              reset,
    input  wire              scan_en,
    input  wire              init_done,

    input  wire              rp_req_valid,
    output wire              rp_req_ready,
    input  wire [63:0]       rp_req_data,

    output wire [3:0]        bank_present,
    input  wire [3:0]        bank_grant,
    output wire [4*62-1:0]   lane_request
);

    localparam DEPTH = INGRESS_DEPTH;
    localparam WIDTH = 62;
    localparam BANKS = 4;

    // entries
    reg  [DEPTH-1:0]        entry_valid;
    wire [WIDTH*DEPTH-1:0]  entry_words;

    wire [DEPTH-1:0] entry_free = ~entry_valid;
    wire [DEPTH-1:0] write_select = entry_free & (~entry_free + {{DEPTH-1{1'b0}}, 1'b1});
    wire             accept = rp_req_valid && rp_req_ready;
    wire [1:0]       request_bank = rp_req_data[13:12];
    wire [WIDTH-1:0] request_word = {rp_req_data[63:14], rp_req_data[11:0]};

    // init_done clears at the first edge of the asynchronously asserted reset,
    // so the ready needs no mask by the reset.
    assign rp_req_ready = init_done && !(&entry_valid);

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : slot
            wire             gated_clock;
            reg [WIDTH-1:0]  stored;

            iotlb_clock_gate gate (
                .clk         (clk),
                .enable      ((accept && write_select[entry]) || reset),
                .test_enable (scan_en),
                .gated_clk   (gated_clock)
            );

            always @(posedge gated_clock) begin
                stored <= request_word;
            end

            assign entry_words[WIDTH*entry +: WIDTH] = stored;
        end
    endgenerate

    // per-bank arrival order
    reg  [BANKS*DEPTH*DEPTH-1:0] order;
    reg  [BANKS*DEPTH-1:0]       filled;
    reg  [BANKS*DEPTH-1:0]       lane_select;

    wire [BANKS*DEPTH*DEPTH-1:0] order_next;
    wire [BANKS*DEPTH-1:0]       filled_next;
    wire [BANKS*DEPTH-1:0]       dropped;

    genvar bank;
    genvar position;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : list
            wire [DEPTH-1:0] current = filled[DEPTH*bank +: DEPTH];
            wire             pop = bank_grant[bank];
            wire             push = accept && (request_bank == bank);

            // Both next states are ready before the grant arrives, which only
            // picks one of them. The push, from the port pins, steers each of
            // them one level earlier.
            wire [DEPTH-1:0] after_pop = current >> 1;
            wire [DEPTH-1:0] insert_kept = {current[DEPTH-2:0], 1'b1} & ~current;
            wire [DEPTH-1:0] insert_popped = {after_pop[DEPTH-2:0], 1'b1} & ~after_pop;

            for (position = 0; position < DEPTH; position = position + 1) begin : place
                wire [DEPTH-1:0] here = order[DEPTH*(DEPTH*bank+position) +: DEPTH];
                wire [DEPTH-1:0] above;

                if (position == DEPTH - 1) begin : top
                    assign above = {DEPTH{1'b0}};
                end else begin : below_top
                    assign above = order[DEPTH*(DEPTH*bank+position+1) +: DEPTH];
                end

                wire [DEPTH-1:0] kept = (push && insert_kept[position]) ? write_select : here;
                wire [DEPTH-1:0] popped = (push && insert_popped[position]) ? write_select : above;

                assign order_next[DEPTH*(DEPTH*bank+position) +: DEPTH] = pop ? popped : kept;
            end

            wire [DEPTH-1:0] filled_kept = push ? {current[DEPTH-2:0], 1'b1} : current;
            wire [DEPTH-1:0] filled_popped = push ? {after_pop[DEPTH-2:0], 1'b1} : after_pop;

            assign filled_next[DEPTH*bank +: DEPTH] = pop ? filled_popped : filled_kept;

            // oldest entry of the bank, dropped when granted
            assign dropped[DEPTH*bank +: DEPTH] = pop ? order[DEPTH*DEPTH*bank +: DEPTH] : {DEPTH{1'b0}};
            assign bank_present[bank] = current[0];
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            order <= {BANKS*DEPTH*DEPTH{1'b0}};
            filled <= {BANKS*DEPTH{1'b0}};
        end else begin
            order <= order_next;
            filled <= filled_next;
        end
    end

    wire [DEPTH-1:0] dropped_any = dropped[0 +: DEPTH] | dropped[DEPTH +: DEPTH]
                                 | dropped[2*DEPTH +: DEPTH] | dropped[3*DEPTH +: DEPTH];

    always @(posedge clk) begin
        if (reset) begin
            entry_valid <= {DEPTH{1'b0}};
            lane_select <= {BANKS*DEPTH{1'b0}};
        end else begin
            entry_valid <= (entry_valid & ~dropped_any) | (accept ? write_select : {DEPTH{1'b0}});
            lane_select <= dropped;
        end
    end

    // lane words, zero for a bank that was not granted
    reg [4*WIDTH-1:0] lane_words;
    integer lane;
    integer word;

    always @(*) begin
        lane_words = {4*WIDTH{1'b0}};
        for (lane = 0; lane < BANKS; lane = lane + 1) begin
            for (word = 0; word < DEPTH; word = word + 1) begin
                lane_words[WIDTH*lane +: WIDTH] = lane_words[WIDTH*lane +: WIDTH]
                    | ({WIDTH{lane_select[DEPTH*lane+word]}} & entry_words[WIDTH*word +: WIDTH]);
            end
        end
    end

    assign lane_request = lane_words;

endmodule
