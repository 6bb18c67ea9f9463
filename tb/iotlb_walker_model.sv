// Page walker model behind the credit link
module iotlb_walker_model
  import iotlb_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ptw_miss_valid,
  input  logic [55:0] ptw_miss_data,
  output logic ptw_miss_credit,
  output logic ptw_fill_valid,
  output logic [97:0] ptw_fill_data,
  input  logic ptw_fill_credit
);

  localparam int CREDITS = 4;

  typedef struct {
    logic [3:0] index;
    logic [15:0] domain;
    logic [35:0] gpn;
    mapping_t mapping;
    longint ready;
    longint received;
    bit held;
  } walk_t;

  walk_t walks [$];
  longint credit_due [$];
  int block_credits = CREDITS;
  int fill_credits = CREDITS;

  // Settings of the test
  int latency_low = 4;
  int latency_high = 30;
  int credit_low = 1;
  int credit_high = 6;
  int stray_permille = 0;
  // Walks received up to here may precede an invalidation, which lets the page walk again
  longint invalidation_seen = 0;
  bit hold_pages [logic [51:0]];

  // Counts
  int walk_count [logic [51:0]];
  longint walks_total = 0;
  longint strays_total = 0;
  longint results_total = 0;
  longint credits_returned = 0;
  longint last_activity = 0;
  int reset_edges = 0;

  initial begin
    ptw_miss_credit = 0;
    ptw_fill_valid = 0;
    ptw_fill_data = '0;
  end

  function automatic int walks_of(logic [15:0] domain, logic [35:0] gpn);
    if (walk_count.exists({domain, gpn})) begin
      return walk_count[{domain, gpn}];
    end
    return 0;
  endfunction

  // Results of a held page go out from now on
  function automatic void release_page(logic [15:0] domain, logic [35:0] gpn);
    if (hold_pages.exists({domain, gpn})) begin
      hold_pages.delete({domain, gpn});
    end
    foreach (walks[i]) begin
      if (walks[i].domain == domain && walks[i].gpn == gpn) begin
        walks[i].held = 0;
        walks[i].ready = cycle;
      end
    end
  endfunction

  // Release only the oldest held walk of a page
  function automatic void release_first(logic [15:0] domain, logic [35:0] gpn);
    foreach (walks[i]) begin
      if (walks[i].held && walks[i].domain == domain && walks[i].gpn == gpn) begin
        walks[i].held = 0;
        walks[i].ready = cycle;
        return;
      end
    end
  endfunction

  function automatic bit quiet();
    return walks.size() == 0 && credit_due.size() == 0 && block_credits == CREDITS && fill_credits == CREDITS;
  endfunction

  function automatic void receive(logic [55:0] word);
    walk_t walk;
    walk.index = word[55:52];
    walk.domain = word[51:36];
    walk.gpn = word[35:0];
    if (block_credits == 0) begin
      bench::fail($sformatf("walk request for domain %04x gpn %09x sent without a credit", walk.domain, walk.gpn));
    end
    block_credits--;
    foreach (walks[i]) begin
      if (walks[i].index == walk.index) begin
        bench::fail($sformatf("walk request uses miss table index %0d, which has a walk outstanding", walk.index));
      end
      if (walks[i].domain == walk.domain && walks[i].gpn == walk.gpn && walks[i].received > invalidation_seen) begin
        bench::fail($sformatf("domain %04x gpn %09x walked again while its walk is outstanding", walk.domain, walk.gpn));
      end
    end
    walk.mapping = bench::current_mapping(walk.domain, walk.gpn);
    walk.ready = cycle + bench::random_range(latency_low, latency_high);
    walk.received = cycle;
    walk.held = hold_pages.exists({walk.domain, walk.gpn});
    walks.push_back(walk);
    credit_due.push_back(cycle + bench::random_range(credit_low, credit_high));
    if (!walk_count.exists({walk.domain, walk.gpn})) begin
      walk_count[{walk.domain, walk.gpn}] = 0;
    end
    walk_count[{walk.domain, walk.gpn}]++;
    walks_total++;
  endfunction

  function automatic logic [97:0] result_word(walk_t walk);
    return {walk.index, walk.domain, walk.gpn, walk.mapping.hpn, walk.mapping.perm, walk.mapping.size,
            walk.mapping.status};
  endfunction

  // A result that matches no live miss table entry: a domain that no request uses,
  // or the index and domain of an outstanding walk with another page
  function automatic logic [97:0] stray_word();
    walk_t walk;
    walk.index = 4'(bench::random_below(16));
    walk.domain = DOMAIN_STRAY;
    walk.gpn = 36'(bench::random_word());
    if (walks.size() != 0 && bench::random_percent(50)) begin
      walk = walks[bench::random_below(walks.size())];
      walk.gpn = walk.gpn ^ 36'h1;
    end
    walk.mapping = bench::natural_mapping(DOMAIN_PLAIN, walk.gpn);
    return result_word(walk);
  endfunction

  always @(posedge clk) begin
    bit credit;
    bit send;
    logic [97:0] word;
    int ready [$];
    int pick;

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 2 && (ptw_miss_valid || ptw_fill_credit)) begin
        bench::fail("ptw_miss_valid or ptw_fill_credit high during reset");
      end
      walks.delete();
      credit_due.delete();
      block_credits = CREDITS;
      fill_credits = CREDITS;
      ptw_miss_credit <= 0;
      ptw_fill_valid <= 0;
      ptw_fill_data <= '0;
    end else begin
      reset_edges = 0;

      // Result credits come back one a pulse, never more than were used
      if (ptw_fill_credit) begin
        fill_credits++;
        credits_returned++;
        last_activity = cycle;
        if (fill_credits > CREDITS) begin
          bench::fail("ptw_fill_credit returned a credit that the walker never used");
        end
      end

      if (ptw_miss_valid) begin
        receive(ptw_miss_data);
        last_activity = cycle;
      end

      // Free one request buffer
      credit = 0;
      pick = -1;
      foreach (credit_due[i]) begin
        if (pick < 0 && credit_due[i] <= cycle) begin
          pick = i;
        end
      end
      if (pick >= 0) begin
        credit_due.delete(pick);
        credit = 1;
        block_credits++;
      end
      ptw_miss_credit <= credit;

      // Send a result, in any order among the finished walks
      send = 0;
      word = '0;
      ready.delete();
      if (fill_credits > 0) begin
        if (stray_permille != 0 && bench::random_below(1000) < stray_permille) begin
          word = stray_word();
          send = 1;
          strays_total++;
        end else begin
          foreach (walks[i]) begin
            if (!walks[i].held && walks[i].ready <= cycle) begin
              ready.push_back(i);
            end
          end
          if (ready.size() != 0) begin
            pick = ready[bench::random_below(ready.size())];
            word = result_word(walks[pick]);
            walks.delete(pick);
            send = 1;
          end
        end
      end
      if (send) begin
        fill_credits--;
        results_total++;
      end
      ptw_fill_valid <= send;
      ptw_fill_data <= word;
    end
  end

endmodule
