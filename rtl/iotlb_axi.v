// AXI4 manager for bitmap lines.
// A line read is one two-beat burst whose ID is the slot, and a write-back is one two-beat burst with
// strobes on the bytes that hold set bits. Up to four reads and four writes are outstanding. Responses
// of one ID come back in order, so each tracker entry keeps its rank among the entries of its ID, and a
// response belongs to the entry of its ID with rank 0.
module iotlb_axi (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         read_valid,
    output wire         read_ready,
    input  wire [47:0]  read_address,
    input  wire [3:0]   read_slot,
    input  wire [5:0]   read_entry,
    input  wire [8:0]   read_bit,

    output wire         fill_valid,
    input  wire         fill_ready,
    output wire [255:0] fill_data,
    output wire         fill_last,
    output wire [5:0]   fill_entry,
    output wire [8:0]   fill_bit,
    output wire [3:0]   fill_slot,
    output wire         fill_error,

    output wire         write_ready,
    input  wire         write_valid,
    input  wire [47:0]  write_address,
    input  wire [3:0]   write_slot,
    input  wire         write_buffer,
    input  wire [5:0]   write_entry,
    input  wire [511:0] write_data,

    output wire         write_done,
    output wire [5:0]   write_done_entry,
    output wire         write_error,
    output wire [3:0]   write_error_slot,
    output wire         write_error_buffer,

    output reg          axi_awvalid,
    input  wire         axi_awready,
    output reg  [3:0]   axi_awid,
    output reg  [47:0]  axi_awaddr,
    output wire [7:0]   axi_awlen,
    output wire [2:0]   axi_awsize,
    output wire [1:0]   axi_awburst,

    output reg          axi_wvalid,
    input  wire         axi_wready,
    output wire [255:0] axi_wdata,
    output wire [31:0]  axi_wstrb,
    output reg          axi_wlast,

    input  wire         axi_bvalid,
    output reg          axi_bready,
    input  wire [3:0]   axi_bid,
    input  wire [1:0]   axi_bresp,

    output reg          axi_arvalid,
    input  wire         axi_arready,
    output reg  [3:0]   axi_arid,
    output reg  [47:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    output wire [2:0]   axi_arsize,
    output wire [1:0]   axi_arburst,

    input  wire         axi_rvalid,
    output reg          axi_rready,
    input  wire [3:0]   axi_rid,
    input  wire [255:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast
);

    localparam RESPONSE_OKAY = 2'b00;

    // two beats of 32 bytes, incrementing
    assign axi_arlen = 8'd1;
    assign axi_arsize = 3'd5;
    assign axi_arburst = 2'b01;
    assign axi_awlen = 8'd1;
    assign axi_awsize = 3'd5;
    assign axi_awburst = 2'b01;

    integer index;

    // read tracker
    reg  [3:0] read_tracked;
    reg  [3:0] read_id [0:3];
    reg  [1:0] read_rank [0:3];
    reg  [5:0] read_line [0:3];
    reg  [8:0] read_line_bit [0:3];
    reg  [3:0] read_failed;

    reg  [1:0] read_free_index;
    reg  [1:0] read_new_rank;
    reg  [3:0] read_owner;

    wire read_accept = read_valid && read_ready;

    assign read_ready = !axi_arvalid && (read_tracked != 4'hf);

    // read data, a head register and a spare
    reg          head_valid;
    reg  [255:0] head_data;
    reg  [3:0]   head_id;
    reg          head_error;
    reg          head_last;
    reg          spare_valid;
    reg  [255:0] spare_data;
    reg  [3:0]   spare_id;
    reg          spare_error;
    reg          spare_last;

    wire         beat_arrives = axi_rvalid && axi_rready;
    wire         beat_taken = head_valid && fill_ready;
    wire         burst_ends = beat_taken && head_last;

    always @(*) begin
        read_free_index = 2'd0;
        for (index = 3; index >= 0; index = index - 1) begin
            if (!read_tracked[index]) begin
                read_free_index = index[1:0];
            end
        end
    end

    // The new entry ranks after every entry of its ID that is still tracked after this cycle.
    always @(*) begin
        read_new_rank = 2'd0;
        for (index = 0; index < 4; index = index + 1) begin
            if (read_tracked[index] && read_id[index] == read_slot && !(burst_ends && read_owner[index])) begin
                read_new_rank = read_new_rank + 2'd1;
            end
        end
    end

    always @(*) begin
        for (index = 0; index < 4; index = index + 1) begin
            read_owner[index] = read_tracked[index] && (read_id[index] == head_id) && (read_rank[index] == 2'd0);
        end
    end

    integer read_state_index;
    always @(posedge clk) begin
        for (read_state_index = 0; read_state_index < 4; read_state_index = read_state_index + 1) begin
            if (reset) begin
                read_tracked[read_state_index] <= 1'b0;
            end else if (read_accept && read_free_index == read_state_index[1:0]) begin
                read_tracked[read_state_index] <= 1'b1;
            end else if (burst_ends && read_owner[read_state_index]) begin
                read_tracked[read_state_index] <= 1'b0;
            end
        end
    end

    integer read_field_index;
    always @(posedge clk) begin
        for (read_field_index = 0; read_field_index < 4; read_field_index = read_field_index + 1) begin
            if (read_accept && read_free_index == read_field_index[1:0]) begin
                read_id[read_field_index] <= read_slot;
                read_rank[read_field_index] <= read_new_rank;
                read_line[read_field_index] <= read_entry;
                read_line_bit[read_field_index] <= read_bit;
                read_failed[read_field_index] <= 1'b0;
            end else begin
                if (burst_ends && read_tracked[read_field_index] && read_id[read_field_index] == head_id) begin
                    read_rank[read_field_index] <= read_rank[read_field_index] - 2'd1;
                end
                if (beat_taken && read_owner[read_field_index] && head_error) begin
                    read_failed[read_field_index] <= 1'b1;
                end
            end
        end
    end

    // read address
    always @(posedge clk) begin
        if (reset) begin
            axi_arvalid <= 1'b0;
        end else if (read_accept) begin
            axi_arvalid <= 1'b1;
        end else if (axi_arready) begin
            axi_arvalid <= 1'b0;
        end
    end

    wire read_address_clk;

    iotlb_clock_gate u_read_address_gate (
        .clk         (clk),
        .enable      (reset | read_accept),
        .test_enable (scan_en),
        .gated_clk   (read_address_clk)
    );

    always @(posedge read_address_clk) begin
        axi_arid <= read_slot;
        axi_araddr <= read_address;
    end

    // read data
    // The spare takes a beat that arrives while the head is held, and rready, a register, is low while the
    // spare is full. The head is a register of its own, so the owner lookup starts from flops.
    wire head_load = beat_taken || !head_valid;
    wire spare_next = (spare_valid || beat_arrives) && !head_load;

    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            axi_rready <= 1'b0;
        end else begin
            if (head_load) begin
                head_valid <= spare_valid || beat_arrives;
            end
            spare_valid <= spare_next;
            axi_rready <= !spare_next;
        end
    end

    wire head_clk;
    wire spare_clk;

    iotlb_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (reset | (head_load && (spare_valid || beat_arrives))),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    iotlb_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (reset | (beat_arrives && !head_load)),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge head_clk) begin
        if (spare_valid) begin
            head_data <= spare_data;
            head_id <= spare_id;
            head_error <= spare_error;
            head_last <= spare_last;
        end else begin
            head_data <= axi_rdata;
            head_id <= axi_rid;
            head_error <= (axi_rresp != RESPONSE_OKAY);
            head_last <= axi_rlast;
        end
    end

    always @(posedge spare_clk) begin
        spare_data <= axi_rdata;
        spare_id <= axi_rid;
        spare_error <= (axi_rresp != RESPONSE_OKAY);
        spare_last <= axi_rlast;
    end

    reg [5:0] owner_line;
    reg [8:0] owner_bit;
    reg       owner_failed;
    always @(*) begin
        owner_line = 6'd0;
        owner_bit = 9'd0;
        owner_failed = 1'b0;
        for (index = 0; index < 4; index = index + 1) begin
            if (read_owner[index]) begin
                owner_line = owner_line | read_line[index];
                owner_bit = owner_bit | read_line_bit[index];
                owner_failed = owner_failed | read_failed[index];
            end
        end
    end

    assign fill_valid = head_valid;
    assign fill_data = head_data;
    assign fill_last = head_last;
    assign fill_entry = owner_line;
    assign fill_bit = owner_bit;
    assign fill_slot = head_id;
    assign fill_error = head_error || owner_failed;

    // write tracker
    reg  [3:0] write_tracked;
    reg  [3:0] write_id [0:3];
    reg  [1:0] write_rank [0:3];
    reg  [5:0] write_line [0:3];
    reg  [3:0] write_line_buffer;
    reg  [1:0] write_free_index;
    reg  [1:0] write_new_rank;
    reg  [3:0] write_owner;

    reg        response_valid;
    reg  [3:0] response_id;
    reg        response_error;

    reg [255:0] data_low;
    reg [255:0] data_high;
    reg [31:0]  strobe_low;
    reg [31:0]  strobe_high;

    // A line read from the bitmap memory arrives two cycles after the bitmap unit saw write_ready high.
    // Only a write lowers write_ready, so the line is always taken.
    assign write_ready = !axi_awvalid && !axi_wvalid && (write_tracked != 4'hf);

    always @(*) begin
        write_free_index = 2'd0;
        for (index = 3; index >= 0; index = index - 1) begin
            if (!write_tracked[index]) begin
                write_free_index = index[1:0];
            end
        end
    end

    always @(*) begin
        for (index = 0; index < 4; index = index + 1) begin
            write_owner[index] = write_tracked[index] && (write_id[index] == response_id) && (write_rank[index] == 2'd0);
        end
    end

    always @(*) begin
        write_new_rank = 2'd0;
        for (index = 0; index < 4; index = index + 1) begin
            if (write_tracked[index] && write_id[index] == write_slot && !(response_valid && write_owner[index])) begin
                write_new_rank = write_new_rank + 2'd1;
            end
        end
    end

    integer write_state_index;
    always @(posedge clk) begin
        for (write_state_index = 0; write_state_index < 4; write_state_index = write_state_index + 1) begin
            if (reset) begin
                write_tracked[write_state_index] <= 1'b0;
            end else if (write_valid && write_free_index == write_state_index[1:0]) begin
                write_tracked[write_state_index] <= 1'b1;
            end else if (response_valid && write_owner[write_state_index]) begin
                write_tracked[write_state_index] <= 1'b0;
            end
        end
    end

    integer write_field_index;
    always @(posedge clk) begin
        for (write_field_index = 0; write_field_index < 4; write_field_index = write_field_index + 1) begin
            if (write_valid && write_free_index == write_field_index[1:0]) begin
                write_id[write_field_index] <= write_slot;
                write_rank[write_field_index] <= write_new_rank;
                write_line[write_field_index] <= write_entry;
                write_line_buffer[write_field_index] <= write_buffer;
            end else if (response_valid && write_tracked[write_field_index] && write_id[write_field_index] == response_id) begin
                write_rank[write_field_index] <= write_rank[write_field_index] - 2'd1;
            end
        end
    end

    // write address
    always @(posedge clk) begin
        if (reset) begin
            axi_awvalid <= 1'b0;
        end else if (write_valid) begin
            axi_awvalid <= 1'b1;
        end else if (axi_awready) begin
            axi_awvalid <= 1'b0;
        end
    end

    // write address and second beat, loaded together
    wire write_clk;

    iotlb_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (reset | write_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        axi_awid <= write_slot;
        axi_awaddr <= write_address;
    end

    // write data
    integer byte_index;
    reg [63:0] line_strobe;
    always @(*) begin
        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin
            line_strobe[byte_index] = (write_data[8*byte_index+:8] != 8'd0);
        end
    end

    wire beat_sent = axi_wvalid && axi_wready;

    always @(posedge clk) begin
        if (reset) begin
            axi_wvalid <= 1'b0;
            axi_wlast <= 1'b0;
        end else if (write_valid) begin
            axi_wvalid <= 1'b1;
            axi_wlast <= 1'b0;
        end else if (beat_sent) begin
            axi_wvalid <= !axi_wlast;
            axi_wlast <= 1'b1;
        end
    end

    // The second beat moves into the output register when the first is taken, so wdata and wstrb
    // come straight from flops.
    wire beat_clk;

    iotlb_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (reset | write_valid | (beat_sent && !axi_wlast)),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        if (write_valid) begin
            data_low <= write_data[255:0];
            strobe_low <= line_strobe[31:0];
        end else begin
            data_low <= data_high;
            strobe_low <= strobe_high;
        end
    end

    always @(posedge write_clk) begin
        data_high <= write_data[511:256];
        strobe_high <= line_strobe[63:32];
    end

    assign axi_wdata = data_low;
    assign axi_wstrb = strobe_low;

    // write response
    always @(posedge clk) begin
        if (reset) begin
            axi_bready <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            axi_bready <= 1'b1;
            response_valid <= axi_bvalid && axi_bready;
        end
    end

    always @(posedge clk) begin
        if (axi_bvalid && axi_bready) begin
            response_id <= axi_bid;
            response_error <= (axi_bresp != RESPONSE_OKAY);
        end
    end

    reg [5:0] response_line;
    reg       response_buffer;
    always @(*) begin
        response_line = 6'd0;
        response_buffer = 1'b0;
        for (index = 0; index < 4; index = index + 1) begin
            if (write_owner[index]) begin
                response_line = response_line | write_line[index];
                response_buffer = response_buffer | write_line_buffer[index];
            end
        end
    end

    assign write_done = response_valid;
    assign write_done_entry = response_line;
    assign write_error = response_valid && response_error;
    assign write_error_slot = response_id;
    assign write_error_buffer = response_buffer;

endmodule
