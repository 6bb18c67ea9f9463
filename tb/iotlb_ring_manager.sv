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

  function automatic bit done();
    return finished == posted;
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reset_edges++;
      if (reset_edges > 2 && ring_out_valid) begin
        bench::fail("ring_out_valid high during ring reset");
      end

      // The access in flight is lost, and a word offered now must be ignored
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

      if (ring_out_valid) begin
        if (!waiting) begin
          bench::fail($sformatf("ring word %012x leaves the node with no access outstanding", ring_out_data));
        end else if (sent_forward) begin
          if (ring_out_data != forwarded(sent_word)) begin
            bench::fail($sformatf("ring word %012x forwarded as %012x, expected %012x", sent_word, ring_out_data,
                           forwarded(sent_word)));
          end
          waiting = 0;
          finished = taken;
        end else begin
          if (ring_out_data[47:46] != KIND_RESPONSE || ring_out_data[39:32] != sent_word[39:32]) begin
            bench::fail($sformatf("ring access %012x answered by %012x, expected a response for its address", sent_word,
                           ring_out_data));
          end
          answered = 1;
          answer_word = ring_out_data;
          answer_cycle = cycle;
          waiting = 0;
          finished = taken;
        end
      end

      if (waiting) begin
        waited++;
        if (waited > timeout) begin
          bench::fail($sformatf("ring access %012x not answered in %0d ring cycles", sent_word, timeout));
        end
      end

      if (posted != taken && !waiting) begin
        ring_in_valid <= 1;
        ring_in_data <= post_word;
        sent_word = post_word;
        sent_forward = post_forward;
        sent_cycle = cycle;
        taken = posted;
        waiting = 1;
        waited = 0;
        answered = 0;
        post_in_reset = 0;
      end else begin
        ring_in_valid <= 0;
      end
    end
  end

endmodule
