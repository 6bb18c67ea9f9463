// Ring manager and the rest of the ring, with one access outstanding at a time
module iotlb_ring_manager
  import iotlb_tb_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic ring_out_valid,
  input  logic [47:0] ring_out_data
);

  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  // Posted by the test
  int posted = 0;
  logic [47:0] post_word = '0;
  bit post_forward = 0;
  bit post_in_reset = 0;
  int timeout = 120;

  // The word on the ring and its outcome
  int taken = 0;
  int finished = 0;
  logic [47:0] sent_word = '0;
  bit sent_forward = 0;
  bit waiting = 0;
  int waited = 0;
  bit answered = 0;
  logic [47:0] answer_word = '0;
  longint sent_cycle = 0;
  longint answer_cycle = 0;
  int reset_edges = 0;
  int release_edges = 0;

  // Words from the rest of the ring that arrive while an access is outstanding. Each must
  // leave as a lone forwarded word does, and the answer must still follow intact.
  longint ring_cycle = 0;
  longint sent_ring_cycle = 0;
  int forward_latency = 0;
  int answer_latency = 0;
  logic [47:0] inject_words [$];
  int inject_delay = 0;
  logic [47:0] pass_words [$];
  longint pass_due [$];

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
  end

  // The word a node makes of a word that is not its own
  function automatic logic [47:0] forwarded(logic [47:0] word);
    if (word[47:46] == KIND_READ || word[47:46] == KIND_WRITE) begin
      return {word[47:46], word[45:42] - 4'd1, word[41:0]};
    end
    return word;
  endfunction

  // Post a word and wait until it is answered, forwarded, or lost to a ring reset
  task automatic transfer(input logic [47:0] word, input bit forward);
    post_word = word;
    post_forward = forward;
    posted = posted + 1;
    wait (finished == posted);
  endtask

  // Post without waiting, for accesses that a reset meets
  function automatic void post(logic [47:0] word, bit in_reset);
    post_word = word;
    post_forward = 0;
    post_in_reset = in_reset;
    posted = posted + 1;
  endfunction

  // The next access brings these words, the first one delay ring cycles after the access itself
  function automatic void inject(logic [47:0] words [$], int delay);
    if (forward_latency == 0) begin
      bench::fail("ring words injected before a forwarded word has shown the node's latency");
    end
    inject_words = words;
    inject_delay = delay;
  endfunction

  function automatic bit done();
    return finished == posted;
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges > 2 && ring_out_valid) begin
        bench::fail("ring_out_valid high during ring reset");
      end

      // The access in flight is lost, and a word offered now must be ignored
      inject_words.delete();
      pass_words.delete();
      pass_due.delete();
      if (waiting) begin
        waiting = 0;
        answered = 0;
        finished = taken;
      end
      if (posted != taken && post_in_reset) begin
        ring_in_valid <= 1;
        ring_in_data <= post_word;
        sent_word = post_word;
        sent_cycle = cycle;
        taken = posted;
        finished = taken;
        answered = 0;
        post_in_reset = 0;
      end else begin
        ring_in_valid <= 0;
      end
    end else begin
      reset_edges = 0;
      release_edges++;
      ring_cycle++;

      // An injected word leaves in its own cycle, ahead of any answer
      if (pass_due.size() != 0 && pass_due[0] == ring_cycle) begin
        if (!ring_out_valid || ring_out_data != pass_words[0]) begin
          bench::fail($sformatf("injected ring word due as %012x in ring cycle %0d, but the node sent %0d %012x",
                                pass_words[0], ring_cycle, ring_out_valid, ring_out_data));
        end
        void'(pass_words.pop_front());
        void'(pass_due.pop_front());
        if (answered && pass_words.size() == 0 && inject_words.size() == 0) begin
          waiting = 0;
          finished = taken;
        end
      end else if (ring_out_valid) begin
        if (!waiting) begin
          bench::fail($sformatf("ring word %012x leaves the node with no access outstanding", ring_out_data));
        end else if (sent_forward) begin
          if (ring_out_data != forwarded(sent_word)) begin
            bench::fail($sformatf("ring word %012x forwarded as %012x, expected %012x", sent_word, ring_out_data,
                           forwarded(sent_word)));
          end
          forward_latency = int'(ring_cycle - sent_ring_cycle);
          waiting = 0;
          finished = taken;
        end else begin
          if (ring_out_data[47:46] != KIND_RESPONSE || ring_out_data[39:32] != sent_word[39:32]) begin
            bench::fail($sformatf("ring access %012x answered by %012x, expected a response for its address", sent_word,
                           ring_out_data));
          end
          if (answered) begin
            bench::fail($sformatf("ring access %012x answered twice, the second time by %012x", sent_word, ring_out_data));
          end
          answered = 1;
          answer_word = ring_out_data;
          answer_cycle = cycle;
          answer_latency = int'(ring_cycle - sent_ring_cycle);
          if (pass_words.size() == 0 && inject_words.size() == 0) begin
            waiting = 0;
            finished = taken;
          end
        end
      end

      if (waiting) begin
        waited++;
        if (waited > timeout) begin
          bench::fail($sformatf("ring access %012x not answered in %0d ring cycles", sent_word, timeout));
        end
      end

      // The node leaves reset two edges after the pin rises, so a word held through a
      // reset goes out at the second edge and reaches the node in its first cycle out of reset.
      if (posted != taken && !waiting && release_edges >= 2) begin
        ring_in_valid <= 1;
        ring_in_data <= post_word;
        sent_word = post_word;
        sent_forward = post_forward;
        sent_cycle = cycle;
        sent_ring_cycle = ring_cycle;
        taken = posted;
        waiting = 1;
        waited = 0;
        answered = 0;
        post_in_reset = 0;
      end else if (waiting && inject_words.size() != 0 && ring_cycle >= sent_ring_cycle + longint'(inject_delay)) begin
        ring_in_valid <= 1;
        ring_in_data <= inject_words[0];
        pass_words.push_back(forwarded(inject_words[0]));
        pass_due.push_back(ring_cycle + longint'(forward_latency));
        void'(inject_words.pop_front());
      end else begin
        ring_in_valid <= 0;
      end
    end
  end

endmodule
