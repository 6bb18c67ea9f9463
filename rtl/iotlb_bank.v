// One bank of 2 ways by 128 sets. An op granted in cycle g reads the bank's
// memories at the end of cycle g+1 and is decided in cycle g+2: a lookup
// answers, misses or raises an event, a fill installs and answers, and a sweep
// step clears entries. A write that the decision needs is held two cycles and
// lands at the end of g+4, in a cycle that the arbiter left free, so the
// memories see their writes in grant order and never stall a read.

module iotlb_bank #(
    parameter [1:0] BANK = 2'd0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // granted op
    input  wire         lane_port_valid,
    input  wire [2:0]   lane_port,
    input  wire         lane_fill,
    input  wire         lane_sweep,
    input  wire         fill_load,
    input  wire         sweep_grant,
    output wire         hold,
    output reg          sweep_request,

    // unused credits back to the arbiter
    output reg          response_return,
    output reg          miss_return,
    output reg          event_return,

    // port request lane
    input  wire [6:0]   lane_set,
    input  wire [61:0]  lane_request,

    // fill op, taken when loaded
    input  wire [116:0] fill_data,

    // harvest state
    input  wire [15:0]  slot_buffer,
    input  wire [15:0]  harvest_active,

    // sweeps
    input  wire         sweep_start,
    input  wire [1:0]   sweep_kind,
    input  wire [15:0]  sweep_domain,
    input  wire [35:0]  sweep_gpn,
    input  wire [3:0]   sweep_slot,
    output wire         sweep_busy,
    output wire         init_done,

    // results
    output reg          response_valid,
    output reg  [2:0]   response_port,
    output reg  [51:0]  response_data,
    output reg          miss_valid,
    output reg  [66:0]  miss_data,
    output reg          event_valid,
    output reg  [40:0]  event_data
);

    localparam SWEEP_ALL = 2'd0;
    localparam SWEEP_DOMAIN = 2'd1;
    localparam SWEEP_PAGE = 2'd2;
    localparam SWEEP_LOGGED = 2'd3;

    // ------------------------------------------------------------------
    // Init sweep
    // ------------------------------------------------------------------

    reg       init_active;
    reg [6:0] init_set;

    always @(posedge clk) begin
        if (reset) begin
            init_active <= 1'b1;
            init_set <= 7'd0;
        end else if (init_active) begin
            init_set <= init_set + 7'd1;
            if (init_set == 7'd127) begin
                init_active <= 1'b0;
            end
        end
    end

    assign init_done = !init_active;

    // ------------------------------------------------------------------
    // Sweep requester
    // ------------------------------------------------------------------

    reg [6:0] sweep_set;
    reg [6:0] step_set;
    reg [2:0] drain_delay;

    always @(posedge clk) begin
        if (reset) begin
            sweep_request <= 1'b0;
            sweep_set <= 7'd0;
            drain_delay <= 3'd0;
        end else begin
            if (sweep_start) begin
                sweep_request <= 1'b1;
            end else if (sweep_grant && (sweep_set == 7'd127)) begin
                sweep_request <= 1'b0;
            end

            if (sweep_grant) begin
                sweep_set <= sweep_set + 7'd1;
            end

            // the last step writes four cycles after its grant
            if (sweep_grant && (sweep_set == 7'd127)) begin
                drain_delay <= 3'd4;
            end else if (drain_delay != 3'd0) begin
                drain_delay <= drain_delay - 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (sweep_grant) begin
            step_set <= sweep_set;
        end
    end

    assign sweep_busy = init_active || sweep_request || (drain_delay != 3'd0);

    // ------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------

    // fill op, held from its load until it leaves the decide stage
    reg [115:0] fill_op;
    wire        fill_clock;

    iotlb_clock_gate fill_gate (
        .clk         (clk),
        .enable      (fill_load || reset),
        .test_enable (scan_en),
        .gated_clk   (fill_clock)
    );

    always @(posedge fill_clock) begin
        fill_op <= fill_data[115:0];
    end

    // An invalidation takes back the install of a held op, because the op can
    // wait for its grant until after the sweep has passed its set, and its walk
    // may be one that the invalidation closes. An op granted two cycles or more
    // before the start lands its install before the first sweep read. The miss
    // table closes its entries a cycle after the start, so an op loaded in that
    // cycle is taken back as well.
    reg  sweep_start_seen;

    always @(posedge clk) begin
        if (reset) begin
            sweep_start_seen <= 1'b0;
        end else begin
            sweep_start_seen <= sweep_start;
        end
    end

    reg  fill_install;
    wire install_cancel = (sweep_start || sweep_start_seen) && (sweep_kind != SWEEP_LOGGED);

    always @(posedge clk) begin
        if (reset) begin
            fill_install <= 1'b0;
        end else if (fill_load) begin
            fill_install <= fill_data[116] && !install_cancel;
        end else if (install_cancel) begin
            fill_install <= 1'b0;
        end
    end

    // The lane set is zero unless a port op is in this stage.
    wire [6:0] read_set = lane_set
                        | ({7{lane_fill}} & fill_op[55:49])
                        | ({7{lane_sweep}} & step_set);
    wire       tag_read = lane_port_valid || (lane_fill && fill_install) || lane_sweep;
    wire       data_read = lane_port_valid || (lane_sweep && (sweep_kind == SWEEP_LOGGED));

    // decide stage registers
    reg         decide_port;
    reg         decide_fill;
    reg         decide_sweep;
    reg [2:0]   decide_port_number;
    reg [6:0]   decide_set;

    always @(posedge clk) begin
        if (reset) begin
            decide_port <= 1'b0;
            decide_fill <= 1'b0;
            decide_sweep <= 1'b0;
        end else begin
            decide_port <= lane_port_valid;
            decide_fill <= lane_fill;
            decide_sweep <= lane_sweep;
        end
    end

    always @(posedge clk) begin
        decide_port_number <= lane_port;
        decide_set <= read_set;
    end

    // ------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------

    // write stages, see the decide stage
    reg         first_valid;
    reg [1:0]   first_tag_write;
    reg [1:0]   first_data_write;
    reg [6:0]   first_set;
    reg [45:0]  first_tag_word;
    reg [87:0]  first_data_words;
    reg         second_valid;
    reg [1:0]   second_tag_write;
    reg [1:0]   second_data_write;
    reg [6:0]   second_set;
    reg [45:0]  second_tag_word;
    reg [87:0]  second_data_words;

    wire [6:0] memory_set = init_active ? init_set : (second_valid ? second_set : read_set);
    wire [1:0] tag_write = {2{init_active}} | second_tag_write;

    // The init sweep writes only the valid bit as zero. The other fields of
    // an invalid tag are never used.
    wire [63:0] tag_write_word = {18'd0, second_tag_word[45] && !init_active, second_tag_word[44:0]};

    wire [63:0] tag_out [0:1];
    wire [63:0] data_out [0:1];

    iotlb_sram_128x64 u_tag_way0 (
        .clk     (clk),
        .ce_in   (tag_read || tag_write[0]),
        .we_in   (tag_write[0]),
        .addr_in (memory_set),
        .wd_in   (tag_write_word),
        .rd_out  (tag_out[0])
    );

    iotlb_sram_128x64 u_tag_way1 (
        .clk     (clk),
        .ce_in   (tag_read || tag_write[1]),
        .we_in   (tag_write[1]),
        .addr_in (memory_set),
        .wd_in   (tag_write_word),
        .rd_out  (tag_out[1])
    );

    iotlb_sram_128x64 u_data_way0 (
        .clk     (clk),
        .ce_in   (data_read || second_data_write[0]),
        .we_in   (second_data_write[0]),
        .addr_in (memory_set),
        .wd_in   ({20'd0, second_data_words[43:0]}),
        .rd_out  (data_out[0])
    );

    iotlb_sram_128x64 u_data_way1 (
        .clk     (clk),
        .ce_in   (data_read || second_data_write[1]),
        .we_in   (second_data_write[1]),
        .addr_in (memory_set),
        .wd_in   ({20'd0, second_data_words[87:44]}),
        .rd_out  (data_out[1])
    );

    // ------------------------------------------------------------------
    // Decide stage
    // ------------------------------------------------------------------

    // op fields
    wire [15:0] request_domain = lane_request[61:46];
    wire [33:0] request_gpn = lane_request[45:12];
    wire        request_write = lane_request[11];
    wire [10:0] request_tag = lane_request[10:0];

    wire        fill_answer = fill_op[115];
    wire        fill_event = fill_op[114];
    wire [2:0]  fill_port = fill_op[113:111];
    wire [10:0] fill_tag = fill_op[110:100];
    wire        fill_write = fill_op[99];
    wire [15:0] fill_domain = fill_op[98:83];
    wire [35:0] fill_gpn = fill_op[82:47];
    wire [35:0] fill_hpn = fill_op[46:11];
    wire [1:0]  fill_perm = fill_op[10:9];
    wire [1:0]  fill_size = fill_op[8:7];
    wire [1:0]  fill_status = fill_op[6:5];
    wire        fill_log_enable = fill_op[4];
    wire [3:0]  fill_log_slot = fill_op[3:0];

    // The request lane is zero for a fill op, so only the fill side is masked.
    wire [15:0] compare_domain = request_domain | ({16{decide_fill}} & fill_domain);
    wire [26:0] compare_page = request_gpn[33:7] | ({27{decide_fill}} & fill_gpn[35:9]);

    // victim way of each set, the way not used last
    reg  [127:0] victim;
    wire         victim_way = victim[decide_set];

    // per-way state
    wire [1:0]   tag_valid;
    wire [1:0]   way_match;
    wire [1:0]   way_clear;
    wire [1:0]   way_unlog;
    wire [1:0]   way_conflict;
    wire [1:0]   way_event;
    wire [1:0]   way_write_back;
    wire [103:0] way_response;
    wire [9:0]   way_event_slot;

    wire [26:0] sweep_tag_region = sweep_gpn[35:9];

    genvar way;
    generate
        for (way = 0; way < 2; way = way + 1) begin : state
            wire [45:0] tag = tag_out[way][45:0];
            wire [43:0] data = data_out[way][43:0];
            wire        domain_equal = (tag[44:29] == compare_domain);
            wire        page_equal = (tag[28:2] == compare_page);
            wire        sweep_domain_equal = (tag[44:29] == sweep_domain);
            wire        page_cover = tag[1] ? (tag[28:11] == sweep_gpn[35:18])
                                   : tag[0] ? (tag[28:2] == sweep_tag_region)
                                   : ((tag[28:2] == sweep_tag_region) && (decide_set == sweep_gpn[8:2])
                                      && (BANK == sweep_gpn[1:0]));

            assign tag_valid[way] = tag[45];
            assign way_match[way] = tag[45] && domain_equal && page_equal;

            // Each way is decided as if it hit, while the tags are compared,
            // and the match only selects.
            wire harvest = harvest_active[data[4:1]];
            wire allowed = request_write ? data[7] : data[6];

            assign way_event[way] = request_write && data[7] && data[5] && (!data[0] || harvest);
            assign way_write_back[way] = way_event[way] && !data[0] && !harvest && !way_conflict[way];
            assign way_response[52*way +: 52] = {request_tag,
                                                 allowed ? data[43:8] : 36'd0,
                                                 data[7:6],
                                                 allowed ? 2'd0 : 2'd1,
                                                 !way_event[way]};
            assign way_event_slot[5*way +: 5] = {data[4:1], slot_buffer[data[4:1]]};

            assign way_clear[way] = tag[45]
                && ((sweep_kind == SWEEP_ALL)
                    || ((sweep_kind == SWEEP_DOMAIN) && sweep_domain_equal)
                    || ((sweep_kind == SWEEP_PAGE) && sweep_domain_equal && page_cover));
            assign way_unlog[way] = tag[45] && (sweep_kind == SWEEP_LOGGED)
                && data[5] && (data[4:1] == sweep_slot) && data[0];

            // A data write that follows its read is dropped when another op
            // writes the same set and way in between, so it never lands under
            // a new tag. The two write stages hold exactly those writes.
            assign way_conflict[way] =
                (first_valid && (first_set == decide_set) && (first_tag_write[way] || first_data_write[way]))
                || (second_valid && (second_set == decide_set) && (second_tag_write[way] || second_data_write[way]));
        end
    endgenerate

    // lookup
    wire        hit = way_match[0] || way_match[1];
    wire        hit_way = !way_match[0];
    wire        hit_event = way_match[0] ? way_event[0] : (way_match[1] && way_event[1]);
    wire        hit_write_back = way_match[0] ? way_write_back[0] : (way_match[1] && way_write_back[1]);
    wire [51:0] hit_response = way_match[0] ? way_response[51:0] : way_response[103:52];
    wire [4:0]  hit_event_slot = way_match[0] ? way_event_slot[4:0] : way_event_slot[9:5];

    // fill
    wire        install_way = way_match[0] ? 1'b0
                            : way_match[1] ? 1'b1
                            : !tag_valid[0] ? 1'b0
                            : !tag_valid[1] ? 1'b1
                            : victim_way;
    wire        fill_ok = (fill_status == 2'd0);
    wire        fill_allowed = fill_write ? fill_perm[1] : fill_perm[0];
    wire        fill_raise = fill_event && fill_perm[1] && fill_log_enable && fill_ok;
    wire        fill_harvest = harvest_active[fill_log_slot];
    wire [1:0]  fill_answer_status = !fill_ok ? fill_status : (fill_allowed ? 2'd0 : 2'd1);
    wire        fill_answer_ok = (fill_answer_status == 2'd0);

    wire [45:0] fill_tag_word = {1'b1, fill_domain, fill_gpn[35:9], fill_size};
    wire [43:0] fill_data_word = {fill_hpn, fill_perm, fill_log_enable, fill_log_slot,
                                  fill_raise && !fill_harvest};

    wire [51:0] fill_response = {fill_tag,
                                 fill_answer_ok ? fill_hpn : 36'd0,
                                 fill_answer_status[1] ? 2'd0 : fill_perm,
                                 fill_answer_status,
                                 !(fill_write && fill_answer_ok && fill_log_enable)};

    // writes
    wire       port_write_back = decide_port && hit_write_back;
    wire       fill_writes = decide_fill && fill_install;
    wire       sweep_tags = decide_sweep && (sweep_kind != SWEEP_LOGGED);
    wire       sweep_data = decide_sweep && (sweep_kind == SWEEP_LOGGED);
    wire [1:0] install_select = {install_way, !install_way};

    wire [1:0] tag_write_next = ({2{fill_writes}} & install_select)
                              | ({2{sweep_tags}} & way_clear);
    wire [1:0] data_write_next = ({2{port_write_back}} & {hit_way, !hit_way})
                               | ({2{fill_writes}} & install_select)
                               | ({2{sweep_data}} & way_unlog & ~way_conflict);
    wire       write_next = |{tag_write_next, data_write_next};

    // A read-modify-write keeps the word and sets or clears the logged bit.
    wire [87:0] data_words_next = decide_fill ? {fill_data_word, fill_data_word}
                                              : {data_out[1][43:1], decide_port, data_out[0][43:1], decide_port};

    always @(posedge clk) begin
        if (reset) begin
            first_valid <= 1'b0;
            first_tag_write <= 2'd0;
            first_data_write <= 2'd0;
            second_valid <= 1'b0;
            second_tag_write <= 2'd0;
            second_data_write <= 2'd0;
        end else begin
            first_valid <= write_next;
            first_tag_write <= tag_write_next;
            first_data_write <= data_write_next;
            second_valid <= first_valid;
            second_tag_write <= first_tag_write;
            second_data_write <= first_data_write;
        end
    end

    wire first_clock;
    wire second_clock;

    // The first stage loads for every op, so its gate does not wait for the decision.
    iotlb_clock_gate first_gate (
        .clk         (clk),
        .enable      (decide_port || decide_fill || decide_sweep || reset),
        .test_enable (scan_en),
        .gated_clk   (first_clock)
    );

    iotlb_clock_gate second_gate (
        .clk         (clk),
        .enable      (first_valid || reset),
        .test_enable (scan_en),
        .gated_clk   (second_clock)
    );

    always @(posedge first_clock) begin
        first_set <= decide_set;
        first_tag_word <= {46{decide_fill}} & fill_tag_word;
        first_data_words <= data_words_next;
    end

    always @(posedge second_clock) begin
        second_set <= first_set;
        second_tag_word <= first_tag_word;
        second_data_words <= first_data_words;
    end

    // The arbiter grants nothing in the cycle after a decision to write, which
    // frees the read slot where the write lands.
    assign hold = first_valid || init_active;

    // replacement, updated a cycle after the decision to keep it off the memory path
    wire      port_hit = decide_port && hit;
    reg       victim_update;
    reg       victim_next;
    reg [6:0] victim_set;

    always @(posedge clk) begin
        if (reset) begin
            victim_update <= 1'b0;
        end else begin
            victim_update <= port_hit || fill_writes;
        end
    end

    always @(posedge clk) begin
        victim_next <= port_hit ? !hit_way : !install_way;
        victim_set <= decide_set;
    end

    always @(posedge clk) begin
        if (reset) begin
            victim <= 128'd0;
        end else if (victim_update) begin
            victim[victim_set] <= victim_next;
        end
    end

    // ------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------

    wire port_event = decide_port && hit_event;
    wire fill_event_raised = decide_fill && fill_raise;

    always @(posedge clk) begin
        if (reset) begin
            response_valid <= 1'b0;
            miss_valid <= 1'b0;
            event_valid <= 1'b0;
            response_return <= 1'b0;
            miss_return <= 1'b0;
            event_return <= 1'b0;
        end else begin
            response_valid <= port_hit || (decide_fill && fill_answer);
            miss_valid <= decide_port && !hit;
            event_valid <= port_event || fill_event_raised;
            response_return <= decide_port && !hit;
            miss_return <= port_hit;
            event_return <= (decide_port && !hit_event) || (decide_fill && fill_event && !fill_raise);
        end
    end

    always @(posedge clk) begin
        response_port <= decide_fill ? fill_port : decide_port_number;
        response_data <= decide_fill ? fill_response : hit_response;
        miss_data <= {decide_port_number, request_tag, request_write, request_domain, request_gpn, BANK};
        event_data <= decide_fill ? {fill_log_slot, slot_buffer[fill_log_slot], fill_gpn}
                                  : {hit_event_slot, request_gpn, BANK};
    end

endmodule
