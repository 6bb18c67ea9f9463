// Reset synchronizer, asynchronous assert and synchronous release

module iotlb_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire test_mode,
    output wire reset
);

    reg stage_first;
    reg stage_second;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_first <= 1'b1;
            stage_second <= 1'b1;
        end else begin
            stage_first <= 1'b0;
            stage_second <= stage_first;
        end
    end

    // In test the pin drives the reset directly, so the scan flops see a
    // reset that the tester controls and these two flops stay out of the chains.
    assign reset = test_mode ? !reset_n : stage_second;

endmodule
