// Register ring node in ring_clk. Words pass through an input and an output
// register. A request with hop 0 is ours and crosses to the core as a request
// toggle, with its fields held stable until the acknowledge toggle comes back.
// The answer then waits for the first cycle that no forwarded word needs.

module iotlb_ring_node (
    input  wire        ring_clk,
    input  wire        reset,
    input  wire        core_reset,

    // ring
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output wire        ring_out_valid,
    output reg  [47:0] ring_out_data,

    // crossing to the core
    output reg         access_request,
    output reg         access_write,
    output reg  [7:0]  access_address,
    output reg  [31:0] access_wdata,
    input  wire        access_acknowledge,
    input  wire        access_error,
    input  wire [31:0] access_rdata
);

    localparam KIND_READ     = 2'd1;
    localparam KIND_WRITE    = 2'd2;
    localparam KIND_RESPONSE = 2'd3;

    // input register
    reg        in_valid;
    reg [47:0] in_data;

    always @(posedge ring_clk) begin
        if (reset) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= ring_in_valid;
        end
    end

    always @(posedge ring_clk) begin
        in_data <= ring_in_data;
    end

    // decode
    wire [1:0] in_kind = in_data[47:46];
    wire [3:0] in_hop = in_data[45:42];
    wire       in_request = (in_kind == KIND_READ) || (in_kind == KIND_WRITE);
    wire       take = in_valid && in_request && (in_hop == 4'd0);
    wire       forward = in_valid && !take;
    wire [3:0] next_hop = in_hop - 4'd1;
    wire [47:0] forward_data = in_request ? {in_kind, next_hop, in_data[41:0]} : in_data;

    // acknowledge from the core
    wire acknowledge_synced;

    iotlb_sync acknowledge_sync (
        .clk      (ring_clk),
        .data_in  (access_acknowledge),
        .data_out (acknowledge_synced)
    );

    // access state
    reg        busy;
    reg        answer_valid;
    reg        answer_error;
    reg [31:0] answer_data;

    // The ring manager keeps one access outstanding, so a request that finds
    // the node busy breaks that rule and is dropped.
    wire idle = !busy && !answer_valid;
    wire launch = take && idle && !core_reset;
    wire refuse = take && idle && core_reset;
    wire complete = busy && !core_reset && (acknowledge_synced == access_request);
    wire abandon = busy && core_reset;
    wire send_answer = answer_valid && !forward;

    always @(posedge ring_clk) begin
        if (reset || core_reset) begin
            access_request <= 1'b0;
        end else if (launch) begin
            access_request <= !access_request;
        end
    end

    always @(posedge ring_clk) begin
        if (reset) begin
            busy <= 1'b0;
        end else if (launch) begin
            busy <= 1'b1;
        end else if (complete || abandon) begin
            busy <= 1'b0;
        end
    end

    // access fields, held while busy
    always @(posedge ring_clk) begin
        if (launch || refuse) begin
            access_write <= (in_kind == KIND_WRITE);
            access_address <= in_data[39:32];
            access_wdata <= in_data[31:0];
        end
    end

    // answer
    always @(posedge ring_clk) begin
        if (reset) begin
            answer_valid <= 1'b0;
        end else if (refuse || abandon || complete) begin
            answer_valid <= 1'b1;
        end else if (send_answer) begin
            answer_valid <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (complete) begin
            answer_error <= access_error;
            answer_data <= access_rdata;
        end else if (refuse || abandon) begin
            answer_error <= 1'b1;
            answer_data <= 32'd0;
        end
    end

    wire [47:0] answer_word = {KIND_RESPONSE, 4'd0, 1'b0, answer_error, access_address, answer_data};

    // output register, forwarded words first
    reg out_valid;

    always @(posedge ring_clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= forward || answer_valid;
        end
    end

    always @(posedge ring_clk) begin
        if (forward) begin
            ring_out_data <= forward_data;
        end else if (answer_valid) begin
            ring_out_data <= answer_word;
        end
    end

    // The reset asserts asynchronously, so the output is masked to be low
    // from the moment it asserts, not one ring_clk edge later.
    assign ring_out_valid = out_valid && !reset;

endmodule
