// Sixteen bitmap slots: settings, active buffer, sticky errors and domain lookup
module iotlb_slot_table (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [5:0]   slot_reg_address,
    input  wire [31:0]  slot_reg_wdata,
    input  wire         slot_reg_write,
    output reg  [31:0]  slot_reg_rdata,
    output wire         slot_reg_refused,

    output wire [15:0]  slot_enable,
    output wire [255:0] slot_domain,
    output wire [575:0] slot_base,
    output wire [79:0]  slot_size,
    output wire [15:0]  slot_buffer,
    output wire [31:0]  slot_error,

    input  wire         buffer_toggle,
    input  wire [3:0]   buffer_slot,
    input  wire [15:0]  slot_busy,
    input  wire         error_set,
    input  wire [3:0]   error_slot,
    input  wire         error_buffer,
    input  wire         error_clear,
    input  wire [3:0]   error_clear_slot,
    input  wire         error_clear_buffer,

    input  wire [15:0]  lookup_domain,
    output wire         lookup_enable,
    output wire [3:0]   lookup_slot
);

    localparam REGISTER_CONFIG  = 2'd0;
    localparam REGISTER_BASE_LO = 2'd1;
    localparam REGISTER_BASE_HI = 2'd2;
    localparam REGISTER_STATUS  = 2'd3;

    wire [3:0] addressed_slot = slot_reg_address[5:2];
    wire [1:0] addressed_register = slot_reg_address[1:0];

    // Reset loads zeros through the gated registers, because each gate opens during reset.
    wire [31:0] load_data = reset ? 32'd0 : slot_reg_wdata;

    wire [15:0] buffer_state;
    wire [31:0] error_state;
    wire [15:0] match;

    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : slot_slice
            wire       write_slot = slot_reg_write && (addressed_slot == s);
            wire       config_clk;
            wire       base_low_clk;
            wire       base_high_clk;
            reg        enable;
            reg [4:0]  size;
            reg [15:0] domain;
            reg [31:0] base_low;
            reg [3:0]  base_high;
            reg        buffer;
            reg [1:0]  error;

            // settings
            iotlb_clock_gate u_config_gate (
                .clk         (clk),
                .enable      (reset | (write_slot && addressed_register == REGISTER_CONFIG)),
                .test_enable (scan_en),
                .gated_clk   (config_clk)
            );

            iotlb_clock_gate u_base_low_gate (
                .clk         (clk),
                .enable      (reset | (write_slot && addressed_register == REGISTER_BASE_LO)),
                .test_enable (scan_en),
                .gated_clk   (base_low_clk)
            );

            iotlb_clock_gate u_base_high_gate (
                .clk         (clk),
                .enable      (reset | (write_slot && addressed_register == REGISTER_BASE_HI)),
                .test_enable (scan_en),
                .gated_clk   (base_high_clk)
            );

            always @(posedge config_clk) begin
                enable <= load_data[31];
                size <= load_data[20:16];
                domain <= load_data[15:0];
            end

            always @(posedge base_low_clk) begin
                base_low <= load_data;
            end

            always @(posedge base_high_clk) begin
                base_high <= load_data[3:0];
            end

            // active buffer and sticky errors
            always @(posedge clk) begin
                if (reset) begin
                    buffer <= 1'b0;
                end else if (buffer_toggle && buffer_slot == s) begin
                    buffer <= !buffer;
                end
            end

            // one bit per buffer, bit 0 for buffer 0
            // A new error wins over a clear in the same cycle, whether software or a harvest clears.
            wire [1:0] error_raise = {2{error_set && error_slot == s}} & {error_buffer, !error_buffer};
            wire [1:0] error_write = {2{write_slot && addressed_register == REGISTER_STATUS}}
                                   & {slot_reg_wdata[3], slot_reg_wdata[1]};
            wire [1:0] error_release = {2{error_clear && error_clear_slot == s}}
                                     & {error_clear_buffer, !error_clear_buffer};

            always @(posedge clk) begin
                if (reset) begin
                    error <= 2'b00;
                end else begin
                    error <= (error & ~(error_write | error_release)) | error_raise;
                end
            end

            assign buffer_state[s] = buffer;
            assign error_state[s] = error[0];
            assign error_state[16+s] = error[1];
            assign slot_enable[s] = enable;
            assign slot_size[5*s+4:5*s] = size;
            assign slot_domain[16*s+15:16*s] = domain;
            assign slot_base[36*s+35:36*s] = {base_high, base_low};
            assign match[s] = enable && (domain == lookup_domain);
        end
    endgenerate

    assign slot_buffer = buffer_state;
    assign slot_error = error_state;

    // register read
    wire [15:0] read_domain = slot_domain[16*addressed_slot+:16];
    wire [4:0]  read_size = slot_size[5*addressed_slot+:5];
    wire [35:0] read_base = slot_base[36*addressed_slot+:36];
    wire        read_enable = slot_enable[addressed_slot];

    always @(*) begin
        case (addressed_register)
            REGISTER_CONFIG:  slot_reg_rdata = {read_enable, 10'd0, read_size, read_domain};
            REGISTER_BASE_LO: slot_reg_rdata = read_base[31:0];
            REGISTER_BASE_HI: slot_reg_rdata = {28'd0, read_base[35:32]};
            default:          slot_reg_rdata = {28'd0, error_state[{1'b1, addressed_slot}], slot_busy[addressed_slot],
                                                error_state[{1'b0, addressed_slot}], buffer_state[addressed_slot]};
        endcase
    end

    // refusal of setting changes on an enabled or busy slot
    wire setting_change = (slot_reg_wdata[15:0] != read_domain) || (slot_reg_wdata[20:16] != read_size);
    wire setting_register = (addressed_register == REGISTER_BASE_LO) || (addressed_register == REGISTER_BASE_HI);
    wire size_illegal = (addressed_register == REGISTER_CONFIG) && (slot_reg_wdata[20:16] > 5'd27);

    // A disable is still writing back lines from the old base while the slot is busy.
    wire slot_locked = read_enable || slot_busy[addressed_slot];

    assign slot_reg_refused = size_illegal
                           || (slot_locked && (((addressed_register == REGISTER_CONFIG) && setting_change)
                                               || setting_register));

    // domain lookup over enabled slots
    // Enabled slots hold distinct domains, so at most one matches and an OR encoder is enough.
    reg [3:0] match_slot;
    integer slot;
    always @(*) begin
        match_slot = 4'd0;
        for (slot = 0; slot < 16; slot = slot + 1) begin
            match_slot = match_slot | ({4{match[slot]}} & slot[3:0]);
        end
    end

    assign lookup_enable = (match != 16'd0);
    assign lookup_slot = match_slot;

endmodule
