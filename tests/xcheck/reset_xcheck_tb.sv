// Four-state reset testbench: every flop starts unknown, both resets for their minimum length, then idle
`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam integer CHECK_CYCLES = 300;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b1;
    reg ring_rst_n = 1'b1;

    integer cycle;

    // output wires and their check and report tasks
    `include "outputs.vh"

    // Functional mode, every valid low, every ready high, data zero
    iotlb dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         ('0),
        .scan_out        (scan_out),
        .rp_req_valid    (8'h00),
        .rp_req_ready    (rp_req_ready),
        .rp_req_data     (512'd0),
        .rp_rsp_valid    (rp_rsp_valid),
        .rp_rsp_ready    (8'hff),
        .rp_rsp_data     (rp_rsp_data),
        .ptw_miss_valid  (ptw_miss_valid),
        .ptw_miss_data   (ptw_miss_data),
        .ptw_miss_credit (1'b0),
        .ptw_fill_valid  (1'b0),
        .ptw_fill_data   (98'd0),
        .ptw_fill_credit (ptw_fill_credit),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (1'b1),
        .axi_awid        (axi_awid),
        .axi_awaddr      (axi_awaddr),
        .axi_awlen       (axi_awlen),
        .axi_awsize      (axi_awsize),
        .axi_awburst     (axi_awburst),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (1'b1),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_wlast       (axi_wlast),
        .axi_bvalid      (1'b0),
        .axi_bready      (axi_bready),
        .axi_bid         (4'd0),
        .axi_bresp       (2'd0),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (1'b1),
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

    // clk rises at 0.5 ns, ring_clk at 2 ns, with no common edge
    always #0.5 clk = !clk;

    initial begin
        #2.0 ring_clk = 1'b1;
        forever #2.5 ring_clk = !ring_clk;
    end

    // Both resets from 0.1 ns to 40.25 ns, over 40 clk and 8 ring_clk rising edges
    initial begin
        #0.1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;

        #40.15;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;

        for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            check_outputs(cycle);
        end

        report_outputs;
        $display("reset_xcheck_tb: done after %0d cycles from the release", CHECK_CYCLES);
        $finish;
    end

endmodule
