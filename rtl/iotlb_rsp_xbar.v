// Responses from the four banks to the eight ports. Each bank has a FIFO whose
// head is the bank's new response when the FIFO is empty, and each port takes
// one head a cycle by round robin over the banks into its egress register.
// A response that leaves its FIFO returns one credit to the bank's arbiter.

module iotlb_rsp_xbar #(
    parameter RESPONSE_DEPTH = 6
) (
    input  wire            clk,
    input  wire            reset,
    input  wire            scan_en,

    input  wire [3:0]      bank_init_done,
    output reg             init_done,

    input  wire [3:0]      response_valid,
    input  wire [4*3-1:0]  response_port,
    input  wire [4*52-1:0] response_data,
    output reg  [3:0]      response_credit,

    output wire [7:0]      rp_rsp_valid,
    input  wire [7:0]      rp_rsp_ready,
    output wire [8*52-1:0] rp_rsp_data`ifdef IOTLB_ECO , input wire [3:0] event_pending`endif
);

    function integer bits_for;
        input integer count;
        integer value;
        begin
            bits_for = 1;
            for (value = 2; value < count; value = value * 2) begin
                bits_for = bits_for + 1;
            end
        end
    endfunction

    localparam DEPTH = RESPONSE_DEPTH;
    localparam COUNT = bits_for(DEPTH + 1);
    localparam WIDTH = 60;

    always @(posedge clk) begin
        if (reset) begin
            init_done <= 1'b0;
        end else begin
            init_done <= &bank_init_done;
        end
    end

    // ------------------------------------------------------------------
    // Bank FIFOs
    // ------------------------------------------------------------------

    wire [3:0]      head_valid;
    wire [4*8-1:0]  head_target;
    wire [4*52-1:0] head_word;
    wire [3:0]      pop;

    // A head may leave while this is high. It is the one place where a
    // stall of a bank's head belongs, so it passes through a kit buffer of
    // its own, which synthesis and the flow keep as the ECO's point of entry.
    wire [3:0]      release_term`ifndef IOTLB_ECO = head_valid`endif;
    wire [3:0]      head_release;
    (* keep *) wire [3:0] head_logged = {head_word[156], head_word[104], head_word[52], head_word[0]};

    genvar hook;

    generate
        for (hook = 0; hook < 4; hook = hook + 1) begin : release_hook
            BUFx2_ASAP7_75t_L u_buffer (
                .A (release_term[hook]),
                .Y (head_release[hook])
            );
        end
    endgenerate

    genvar bank;
    genvar slot;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : buffer
            reg  [DEPTH-1:0]       write_select;
            reg  [DEPTH-1:0]       read_select;
            reg  [COUNT-1:0]       count;
            reg                    holding;
            wire [WIDTH*DEPTH-1:0] words;

            // The port is kept one-hot, so a head is matched to its port
            // without a decoder behind the read multiplexer.
            wire [7:0]       incoming_target = 8'd1 << response_port[3*bank +: 3];
            wire [WIDTH-1:0] incoming = {incoming_target, response_data[52*bank +: 52]};

            // Every response is written at the tail, and the pointers decide
            // whether it stays there or has already left through the bypass.
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin : entry
                wire            gated_clock;
                reg [WIDTH-1:0] stored;

                iotlb_clock_gate gate (
                    .clk         (clk),
                    .enable      ((response_valid[bank] && write_select[slot]) || reset),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clock)
                );

                always @(posedge gated_clock) begin
                    stored <= incoming;
                end

                assign words[WIDTH*slot +: WIDTH] = stored;
            end

            reg [WIDTH-1:0] buffered;
            integer         index;

            always @(*) begin
                buffered = {WIDTH{1'b0}};
                for (index = 0; index < DEPTH; index = index + 1) begin
                    buffered = buffered | ({WIDTH{read_select[index]}} & words[WIDTH*index +: WIDTH]);
                end
            end

            wire [WIDTH-1:0] head = holding ? buffered : incoming;

            // next counts, picked by the pop that comes last
            wire [COUNT-1:0] count_kept = count + {{COUNT-1{1'b0}}, response_valid[bank]};
            wire [COUNT-1:0] count_popped = holding ? count_kept - 1'b1 : {COUNT{1'b0}};
            wire             holding_popped = holding && (count_popped != {COUNT{1'b0}});
            wire             store = response_valid[bank] && (holding || !pop[bank]);
            wire             take = pop[bank] && holding;

            always @(posedge clk) begin
                if (reset) begin
                    write_select <= {{DEPTH-1{1'b0}}, 1'b1};
                    read_select <= {{DEPTH-1{1'b0}}, 1'b1};
                    count <= {COUNT{1'b0}};
                    holding <= 1'b0;
                end else begin
                    if (store) begin
                        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
                    end
                    if (take) begin
                        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
                    end
                    count <= pop[bank] ? count_popped : count_kept;
                    holding <= pop[bank] ? holding_popped : (holding || response_valid[bank]);
                end
            end

            assign head_valid[bank] = holding || response_valid[bank];
            assign head_target[8*bank +: 8] = head[59:52];
            assign head_word[52*bank +: 52] = head[51:0];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Port selection and egress
    // ------------------------------------------------------------------

    // A port takes a new head only while its spare register is empty, so
    // that rp_rsp_ready reaches no FIFO pop in the same cycle. A word that
    // arrives while the output register is stalled waits in the spare.
    wire [7:0]    egress_valid;
    wire [7:0]    egress_free;
    wire [8*4-1:0] taken;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : egress
            wire [3:0] want;
            reg  [3:0] start_mask;
            reg  [3:0] pick;
            reg        seen_above;
            reg        seen_any;
            reg  [3:0] first_above;
            reg  [3:0] first_any;
            integer    index;

            for (bank = 0; bank < 4; bank = bank + 1) begin : candidate
                assign want[bank] = head_release[bank] && head_target[8*bank+port];
            end

            // round robin over the banks
            always @(*) begin
                seen_above = 1'b0;
                seen_any = 1'b0;
                for (index = 0; index < 4; index = index + 1) begin
                    first_above[index] = want[index] && start_mask[index] && !seen_above;
                    first_any[index] = want[index] && !seen_any;
                    seen_above = seen_above || (want[index] && start_mask[index]);
                    seen_any = seen_any || want[index];
                end
                pick = seen_above ? first_above : first_any;
            end

            reg  valid;
            reg  spare_valid;
            wire load = !spare_valid && (|want);
            wire advance = !valid || rp_rsp_ready[port];
            wire fill_output = advance && (spare_valid || load);
            wire fill_spare = load && !advance;

            always @(posedge clk) begin
                if (reset) begin
                    start_mask <= 4'd0;
                    valid <= 1'b0;
                    spare_valid <= 1'b0;
                end else begin
                    if (load) begin
                        start_mask <= {pick[2:0] | {pick[1:0], 1'b0} | {pick[0], 2'b00}, 1'b0};
                    end
                    if (advance) begin
                        valid <= spare_valid || load;
                        spare_valid <= 1'b0;
                    end else if (load) begin
                        spare_valid <= 1'b1;
                    end
                end
            end

            assign egress_free[port] = !spare_valid;
            assign egress_valid[port] = valid;

            wire [51:0] picked = ({52{pick[0]}} & head_word[0 +: 52])
                               | ({52{pick[1]}} & head_word[52 +: 52])
                               | ({52{pick[2]}} & head_word[104 +: 52])
                               | ({52{pick[3]}} & head_word[156 +: 52]);

            // spare word
            wire       spare_clock;
            reg [51:0] spare_word;

            iotlb_clock_gate spare_gate (
                .clk         (clk),
                .enable      (fill_spare || reset),
                .test_enable (scan_en),
                .gated_clk   (spare_clock)
            );

            always @(posedge spare_clock) begin
                spare_word <= picked;
            end

            // output word
            wire       gated_clock;
            reg [51:0] word;

            iotlb_clock_gate gate (
                .clk         (clk),
                .enable      (fill_output || reset),
                .test_enable (scan_en),
                .gated_clk   (gated_clock)
            );

            always @(posedge gated_clock) begin
                word <= spare_valid ? spare_word : picked;
            end

            assign taken[4*port +: 4] = egress_free[port] ? pick : 4'd0;
            assign rp_rsp_data[52*port +: 52] = word;
        end
    endgenerate

    assign pop = taken[0 +: 4] | taken[4 +: 4] | taken[8 +: 4] | taken[12 +: 4]
               | taken[16 +: 4] | taken[20 +: 4] | taken[24 +: 4] | taken[28 +: 4];

    // The valid register clears at the first edge of the asynchronously
    // asserted reset, as the interface asks, so no mask follows it.
    assign rp_rsp_valid = egress_valid;

    always @(posedge clk) begin
        if (reset) begin
            response_credit <= 4'd0;
        end else begin
            response_credit <= pop;
        end
    end

`ifdef IOTLB_ECO
    // head hold for unaccepted events
    // A head waits while its bank has any event that the bitmap unit has not
    // taken, whatever its logged bit. The logged bit comes out of the
    // buffer's read multiplexer too late for the release. A bank's events and
    // responses keep one order, so no event needs to be matched to a response.
    assign release_term = head_valid & ~event_pending;
`endif

endmodule
