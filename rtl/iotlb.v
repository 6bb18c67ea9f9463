// Adamello-IOTLB top level

module iotlb #(
    parameter INGRESS_DEPTH = 2
) (
    // clocks, resets and test
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [22:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [22:0]  scan_out,

    // root ports
    input  wire [7:0]   rp_req_valid,
    output wire [7:0]   rp_req_ready,
    input  wire [511:0] rp_req_data,
    output wire [7:0]   rp_rsp_valid,
    input  wire [7:0]   rp_rsp_ready,
    output wire [415:0] rp_rsp_data,

    // page walker
    output wire         ptw_miss_valid,
    output wire [55:0]  ptw_miss_data,
    input  wire         ptw_miss_credit,
    input  wire         ptw_fill_valid,
    input  wire [97:0]  ptw_fill_data,
    output wire         ptw_fill_credit,

    // AXI4 manager
    output wire         axi_awvalid,
    input  wire         axi_awready,
    output wire [3:0]   axi_awid,
    output wire [47:0]  axi_awaddr,
    output wire [7:0]   axi_awlen,
    output wire [2:0]   axi_awsize,
    output wire [1:0]   axi_awburst,
    output wire         axi_wvalid,
    input  wire         axi_wready,
    output wire [255:0] axi_wdata,
    output wire [31:0]  axi_wstrb,
    output wire         axi_wlast,
    input  wire         axi_bvalid,
    output wire         axi_bready,
    input  wire [3:0]   axi_bid,
    input  wire [1:0]   axi_bresp,
    output wire         axi_arvalid,
    input  wire         axi_arready,
    output wire [3:0]   axi_arid,
    output wire [47:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    output wire [2:0]   axi_arsize,
    output wire [1:0]   axi_arburst,
    input  wire         axi_rvalid,
    output wire         axi_rready,
    input  wire [3:0]   axi_rid,
    input  wire [255:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,

    // register ring
    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data
);

    localparam RESPONSE_DEPTH = 6;

    // Scan insertion drives these.
    assign scan_out = 23'd0;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    wire core_reset;
    wire core_reset_in_ring;
    wire ring_reset;
    wire ring_reset_in_core;

    iotlb_reset_sync u_core_reset_sync (
        .clk       (clk),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .reset     (core_reset)
    );

    iotlb_reset_sync u_core_reset_ring_sync (
        .clk       (ring_clk),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .reset     (core_reset_in_ring)
    );

    iotlb_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .reset_n   (ring_rst_n),
        .test_mode (test_mode),
        .reset     (ring_reset)
    );

    iotlb_reset_sync u_ring_reset_core_sync (
        .clk       (clk),
        .reset_n   (ring_rst_n),
        .test_mode (test_mode),
        .reset     (ring_reset_in_core)
    );

    // ------------------------------------------------------------------
    // Lookup path
    // ------------------------------------------------------------------

    // ingress and arbiters, port-major: bit 4*p+b
    wire [31:0]      bank_present;
    wire [31:0]      bank_grant;
    wire [8*4*62-1:0] port_lane;
    wire             init_done;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : port_slice
            iotlb_ingress #(
                .INGRESS_DEPTH (INGRESS_DEPTH)
            ) u_ingress (
                .clk          (clk),
                .reset        (core_reset),
                .scan_en      (scan_en),
                .init_done    (init_done),
                .rp_req_valid (rp_req_valid[p]),
                .rp_req_ready (rp_req_ready[p]),
                .rp_req_data  (rp_req_data[64*p +: 64]),
                .bank_present (bank_present[4*p +: 4]),
                .bank_grant   (bank_grant[4*p +: 4]),
                .lane_request (port_lane[4*62*p +: 4*62])
            );
        end
    endgenerate

    wire [4*7-1:0]  lane_set;
    wire [4*62-1:0] lane_request;

    iotlb_req_xbar u_req_xbar (
        .clk          (clk),
        .port_lane    (port_lane),
        .lane_set     (lane_set),
        .lane_request (lane_request)
    );

    // bank slices
    wire [3:0]       fill_valid;
    wire [4*117-1:0] fill_data;
    wire [3:0]       fill_grant;
    wire [3:0]       fill_sent;
    wire [3:0]       miss_valid;
    wire [4*67-1:0]  miss_data;
    wire [3:0]       miss_credit;
    wire [3:0]       event_valid;`ifdef IOTLB_ECO wire [3:0] event_pending;`endif
    wire [4*41-1:0]  event_data;
    wire [3:0]       event_credit;
    wire [3:0]       response_valid;
    wire [4*3-1:0]   response_port;
    wire [4*52-1:0]  response_data;
    wire [3:0]       response_credit;
    wire [3:0]       bank_init_done;
    wire [3:0]       sweep_busy;

    wire [15:0]      slot_buffer;
    wire [15:0]      harvest_active;
    wire             sweep_start;
    wire [1:0]       sweep_kind;
    wire [15:0]      sweep_domain;
    wire [35:0]      sweep_gpn;
    wire [3:0]       sweep_slot;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank_slice
            wire       hold;
            wire       sweep_request;
            wire       sweep_grant;
            wire       response_return;
            wire       miss_return;
            wire       event_return;
            wire       lane_port_valid;
            wire [2:0] lane_port;
            wire       lane_fill;
            wire       lane_sweep;

            iotlb_bank_arbiter #(
                .RESPONSE_CREDITS (RESPONSE_DEPTH)
            ) u_arbiter (
                .clk             (clk),
                .reset           (core_reset),
                .port_present    ({bank_present[28+b], bank_present[24+b],
                                   bank_present[20+b], bank_present[16+b],
                                   bank_present[12+b], bank_present[8+b],
                                   bank_present[4+b], bank_present[b]}),
                .port_grant      ({bank_grant[28+b], bank_grant[24+b],
                                   bank_grant[20+b], bank_grant[16+b],
                                   bank_grant[12+b], bank_grant[8+b],
                                   bank_grant[4+b], bank_grant[b]}),
                .fill_valid      (fill_valid[b]),
                .fill_answer     (fill_data[117*b+115]),
                .fill_event      (fill_data[117*b+114]),
                .fill_grant      (fill_grant[b]),
                .sweep_request   (sweep_request),
                .sweep_grant     (sweep_grant),
                .hold            (hold),
                .response_credit (response_credit[b]),
                .miss_credit     (miss_credit[b]),
                .event_credit    (event_credit[b]),
                .response_return (response_return),
                .miss_return     (miss_return),
                .event_return    (event_return),
                .lane_port_valid (lane_port_valid),
                .lane_port       (lane_port),
                .lane_fill       (lane_fill),
                .lane_sweep      (lane_sweep)
            );

            // The registered grant of the held fill op frees its miss entry.
            assign fill_sent[b] = lane_fill;

            iotlb_bank #(
                .BANK (b)
            ) u_bank (
                .clk             (clk),
                .reset           (core_reset),
                .scan_en         (scan_en),
                .lane_port_valid (lane_port_valid),
                .lane_port       (lane_port),
                .lane_fill       (lane_fill),
                .lane_sweep      (lane_sweep),
                .fill_load       (fill_grant[b]),
                .sweep_grant     (sweep_grant),
                .hold            (hold),
                .sweep_request   (sweep_request),
                .response_return (response_return),
                .miss_return     (miss_return),
                .event_return    (event_return),
                .lane_set        (lane_set[7*b +: 7]),
                .lane_request    (lane_request[62*b +: 62]),
                .fill_data       (fill_data[117*b +: 117]),
                .slot_buffer     (slot_buffer),
                .harvest_active  (harvest_active),
                .sweep_start     (sweep_start),
                .sweep_kind      (sweep_kind),
                .sweep_domain    (sweep_domain),
                .sweep_gpn       (sweep_gpn),
                .sweep_slot      (sweep_slot),
                .sweep_busy      (sweep_busy[b]),
                .init_done       (bank_init_done[b]),
                .response_valid  (response_valid[b]),
                .response_port   (response_port[3*b +: 3]),
                .response_data   (response_data[52*b +: 52]),
                .miss_valid      (miss_valid[b]),
                .miss_data       (miss_data[67*b +: 67]),
                .event_valid     (event_valid[b]),
                .event_data      (event_data[41*b +: 41])
            );
        end
    endgenerate

    iotlb_rsp_xbar #(
        .RESPONSE_DEPTH (RESPONSE_DEPTH)
    ) u_rsp_xbar (
        .clk             (clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .bank_init_done  (bank_init_done),
        .init_done       (init_done),
        .response_valid  (response_valid),
        .response_port   (response_port),
        .response_data   (response_data),
        .response_credit (response_credit),
        .rp_rsp_valid    (rp_rsp_valid),
        .rp_rsp_ready    (rp_rsp_ready),
        .rp_rsp_data     (rp_rsp_data)`ifdef IOTLB_ECO , .event_pending (event_pending)`endif
    );

    // ------------------------------------------------------------------
    // Control path
    // ------------------------------------------------------------------

    wire        lookup_enable;
    wire [3:0]  lookup_slot;
    wire [15:0] lookup_domain;
    wire        inval_start;
    wire [1:0]  inval_kind;
    wire [15:0] inval_domain;
    wire [35:0] inval_gpn;
    wire        inval_pending;

    iotlb_miss u_miss (
        .clk             (clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .miss_valid      (miss_valid),
        .miss_data       (miss_data),
        .miss_credit     (miss_credit),
        .ptw_miss_valid  (ptw_miss_valid),
        .ptw_miss_data   (ptw_miss_data),
        .ptw_miss_credit (ptw_miss_credit),
        .ptw_fill_valid  (ptw_fill_valid),
        .ptw_fill_data   (ptw_fill_data),
        .ptw_fill_credit (ptw_fill_credit),
        .lookup_domain   (lookup_domain),
        .lookup_enable   (lookup_enable),
        .lookup_slot     (lookup_slot),
        .fill_valid      (fill_valid),
        .fill_data       (fill_data),
        .fill_grant      (fill_grant),
        .fill_sent       (fill_sent),
        .inval_start     (inval_start),
        .inval_kind      (inval_kind),
        .inval_domain    (inval_domain),
        .inval_gpn       (inval_gpn),
        .inval_pending   (inval_pending)
    );

    wire        access_request;
    wire        access_write;
    wire [7:0]  access_address;
    wire [31:0] access_wdata;
    wire        access_acknowledge;
    wire        access_error;
    wire [31:0] access_rdata;

    iotlb_ring_node u_ring_node (
        .ring_clk           (ring_clk),
        .reset              (ring_reset),
        .core_reset         (core_reset_in_ring),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .access_request     (access_request),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_wdata       (access_wdata),
        .access_acknowledge (access_acknowledge),
        .access_error       (access_error),
        .access_rdata       (access_rdata)
    );

    wire [5:0]  slot_reg_address;
    wire [31:0] slot_reg_wdata;
    wire        slot_reg_write;
    wire [31:0] slot_reg_rdata;
    wire        slot_reg_refused;
    wire [15:0] slot_enable;
    wire [31:0] slot_error;
    wire        buffer_toggle;
    wire [3:0]  buffer_slot;
    wire [15:0] slot_busy;
    wire        error_clear;
    wire [3:0]  error_clear_slot;
    wire        error_clear_buffer;
    wire        drain_mark;
    wire        drain_done;
    wire        flush_start;
    wire [3:0]  flush_slot;
    wire        flush_buffer;
    wire        flush_both;
    wire        flush_busy;`ifdef IOTLB_ECO wire write_error; wire [3:0] write_error_slot;`endif

    iotlb_control u_control (
        .clk                (clk),
        .reset              (core_reset),
        .ring_reset         (ring_reset_in_core),
        .access_request     (access_request),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_wdata       (access_wdata),
        .access_acknowledge (access_acknowledge),
        .access_error       (access_error),
        .access_rdata       (access_rdata),
        .init_done          (init_done),
        .slot_reg_address   (slot_reg_address),
        .slot_reg_wdata     (slot_reg_wdata),
        .slot_reg_write     (slot_reg_write),
        .slot_reg_rdata     (slot_reg_rdata),
        .slot_reg_refused   (slot_reg_refused),
        .slot_enable        (slot_enable),
        .slot_buffer        (slot_buffer),
        .slot_error         (slot_error),
        .buffer_toggle      (buffer_toggle),
        .buffer_slot        (buffer_slot),
        .slot_busy          (slot_busy),
        .error_clear        (error_clear),
        .error_clear_slot   (error_clear_slot),
        .error_clear_buffer (error_clear_buffer),
        .harvest_active     (harvest_active),
        .sweep_start        (sweep_start),
        .sweep_kind         (sweep_kind),
        .sweep_domain       (sweep_domain),
        .sweep_gpn          (sweep_gpn),
        .sweep_slot         (sweep_slot),
        .sweep_busy         (sweep_busy),
        .inval_start        (inval_start),
        .inval_kind         (inval_kind),
        .inval_domain       (inval_domain),
        .inval_gpn          (inval_gpn),
        .inval_pending      (inval_pending),
        .drain_mark         (drain_mark),
        .drain_done         (drain_done),
        .flush_start        (flush_start),
        .flush_slot         (flush_slot),
        .flush_buffer       (flush_buffer),
        .flush_both         (flush_both),
        .flush_busy         (flush_busy)`ifdef IOTLB_ECO , .write_error (write_error), .write_error_slot (write_error_slot)`endif
    );

    // ------------------------------------------------------------------
    // Logging path
    // ------------------------------------------------------------------

    wire [575:0] slot_base;
    wire [79:0]  slot_size;
    wire         error_set;
    wire [3:0]   error_slot;
    wire         error_buffer;

    iotlb_slot_table u_slot_table (
        .clk              (clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .slot_reg_address (slot_reg_address),
        .slot_reg_wdata   (slot_reg_wdata),
        .slot_reg_write   (slot_reg_write),
        .slot_reg_rdata   (slot_reg_rdata),
        .slot_reg_refused (slot_reg_refused),
        .slot_enable      (slot_enable),
        /* verilator lint_off PINCONNECTEMPTY */
        .slot_domain      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .slot_base        (slot_base),
        .slot_size        (slot_size),
        .slot_buffer      (slot_buffer),
        .slot_error       (slot_error),
        .buffer_toggle    (buffer_toggle),
        .buffer_slot      (buffer_slot),
        .slot_busy        (slot_busy),
        .error_set        (error_set),
        .error_slot       (error_slot),
        .error_buffer     (error_buffer),
        .error_clear      (error_clear),
        .error_clear_slot (error_clear_slot),
        .error_clear_buffer (error_clear_buffer),
        .lookup_domain    (lookup_domain),
        .lookup_enable    (lookup_enable),
        .lookup_slot      (lookup_slot)
    );

    wire        merged_valid;
    wire        merged_ready;
    wire [40:0] merged_data;

    iotlb_event_queue u_event_queue (
        .clk          (clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .event_valid  (event_valid),
        .event_data   (event_data),
        .event_credit (event_credit),
        .merged_valid (merged_valid),
        .merged_ready (merged_ready),
        .merged_data  (merged_data),
        .drain_mark   (drain_mark),
        .drain_done   (drain_done)`ifdef IOTLB_ECO , .event_pending (event_pending)`endif
    );

    wire         read_valid;
    wire         read_ready;
    wire [47:0]  read_address;
    wire [3:0]   read_slot;
    wire [5:0]   read_entry;
    wire [8:0]   read_bit;
    wire         line_valid;
    wire         line_ready;
    wire [255:0] line_data;
    wire         line_last;
    wire [5:0]   line_entry;
    wire [8:0]   line_bit;
    wire [3:0]   line_slot;
    wire         line_error;
    wire         write_ready;
    wire         write_valid;
    wire [47:0]  write_address;
    wire [3:0]   write_slot;
    wire         write_buffer;
    wire [5:0]   write_entry;
    wire [511:0] write_data;
    wire         write_done;
    wire [5:0]   write_done_entry;
`ifndef IOTLB_ECO wire         write_error;`endif
`ifndef IOTLB_ECO wire [3:0]   write_error_slot;`endif
    wire         write_error_buffer;

    iotlb_bitmap u_bitmap (
        .clk              (clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .merged_valid     (merged_valid),
        .merged_ready     (merged_ready),
        .merged_data      (merged_data),
        .slot_base        (slot_base),
        .slot_size        (slot_size),
        .error_set        (error_set),
        .error_slot       (error_slot),
        .error_buffer     (error_buffer),
        .flush_start      (flush_start),
        .flush_slot       (flush_slot),
        .flush_buffer     (flush_buffer),
        .flush_both       (flush_both),
        .flush_busy       (flush_busy),
        .read_valid       (read_valid),
        .read_ready       (read_ready),
        .read_address     (read_address),
        .read_slot        (read_slot),
        .read_entry       (read_entry),
        .read_bit         (read_bit),
        .fill_valid       (line_valid),
        .fill_ready       (line_ready),
        .fill_data        (line_data),
        .fill_last        (line_last),
        .fill_entry       (line_entry),
        .fill_bit         (line_bit),
        .fill_slot        (line_slot),
        .fill_error       (line_error),
        .write_ready      (write_ready),
        .write_valid      (write_valid),
        .write_address    (write_address),
        .write_slot       (write_slot),
        .write_buffer     (write_buffer),
        .write_entry      (write_entry),
        .write_data       (write_data),
        .write_done       (write_done),
        .write_done_entry (write_done_entry),
        .write_error      (write_error),
        .write_error_slot (write_error_slot),
        .write_error_buffer (write_error_buffer)
    );

    iotlb_axi u_axi (
        .clk              (clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .read_valid       (read_valid),
        .read_ready       (read_ready),
        .read_address     (read_address),
        .read_slot        (read_slot),
        .read_entry       (read_entry),
        .read_bit         (read_bit),
        .fill_valid       (line_valid),
        .fill_ready       (line_ready),
        .fill_data        (line_data),
        .fill_last        (line_last),
        .fill_entry       (line_entry),
        .fill_bit         (line_bit),
        .fill_slot        (line_slot),
        .fill_error       (line_error),
        .write_ready      (write_ready),
        .write_valid      (write_valid),
        .write_address    (write_address),
        .write_slot       (write_slot),
        .write_buffer     (write_buffer),
        .write_entry      (write_entry),
        .write_data       (write_data),
        .write_done       (write_done),
        .write_done_entry (write_done_entry),
        .write_error      (write_error),
        .write_error_slot (write_error_slot),
        .write_error_buffer (write_error_buffer),
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (axi_awready),
        .axi_awid         (axi_awid),
        .axi_awaddr       (axi_awaddr),
        .axi_awlen        (axi_awlen),
        .axi_awsize       (axi_awsize),
        .axi_awburst      (axi_awburst),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (axi_wready),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_wlast        (axi_wlast),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (axi_bready),
        .axi_bid          (axi_bid),
        .axi_bresp        (axi_bresp),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_arid         (axi_arid),
        .axi_araddr       (axi_araddr),
        .axi_arlen        (axi_arlen),
        .axi_arsize       (axi_arsize),
        .axi_arburst      (axi_arburst),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .axi_rid          (axi_rid),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp),
        .axi_rlast        (axi_rlast)
    );

endmodule
