// Scan shift testbench: a pseudo-random stream or a walking one and zero through every chain
`timescale 1ns/1ps

module scan_shift_tb;

    `include "chains.vh"

    localparam integer RANDOM_BITS = LONGEST + 64;
    localparam integer ONES_BEFORE_ZERO = 8;
    localparam integer LONE_ZERO = LONGEST + 1 + ONES_BEFORE_ZERO;
    localparam integer RANDOM_SHIFTS = RANDOM_BITS + LONGEST;
    localparam integer WALKING_SHIFTS = LONE_ZERO + 16 + LONGEST;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg [CHAINS-1:0] scan_in = 0;
    wire [CHAINS-1:0] scan_out;

    wire [7:0] rp_req_ready;
    wire [7:0] rp_rsp_valid;
    wire [415:0] rp_rsp_data;
    wire ptw_miss_valid;
    wire [55:0] ptw_miss_data;
    wire ptw_fill_credit;
    wire axi_awvalid;
    wire [3:0] axi_awid;
    wire [47:0] axi_awaddr;
    wire [7:0] axi_awlen;
    wire [2:0] axi_awsize;
    wire [1:0] axi_awburst;
    wire axi_wvalid;
    wire [255:0] axi_wdata;
    wire [31:0] axi_wstrb;
    wire axi_wlast;
    wire axi_bready;
    wire axi_arvalid;
    wire [3:0] axi_arid;
    wire [47:0] axi_araddr;
    wire [7:0] axi_arlen;
    wire [2:0] axi_arsize;
    wire [1:0] axi_arburst;
    wire axi_rready;
    wire ring_out_valid;
    wire [47:0] ring_out_data;

    // Shift mode: reset released, test_mode bypasses the reset synchronizers
    iotlb dut (
        .clk             (clk),
        .rst_n           (1'b1),
        .ring_clk        (ring_clk),
        .ring_rst_n      (1'b1),
        .scan_en         (1'b1),
        .test_mode       (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .rp_req_valid    (8'h00),
        .rp_req_ready    (rp_req_ready),
        .rp_req_data     (512'd0),
        .rp_rsp_valid    (rp_rsp_valid),
        .rp_rsp_ready    (8'h00),
        .rp_rsp_data     (rp_rsp_data),
        .ptw_miss_valid  (ptw_miss_valid),
        .ptw_miss_data   (ptw_miss_data),
        .ptw_miss_credit (1'b0),
        .ptw_fill_valid  (1'b0),
        .ptw_fill_data   (98'd0),
        .ptw_fill_credit (ptw_fill_credit),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (1'b0),
        .axi_awid        (axi_awid),
        .axi_awaddr      (axi_awaddr),
        .axi_awlen       (axi_awlen),
        .axi_awsize      (axi_awsize),
        .axi_awburst     (axi_awburst),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (1'b0),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_wlast       (axi_wlast),
        .axi_bvalid      (1'b0),
        .axi_bready      (axi_bready),
        .axi_bid         (4'd0),
        .axi_bresp       (2'd0),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (1'b0),
        .axi_arid        (axi_arid),
        .axi_araddr      (axi_araddr),
        .axi_arlen       (axi_arlen),
        .axi_arsize      (axi_arsize),
        .axi_arburst     (axi_arburst),
        .axi_rvalid      (1'b0),
        .axi_rready      (axi_rready),
        .axi_rid         (4'd0),
        .axi_rdata       (256'd0),
        .axi_rresp       (2'd0),
        .axi_rlast       (1'b0),
        .ring_in_valid   (1'b0),
        .ring_in_data    (48'd0),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data)
    );

    reg sent [0:CHAINS-1][0:RANDOM_SHIFTS-1];
    reg [30:0] lfsr [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_mismatch [0:CHAINS-1];
    integer chain;
    integer shift;
    integer length;
    integer shifts;
    reg expected;
    reg bit_in;

    reg walking;

    // Input bit of one chain: random bits then zeros, or a lone 1 in zeros and a lone 0 in ones
    function reg next_bit(input integer chain, input integer shift);
        if (walking) begin
            if (shift <= LONGEST) begin
                next_bit = (shift == 0);
            end else begin
                next_bit = (shift != LONE_ZERO);
            end
        end else if (shift < RANDOM_BITS) begin
            next_bit = lfsr[chain][30] ^ lfsr[chain][27];
            lfsr[chain] = {lfsr[chain][29:0], next_bit};
        end else begin
            next_bit = 1'b0;
        end
    endfunction

    initial begin
        walking = $test$plusargs("walking");
        shifts = walking ? WALKING_SHIFTS : RANDOM_SHIFTS;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain] = 31'h1234567 + 31'h0a3b1 * (chain + 1);
            compared[chain] = 0;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end

        for (shift = 0; shift < shifts; shift = shift + 1) begin

            // compare the bit that entered chain_length shifts ago
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = chain_length(chain);
                if (length > 0 && shift >= length) begin
                    expected = sent[chain][shift - length] ^ chain_parity(chain);
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0) begin
                            first_mismatch[chain] = shift;
                        end
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
            end

            // next input bits
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                bit_in = next_bit(chain, shift);
                sent[chain][shift] = bit_in;
                scan_in[chain] = bit_in;
            end

            // both clocks at the shift rate, ring_clk 2.5 ns behind clk
            #1 clk = 1'b1;
            #2.5 ring_clk = 1'b1;
            #2.5 clk = 1'b0;
            #2.5 ring_clk = 1'b0;
            #1.5;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan_shift_tb: chain %0d compared %0d mismatches %0d first %0d",
                     chain, compared[chain], mismatches[chain], first_mismatch[chain]);
        end
        $display("scan_shift_tb: done after %0d shifts of the %0s pattern", shifts, walking ? "walking" : "random");
        $finish;
    end

endmodule
