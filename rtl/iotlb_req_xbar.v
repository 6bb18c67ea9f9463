// Request lanes from the eight queues to the four banks. A queue drives zero
// on the lane of a bank that did not grant it, so selecting a port is an OR.

module iotlb_req_xbar (
    input  wire              clk,

    input  wire [8*4*62-1:0] port_lane,
    output wire [4*7-1:0]    lane_set,
    output wire [4*62-1:0]   lane_request
);

    localparam WIDTH = 62;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : lane
            // Ports 0 to 3 and ports 4 to 7 are selected and registered on
            // their own side of the south band, so only the far half's
            // register output and its set bits cross the middle. The set goes
            // to the memories in the same cycle, the rest in the next one.
            wire [WIDTH-1:0] west_select = port_lane[WIDTH*(4*0+bank) +: WIDTH]
                                         | port_lane[WIDTH*(4*1+bank) +: WIDTH]
                                         | port_lane[WIDTH*(4*2+bank) +: WIDTH]
                                         | port_lane[WIDTH*(4*3+bank) +: WIDTH];
            wire [WIDTH-1:0] east_select = port_lane[WIDTH*(4*4+bank) +: WIDTH]
                                         | port_lane[WIDTH*(4*5+bank) +: WIDTH]
                                         | port_lane[WIDTH*(4*6+bank) +: WIDTH]
                                         | port_lane[WIDTH*(4*7+bank) +: WIDTH];

            reg [WIDTH-1:0] west_request;
            reg [WIDTH-1:0] east_request;

            always @(posedge clk) begin
                west_request <= west_select;
                east_request <= east_select;
            end

            assign lane_set[7*bank +: 7] = west_select[18:12] | east_select[18:12];
            assign lane_request[WIDTH*bank +: WIDTH] = west_request | east_request;
        end
    endgenerate

endmodule
