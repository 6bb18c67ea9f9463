// Arbiter of one bank. A flat round robin over the eight ports, the fill
// requester and the sweep requester picks one op a cycle from registered
// inputs, and its one-hot grant goes straight back to the queues. A fill op is
// first taken into the bank's op register and requests from there. Credit
// counters for the response buffer and the miss and event FIFOs are taken at
// the grant and come back from the FIFO owners or, when the op did not use
// them, from the bank.

module iotlb_bank_arbiter #(
    parameter RESPONSE_CREDITS = 6
) (
    input  wire        clk,
    input  wire        reset,

    // requesters
    input  wire [7:0]  port_present,
    output wire [7:0]  port_grant,
    input  wire        fill_valid,
    input  wire        fill_answer,
    input  wire        fill_event,
    output wire        fill_grant,
    input  wire        sweep_request,
    output wire        sweep_grant,
    input  wire        hold,

    // credits
    input  wire        response_credit,
    input  wire        miss_credit,
    input  wire        event_credit,
    input  wire        response_return,
    input  wire        miss_return,
    input  wire        event_return,

    // granted op, one cycle later
    output reg         lane_port_valid,
    output reg  [2:0]  lane_port,
    output reg         lane_fill,
    output reg         lane_sweep
);

    localparam REQUESTERS = 10;
    localparam FILL = 8;
    localparam SWEEP = 9;
    localparam MISS_CREDITS = 4;
    localparam EVENT_CREDITS = 4;

    // fill op held in the bank
    reg fill_held;
    reg held_answer;
    reg held_event;

    // credit counters
    reg [4:0] response_count;
    reg [2:0] miss_count;
    reg [2:0] event_count;
    reg       response_available;
    reg       event_available;
    reg       port_available;

    wire [REQUESTERS-1:0] grant;
    wire                  port_taken = |grant[7:0];
    wire                  response_take = port_taken || (grant[FILL] && held_answer);
    wire                  event_take = port_taken || (grant[FILL] && held_event);

    // Counts with this cycle's returns are ready early, and the grant only
    // picks between them and one less.
    wire [4:0] response_base = response_count + {4'd0, response_credit} + {4'd0, response_return};
    wire [2:0] miss_base = miss_count + {2'd0, miss_credit} + {2'd0, miss_return};
    wire [2:0] event_base = event_count + {2'd0, event_credit} + {2'd0, event_return};

    wire response_some = (response_base != 5'd0);
    wire response_several = (response_base > 5'd1);
    wire miss_some = (miss_base != 3'd0);
    wire miss_several = (miss_base > 3'd1);
    wire event_some = (event_base != 3'd0);
    wire event_several = (event_base > 3'd1);

    wire response_left = response_take ? response_several : response_some;
    wire miss_left = port_taken ? miss_several : miss_some;
    wire event_left = event_take ? event_several : event_some;

    always @(posedge clk) begin
        if (reset) begin
            response_count <= RESPONSE_CREDITS[4:0];
            miss_count <= MISS_CREDITS[2:0];
            event_count <= EVENT_CREDITS[2:0];
            response_available <= 1'b1;
            event_available <= 1'b1;
            port_available <= 1'b1;
        end else begin
            response_count <= response_take ? response_base - 5'd1 : response_base;
            miss_count <= port_taken ? miss_base - 3'd1 : miss_base;
            event_count <= event_take ? event_base - 3'd1 : event_base;
            response_available <= response_left;
            event_available <= event_left;
            port_available <= response_left && miss_left && event_left;
        end
    end

    // The bank's op register is free again once the op has left the read
    // stage, so a fill op is taken at most every third cycle.
    wire fill_take = fill_valid && !fill_held && !lane_fill;

    always @(posedge clk) begin
        if (reset) begin
            fill_held <= 1'b0;
        end else if (fill_take) begin
            fill_held <= 1'b1;
        end else if (grant[FILL]) begin
            fill_held <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (fill_take) begin
            held_answer <= fill_answer;
            held_event <= fill_event;
        end
    end

    assign fill_grant = fill_take;

    // requests
    wire fill_ready = fill_held && (!held_answer || response_available) && (!held_event || event_available);
    wire [REQUESTERS-1:0] request = {sweep_request, fill_ready, port_present & {8{port_available}}}
                                  & {REQUESTERS{!hold}};

    // round robin, starting above the last grant
    reg  [REQUESTERS-1:0] start_mask;
    wire [REQUESTERS-1:0] request_above = request & start_mask;
    wire                  above_any = |request_above;
    reg  [REQUESTERS-1:0] first_above;
    reg  [REQUESTERS-1:0] first_any;
    reg  [REQUESTERS-1:0] granted_below;
    reg                   seen_above;
    reg                   seen_any;
    reg                   seen_grant;
    integer               index;

    always @(*) begin
        seen_above = 1'b0;
        seen_any = 1'b0;
        for (index = 0; index < REQUESTERS; index = index + 1) begin
            first_above[index] = request_above[index] && !seen_above;
            first_any[index] = request[index] && !seen_any;
            seen_above = seen_above || request_above[index];
            seen_any = seen_any || request[index];
        end
    end

    assign grant = above_any ? first_above : first_any;

    always @(*) begin
        seen_grant = 1'b0;
        for (index = 0; index < REQUESTERS; index = index + 1) begin
            granted_below[index] = seen_grant;
            seen_grant = seen_grant || grant[index];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            start_mask <= {REQUESTERS{1'b0}};
        end else if (|request) begin
            start_mask <= granted_below;
        end
    end

    assign port_grant = grant[7:0];
    assign sweep_grant = grant[SWEEP];

    // granted op for the lane stage
    wire [2:0] port_number = {|grant[7:4], grant[3] || grant[2] || grant[7] || grant[6],
                              grant[1] || grant[3] || grant[5] || grant[7]};

    always @(posedge clk) begin
        if (reset) begin
            lane_port_valid <= 1'b0;
            lane_fill <= 1'b0;
            lane_sweep <= 1'b0;
        end else begin
            lane_port_valid <= port_taken;
            lane_fill <= grant[FILL];
            lane_sweep <= grant[SWEEP];
        end
    end

    always @(posedge clk) begin
        lane_port <= port_number;
    end

endmodule
