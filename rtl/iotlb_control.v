// Core half of the register ring and the command sequencer. A ring access
// arrives as a request toggle, is captured in one cycle and performed in the
// next, and is answered by toggling the acknowledge with its status and read
// data held beside it. Commands run one at a time as a fixed series of steps:
// invalidate, wait, drain the event queue, flush and sweep.

module iotlb_control (
    input  wire        clk,
    input  wire        reset,
    input  wire        ring_reset,

    // ring crossing
    input  wire        access_request,
    input  wire        access_write,
    input  wire [7:0]  access_address,
    input  wire [31:0] access_wdata,
    output reg         access_acknowledge,
    output reg         access_error,
    output reg  [31:0] access_rdata,

    // status
    input  wire        init_done,

    // slot table
    output wire [5:0]  slot_reg_address,
    output wire [31:0] slot_reg_wdata,
    output reg         slot_reg_write,
    input  wire [31:0] slot_reg_rdata,
    input  wire        slot_reg_refused,
    input  wire [15:0] slot_enable,
    input  wire [15:0] slot_buffer,
    input  wire [31:0] slot_error,
    output reg         buffer_toggle,
    output wire [3:0]  buffer_slot,
    output reg  [15:0] slot_busy,
    output wire        error_clear,
    output wire [3:0]  error_clear_slot,
    output wire        error_clear_buffer,

    // banks
    output reg  [15:0] harvest_active,
    output reg         sweep_start,
    output reg  [1:0]  sweep_kind,
    output reg  [15:0] sweep_domain,
    output reg  [35:0] sweep_gpn,
    output reg  [3:0]  sweep_slot,
    input  wire [3:0]  sweep_busy,

    // miss table
    output reg         inval_start,
    output wire [1:0]  inval_kind,
    output wire [15:0] inval_domain,
    output wire [35:0] inval_gpn,
    input  wire        inval_pending,

    // event queue
    output reg         drain_mark,
    input  wire        drain_done,

    // bitmap
    output reg         flush_start,
    output wire [3:0]  flush_slot,
    output reg         flush_buffer,
    output reg         flush_both,
    input  wire        flush_busy`ifdef IOTLB_ECO , input wire write_error, input wire [3:0] write_error_slot`endif
);

    localparam ADDRESS_IDENT        = 8'h00;
    localparam ADDRESS_STATUS       = 8'h01;
    localparam ADDRESS_COMMAND      = 8'h02;
    localparam ADDRESS_INV_DOMAIN   = 8'h03;
    localparam ADDRESS_INV_PAGE_LO  = 8'h04;
    localparam ADDRESS_INV_PAGE_HI  = 8'h05;
    localparam ADDRESS_BITMAP_ERROR = 8'h06;

    localparam IDENT = `ifdef IOTLB_ECO 32'h0001_0001 `else 32'h0001_0000 `endif;

    localparam KIND_HARVEST = 3'd0;

    localparam SWEEP_DOMAIN = 2'd1;
    localparam SWEEP_LOGGED = 2'd3;

    localparam STEP_IDLE            = 3'd0;
    localparam STEP_INVALIDATE      = 3'd1;
    localparam STEP_INVALIDATE_WAIT = 3'd2;
    localparam STEP_DELAY           = 3'd3;
    localparam STEP_DRAIN_WAIT      = 3'd4;
    localparam STEP_FLUSH           = 3'd5;
    localparam STEP_FLUSH_WAIT      = 3'd6;

    // Events that a bank decides reach its event FIFO within 8 cycles.
    localparam EVENT_DELAY = 4'd8;

    // A busy or done level is read from the second cycle after its start
    // pulse, which gives each unit one register between pulse and level.
    localparam SETTLE_DELAY = 4'd2;

    // request toggle from the ring
    wire request_synced;

    iotlb_sync request_sync (
        .clk      (clk),
        .data_in  (access_request),
        .data_out (request_synced)
    );

    // Both halves of the crossing clear while either reset is asserted, and
    // the reset outlasts the synchronizer, so no stale toggle is seen after it.
    wire crossing_reset = reset || ring_reset;

    reg        access_pending;
    reg        captured_write;
    reg [7:0]  captured_address;
    reg [31:0] captured_wdata;

    wire capture = !crossing_reset && !access_pending && (request_synced != access_acknowledge);
    wire perform = !crossing_reset && access_pending;

    always @(posedge clk) begin
        if (crossing_reset) begin
            access_pending <= 1'b0;
        end else begin
            access_pending <= capture;
        end
    end

    // The ring node holds these fields stable from its toggle to our acknowledge.
    always @(posedge clk) begin
        if (capture) begin
            captured_write <= access_write;
            captured_address <= access_address;
            captured_wdata <= access_wdata;
        end
    end

    // command state
    reg        busy;
    reg [2:0]  step;
    reg [3:0]  delay;
    reg        run_harvest;
    reg        run_disable;
    reg        run_from_command;
    reg [3:0]  active_slot;
    reg        command_error;
    reg [2:0]  command_kind;
    reg [3:0]  command_slot;
    reg [15:0] inv_domain;
    reg [35:0] inv_page;

    // register decode
    wire slot_space = (captured_address[7:6] == 2'b01);
    wire [3:0] addressed_slot = captured_address[5:2];
    wire config_register = slot_space && (captured_address[1:0] == 2'd0);

    assign slot_reg_address = captured_address[5:0];
    assign slot_reg_wdata = captured_wdata;

    reg [31:0] read_data;
    reg        address_known;`ifdef IOTLB_ECO reg bitmap_error; reg [3:0] bitmap_error_slot;`endif

    always @(*) begin
        read_data = 32'd0;
        address_known = 1'b1;
        case (captured_address)
            ADDRESS_IDENT:        read_data = IDENT;
            ADDRESS_STATUS:       read_data = {30'd0, busy, init_done};
            ADDRESS_COMMAND:      read_data = {busy, command_error, 23'd0, command_kind, command_slot};
            ADDRESS_INV_DOMAIN:   read_data = {16'd0, inv_domain};
            ADDRESS_INV_PAGE_LO:  read_data = inv_page[31:0];
            ADDRESS_INV_PAGE_HI:  read_data = {28'd0, inv_page[35:32]};
            ADDRESS_BITMAP_ERROR: read_data = `ifdef IOTLB_ECO {bitmap_error, 27'd0, bitmap_error_slot} `else 32'd0 `endif;
            default: begin
                read_data = slot_reg_rdata;
                address_known = slot_space;
            end
        endcase
    end

    // writes
    wire perform_write = perform && captured_write;
    wire [2:0] written_kind = captured_wdata[6:4];
    wire [3:0] written_slot = captured_wdata[3:0];
    wire command_write = perform_write && (captured_address == ADDRESS_COMMAND);
    wire command_refused = busy || written_kind[2] || ((written_kind == KIND_HARVEST) && !slot_enable[written_slot]);
    wire command_accept = command_write && !command_refused;

    wire enable_change = config_register && (captured_wdata[31] != slot_enable[addressed_slot]);
    wire slot_refused = slot_reg_refused || (enable_change && busy);
    wire slot_write = perform_write && slot_space && !slot_refused;
    wire slot_accept = slot_write && enable_change;

    wire refused = (command_write && command_refused) || (perform_write && slot_space && slot_refused);

    always @(posedge clk) begin
        if (reset) begin
            inv_domain <= 16'd0;
            inv_page <= 36'd0;
        end else if (perform_write) begin
            case (captured_address)
                ADDRESS_INV_DOMAIN:  inv_domain <= captured_wdata[15:0];
                ADDRESS_INV_PAGE_LO: inv_page[31:0] <= captured_wdata;
                ADDRESS_INV_PAGE_HI: inv_page[35:32] <= captured_wdata[3:0];
                default: ;
            endcase
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            slot_reg_write <= 1'b0;
        end else begin
            slot_reg_write <= slot_write;
        end
    end

    // answer
    always @(posedge clk) begin
        if (crossing_reset) begin
            access_acknowledge <= 1'b0;
        end else if (perform) begin
            access_acknowledge <= !access_acknowledge;
        end
    end

    always @(posedge clk) begin
        if (perform) begin
            access_error <= !address_known || refused;
            access_rdata <= captured_write ? 32'd0 : read_data;
        end
    end

    // command sequencer
    wire sweeps_idle = (sweep_busy == 4'd0);
    wire settled = (delay == 4'd0);
    wire complete = (step == STEP_FLUSH_WAIT && settled && sweeps_idle && !flush_busy)
                 || (step == STEP_INVALIDATE_WAIT && settled && sweeps_idle && !inval_pending && !run_disable);

    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            step <= STEP_IDLE;
            delay <= 4'd0;
            run_harvest <= 1'b0;
            run_disable <= 1'b0;
            run_from_command <= 1'b0;
            sweep_start <= 1'b0;
            inval_start <= 1'b0;
            drain_mark <= 1'b0;
            flush_start <= 1'b0;
            buffer_toggle <= 1'b0;
        end else begin
            sweep_start <= 1'b0;
            inval_start <= 1'b0;
            drain_mark <= 1'b0;
            flush_start <= 1'b0;
            buffer_toggle <= 1'b0;

            if (delay != 4'd0) begin
                delay <= delay - 4'd1;
            end

            // acceptance
            if (command_accept) begin
                busy <= 1'b1;
                run_from_command <= 1'b1;
                run_disable <= 1'b0;
                if (written_kind == KIND_HARVEST) begin
                    run_harvest <= 1'b1;
                    buffer_toggle <= 1'b1;
                    step <= STEP_DELAY;
                    delay <= EVENT_DELAY;
                end else begin
                    run_harvest <= 1'b0;
                    step <= STEP_INVALIDATE;
                end
            end else if (slot_accept) begin
                busy <= 1'b1;
                run_from_command <= 1'b0;
                run_harvest <= 1'b0;
                run_disable <= !captured_wdata[31];
                step <= STEP_INVALIDATE;
            end

            // steps
            case (step)
                STEP_INVALIDATE: begin
                    if (sweeps_idle) begin
                        sweep_start <= 1'b1;
                        inval_start <= 1'b1;
                        step <= STEP_INVALIDATE_WAIT;
                        delay <= SETTLE_DELAY;
                    end
                end
                STEP_INVALIDATE_WAIT: begin
                    if (settled && sweeps_idle && !inval_pending) begin
                        if (run_disable) begin
                            step <= STEP_DELAY;
                            delay <= EVENT_DELAY;
                        end else begin
                            step <= STEP_IDLE;
                        end
                    end
                end
                STEP_DELAY: begin
                    if (settled) begin
                        drain_mark <= 1'b1;
                        step <= STEP_DRAIN_WAIT;
                        delay <= SETTLE_DELAY;
                    end
                end
                STEP_DRAIN_WAIT: begin
                    if (settled && drain_done) begin
                        step <= STEP_FLUSH;
                    end
                end
                STEP_FLUSH: begin
                    if (sweeps_idle) begin
                        flush_start <= 1'b1;
                        sweep_start <= run_harvest;
                        step <= STEP_FLUSH_WAIT;
                        delay <= SETTLE_DELAY;
                    end
                end
                STEP_FLUSH_WAIT: begin
                    if (settled && sweeps_idle && !flush_busy) begin
                        step <= STEP_IDLE;
                    end
                end
                default: ;
            endcase

            if (complete) begin
                busy <= 1'b0;
            end
        end
    end

    // command fields, held until the next acceptance
    always @(posedge clk) begin
        if (command_accept) begin
            active_slot <= written_slot;
            sweep_slot <= written_slot;
            sweep_domain <= inv_domain;
            sweep_gpn <= inv_page;
            flush_buffer <= slot_buffer[written_slot];
            flush_both <= 1'b0;
            if (written_kind == KIND_HARVEST) begin
                sweep_kind <= SWEEP_LOGGED;
            end else begin
                sweep_kind <= written_kind[1:0] - 2'd1;
            end
        end else if (slot_accept) begin
            active_slot <= addressed_slot;
            sweep_slot <= addressed_slot;
            sweep_domain <= captured_wdata[15:0];
            sweep_kind <= SWEEP_DOMAIN;
            flush_both <= 1'b1;
        end
    end

    assign buffer_slot = active_slot;
    assign flush_slot = active_slot;
    assign inval_kind = sweep_kind;
    assign inval_domain = sweep_domain;
    assign inval_gpn = sweep_gpn;

    // A harvest completes with the released buffer's error and clears that bit alone.
    assign error_clear = complete && run_harvest;
    assign error_clear_slot = active_slot;
    assign error_clear_buffer = flush_buffer;

    // COMMAND fields of the last command written there
    always @(posedge clk) begin
        if (reset) begin
            command_error <= 1'b0;
            command_kind <= 3'd0;
            command_slot <= 4'd0;
        end else if (command_accept) begin
            command_kind <= written_kind;
            command_slot <= written_slot;
        end else if (complete && run_from_command) begin
            command_error <= run_harvest && slot_error[{flush_buffer, active_slot}];
        end
    end

    // per-slot state
    always @(posedge clk) begin
        if (reset) begin
            slot_busy <= 16'd0;
            harvest_active <= 16'd0;
        end else begin
            if (command_accept && (written_kind == KIND_HARVEST)) begin
                slot_busy[written_slot] <= 1'b1;
            end else if (slot_accept) begin
                slot_busy[addressed_slot] <= 1'b1;
            end else if (complete) begin
                slot_busy <= 16'd0;
            end

            // rises when the slot table toggles the buffer, in the same cycle
            if (buffer_toggle) begin
                harvest_active[active_slot] <= 1'b1;
            end else if (complete) begin
                harvest_active <= 16'd0;
            end
        end
    end

`ifdef IOTLB_ECO
    // bitmap write error
    // An error wins over a clear in the same cycle and always takes the slot,
    // so a clear written for an older slot no longer matches.
    wire bitmap_error_write = perform_write && (captured_address == ADDRESS_BITMAP_ERROR);
    wire bitmap_error_match = captured_wdata[31] && (captured_wdata[3:0] == bitmap_error_slot);

    always @(posedge clk) begin
        if (reset) begin
            bitmap_error <= 1'b0;
            bitmap_error_slot <= 4'd0;
        end else if (write_error) begin
            bitmap_error <= 1'b1;
            bitmap_error_slot <= write_error_slot;
        end else if (bitmap_error_write && bitmap_error_match) begin
            bitmap_error <= 1'b0;
        end
    end
`endif

endmodule
