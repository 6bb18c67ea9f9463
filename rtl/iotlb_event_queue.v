// Bitmap event queue.
// Each bank pushes its events into a FIFO of four entries, covered by the credits that its arbiter holds,
// and every pop returns one credit. A round robin over the banks loads one output register, which the
// bitmap unit takes by valid and ready. A drain mark counts the events held at the mark and lowers
// drain_done until the bitmap unit has accepted all of them.
module iotlb_event_queue (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [3:0]   event_valid,
    input  wire [163:0] event_data,
    output reg  [3:0]   event_credit,

    output reg          merged_valid,
    input  wire         merged_ready,
    output reg  [40:0]  merged_data,

    input  wire         drain_mark,
    output wire         drain_done`ifdef IOTLB_ECO , output wire [3:0] event_pending`endif
);

    localparam EVENT_FIFO_DEPTH = 4;

    reg  [1:0]   write_pointer [0:3];
    reg  [1:0]   read_pointer [0:3];
    reg  [2:0]   count [0:3];
    reg  [2:0]   remaining [0:3];
    wire [163:0] head_data;
    wire [3:0]   occupied;
    reg  [3:0]   grant;
    reg  [1:0]   last_bank;
    reg  [40:0]  granted_data;
    reg          output_marked;

    // FIFO storage
    genvar b;
    genvar e;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank_slice
            wire [4*41-1:0] stored;

            for (e = 0; e < EVENT_FIFO_DEPTH; e = e + 1) begin : entry_slice
                wire      gated_clk;
                reg [40:0] entry_data;

                iotlb_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (reset | (event_valid[b] & (write_pointer[b] == e))),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    entry_data <= event_data[41*b+40:41*b];
                end

                assign stored[41*e+40:41*e] = entry_data;
            end

            assign head_data[41*b+40:41*b] = stored[41*read_pointer[b]+:41];
            assign occupied[b] = (count[b] != 3'd0);
        end
    endgenerate

    // round robin after the last bank served
    wire       load = (!merged_valid || merged_ready) && (occupied != 4'd0);
    wire [3:0] pop = load ? grant : 4'd0;

    integer step;
    reg [1:0] candidate;
    always @(*) begin
        grant = 4'd0;
        for (step = 4; step >= 1; step = step - 1) begin
            candidate = last_bank + step[1:0];
            if (occupied[candidate]) begin
                grant = 4'd0;
                grant[candidate] = 1'b1;
            end
        end
    end

    integer bank;
    always @(*) begin
        granted_data = 41'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (grant[bank]) begin
                granted_data = head_data[41*bank+:41];
            end
        end
    end

    // pointers and counts
    integer pointer_bank;
    always @(posedge clk) begin
        for (pointer_bank = 0; pointer_bank < 4; pointer_bank = pointer_bank + 1) begin
            if (reset) begin
                write_pointer[pointer_bank] <= 2'd0;
                read_pointer[pointer_bank] <= 2'd0;
                count[pointer_bank] <= 3'd0;
            end else begin
                if (event_valid[pointer_bank]) begin
                    write_pointer[pointer_bank] <= write_pointer[pointer_bank] + 2'd1;
                end
                if (pop[pointer_bank]) begin
                    read_pointer[pointer_bank] <= read_pointer[pointer_bank] + 2'd1;
                end
                count[pointer_bank] <= count[pointer_bank] + {2'd0, event_valid[pointer_bank]} - {2'd0, pop[pointer_bank]};
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            event_credit <= 4'd0;
        end else begin
            event_credit <= pop;
        end
    end

    // output register
    always @(posedge clk) begin
        if (reset) begin
            merged_valid <= 1'b0;
            last_bank <= 2'd0;
        end else if (load) begin
            merged_valid <= 1'b1;
            last_bank <= {grant[3] | grant[2], grant[3] | grant[1]};
        end else if (merged_ready) begin
            merged_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            merged_data <= granted_data;
        end
    end

    // drain mark
    // Whatever sits in the output register after the mark cycle was there or in a FIFO at the mark.
    wire next_valid = load || (merged_valid && !merged_ready);
    wire [3:0] marked_pop;
    generate
        for (b = 0; b < 4; b = b + 1) begin : mark_slice
            assign marked_pop[b] = pop[b] && (remaining[b] != 3'd0);
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            output_marked <= 1'b0;
        end else if (drain_mark) begin
            output_marked <= next_valid;
        end else if (load) begin
            output_marked <= (marked_pop != 4'd0);
        end else if (merged_ready) begin
            output_marked <= 1'b0;
        end
    end

    integer mark_bank;
    always @(posedge clk) begin
        for (mark_bank = 0; mark_bank < 4; mark_bank = mark_bank + 1) begin
            if (reset) begin
                remaining[mark_bank] <= 3'd0;
            end else if (drain_mark) begin
                remaining[mark_bank] <= count[mark_bank] - {2'd0, pop[mark_bank]};
            end else if (marked_pop[mark_bank]) begin
                remaining[mark_bank] <= remaining[mark_bank] - 3'd1;
            end
        end
    end

    wire remaining_zero = (remaining[0] == 3'd0) && (remaining[1] == 3'd0)
                       && (remaining[2] == 3'd0) && (remaining[3] == 3'd0);

    assign drain_done = !drain_mark && remaining_zero && !output_marked;

`ifdef IOTLB_ECO
    // events not yet accepted, per bank
    // The FIFO and output register parts are registered from next-state
    // values, so that the term reaches the response buffers from a flop.
    // Without merged_ready, a bank stays held in the cycle of the handshake.
    // The bank's event register is ORed in after the register, because a
    // response can leave through its buffer's bypass in the cycle the event
    // is raised.
    wire [1:0] next_last_bank = load ? {grant[3] | grant[2], grant[3] | grant[1]} : last_bank;

    generate
        for (b = 0; b < 4; b = b + 1) begin : pending_slice
            wire [2:0] next_count = count[b] + {2'd0, event_valid[b]} - {2'd0, pop[b]};
            reg        held;

            always @(posedge clk) begin
                if (reset) begin
                    held <= 1'b0;
                end else begin
                    held <= (next_count != 3'd0) || (next_valid && (next_last_bank == b));
                end
            end

            assign event_pending[b] = event_valid[b] || held;
        end
    endgenerate
`endif

endmodule
