// The eight root ports of the quadrant, driven from test queues or with random traffic
module iotlb_port_driver
  import iotlb_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic [7:0] rp_req_valid,
  input  logic [7:0] rp_req_ready,
  output logic [511:0] rp_req_data,
  input  logic [7:0] rp_rsp_valid,
  output logic [7:0] rp_rsp_ready,
  input  logic [415:0] rp_rsp_data
);

  // Requests queued by the test, as {domain, gpn, write} with the tag filled in here
  logic [63:0] queue [PORTS][$];

  // Random traffic over a page list of {domain, gpn, write allowed}
  bit traffic_on = 0;
  int traffic_percent = 100;
  int traffic_write_percent = 0;
  logic [52:0] traffic_pages [$];
  bit traffic_port [PORTS];

  // Response back-pressure
  int ready_percent [PORTS];

  // Offered requests and stalled responses
  bit offering [PORTS];
  logic [63:0] offered [PORTS];
  logic [10:0] next_tag [PORTS];
  bit stalled [PORTS];
  logic [51:0] stalled_word [PORTS];

  // Reset and init sweep tracking
  int reset_edges = 0;
  int edges_since_release = 0;
  longint ready_cycle = 0;
  bit ready_seen = 0;

  initial begin
    rp_req_valid = '0;
    rp_req_data = '0;
    rp_rsp_ready = '0;
    for (int p = 0; p < PORTS; p++) begin
      ready_percent[p] = 100;
      offering[p] = 0;
      offered[p] = '0;
      next_tag[p] = '0;
      stalled[p] = 0;
      stalled_word[p] = '0;
      traffic_port[p] = 1;
    end
  end

  function automatic void push(int port, logic [15:0] domain, logic [35:0] gpn, bit write);
    queue[port].push_back({domain, gpn, write, 11'd0});
  endfunction

  function automatic bit idle();
    for (int p = 0; p < PORTS; p++) begin
      if (offering[p] || queue[p].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void drop_queues();
    for (int p = 0; p < PORTS; p++) begin
      queue[p].delete();
    end
  endfunction

  // A free tag that is neither open in the model nor offered
  function automatic bit take_tag(int port, output logic [10:0] tag);
    for (int i = 0; i < TAGS; i++) begin
      tag = next_tag[port];
      next_tag[port] = next_tag[port] + 1;
      if (!iotlb_model::open_tag[port][tag]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void offer_next(int port);
    logic [63:0] word;
    logic [52:0] page;
    logic [10:0] tag;
    bit found;
    found = 0;
    if (queue[port].size() != 0) begin
      word = queue[port][0];
      found = 1;
    end else if (traffic_on && traffic_port[port] && traffic_pages.size() != 0 && bench::random_percent(traffic_percent)) begin
      page = traffic_pages[bench::random_below(traffic_pages.size())];
      word = {page[52:1], page[0] && bench::random_percent(traffic_write_percent), 11'd0};
      found = 1;
    end
    if (found && take_tag(port, tag)) begin
      if (queue[port].size() != 0) begin
        void'(queue[port].pop_front());
      end
      offered[port] = {word[63:11], tag};
      offering[port] = 1;
    end
  endfunction

  always @(posedge clk) begin
    logic [51:0] word;

    // Reset: ready and response valid must be low once reset has acted, and the
    // ports stay not ready through the 128-cycle init sweep after release.
    if (!rst_n) begin
      reset_edges++;
      edges_since_release = 0;
      ready_seen = 0;
    end else begin
      reset_edges = 0;
      edges_since_release++;
    end
    if (reset_edges > 2 && (rp_req_ready != '0 || rp_rsp_valid != '0)) begin
      bench::fail($sformatf("rp_req_ready %02x or rp_rsp_valid %02x high during reset", rp_req_ready, rp_rsp_valid));
    end
    if (rst_n && !core_in_reset && rp_req_ready != '0 && edges_since_release < 128) begin
      bench::fail($sformatf("rp_req_ready high %0d cycles after reset release, before the init sweep can end",
                     edges_since_release));
    end
    if (rst_n && !core_in_reset && rp_req_ready != '0 && !ready_seen) begin
      ready_seen = 1;
      ready_cycle = cycle;
    end

    for (int p = 0; p < PORTS; p++) begin
      word = rp_rsp_data[52*p+:52];

      // Request taken
      if (rp_req_valid[p] && rp_req_ready[p] && !core_in_reset) begin
        iotlb_model::scoreboard::accept(p, offered[p]);
        offering[p] = 0;
      end

      // Response taken. A stalled response must stay offered unchanged.
      if (stalled[p] && !core_in_reset && (!rp_rsp_valid[p] || word != stalled_word[p])) begin
        bench::fail($sformatf("port %0d response withdrawn or changed while rp_rsp_ready was low", p));
      end
      if (rp_rsp_valid[p] && rp_rsp_ready[p] && !core_in_reset) begin
        iotlb_model::scoreboard::respond(p, word);
      end
      stalled[p] = rp_rsp_valid[p] && !rp_rsp_ready[p] && !core_in_reset;
      stalled_word[p] = word;

      if (!offering[p]) begin
        offer_next(p);
      end
      rp_req_valid[p] <= offering[p];
      rp_req_data[64*p+:64] <= offered[p];
      rp_rsp_ready[p] <= bench::random_percent(ready_percent[p]);
    end
  end

endmodule
