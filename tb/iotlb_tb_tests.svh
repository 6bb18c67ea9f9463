// Runs of the iotlb testbench, included in iotlb_tb

// Sustained hits on all ports, after warming the translations
task automatic test_workload();
  logic [52:0] pages [$];
  logic [35:0] gpn;
  longint first;
  longint window;
  real rate;
  realtime start_ns;
  watchdog = 30000;
  start();
  slot_enable(1, DOMAIN_LOG_A, 6, slot_base(1));
  for (int i = 0; i < 32; i++) begin
    for (int b = 0; b < BANKS; b++) begin
      gpn = bench::new_page(DOMAIN_PLAIN, KIND_READ_WRITE, b, 64);
      pages.push_back({DOMAIN_PLAIN, gpn, 1'b1});
      gpn = bench::new_page(DOMAIN_LOG_A, KIND_READ_WRITE, b, 64);
      pages.push_back({DOMAIN_LOG_A, gpn, 1'b1});
    end
  end
  foreach (pages[i]) begin
    send(i % PORTS, pages[i][52:37], pages[i][36:1], 0);
  end
  wait_quiet(20000, "warm-up reads");
  foreach (pages[i]) begin
    if (pages[i][52:37] == DOMAIN_LOG_A) begin
      send(i % PORTS, pages[i][52:37], pages[i][36:1], 1);
    end
  end
  wait_quiet(20000, "warm-up writes");

  // Steady window
  traffic(pages, 100, 25);
  step(300);
  first = iotlb_model::answered_count;
  window = 3000;
  start_ns = $realtime;
  step(int'(window));
  rate = real'(iotlb_model::answered_count - first) / real'(window);
  $display("FIGURE steady_start_ns %0.1f", start_ns);
  $display("FIGURE steady_end_ns %0.1f", $realtime);
  ports.traffic_on = 0;
  wait_quiet(5000, "workload");
  $display("FIGURE sustained_lookups_per_cycle %0.3f", rate);
  if (rate < 2.8) begin
    bench::fail($sformatf("sustained rate %0.3f lookups per cycle, below 2.8", rate));
  end
  harvest(1);
endtask

// Uncontended hits: a lone request, then four ports on four banks at once
task automatic test_latency();
  logic [51:0] pages [$];
  logic [52:0] pool [$];
  logic [35:0] gpn;
  int worst;
  watchdog = 20000;
  start();
  for (int i = 0; i < 8; i++) begin
    for (int b = 0; b < BANKS; b++) begin
      gpn = bench::new_page(DOMAIN_PLAIN, KIND_READ_WRITE, b, 64);
      pages.push_back({DOMAIN_PLAIN, gpn});
    end
  end
  warm(pages, 0);
  iotlb_model::latency_max = 0;
  iotlb_model::latency_min = 1000000;
  for (int p = 0; p < PORTS; p++) begin
    for (int j = 0; j < 8; j++) begin
      send(p, DOMAIN_PLAIN, pages[(p * 5 + j) % pages.size()][35:0], j % 2);
      wait_quiet(100, "lone hit");
      step(3);
    end
  end
  for (int r = 0; r < 8; r++) begin
    for (int b = 0; b < BANKS; b++) begin
      send((2 * b + r) % PORTS, DOMAIN_PLAIN, pages[4 * r + b][35:0], r % 2);
    end
    wait_quiet(100, "hits on four banks");
    step(3);
  end
  worst = iotlb_model::latency_max;
  if (iotlb_model::latency_max != 5 || iotlb_model::latency_min != 5) begin
    bench::fail($sformatf("uncontended hit latency from %0d to %0d cycles, the interface gives 5", iotlb_model::latency_min,
                   iotlb_model::latency_max));
  end
  latency_first_writes(worst);
  $display("FIGURE hit_latency_cycles %0d", worst);

  // A sweep takes one turn in each bank's round robin, so hits stay quick while an invalidation runs
  foreach (pages[i]) begin
    pool.push_back({pages[i], 1'b0});
  end
  traffic(pool, 30, 0);
  step(200);
  iotlb_model::latency_max = 0;
  invalidate(COMMAND_INVALIDATE_DOMAIN, DOMAIN_OTHER, '0);
  ports.traffic_on = 0;
  wait_quiet(1000, "hits during an invalidation");
  $display("FIGURE hit_latency_during_sweep_cycles %0d", iotlb_model::latency_max);
  if (iotlb_model::latency_max > SWEEP_HIT_LATENCY) begin
    bench::fail($sformatf("a hit waited %0d cycles during an invalidation sweep", iotlb_model::latency_max));
  end

  // Responses of one port and bank leave in acceptance order
  iotlb_model::log_port = 5;
  iotlb_model::response_log.delete();
  for (int j = 0; j < 8; j++) begin
    send(5, DOMAIN_PLAIN, pages[4 * j + 2][35:0], 0);
  end
  wait_quiet(200, "hits of one port on one bank");
  for (int j = 1; j < iotlb_model::response_log.size(); j++) begin
    if (iotlb_model::response_log[j][51:41] != iotlb_model::response_log[j - 1][51:41] + 11'd1) begin
      bench::fail("responses of one port and bank left out of acceptance order");
    end
  end
  iotlb_model::log_port = -1;

  latency_four_pages(12, 20);
  latency_four_pages(100, 21);
endtask

// A lone first write through a cached translation, its bitmap line cached or not, with the bitmap
// unit idle. The ECO revision answers it once the bitmap unit has taken its event.
task automatic latency_first_writes(ref int worst);
  logic [35:0] filler [8];
  logic [35:0] cached [8];
  logic [35:0] cold [8];
  logic [51:0] pages [$];
  int latency;
  int low;
  int high;
`ifdef IOTLB_ECO
  low = 8;
  high = 8;
`else
  low = 5;
  high = 5;
`endif
  slot_enable(1, DOMAIN_LOG_A, 6, slot_base(1));
  memory_timing(100, 12, 12, 2, 12);
  for (int k = 0; k < 8; k++) begin
    filler[k] = page_at_line(DOMAIN_LOG_A, k, k % BANKS);
    cached[k] = page_at_line(DOMAIN_LOG_A, k, (k + 1) % BANKS);
    cold[k] = page_at_line(DOMAIN_LOG_A, 8 + k, (k + 2) % BANKS);
    pages.push_back({DOMAIN_LOG_A, filler[k]});
    pages.push_back({DOMAIN_LOG_A, cached[k]});
    pages.push_back({DOMAIN_LOG_A, cold[k]});
  end
  warm(pages, 0);
  for (int k = 0; k < 8; k++) begin
    send(k, DOMAIN_LOG_A, filler[k], 1);
  end
  quiet_memory("writes that bring lines 0 to 7 into the bitmap cache");

  for (int k = 0; k < 16; k++) begin
    if (k % 2 == 0) begin
      send(k % PORTS, DOMAIN_LOG_A, cached[k / 2], 1);
    end else begin
      send(k % PORTS, DOMAIN_LOG_A, cold[k / 2], 1);
    end
    quiet_memory("lone first write");
    latency = response_latency(k % PORTS);
    if (iotlb_model::last_response[k % PORTS][0]) begin
      bench::fail("lone first write answered with logged set");
    end
    if (latency < low || latency > high) begin
      bench::fail($sformatf("lone first write, its bitmap line %s, answered %0d cycles after acceptance, expected %0d to %0d",
                            k % 2 == 0 ? "cached" : "not cached", latency, low, high));
    end
    if (latency > worst) begin
      worst = latency;
    end
  end
  $display("latency: lone first writes answered in at most %0d cycles", worst);
  memory_timing(80, 2, 12, 2, 12);
endtask

// Four ports write four pages of one bitmap line that is not cached, in one cycle. The first event
// goes out with the line read, the second waits for the line and the third in the bitmap unit's next
// register, so the ECO revision holds the fourth response until the line read has returned.
task automatic latency_four_pages(int read_latency, int line);
  logic [35:0] pages [4];
  logic [51:0] warm_pages [$];
  logic [41:0] address;
  longint accepted;
  int latency;
  int fourth;
  int bound;
  memory_timing(100, read_latency, read_latency, 2, 12);
  for (int b = 0; b < BANKS; b++) begin
    pages[b] = page_at_line(DOMAIN_LOG_A, line, b);
    warm_pages.push_back({DOMAIN_LOG_A, pages[b]});
  end
  warm(warm_pages, 0);
  quiet_memory("reads before four first writes");
  address = iotlb_model::scoreboard::buffer_line(1, iotlb_model::slots[1].buffer) + 42'(line);
  iotlb_model::scoreboard::hold_arm(address, 3);
  for (int b = 0; b < BANKS; b++) begin
    send(2 * b, DOMAIN_LOG_A, pages[b], 1);
  end
  quiet_memory("four first writes to one line");
  iotlb_model::scoreboard::hold_disarm();
  accepted = accepted_cycle(0);
  fourth = 0;
  for (int b = 0; b < BANKS; b++) begin
    if (accepted_cycle(2 * b) != accepted) begin
      bench::fail("four first writes were not accepted in one cycle");
    end
    latency = response_latency(2 * b);
    if (latency > fourth) begin
      fourth = latency;
    end
  end
  $display("FIGURE first_write_four_pages_read_%0d_cycles %0d", read_latency, fourth);
  $display("latency: line read sent %0d and returned %0d cycles after the four writes were accepted",
           memory.read_sent_at[address] - accepted, memory.read_done_at[address] - accepted);
`ifdef IOTLB_ECO
  bound = read_latency + 17 + 3;
  if (fourth <= int'(memory.read_done_at[address] - accepted) || fourth > bound) begin
    bench::fail($sformatf("four first writes to one line, memory read latency %0d: the fourth answered after %0d cycles, expected after the line read and at most %0d",
                          read_latency, fourth, bound));
  end
`else
  bound = 5;
  if (fourth != bound) begin
    bench::fail($sformatf("four first writes to one line: the fourth answered after %0d cycles, expected %0d", fourth, bound));
  end
`endif
  memory_timing(80, 2, 12, 2, 12);
endtask

// Misses, merged misses, walker faults and errors, stray results, and a miss storm
task automatic test_miss();
  logic [51:0] pages [$];
  logic [51:0] order [$];
  bit walks [$];
  logic [35:0] gpn;
  int kinds [6];
  watchdog = 60000;
  kinds = '{KIND_READ_WRITE, KIND_READ_ONLY, KIND_WRITE_ONLY, KIND_NO_ACCESS, KIND_FAULT, KIND_ERROR};
  start();
  walker_timing(4, 40, 1, 8);
  walker.stray_permille = 20;
  slot_enable(2, DOMAIN_LOG_A, 6, slot_base(2));

  // Every kind of result, read and written from random ports
  foreach (kinds[k]) begin
    for (int i = 0; i < 6; i++) begin
      pages.push_back({DOMAIN_PLAIN, bench::new_page(DOMAIN_PLAIN, kinds[k], i % BANKS, 4096)});
    end
  end
  for (int i = 0; i < 8; i++) begin
    pages.push_back({DOMAIN_LOG_A, bench::new_page(DOMAIN_LOG_A, KIND_READ_WRITE, i % BANKS, 64)});
  end
  for (int i = 0; i < 4; i++) begin
    pages.push_back({DOMAIN_PLAIN, bench::new_huge_page(DOMAIN_PLAIN, 1, 20 + i, i)});
    pages.push_back({DOMAIN_PLAIN, bench::new_huge_page(DOMAIN_PLAIN, 2, 3 * i + 1, (i + 1) % BANKS)});
  end
  foreach (pages[i]) begin
    order.push_back(pages[i]);
    order.push_back(pages[i]);
  end
  order.shuffle();
  foreach (order[i]) begin
    send(bench::random_below(PORTS), order[i][51:36], order[i][35:0], bench::random_percent(50));
  end
  wait_quiet(20000, "cold misses");

  // Installed results hit, while faults and errors install nothing and walk again
  walks.delete();
  foreach (pages[i]) begin
    walks.push_back(bench::current_mapping(pages[i][51:36], pages[i][35:0]).status != STATUS_OK);
  end
  expect_walks(pages, walks, "second round");

  // A huge mapping is installed for the page asked for only
  for (int i = 0; i < 4; i++) begin
    gpn = bench::new_huge_page(DOMAIN_PLAIN, 1, 20 + i, (i + 2) % BANKS);
    send(i, DOMAIN_PLAIN, gpn, 0);
    wait_quiet(2000, "other page of a 2 MB mapping");
    if (walker.walks_of(DOMAIN_PLAIN, gpn) != 1) begin
      bench::fail($sformatf("gpn %09x of a cached 2 MB mapping did not walk", gpn));
    end
  end

  // Miss storm: a slow walker, many more distinct pages per bank than the miss table holds
  walker_timing(150, 300, 20, 60);
  response_ready(70);
  pages.delete();
  for (int i = 0; i < 48; i++) begin
    for (int b = 0; b < BANKS; b++) begin
      gpn = {27'(1000 + bench::random_below(20000)), 7'(bench::random_below(128)), 2'(b)};
      pages.push_back({DOMAIN_OTHER, gpn});
    end
  end
  foreach (pages[i]) begin
    send(bench::random_below(PORTS), pages[i][51:36], pages[i][35:0], bench::random_percent(30));
    send(bench::random_below(PORTS), pages[i][51:36], pages[i][35:0], bench::random_percent(30));
  end
  wait_quiet(40000, "miss storm");
  response_ready(100);

  // Merged misses: every port asks for the same cold pages while their walks are held.
  // The walker fails any second walk of a page while the first is outstanding.
  for (int round = 0; round < 2; round++) begin
    pages.delete();
    for (int i = 0; i < 4; i++) begin
      pages.push_back({DOMAIN_LOG_A, bench::new_page(DOMAIN_LOG_A, KIND_READ_WRITE, i, 64)});
      pages.push_back({DOMAIN_PLAIN, bench::new_page(DOMAIN_PLAIN, KIND_READ_WRITE, i, 4096)});
    end
    foreach (pages[i]) begin
      walker.hold_pages[pages[i]] = 1;
    end
    foreach (pages[i]) begin
      for (int p = 0; p < PORTS; p++) begin
        send(p, pages[i][51:36], pages[i][35:0], (p + i) % 3 == 0);
      end
    end
    foreach (pages[i]) begin
      wait_walks(pages[i][51:36], pages[i][35:0], 1, "held walk of merged misses");
    end
    step(200);
    foreach (pages[i]) begin
      walker.release_page(pages[i][51:36], pages[i][35:0]);
    end
    wait_quiet(5000, "merged misses");
  end

  walker_timing(4, 30, 1, 6);
  walker.stray_permille = 0;
endtask

// Cold write misses in a logged domain, sequential writes, the logged bit, events outside the buffer
task automatic test_logging();
  logic [51:0] pages [$];
  logic [35:0] gpn;
  logic [35:0] first;
  logic [35:0] second;
  watchdog = 60000;
  start();
  walker_timing(20, 60, 1, 6);
  slot_enable(2, DOMAIN_LOG_A, 5, slot_base(2));

  // Cold write misses from three ports wait on one held walk
  pages.delete();
  for (int k = 0; k < 12; k++) begin
    gpn = bench::new_page(DOMAIN_LOG_A, KIND_READ_WRITE, k % BANKS, 32);
    pages.push_back({DOMAIN_LOG_A, gpn});
    walker.hold_pages[{DOMAIN_LOG_A, gpn}] = 1;
    send(k % PORTS, DOMAIN_LOG_A, gpn, 1);
    send((k + 3) % PORTS, DOMAIN_LOG_A, gpn, 1);
    send((k + 5) % PORTS, DOMAIN_LOG_A, gpn, 1);
  end
  foreach (pages[i]) begin
    wait_walks(DOMAIN_LOG_A, pages[i][35:0], 1, "held walk of cold writes");
  end
  step(100);
  foreach (pages[i]) begin
    walker.release_page(DOMAIN_LOG_A, pages[i][35:0]);
  end
  wait_quiet(5000, "cold write misses");

  // Reads, faults, read-only pages and an unlogged domain answer with logged set
  for (int k = 0; k < 8; k++) begin
    send(k, DOMAIN_LOG_A, bench::new_page(DOMAIN_LOG_A, KIND_READ_ONLY, k % BANKS, 32), 1);
    send(k, DOMAIN_LOG_A, bench::new_page(DOMAIN_LOG_A, KIND_FAULT, k % BANKS, 32), 1);
    send(k, DOMAIN_PLAIN, bench::new_page(DOMAIN_PLAIN, KIND_READ_WRITE, k % BANKS, 32), 1);
    gpn = bench::new_page(DOMAIN_LOG_A, KIND_READ_WRITE, k % BANKS, 32);
    send(k, DOMAIN_LOG_A, gpn, 0);
    send((k + 1) % PORTS, DOMAIN_LOG_A, gpn, 0);
  end
  wait_quiet(5000, "reads and faults");
  harvest(2);

  // Sequential writes to consecutive pages, cold and then warm
  for (int pass = 0; pass < 2; pass++) begin
    for (int p = 0; p < 4; p++) begin
      first = 36'(2048 + pass * 4096 + p * 512 + 64 * pass);
      if (pass == 1) begin
        for (int i = 0; i < 48; i++) begin
          send(p, DOMAIN_LOG_A, first + 36'(i), 0);
        end
      end
    end
    wait_quiet(5000, "reads before sequential writes");
    for (int p = 0; p < 4; p++) begin
      first = 36'(2048 + pass * 4096 + p * 512 + 64 * pass);
      for (int i = 0; i < 48; i++) begin
        send(p, DOMAIN_LOG_A, first + 36'(i), 1);
      end
    end
    wait_quiet(5000, "sequential writes");
    harvest(2);
  end

  // A second write to the same pages in the next epoch raises an event again
  for (int p = 0; p < 4; p++) begin
    first = 36'(2048 + 4096 + p * 512 + 64);
    for (int i = 0; i < 48; i++) begin
      send(p + 4, DOMAIN_LOG_A, first + 36'(i), 1);
    end
  end
  wait_quiet(5000, "writes after a harvest");
  harvest(2);

  // An event outside the buffer sets the slot's error bit, which is clear before it
  slot_error_clear(2);
  gpn = {27'(40), 7'(3), 2'(1)};
  while (bench::page_kind(DOMAIN_LOG_A, gpn) != KIND_READ_WRITE) begin
    gpn = gpn + 36'h200;
  end
  send(0, DOMAIN_LOG_A, gpn, 1);
  wait_quiet(2000, "write outside the buffer");
  step(100);
  reg_expect(slot_register(2, 3), active_error_bit(2), active_error_bit(2),
             "error bit after an event outside the buffer");
  harvest(2);
  slot_error_clear(2);
  harvest(2);

  // The same outside event queued behind an event whose line is still being read from memory
  first = 36'(2048 + 4096 + 64);
  send(1, DOMAIN_LOG_A, first, 1);
  send(2, DOMAIN_LOG_A, first + 36'd1, 1);
  step(4);
  send(0, DOMAIN_LOG_A, gpn, 1);
  wait_quiet(2000, "write outside the buffer behind a line read");
  step(100);
  reg_expect(slot_register(2, 3), active_error_bit(2), active_error_bit(2),
             "error bit after an event outside the buffer behind a line read");
  harvest(2);
  slot_error_clear(2);
  harvest(2);

  // An outside event, beyond both buffers, waits while the event ahead of it waits for a slow line read
  first = page_at_line(DOMAIN_LOG_A, 6, 2);
  second = page_at_line(DOMAIN_LOG_A, 6, 0);
  gpn = page_at_line(DOMAIN_LOG_A, 100, 3);
  send(0, DOMAIN_LOG_A, first, 0);
  send(1, DOMAIN_LOG_A, second, 0);
  send(2, DOMAIN_LOG_A, gpn, 0);
  wait_quiet(2000, "reads before an outside event");
  memory_timing(80, 150, 200, 2, 12);
  send(3, DOMAIN_LOG_A, first, 1);
  step(12);
  send(4, DOMAIN_LOG_A, second, 1);
  step(12);
  send(5, DOMAIN_LOG_A, gpn, 1);
  wait_quiet(2000, "outside event behind a slow line read");
  step(300);
  reg_expect(slot_register(2, 3), active_error_bit(2), active_error_bit(2),
             "error bit after an outside event behind a slow line read");
  memory_timing(80, 2, 12, 2, 12);
  harvest(2);
  slot_error_clear(2);
  harvest(2);

  logging_held_bank();
  logging_harvest_race();
  logging_replacement();
endtask

// Lines of one bitmap set brought in one at a time after a reset. A line that finds the set full
// evicts the first way from the pointer that is not filling, and the pointer starts at way 0 and
// moves on at every eviction. The harvest leaves the pointer at way 2, and the reads of the lines
// in ways 2 and 3 are then held, so that the next eviction must pass over both of them to way 0.
task automatic logging_replacement();
  logic [35:0] gpn;
  logic [41:0] first;
  logic [41:0] held [$];
  logic [42:0] expected [$];
  logic [42:0] seen;
  int ways [4];
  bit filling [4];
  int pointer;
  int evictions;
  int line;
  int victim;
  int target;
  int waited;
  bit hold;
  start();
  slot_enable(6, DOMAIN_LOG_B, 8, slot_base(6));
  memory_timing(100, 2, 12, 2, 12);
  memory.record_bursts = 1;
  pointer = 0;
  evictions = 0;
  for (int w = 0; w < 4; w++) begin
    ways[w] = -1;
    filling[w] = 0;
  end

  // Lines 17 * k of slot 6 all fall in set 6
  for (int k = 0; k < 12; k++) begin
    if (k == 6) begin
      harvest(6);
      for (int w = 0; w < 4; w++) begin
        ways[w] = -1;
      end
    end
    line = 17 * k;
    hold = (k == 8 || k == 9);
    first = iotlb_model::scoreboard::buffer_line(6, iotlb_model::slots[6].buffer);

    // Lowest free way, else the first way from the pointer that is not filling
    target = -1;
    for (int w = 3; w >= 0; w--) begin
      if (ways[w] < 0) begin
        target = w;
      end
    end
    victim = -1;
    if (target < 0) begin
      for (int offset = 3; offset >= 0; offset--) begin
        if (!filling[(pointer + offset) % 4]) begin
          target = (pointer + offset) % 4;
        end
      end
      victim = ways[target];
      pointer = (pointer + 1) % 4;
      evictions++;
    end
    expected.delete();
    if (victim >= 0) begin
      expected.push_back({1'b1, first + 42'(victim)});
    end
    expected.push_back({1'b0, first + 42'(line)});
    ways[target] = line;
    filling[target] = hold;

    memory.bursts.delete();
    if (hold) begin
      memory.hold_read[first + 42'(line)] = 1;
      held.push_back(first + 42'(line));
    end
    gpn = page_at_line(DOMAIN_LOG_B, line, k % BANKS);
    send(k % PORTS, DOMAIN_LOG_B, gpn, 1);
    wait_quiet(2000, "replacement");
    waited = 0;
    while (memory.bursts.size() < expected.size()) begin
      step(1);
      waited++;
      if (waited > 2000) begin
        bench::fail($sformatf("replacement: line %0d into set 6 gave %0d bursts after %0d cycles, expected %0d",
                              line, memory.bursts.size(), waited, expected.size()));
      end
    end

    // Held reads return once a line that does not wait has its bursts
    if (!hold) begin
      foreach (held[i]) begin
        memory.release_at(held[i], 0, cycle);
      end
      held.delete();
      for (int w = 0; w < 4; w++) begin
        filling[w] = 0;
      end
      while (!memory.quiet()) begin
        step(1);
        waited++;
        if (waited > 2000) begin
          bench::fail($sformatf("replacement: line %0d into set 6, memory still busy after %0d cycles", line, waited));
        end
      end
    end
    step(20);
    if (memory.bursts.size() != expected.size()) begin
      bench::fail($sformatf("replacement: line %0d into set 6 gave %0d bursts, expected %0d", line,
                            memory.bursts.size(), expected.size()));
    end
    foreach (expected[i]) begin
      seen = memory.bursts[i];
      if (seen != expected[i]) begin
        bench::fail($sformatf("replacement: line %0d into set 6, burst %0d is a %s of line %0d, expected a %s of line %0d (way %0d, eviction %0d since reset)",
                              line, i, seen[42] ? "write" : "read", int'(seen[41:0] - first),
                              expected[i][42] ? "write" : "read", int'(expected[i][41:0] - first), target,
                              evictions));
      end
    end
  end
  memory.record_bursts = 0;
  harvest(6);
  $display("logging: replacement in one bitmap set, 12 lines, %0d evictions, pointer at way %0d", evictions, pointer);
endtask

// Three first writes to a line whose read takes 300 cycles fill the bitmap unit: the first goes with
// the line read, the second waits for the line and the third in the unit's next register. Bank 2 then gets
// unlogged writes, reads, a write through a logged translation and first writes, which fill its event
// FIFO, and a read of bank 3 follows.
task automatic logging_held_bank();
  logic [35:0] stall [3];
  logic [35:0] first [5];
  logic [35:0] plain [4];
  logic [35:0] logged;
  logic [35:0] other;
  logic [51:0] pages [$];
  logic [41:0] address;
  logic [51:0] word;
  longint held_from;
  int latency;
  memory_timing(100, 2, 12, 2, 12);
  stall[0] = page_at_line(DOMAIN_LOG_A, 20, 0);
  stall[1] = page_at_line(DOMAIN_LOG_A, 20, 1);
  stall[2] = page_at_line(DOMAIN_LOG_A, 20, 3);
  for (int k = 0; k < 5; k++) begin
    first[k] = page_at_line(DOMAIN_LOG_A, 21 + k, 2);
    pages.push_back({DOMAIN_LOG_A, first[k]});
  end
  for (int k = 0; k < 4; k++) begin
    plain[k] = bench::new_page(DOMAIN_PLAIN, KIND_READ_WRITE, 2, 4096);
    pages.push_back({DOMAIN_PLAIN, plain[k]});
  end
  logged = page_at_line(DOMAIN_LOG_A, 26, 2);
  other = bench::new_page(DOMAIN_PLAIN, KIND_READ_WRITE, 3, 4096);
  pages.push_back({DOMAIN_LOG_A, stall[0]});
  pages.push_back({DOMAIN_LOG_A, stall[1]});
  pages.push_back({DOMAIN_LOG_A, stall[2]});
  pages.push_back({DOMAIN_PLAIN, other});
  warm(pages, 0);
  send(0, DOMAIN_LOG_A, logged, 1);
  quiet_memory("reads before a held bank");

  memory_timing(100, 300, 300, 2, 12);
  address = iotlb_model::scoreboard::buffer_line(2, iotlb_model::slots[2].buffer) + 42'd20;
  iotlb_model::scoreboard::hold_arm(address, 3);
  send(0, DOMAIN_LOG_A, stall[0], 1);
  send(1, DOMAIN_LOG_A, stall[1], 1);
  send(4, DOMAIN_LOG_A, stall[2], 1);
  step(40);

  // One port, one bank: responses leave in acceptance order
  iotlb_model::log_port = 2;
  iotlb_model::response_log.delete();
  iotlb_model::response_cycles.delete();
  send(2, DOMAIN_PLAIN, plain[0], 1);
  send(2, DOMAIN_LOG_A, first[0], 1);
  send(2, DOMAIN_PLAIN, plain[1], 1);
  send(2, DOMAIN_PLAIN, plain[2], 0);
  send(2, DOMAIN_LOG_A, first[1], 1);
  send(2, DOMAIN_LOG_A, logged, 1);
  send(2, DOMAIN_LOG_A, first[2], 1);
  send(2, DOMAIN_PLAIN, plain[3], 1);
  send(2, DOMAIN_LOG_A, first[3], 1);
  send(2, DOMAIN_LOG_A, first[4], 1);
  step(20);
  send(3, DOMAIN_PLAIN, other, 0);
  wait_response(3, cycle, "read of another bank while bank 2 is held");
  latency = response_latency(3);
  if (latency != 5) begin
    bench::fail($sformatf("read of bank 3 answered after %0d cycles while bank 2 held a response", latency));
  end
  wait_quiet(3000, "held bank");
  iotlb_model::scoreboard::hold_disarm();
  if (iotlb_model::response_log.size() != 10) begin
    bench::fail($sformatf("held bank: %0d responses on port 2, expected 10", iotlb_model::response_log.size()));
  end
  for (int j = 1; j < iotlb_model::response_log.size(); j++) begin
    if (iotlb_model::response_log[j][51:41] != iotlb_model::response_log[j - 1][51:41] + 11'd1) begin
      bench::fail("held bank: responses of one port and bank left out of acceptance order");
    end
  end

  // The unlogged write ahead of the first write leaves at once. In the ECO revision everything from
  // the first write on waits until the bitmap unit can take bank 2's events again.
  for (int j = 0; j < iotlb_model::response_log.size(); j++) begin
    word = iotlb_model::response_log[j];
    held_from = iotlb_model::requests[2][word[51:41]].accepted;
    latency = int'(iotlb_model::response_cycles[j] - held_from);
    if (j == 0 && latency != 5) begin
      bench::fail($sformatf("held bank: unlogged write ahead of a first write answered after %0d cycles", latency));
    end
`ifdef IOTLB_ECO
    if (j > 0 && iotlb_model::response_cycles[j] <= iotlb_model::hold_opened) begin
      bench::fail($sformatf("held bank: response %0d of port 2 (%s) left at cycle %0d, before the line read returned at %0d",
                            j, iotlb_model::scoreboard::response_text(word), iotlb_model::response_cycles[j],
                            iotlb_model::hold_opened));
    end
`else
    if (j == 1 && latency != 5) begin
      bench::fail($sformatf("held bank: first write answered after %0d cycles", latency));
    end
`endif
  end
  $display("logging: held bank, line read returned at cycle %0d, last response of port 2 at %0d", iotlb_model::hold_opened,
           iotlb_model::response_cycles[iotlb_model::response_cycles.size() - 1]);
  iotlb_model::log_port = -1;
  memory_timing(80, 2, 12, 2, 12);
  quiet_memory("held bank");
  harvest(2);
endtask

// A harvest with no fence, sent after a first write has been decided, while the bitmap unit waits
// for a line read. The read returns at each cycle of the command's crossing, so the write's event is
// taken, and in the ECO revision its response leaves, on either side of P. The write was decided
// before P, so its bit must be in the released buffer.
task automatic logging_harvest_race();
  logic [35:0] stall [3];
  logic [35:0] write_page;
  logic [51:0] pages [$];
  logic [41:0] address;
  logic [31:0] data;
  longint low;
  longint high;
  longint answered;
  bit released;
  int window;
  int answered_early;
  memory_timing(100, 2, 12, 2, 12);
  reg_write(REG_INV_PAGE_LO, 32'h0);
  window = int'(ring.answer_cycle - ring.sent_cycle) + 8;
  answered_early = 0;
  for (int offset = 0; offset <= window; offset++) begin
    pages.delete();
    for (int b = 0; b < 3; b++) begin
      stall[b] = page_at_line(DOMAIN_LOG_A, (2 * offset) % 30, b == 2 ? 3 : b);
      pages.push_back({DOMAIN_LOG_A, stall[b]});
    end
    write_page = page_at_line(DOMAIN_LOG_A, (2 * offset + 1) % 30, 2);
    pages.push_back({DOMAIN_LOG_A, write_page});
    warm(pages, 0);
    quiet_memory("reads before a harvest race");
    released = iotlb_model::slots[2].buffer;
    address = iotlb_model::scoreboard::buffer_line(2, released) + 42'(stall[0][35:9]);
    memory.hold_read[address] = 1;
    iotlb_model::scoreboard::hold_arm(address, 3);
    send(0, DOMAIN_LOG_A, stall[0], 1);
    send(1, DOMAIN_LOG_A, stall[1], 1);
    send(4, DOMAIN_LOG_A, stall[2], 1);
    step(30);
    send(3, DOMAIN_LOG_A, write_page, 1);
    step(12);

    // Harvest command, and the line read returned offset cycles after it was sent
    @(negedge ring_clk);
    low = cycle;
    iotlb_model::scoreboard::harvest_begin(2, low);
    ring.post({2'd2, 4'd0, 2'd0, REG_COMMAND, 25'd0, 3'(COMMAND_HARVEST), 4'd2}, 0);
    memory.release_at(address, 0, low + longint'(offset));
    wait (ring.finished == ring.posted);
    @(negedge clk);
    high = cycle;
    if (!ring.answered || ring.answer_word[41:40] != 2'd0) begin
      bench::fail("harvest race: harvest command refused");
    end
    iotlb_model::scoreboard::harvest_accepted(2, high);
    wait_quiet(2000, "harvest race");
    iotlb_model::scoreboard::hold_disarm();
    answered = iotlb_model::last_response_cycle[3];
    if (answered < high) begin
      answered_early++;
    end
    harvest_complete(2);
    if (!bitmap_bit(2, released, write_page)) begin
      bench::fail($sformatf("harvest race, line read returned %0d cycles after the command was sent: gpn %09x, decided before P and answered at %0d (command from %0d to %0d), is missing from the released buffer",
                            offset, write_page, answered, low, high));
    end
    iotlb_model::scoreboard::clear_buffer(2, released);
  end
  $display("logging: harvest race over %0d offsets, the write answered before the command's answer in %0d", window + 1,
           answered_early);
  harvest(2);
endtask

// Harvests against writes in flight, the double buffer, and an AXI error
task automatic test_harvest();
  logic [52:0] pool [$];
  logic [51:0] blockers [$];
  logic [35:0] gpn;
  logic [41:0] line;
  longint mark;
  int early;
  int late;
  watchdog = 80000;
  start();
  walker_timing(4, 40, 1, 6);
  memory_timing(75, 2, 20, 2, 30);
  slot_enable(3, DOMAIN_LOG_B, 6, slot_base(3));
  slot_enable(5, DOMAIN_LOG_C, 4, slot_base(5));
  add_pool(pool, DOMAIN_LOG_B, 160, 64, -1);
  add_pool(pool, DOMAIN_LOG_C, 48, 16, -1);
  add_pool(pool, DOMAIN_PLAIN, 32, 4096, -1);
  response_ready(80);
  for (int p = 6; p < PORTS; p++) begin
    ports.traffic_port[p] = 0;
  end
  traffic(pool, 25, 50);

  for (int round = 0; round < 4; round++) begin
    step(bench::random_range(200, 500));
    harvest_start(3);

    // A page written during the harvest and one after it land in the newly active buffer
    gpn = bench::new_page(DOMAIN_LOG_B, KIND_READ_WRITE, round % BANKS, 64);
    mark = cycle;
    send(7, DOMAIN_LOG_B, gpn, 1);
    wait_response(7, mark, "write during a harvest");
    harvest_finish(3);
    gpn = bench::new_page(DOMAIN_LOG_B, KIND_READ_WRITE, (round + 1) % BANKS, 64);
    send(7, DOMAIN_LOG_B, gpn, 1);
    if (round % 2 == 1) begin
      harvest(5);
    end
  end
  ports.traffic_on = 0;
  wait_quiet(10000, "harvest traffic");
  harvest(3);
  harvest(5);

  // Slow write responses keep a harvest busy, which the status registers show
  memory_timing(75, 2, 20, 400, 500);
  for (int i = 0; i < 8; i++) begin
    send(i, DOMAIN_LOG_B, bench::new_page(DOMAIN_LOG_B, KIND_READ_WRITE, i % BANKS, 64), 1);
  end
  wait_quiet(2000, "writes before a slow harvest");
  harvest_start(3);
  reg_expect(slot_register(3, 3), 32'h4, 32'h4, "SLOT_STATUS of a slot being harvested");
  reg_expect(slot_register(5, 3), 32'h4, 32'h0, "SLOT_STATUS of another slot");
  reg_expect(REG_STATUS, 32'h2, 32'h2, "STATUS during a harvest");
  reg_expect(REG_COMMAND, 32'h8000_007f, {1'b1, 24'd0, 3'(COMMAND_HARVEST), 4'd3}, "COMMAND during a harvest");
  reg_write_refused(REG_COMMAND, {25'd0, 3'(COMMAND_HARVEST), 4'd5}, "harvest while another runs");
  harvest_finish(3);
  memory_timing(75, 2, 20, 2, 30);

  // A write error on a line of the released buffer completes the harvest with error status, and the
  // completion clears that buffer's bit
  gpn = bench::new_page(DOMAIN_LOG_B, KIND_READ_WRITE, 2, 64);
  line = iotlb_model::scoreboard::buffer_line(3, iotlb_model::slots[3].buffer) + 42'(gpn[35:9]);
  memory.error_write[line] = 1;
  send(6, DOMAIN_LOG_B, gpn, 1);
  wait_quiet(2000, "write to a failing line");
  harvest(3);
  if (!harvest_error) begin
    bench::fail("harvest after a write error on its released buffer completed without error status");
  end
  reg_expect(slot_register(3, 3), 32'ha, 32'h0, "error bits after a harvest with a write error");
  memory.error_write.delete();
  slot_error_clear(3);
  traffic(pool, 25, 50);
  step(400);
  harvest(3);
  ports.traffic_on = 0;
  wait_quiet(10000, "harvest traffic");
  harvest(3);
  for (int p = 0; p < PORTS; p++) begin
    ports.traffic_port[p] = 1;
  end
  response_ready(100);

  // Eight writes to one cold page of bank 3 wait on one walk, and a P falls between its fill ops.
  // Memory stops answering and events of slot 8 fill the bitmap unit, so bank 3 decides fill ops
  // only while its event FIFO has room. Those decided before P have their responses out before
  // the harvest command is sent. The rest wait for event room until memory answers again, after
  // the command was answered, so they raise their events from P on.
  slot_enable(8, DOMAIN_LOG_A, 7, slot_base(8));
  blockers.delete();
  for (int g = 0; g < 5; g++) begin
    blockers.push_back({DOMAIN_LOG_A, page_at_line(DOMAIN_LOG_A, 16 * g, g % 3)});
    blockers.push_back({DOMAIN_LOG_A, page_at_line(DOMAIN_LOG_A, 17 * g + 80, (g + 1) % 3)});
  end
  warm(blockers, 0);
  gpn = bench::new_page(DOMAIN_LOG_B, KIND_READ_WRITE, 3, 64);
  walker.hold_pages[{DOMAIN_LOG_B, gpn}] = 1;
  for (int p = 0; p < PORTS; p++) begin
    send(p, DOMAIN_LOG_B, gpn, 1);
  end
  wait_walks(DOMAIN_LOG_B, gpn, 1, "held walk of eight writes");
  step(100);
  memory_timing(0, 2, 20, 2, 30);
  foreach (blockers[i]) begin
    send(i % PORTS, blockers[i][51:36], blockers[i][35:0], 1);
  end
  step(200);
  walker.release_page(DOMAIN_LOG_B, gpn);
  step(300);
  early = 0;
  foreach (iotlb_model::writes[3][i]) begin
    if (iotlb_model::writes[3][i].gpn == gpn) begin
      early++;
    end
  end
`ifdef IOTLB_ECO
  // Every answer carries logged clear and waits for its event, which the bitmap unit cannot take
  if (early != 0) begin
    bench::fail($sformatf("fill ops across a P: %0d of %0d writes answered while the bitmap unit could take no event",
                          early, PORTS));
  end
`else
  if (early == 0 || early == PORTS) begin
    bench::fail($sformatf("fill ops across a P: %0d of %0d writes answered before the harvest, expected some", early,
                          PORTS));
  end
`endif
  mark = cycle;
  harvest_start(3);
  step(100);
  foreach (iotlb_model::writes[3][i]) begin
    if (iotlb_model::writes[3][i].gpn == gpn && iotlb_model::writes[3][i].answered >= mark) begin
      bench::fail("fill ops across a P: a write was answered while memory was stopped");
    end
  end
  memory_timing(75, 2, 20, 2, 30);
  wait_quiet(5000, "writes on one walk across a P");
  late = 0;
  foreach (iotlb_model::writes[3][i]) begin
    if (iotlb_model::writes[3][i].gpn == gpn && iotlb_model::writes[3][i].answered >= mark) begin
      late++;
      if (iotlb_model::writes[3][i].logged) begin
        bench::fail("fill ops across a P: a write answered during the harvest raised no event");
      end
    end
  end
  $display("harvest: %0d writes on one walk answered before P and %0d after it", early, late);
  if (early + late != PORTS) begin
    bench::fail($sformatf("fill ops across a P: %0d writes answered, expected %0d", early + late, PORTS));
  end
  harvest_complete(3);
  if (!bitmap_bit(3, !iotlb_model::slots[3].buffer, gpn)) begin
    bench::fail($sformatf("gpn %09x, written before P, is missing from the released buffer", gpn));
  end
  iotlb_model::scoreboard::clear_buffer(3, !iotlb_model::slots[3].buffer);
  harvest_start(3);
  harvest_complete(3);
  if (!bitmap_bit(3, !iotlb_model::slots[3].buffer, gpn)) begin
    bench::fail($sformatf("gpn %09x, written from P on, is missing from the buffer that the next harvest released", gpn));
  end
  iotlb_model::scoreboard::clear_buffer(3, !iotlb_model::slots[3].buffer);
  harvest(8);

  harvest_two_flushes();
endtask

// A harvest flush of slot 3 and a write-back of slot 5 wait in memory together. Lines 3, 18 and 33
// of slot 3 fill bitmap set 0 and their flush is held. Bitmap set 1 holds line 4 of slot 5 and lines
// 9, 24 and 43 of slot 8, whose reads are held, so a write to line 58 of slot 8 evicts slot 5's line.
// Its write-back fails and is answered first.
task automatic harvest_two_flushes();
  int lines [3];
  int others [4];
  logic [41:0] evicted;
  logic [41:0] flushed [3];
  logic [41:0] filling [3];
  longint due;
  int waited;
  lines = '{3, 18, 33};
  others = '{9, 24, 43, 58};
  memory_timing(100, 2, 12, 2, 12);
  harvest(3);
  harvest(5);
  harvest(8);
  bitmap_error_expect(bitmap_error_value(1, 3), "BITMAP_ERROR after the failed flush of slot 3");
  bitmap_error_write(bitmap_error_value(1, 3));
  bitmap_error_expect(bitmap_error_value(0, 3), "BITMAP_ERROR after its clear");

  evicted = iotlb_model::scoreboard::buffer_line(5, iotlb_model::slots[5].buffer) + 42'd4;
  send(0, DOMAIN_LOG_C, page_at_line(DOMAIN_LOG_C, 4, 0), 1);
  for (int k = 0; k < 3; k++) begin
    flushed[k] = iotlb_model::scoreboard::buffer_line(3, iotlb_model::slots[3].buffer) + 42'(lines[k]);
    memory.hold_write[flushed[k]] = 1;
    send(k + 1, DOMAIN_LOG_B, page_at_line(DOMAIN_LOG_B, lines[k], k + 1), 1);
  end
  quiet_memory("writes to two bitmap sets");
  harvest_start(3);
  waited = 0;
  while (!memory.waiting(flushed[0], 1) || !memory.waiting(flushed[1], 1) || !memory.waiting(flushed[2], 1)) begin
    step(1);
    waited++;
    if (waited > 3000) begin
      bench::fail("the flush of slot 3 did not reach memory");
    end
  end

  // Slot 8 fills set 1 with lines that are still being read, then evicts slot 5's line
  for (int k = 0; k < 3; k++) begin
    filling[k] = iotlb_model::scoreboard::buffer_line(8, iotlb_model::slots[8].buffer) + 42'(others[k]);
    memory.hold_read[filling[k]] = 1;
    send(k + 4, DOMAIN_LOG_A, page_at_line(DOMAIN_LOG_A, others[k], k), 1);
  end
  wait_quiet(2000, "writes of slot 8 to set 1");
  memory.error_write[evicted] = 1;
  memory.hold_write[evicted] = 1;
  send(7, DOMAIN_LOG_A, page_at_line(DOMAIN_LOG_A, others[3], 3), 1);
  wait_write_held(evicted, "eviction of slot 5 during a flush of slot 3");
  for (int k = 0; k < 3; k++) begin
    memory.release_at(filling[k], 0, cycle);
  end
  step(20);
  bitmap_error_expect(bitmap_error_value(0, 3), "BITMAP_ERROR with both write-backs held");
  due = cycle + 2;
  memory.release_at(evicted, 1, due);
  for (int k = 0; k < 3; k++) begin
    memory.release_at(flushed[k], 1, due + 3);
  end
  harvest_finish(3);
  if (harvest_error) begin
    bench::fail("harvest of slot 3 completed with error status after a write-back of slot 5 failed");
  end
  memory.error_write.delete();
  bitmap_error_expect(bitmap_error_value(1, 5), "BITMAP_ERROR after slot 5's write-back failed beside slot 3's flush");

  // Neither a harvest's completion nor SLOT_STATUS clears it, nor a clear that names another slot
  harvest(5);
  slot_error_clear(5);
  bitmap_error_expect(bitmap_error_value(1, 5), "BITMAP_ERROR after a harvest and a SLOT_STATUS clear");
  bitmap_error_write(bitmap_error_value(1, 3));
  bitmap_error_expect(bitmap_error_value(1, 5), "BITMAP_ERROR after a clear of another slot");
  bitmap_error_write(bitmap_error_value(0, 5));
  bitmap_error_expect(bitmap_error_value(1, 5), "BITMAP_ERROR after a write with bit 31 clear");
  bitmap_error_write(bitmap_error_value(1, 5));
  bitmap_error_expect(bitmap_error_value(0, 5), "BITMAP_ERROR after its clear");
endtask

// Invalidation by page, huge mapping, domain and all, against walks in flight, and a write-back against a fill
task automatic test_invalidate();
  logic [51:0] plain [$];
  logic [51:0] other [$];
  logic [51:0] mapping_2m [$];
  logic [51:0] mapping_1g [$];
  logic [51:0] all [$];
  logic [51:0] pair [$];
  bit walks [$];
  int target;
  int walks_before;
  logic [35:0] page_x;
  logic [35:0] page_y;
  logic [35:0] old_x;
  logic [35:0] old_y;
  logic [35:0] page_a;
  logic [35:0] page_b;
  logic [35:0] page_c;
  longint mark;
  int set;
  int line;
  watchdog = 60000;
  start();
  walker_timing(4, 20, 1, 6);
  for (int i = 0; i < 8; i++) begin
    for (int b = 0; b < BANKS; b++) begin
      plain.push_back({DOMAIN_PLAIN, bench::new_page(DOMAIN_PLAIN, KIND_READ_WRITE, b, 4096)});
      other.push_back({DOMAIN_OTHER, bench::new_page(DOMAIN_OTHER, KIND_READ_WRITE, b, 4096)});
    end
  end
  for (int i = 0; i < 6; i++) begin
    mapping_2m.push_back({DOMAIN_PLAIN, bench::new_huge_page(DOMAIN_PLAIN, 1, 4, i % BANKS)});
    mapping_1g.push_back({DOMAIN_PLAIN, bench::new_huge_page(DOMAIN_PLAIN, 2, 37 * i + 3, (i + 1) % BANKS)});
  end
  all = {plain, other, mapping_2m, mapping_1g};
  warm(all, 0);

  // One 4 KB page, remapped
  bench::remap(DOMAIN_PLAIN, plain[5][35:0], 36'h0_1234_5671);
  invalidate(COMMAND_INVALIDATE_PAGE, DOMAIN_PLAIN, plain[5][35:0]);
  walks.delete();
  foreach (all[i]) begin
    walks.push_back(i == 5);
  end
  expect_walks(all, walks, "page invalidation");

  // Another 4 KB page, with GPN bit 3 of the other value
  target = 0;
  foreach (plain[i]) begin
    if (target == 0 && plain[i][3] != plain[5][3]) begin
      target = i;
    end
  end
  bench::remap(DOMAIN_PLAIN, plain[target][35:0], 36'h0_0765_4323);
  invalidate(COMMAND_INVALIDATE_PAGE, DOMAIN_PLAIN, plain[target][35:0]);
  walks.delete();
  foreach (all[i]) begin
    walks.push_back(i == target);
  end
  expect_walks(all, walks, "page invalidation");

  // A 2 MB mapping, by a page that was never cached
  bench::remap(DOMAIN_PLAIN, mapping_2m[0][35:0], 36'h0_0345_6789);
  invalidate(COMMAND_INVALIDATE_PAGE, DOMAIN_PLAIN, {REGION_2M, 9'd4, 9'h1ff});
  walks.delete();
  foreach (all[i]) begin
    walks.push_back(i >= plain.size() + other.size() && i < plain.size() + other.size() + mapping_2m.size());
  end
  expect_walks(all, walks, "2 MB mapping invalidation");

  // A 1 GB mapping, by a page in another 2 MB block of it
  bench::remap(DOMAIN_PLAIN, mapping_1g[0][35:0], 36'h0_0002_a5a5);
  invalidate(COMMAND_INVALIDATE_PAGE, DOMAIN_PLAIN, {REGION_1G, 18'h3_fff7});
  walks.delete();
  foreach (all[i]) begin
    walks.push_back(i >= plain.size() + other.size() + mapping_2m.size());
  end
  expect_walks(all, walks, "1 GB mapping invalidation");

  // One domain, then everything
  invalidate(COMMAND_INVALIDATE_DOMAIN, DOMAIN_OTHER, '0);
  walks.delete();
  foreach (all[i]) begin
    walks.push_back(i >= plain.size() && i < plain.size() + other.size());
  end
  expect_walks(all, walks, "domain invalidation");
  invalidate(COMMAND_INVALIDATE_ALL, '0, '0);
  walks.delete();
  foreach (all[i]) begin
    walks.push_back(1);
  end
  expect_walks(all, walks, "invalidation of all");

  // Two pages of one bank set fill both ways, and both hit
  pair.delete();
  for (int b = 0; b < BANKS; b++) begin
    set = 0;
    while (set_use[b][set] != 0) begin
      set++;
    end
    set_use[b][set] = 2;
    pair.push_back({DOMAIN_PLAIN, page_in_line(DOMAIN_PLAIN, 700, set, b)});
    pair.push_back({DOMAIN_OTHER, page_in_line(DOMAIN_OTHER, 900, set, b)});
  end
  warm(pair, 0);
  walks.delete();
  foreach (pair[i]) begin
    walks.push_back(0);
  end
  expect_walks(pair, walks, "both ways of a set");

  // Walks in flight: the old walks answer their waiters, later requests walk again
  page_x = bench::new_page(DOMAIN_PLAIN, KIND_READ_WRITE, 1, 4096);
  page_y = bench::new_page(DOMAIN_PLAIN, KIND_READ_WRITE, 2, 4096);
  walker.hold_pages[{DOMAIN_PLAIN, page_x}] = 1;
  walker.hold_pages[{DOMAIN_PLAIN, page_y}] = 1;
  iotlb_model::log_port = 0;
  iotlb_model::response_log.delete();
  send(0, DOMAIN_PLAIN, page_x, 0);
  send(0, DOMAIN_PLAIN, page_y, 1);
  wait_walks(DOMAIN_PLAIN, page_x, 1, "held walk");
  wait_walks(DOMAIN_PLAIN, page_y, 1, "held walk");
  walker.hold_pages.delete();
  old_x = bench::current_mapping(DOMAIN_PLAIN, page_x).hpn;
  old_y = bench::current_mapping(DOMAIN_PLAIN, page_y).hpn;
  bench::remap(DOMAIN_PLAIN, page_x, 36'h0_0000_0ff1);
  bench::remap(DOMAIN_PLAIN, page_y, 36'h0_0000_0ff3);
  invalidate_start(COMMAND_INVALIDATE_DOMAIN, DOMAIN_PLAIN, '0);
  mark = cycle;
  send(1, DOMAIN_PLAIN, page_x, 0);
  wait_walks(DOMAIN_PLAIN, page_x, 2, "request after the invalidation was accepted");
  wait_response(1, mark, "request after the invalidation was accepted");
  if (iotlb_model::last_response[1][40:5] != bench::current_mapping(DOMAIN_PLAIN, page_x).hpn) begin
    bench::fail("request after the invalidation was accepted got the old host page");
  end
  reg_expect(REG_STATUS, 32'h2, 32'h2, "invalidation with walks outstanding");
  walker.release_first(DOMAIN_PLAIN, page_x);
  walker.release_first(DOMAIN_PLAIN, page_y);
  invalidate_finish(COMMAND_INVALIDATE_DOMAIN, DOMAIN_PLAIN, '0);
  wait_quiet(2000, "held walks");
  if (iotlb_model::response_log.size() != 2) begin
    bench::fail("the walks outstanding at the invalidation did not answer their waiters");
  end
  foreach (iotlb_model::response_log[i]) begin
    if (iotlb_model::response_log[i][40:5] != old_x && iotlb_model::response_log[i][40:5] != old_y) begin
      bench::fail("a walk outstanding at the invalidation answered with another host page than its own");
    end
  end
  iotlb_model::log_port = -1;
  send(2, DOMAIN_PLAIN, page_x, 0);
  send(2, DOMAIN_PLAIN, page_y, 0);
  wait_quiet(2000, "requests after the invalidation");
  if (walker.walks_of(DOMAIN_PLAIN, page_y) != 2) begin
    bench::fail("a request after the invalidation completed did not walk again");
  end

  // A write hit and a fill to the same set and way in consecutive cycles, then a lookup of the filled page
  slot_enable(4, DOMAIN_LOG_C, 6, slot_base(4));
  for (int trial = 0; trial < 16; trial++) begin
    set = 9 + 7 * trial;
    line = 3 * trial;
    page_a = {27'(line), 7'(set), 2'd1};
    while (bench::page_kind(DOMAIN_LOG_C, page_a) != KIND_READ_WRITE) begin
      page_a = page_a + 36'h200;
    end
    page_b = page_a + 36'h200;
    while (bench::page_kind(DOMAIN_LOG_C, page_b) != KIND_READ_WRITE) begin
      page_b = page_b + 36'h200;
    end
    page_c = page_b + 36'h200;
    while (bench::page_kind(DOMAIN_LOG_C, page_c) != KIND_READ_WRITE) begin
      page_c = page_c + 36'h200;
    end
    send(3, DOMAIN_LOG_C, page_a, 0);
    send(4, DOMAIN_LOG_C, page_b, 0);
    wait_quiet(500, "set warm-up");
    walker.hold_pages[{DOMAIN_LOG_C, page_c}] = 1;
    send(0, DOMAIN_LOG_C, page_c, 0);
    wait_walks(DOMAIN_LOG_C, page_c, walker.walks_of(DOMAIN_LOG_C, page_c) + 1, "held fill");
    step(4);
    if (trial < 6) begin
      send(1, DOMAIN_LOG_C, page_a, 1);
      send(2, DOMAIN_LOG_C, page_b, 1);
      step(trial);
      walker.release_page(DOMAIN_LOG_C, page_c);
    end else begin
      walker.release_page(DOMAIN_LOG_C, page_c);
      step(trial - 6);
      send(1, DOMAIN_LOG_C, page_a, 1);
      send(2, DOMAIN_LOG_C, page_b, 1);
    end
    wait_quiet(500, "write hit against a fill");
    send(5, DOMAIN_LOG_C, page_c, 0);
    send(6, DOMAIN_LOG_C, page_a, 0);
    send(7, DOMAIN_LOG_C, page_b, 0);
    wait_quiet(500, "lookup of the filled page");
    send(5, DOMAIN_LOG_C, page_c, 1);
    wait_quiet(500, "write of the filled page");
  end
  harvest(4);

  // A walk result released in each cycle up to the start of an invalidation installs nothing after
  // it: a request after completion walks again. Stalled responses hold the fill op in its bank until
  // the sweep has passed.
  reg_write(REG_INV_DOMAIN, {16'd0, DOMAIN_OTHER});
  pair.delete();
  for (int i = 0; i < 8; i++) begin
    pair.push_back({DOMAIN_PLAIN, bench::new_page(DOMAIN_PLAIN, KIND_READ_WRITE, 1, 4096)});
  end
  warm(pair, 0);
  for (int offset = 0; offset < 40; offset++) begin
    page_x = page_in_line(DOMAIN_OTHER, 600 + 8 * offset, offset % 2, 1);
    walks_before = walker.walks_of(DOMAIN_OTHER, page_x);
    walker.hold_pages[{DOMAIN_OTHER, page_x}] = 1;
    send(0, DOMAIN_OTHER, page_x, 0);
    wait_walks(DOMAIN_OTHER, page_x, 1, "held walk before an invalidation");
    response_ready(0);
    for (int i = 0; i < 24; i++) begin
      send(i % PORTS, DOMAIN_PLAIN, pair[i % 8][35:0], 0);
    end
    step(40);
    walker.invalidation_seen = NEVER;
    @(negedge ring_clk);
    ring.post({2'd2, 4'd0, 2'd0, REG_COMMAND, 25'd0, 3'(COMMAND_INVALIDATE_DOMAIN), 4'd0}, 0);
    step(offset);
    walker.release_page(DOMAIN_OTHER, page_x);
    step(500);
    response_ready(100);
    wait (ring.finished == ring.posted);
    @(negedge clk);
    if (!ring.answered || ring.answer_word[41:40] != 2'd0) begin
      bench::fail("invalidation against a walk result not accepted");
    end
    wait_idle(cycle, mark, "invalidation against a walk result");
    walker.invalidation_seen = cycle;
    wait_quiet(2000, "walk result around an invalidation");
    send(2, DOMAIN_OTHER, page_x, 0);
    wait_quiet(2000, "request after an invalidation");
    if (walker.walks_of(DOMAIN_OTHER, page_x) != walks_before + 2) begin
      bench::fail($sformatf("gpn %09x, walked before an invalidation and released %0d cycles after it was sent, hit after it completed",
                            page_x, offset));
    end
  end
endtask

// A page written before and after P. During the harvest the new buffer's line of the page is evicted
// and its write-back fails. The harvest reports its released buffer alone, the new buffer keeps its
// error bit, and the next harvest, which releases that buffer, reports the failure.
task automatic axi_new_buffer_error(int slot);
  logic [52:0] pool [$];
  logic [51:0] hits [$];
  logic [35:0] page;
  logic [41:0] line;
  bit active;
  memory_timing(70, 1, 6, 20, 40);
  active = iotlb_model::slots[slot].buffer;
  add_pool(pool, DOMAIN_PLAIN, 32, 4096, KIND_READ_WRITE);
  foreach (pool[i]) begin
    hits.push_back(pool[i][52:1]);
  end
  warm(hits, 0);
  page = page_at_line(DOMAIN_LOG_A, slot, 1);
  send(0, DOMAIN_LOG_A, page, 1);
  wait_quiet(2000, "write of a page before P");
  line = iotlb_model::scoreboard::buffer_line(slot, !active) + 42'(page[35:9]);
  memory.error_write[line] = 1;

  // Read hits on ports 1 to 7 leave the harvest's sweep a small share of each bank, so the harvest
  // outlasts its flush and the evictions below
  ports.traffic_port[0] = 0;
  traffic(pool, 100, 0);
  harvest_start(slot);

  // The page again, then seven more lines of its bitmap set, which evict its line of the new buffer
  send(0, DOMAIN_LOG_A, page, 1);
  wait_response(0, cycle, "write of a page after P");
  for (int k = 1; k < 8; k++) begin
    send(k, DOMAIN_LOG_A, page_at_line(DOMAIN_LOG_A, 17 * k ^ slot, k % BANKS), 1);
  end
  harvest_finish(slot);
  ports.traffic_on = 0;
  ports.traffic_port[0] = 1;
  if (!memory.failed_at.exists(line) || memory.failed_at[line] >= iotlb_model::slots[slot].rearm) begin
    bench::fail($sformatf("the write-back of line %011x of the new buffer did not fail while the harvest ran", line));
  end
  if (harvest_error) begin
    bench::fail($sformatf("harvest releasing buffer %0d completed with error status, but only buffer %0d failed", active,
                          !active));
  end
  reg_expect(slot_register(slot, 3), 32'ha, error_bit(!active),
             "error bits after a write-back of the new buffer failed");

  // The next harvest releases the buffer that lost the page's bit
  memory.error_write.delete();
  wait_quiet(5000, "evictions during a harvest");
  harvest(slot);
  if (!harvest_error) begin
    bench::fail($sformatf("harvest releasing buffer %0d completed ok, but its write-back of gpn %09x failed", !active,
                          page));
  end
  reg_expect(slot_register(slot, 3), 32'ha, 32'h0, "error bits after the harvest that released the failed buffer");
endtask

// A write-back of the released buffer that fails after P is charged to that buffer alone, while the
// new buffer takes events
task automatic axi_released_buffer_error(int slot);
  logic [35:0] page;
  logic [41:0] line;
  bit active;
  active = iotlb_model::slots[slot].buffer;
  page = page_at_line(DOMAIN_LOG_A, 9, 2);
  line = iotlb_model::scoreboard::buffer_line(slot, active) + 42'(page[35:9]);
  memory.error_write[line] = 1;
  send(0, DOMAIN_LOG_A, page, 1);
  wait_quiet(2000, "write to a line whose flush fails");
  harvest_start(slot);
  send(1, DOMAIN_LOG_A, page_at_line(DOMAIN_LOG_A, 10, 3), 1);
  send(2, DOMAIN_LOG_A, page, 1);
  harvest_finish(slot);
  if (!memory.failed_at.exists(line)) begin
    bench::fail($sformatf("the flush of line %011x did not fail", line));
  end
  if (!harvest_error) begin
    bench::fail($sformatf("harvest releasing buffer %0d completed ok after its flush of line %011x failed", active, line));
  end
  reg_expect(slot_register(slot, 3), 32'ha, 32'h0, "error bits after a failed flush of the released buffer");
  memory.error_write.delete();
  wait_quiet(2000, "writes during a harvest");
endtask

// A failed flush of the released buffer and a failed line read of the new buffer, answered a few
// cycles apart in both orders, so that the two errors meet in one cycle on their way to the slot
task automatic axi_error_pair(int slot);
  logic [35:0] flushed;
  logic [35:0] filled;
  logic [41:0] write_line;
  logic [41:0] read_line;
  longint due;
  bit active;
  int waited;
  memory_timing(70, 1, 6, 2, 12);
  for (int offset = -4; offset <= 4; offset++) begin
    active = iotlb_model::slots[slot].buffer;
    flushed = page_at_line(DOMAIN_LOG_A, 96 + offset + 4, (offset + 4) % BANKS);
    filled = page_at_line(DOMAIN_LOG_A, 112 + offset + 4, (offset + 5) % BANKS);
    write_line = iotlb_model::scoreboard::buffer_line(slot, active) + 42'(flushed[35:9]);
    read_line = iotlb_model::scoreboard::buffer_line(slot, !active) + 42'(filled[35:9]);
    send(0, DOMAIN_LOG_A, flushed, 1);
    wait_quiet(2000, "write before an error pair");
    memory.error_write[write_line] = 1;
    memory.hold_write[write_line] = 1;
    memory.error_read[read_line] = 1;
    memory.hold_read[read_line] = 1;
    harvest_start(slot);
    send(1, DOMAIN_LOG_A, filled, 1);

    // Both bursts wait in memory, then answer offset cycles apart
    waited = 0;
    while (!memory.waiting(write_line, 1) || !memory.waiting(read_line, 0)) begin
      step(1);
      waited++;
      if (waited > 3000) begin
        bench::fail($sformatf("flush of line %011x and read of line %011x never both reached memory", write_line,
                              read_line));
      end
    end
    due = cycle + 4;
    memory.release_at(write_line, 1, due);
    memory.release_at(read_line, 0, due + longint'(offset));
    harvest_finish(slot);
    if (!harvest_error) begin
      bench::fail($sformatf("harvest completed ok after a failed flush of its released buffer, read error %0d cycles later",
                            offset));
    end
    reg_expect(slot_register(slot, 3), 32'ha, error_bit(!active),
               $sformatf("error bits after a read error of buffer %0d %0d cycles after a write error of buffer %0d",
                         !active, offset, active));
    wait_quiet(2000, "write to a line whose read fails");
    memory.error_write.delete();
    memory.error_read.delete();
    slot_error_clear(slot);
  end
endtask

// AXI: reads ahead of writes, read and write errors outside and inside a harvest
task automatic test_axi();
  logic [35:0] gpn;
  logic [41:0] line;
  int slot;
  watchdog = 80000;
  slot = 6;
  start();
  walker_timing(4, 20, 1, 6);
  memory_timing(70, 1, 6, 40, 150);
  slot_enable(slot, DOMAIN_LOG_A, 7, slot_base(slot));

  // Errors of one slot's two buffers around a harvest
  axi_new_buffer_error(slot);
  axi_released_buffer_error(slot);
  axi_error_pair(slot);
  memory_timing(70, 1, 6, 40, 150);

  // More lines than the bitmap cache holds, twice, with slow write responses
  for (int pass = 0; pass < 2; pass++) begin
    for (int l = 0; l < 100; l++) begin
      gpn = {27'(l), 7'(bench::random_below(128)), 2'(bench::random_below(4))};
      if (bench::page_kind(DOMAIN_LOG_A, gpn) == KIND_READ_WRITE) begin
        send(bench::random_below(PORTS), DOMAIN_LOG_A, gpn, 1);
      end
    end
    wait_quiet(20000, "writes over many lines");
  end
  harvest(slot);

  // Eight lines of one bitmap set, written in turn while their write-backs are slow, so that every
  // eviction meets ways that are still being read or written back
  for (int round = 0; round < 8; round++) begin
    for (int k = 0; k < 8; k++) begin
      gpn = {27'(17 * k), 9'(bench::random_below(512))};
      while (bench::page_kind(DOMAIN_LOG_A, gpn) != KIND_READ_WRITE || page_used.exists({DOMAIN_LOG_A, gpn})) begin
        gpn = {gpn[35:9], gpn[8:0] + 9'd1};
      end
      page_used[{DOMAIN_LOG_A, gpn}] = 1;
      send(k, DOMAIN_LOG_A, gpn, 1);
    end
    step(bench::random_range(0, 40));
  end
  wait_quiet(20000, "writes to one bitmap set");
  harvest(slot);

  // Read error outside a harvest: the line is dropped and the slot's error bit set
  gpn = {27'(110), 7'(5), 2'(1)};
  while (bench::page_kind(DOMAIN_LOG_A, gpn) != KIND_READ_WRITE) begin
    gpn = gpn + 36'h4;
  end
  line = iotlb_model::scoreboard::buffer_line(slot, iotlb_model::slots[slot].buffer) + 42'(gpn[35:9]);
  memory.error_read[line] = 1;
  send(0, DOMAIN_LOG_A, gpn, 1);
  wait_quiet(2000, "write to a line whose read fails");
  step(300);
  reg_expect(slot_register(slot, 3), active_error_bit(slot), active_error_bit(slot),
             "error bit after a failed line read");
  memory.error_read.delete();
  send(1, DOMAIN_LOG_A, gpn + 36'h4, 1);
  wait_quiet(2000, "write to the line after its failed read");
  harvest(slot);
  slot_error_clear(slot);

  // Write error outside a harvest, on a line pushed out by many others
  gpn = {27'(111), 7'(9), 2'(2)};
  while (bench::page_kind(DOMAIN_LOG_A, gpn) != KIND_READ_WRITE) begin
    gpn = gpn + 36'h4;
  end
  line = iotlb_model::scoreboard::buffer_line(slot, iotlb_model::slots[slot].buffer) + 42'(gpn[35:9]);
  memory.error_write[line] = 1;
  send(2, DOMAIN_LOG_A, gpn, 1);
  wait_quiet(2000, "write to a line whose write-back fails");
  for (int l = 0; l < 90; l++) begin
    gpn = {27'(l), 7'(bench::random_below(128)), 2'(bench::random_below(4))};
    if (bench::page_kind(DOMAIN_LOG_A, gpn) == KIND_READ_WRITE) begin
      send(bench::random_below(PORTS), DOMAIN_LOG_A, gpn, 1);
    end
  end
  wait_quiet(20000, "writes that evict the failing line");
  step(400);
  harvest(slot);
  memory.error_write.delete();
  slot_error_clear(slot);

  // Write error inside a harvest
  gpn = {27'(112), 7'(17), 2'(3)};
  while (bench::page_kind(DOMAIN_LOG_A, gpn) != KIND_READ_WRITE) begin
    gpn = gpn + 36'h4;
  end
  line = iotlb_model::scoreboard::buffer_line(slot, iotlb_model::slots[slot].buffer) + 42'(gpn[35:9]);
  memory.error_write[line] = 1;
  send(3, DOMAIN_LOG_A, gpn, 1);
  wait_quiet(2000, "write to a line whose flush fails");
  harvest(slot);
  memory.error_write.delete();
  slot_error_clear(slot);

  // Read error inside a harvest, on a line of the newly active buffer
  harvest_start(slot);
  gpn = {27'(113), 7'(33), 2'(0)};
  while (bench::page_kind(DOMAIN_LOG_A, gpn) != KIND_READ_WRITE) begin
    gpn = gpn + 36'h4;
  end
  line = iotlb_model::scoreboard::buffer_line(slot, !iotlb_model::slots[slot].buffer) + 42'(gpn[35:9]);
  memory.error_read[line] = 1;
  send(4, DOMAIN_LOG_A, gpn, 1);
  harvest_finish(slot);
  wait_quiet(2000, "write during a harvest to a line whose read fails");
  step(300);
  memory.error_read.delete();
  harvest(slot);
  slot_error_clear(slot);
  harvest(slot);
endtask

// A disable against a fill op that bank 0 holds without response credit. Bank 0 takes the op of a
// logged write, which frees its miss entry, but can grant it only once port 1 takes responses again.
// The disable must wait for the op's event, and memory fails any access to the bitmap after the
// disable has completed.
task automatic ring_disable_held_fill(int slot);
  logic [51:0] hits [$];
  logic [35:0] page;
  logic [31:0] data;
  longint low;
  longint stalled;
  longint done;
  longint last_busy;
  longint results;
  int waited;
  slot_enable(slot, DOMAIN_LOG_B, 5, slot_base(slot));
  for (int i = 0; i < 12; i++) begin
    hits.push_back({DOMAIN_PLAIN, bench::new_page(DOMAIN_PLAIN, KIND_READ_WRITE, 0, 4096)});
  end
  warm(hits, 0);

  // A cold write to a logged page of bank 0 waits on a held walk
  page = page_at_line(DOMAIN_LOG_B, 5, 0);
  walker.hold_pages[{DOMAIN_LOG_B, page}] = 1;
  send(1, DOMAIN_LOG_B, page, 1);
  wait_walks(DOMAIN_LOG_B, page, 1, "held walk of a logged write");

  // Port 1 stops taking responses, and its hits use up bank 0's response credits
  ports.ready_percent[1] = 0;
  stalled = cycle;
  foreach (hits[i]) begin
    send(1, hits[i][51:36], hits[i][35:0], 0);
  end
  step(100);
  results = walker.results_total;
  walker.release_page(DOMAIN_LOG_B, page);
  waited = 0;
  while (walker.results_total == results) begin
    step(1);
    waited++;
    if (waited > 500) begin
      bench::fail("walk result of the held logged write was never sent");
    end
  end
  step(50);

  // Disable while port 1 still holds its responses back
  iotlb_model::scoreboard::disable_begin(slot);
  walker.invalidation_seen = NEVER;
  low = cycle;
  reg_write(slot_register(slot, 0), {11'd0, 5'd5, DOMAIN_LOG_B});
  done = NEVER;
  while (done == NEVER && cycle < stalled + 2000) begin
    reg_read(REG_STATUS, data);
    if (!data[1]) begin
      done = cycle;
      walker.invalidation_seen = cycle;
      iotlb_model::scoreboard::disable_done(slot, low, cycle);
    end
  end
  while (cycle < stalled + 2000) begin
    step(1);
  end
  ports.ready_percent[1] = 100;
  if (done == NEVER) begin
    wait_idle(low, last_busy, "disable against a held fill op");
    walker.invalidation_seen = cycle;
    if (!bitmap_bit(slot, iotlb_model::slots[slot].buffer, page)) begin
      bench::fail($sformatf("disable of slot %0d completed without the bit of gpn %09x, whose fill op bank 0 held", slot,
                            page));
    end
    iotlb_model::scoreboard::disable_done(slot, low, cycle);
  end

  // A late event of the op would reach memory here
  wait_quiet(5000, "responses after the stall");
  step(1000);
  if (done != NEVER) begin
    bench::fail($sformatf("disable of slot %0d completed at cycle %0d while bank 0 held a fill op of the slot", slot,
                          done));
  end
endtask

// Registers, refused writes, unknown addresses, busy commands, forwarding, slot enable and disable
task automatic test_ring();
  logic [52:0] pool [$];
  logic [51:0] warm_pages [$];
  logic [35:0] gpn;
  logic [31:0] data;
  logic [47:0] word;
  logic [7:0] unknown [6];
  logic [47:0] injected [$];
  logic [31:0] value;
  longint lines_written;
  int lone_latency;
  int delayed;
  bit answered;
  logic [1:0] status;
  watchdog = 200000;
  unknown = '{8'h07, 8'h20, 8'h3f, 8'h80, 8'hc3, 8'hff};
  start();
  walker_timing(4, 20, 1, 6);

  // Reset values that the interface gives
  reg_expect(REG_IDENT, 32'hffff_ffff, IDENT_VALUE, "IDENT");
  reg_expect(REG_STATUS, 32'hffff_ffff, 32'h1, "STATUS after the init sweep");
  reg_expect(REG_COMMAND, 32'hc000_0000, 32'h0, "COMMAND after reset");
  reg_expect(REG_BITMAP_ERROR, 32'hffff_ffff, 32'h0, "BITMAP_ERROR");
  for (int s = 0; s < SLOTS; s++) begin
    reg_expect(slot_register(s, 0), 32'hffe0_0000, 32'h0, "SLOT_CONFIG after reset");
    reg_expect(slot_register(s, 3), 32'hffff_fffe, 32'h0, "SLOT_STATUS after reset");
  end

  // Translation goes on under the register traffic
  add_pool(pool, DOMAIN_PLAIN, 32, 4096, KIND_READ_WRITE);
  traffic(pool, 20, 30);

  // Read and write, with bits that are not listed
  reg_write(REG_INV_DOMAIN, 32'hdead_beef);
  reg_expect(REG_INV_DOMAIN, 32'hffff_ffff, 32'h0000_beef, "INV_DOMAIN");
  reg_write(REG_INV_PAGE_LO, 32'ha5a5_5a5a);
  reg_expect(REG_INV_PAGE_LO, 32'hffff_ffff, 32'ha5a5_5a5a, "INV_PAGE_LO");
  reg_write(REG_INV_PAGE_LO, 32'h5a5a_a5a5);
  reg_expect(REG_INV_PAGE_LO, 32'hffff_ffff, 32'h5a5a_a5a5, "INV_PAGE_LO");
  reg_write(REG_INV_PAGE_HI, 32'hffff_ffff);
  reg_expect(REG_INV_PAGE_HI, 32'hffff_ffff, 32'h0000_000f, "INV_PAGE_HI");
  reg_write(REG_INV_PAGE_HI, 32'h0000_0005);
  reg_expect(REG_INV_PAGE_HI, 32'hffff_ffff, 32'h0000_0005, "INV_PAGE_HI");
  for (int s = 0; s < SLOTS; s += 5) begin
    reg_write(slot_register(s, 0), {1'b0, 10'h3ff, 5'd27, 16'hbeef});
    reg_expect(slot_register(s, 0), 32'hffff_ffff, {1'b0, 10'h0, 5'd27, 16'hbeef}, "SLOT_CONFIG");
    reg_write(slot_register(s, 0), {1'b0, 10'h0, 5'd3, 16'h4321});
    reg_expect(slot_register(s, 0), 32'hffff_ffff, {1'b0, 10'h0, 5'd3, 16'h4321}, "SLOT_CONFIG");
    reg_write(slot_register(s, 1), 32'hffff_ffff);
    reg_expect(slot_register(s, 1), 32'hffff_ffff, 32'hffff_ffff, "SLOT_BASE_LO");
    reg_write(slot_register(s, 1), 32'h1234_5678);
    reg_expect(slot_register(s, 1), 32'hffff_ffff, 32'h1234_5678, "SLOT_BASE_LO");
    reg_write(slot_register(s, 2), 32'hffff_ffff);
    reg_expect(slot_register(s, 2), 32'hffff_ffff, 32'h0000_000f, "SLOT_BASE_HI");
    reg_write(slot_register(s, 2), 32'h0000_0009);
    reg_expect(slot_register(s, 2), 32'hffff_ffff, 32'h0000_0009, "SLOT_BASE_HI");
    reg_write_status(slot_register(s, 3), 32'hffff_ffff, status);
    reg_expect(slot_register(s, 3), 32'hffff_fffe, 32'h0, "SLOT_STATUS after a write");
  end

  // Every slot's registers hold their own values
  for (int s = 0; s < SLOTS; s++) begin
    reg_write(slot_register(s, 0), {1'b0, 10'h0, 5'(s), 16'h5100 + 16'(s)});
    reg_write(slot_register(s, 1), 32'h7700_0000 + 32'(s * 257));
    reg_write(slot_register(s, 2), 32'(s));
  end
  for (int s = 0; s < SLOTS; s++) begin
    reg_expect(slot_register(s, 0), 32'hffff_ffff, {1'b0, 10'h0, 5'(s), 16'h5100 + 16'(s)}, "SLOT_CONFIG of each slot");
    reg_expect(slot_register(s, 1), 32'hffff_ffff, 32'h7700_0000 + 32'(s * 257), "SLOT_BASE_LO of each slot");
    reg_expect(slot_register(s, 2), 32'hffff_ffff, 32'(s), "SLOT_BASE_HI of each slot");
  end

  // Read-only registers keep their values
  reg_write_status(REG_IDENT, 32'h1234_5678, status);
  reg_expect(REG_IDENT, 32'hffff_ffff, IDENT_VALUE, "IDENT after a write");
  reg_write_status(REG_STATUS, 32'hffff_ffff, status);
  reg_expect(REG_STATUS, 32'hffff_ffff, 32'h1, "STATUS after a write");
  reg_write_status(REG_BITMAP_ERROR, 32'hffff_ffff, status);
  reg_expect(REG_BITMAP_ERROR, 32'hffff_ffff, 32'h0, "BITMAP_ERROR after a write");

  // Unknown addresses answer with error
  foreach (unknown[i]) begin
    ring_access(2'd1, unknown[i], 32'h0, answered, status, data);
    if (status != 2'd1) begin
      bench::fail($sformatf("read of unknown address %02x answered with status %0d", unknown[i], status));
    end
    reg_write_refused(unknown[i], 32'hffff_ffff, "unknown address");
  end

  // Refused commands change nothing
  invalidate(COMMAND_INVALIDATE_ALL, '0, '0);
  for (int kind = 4; kind < 8; kind++) begin
    reg_write_refused(REG_COMMAND, {25'd0, 3'(kind), 4'd2}, "unknown command kind");
  end
  reg_write_refused(REG_COMMAND, {25'd0, 3'(COMMAND_HARVEST), 4'd9}, "harvest of a disabled slot");
  reg_expect(REG_COMMAND, 32'hc000_007f, {2'b00, 23'd0, 3'(COMMAND_INVALIDATE_ALL), 4'd0}, "COMMAND after refusals");

  // A command while busy: a held walk keeps an invalidation running
  gpn = bench::new_page(DOMAIN_OTHER, KIND_READ_WRITE, 1, 4096);
  walker.hold_pages[{DOMAIN_OTHER, gpn}] = 1;
  send(0, DOMAIN_OTHER, gpn, 0);
  wait_walks(DOMAIN_OTHER, gpn, 1, "held walk");
  invalidate_start(COMMAND_INVALIDATE_DOMAIN, DOMAIN_OTHER, '0);
  reg_expect(REG_COMMAND, 32'hc000_0070, {2'b10, 23'd0, 3'(COMMAND_INVALIDATE_DOMAIN), 4'd0}, "COMMAND while busy");
  reg_expect(REG_STATUS, 32'h3, 32'h3, "STATUS while busy");
  reg_write_refused(REG_COMMAND, {25'd0, 3'(COMMAND_INVALIDATE_ALL), 4'd0}, "command while busy");
  reg_write(slot_register(2, 1), 32'h0010_0000);
  reg_write(slot_register(2, 2), 32'h0000_0001);
  reg_write(slot_register(2, 0), {11'd0, 5'd4, DOMAIN_LOG_C});
  reg_write_refused(slot_register(2, 0), {1'b1, 10'd0, 5'd4, DOMAIN_LOG_C}, "enable while busy");
  reg_expect(slot_register(2, 0), 32'hffff_ffff, {1'b0, 10'd0, 5'd4, DOMAIN_LOG_C}, "SLOT_CONFIG after a refused enable");
  reg_expect(REG_COMMAND, 32'hc000_0070, {2'b10, 23'd0, 3'(COMMAND_INVALIDATE_DOMAIN), 4'd0}, "COMMAND after a refusal");
  walker.release_page(DOMAIN_OTHER, gpn);
  invalidate_finish(COMMAND_INVALIDATE_DOMAIN, DOMAIN_OTHER, '0);
  reg_expect(REG_STATUS, 32'h3, 32'h1, "STATUS after the command");

  // An enabled slot refuses a new domain, size or base
  slot_enable(4, DOMAIN_LOG_C, 4, slot_base(4));
  reg_write_refused(slot_register(4, 0), {1'b1, 10'd0, 5'd4, DOMAIN_LOG_B}, "domain of an enabled slot");
  reg_write_refused(slot_register(4, 0), {1'b1, 10'd0, 5'd5, DOMAIN_LOG_C}, "size of an enabled slot");
  reg_write_refused(slot_register(4, 1), 32'h0000_1000, "base of an enabled slot");
  reg_write_refused(slot_register(4, 2), 32'h0000_0002, "base of an enabled slot");
  reg_write(slot_register(4, 0), {1'b1, 10'd0, 5'd4, DOMAIN_LOG_C});
  reg_expect(slot_register(4, 0), 32'hffff_ffff, {1'b1, 10'd0, 5'd4, DOMAIN_LOG_C}, "SLOT_CONFIG after refusals");
  reg_expect(slot_register(4, 1), 32'hffff_ffff, 32'(slot_base(4) >> 12), "SLOT_BASE_LO after refusals");
  reg_expect(slot_register(4, 2), 32'hffff_ffff, 32'(slot_base(4) >> 44), "SLOT_BASE_HI after refusals");

  // Words for other nodes and responses pass through
  for (int hop = 1; hop < 16; hop++) begin
    word = {2'(1 + hop % 2), 4'(hop), 2'd0, 8'(bench::random_below(256)), 32'(bench::random_word())};
    ring_word_transfer(word, 1);
  end
  for (int i = 0; i < 6; i++) begin
    ring_word_transfer({2'd3, 4'(bench::random_below(16)), 2'(bench::random_below(2)), 8'(bench::random_below(256)), 32'(bench::random_word())}, 1);
    ring_word_transfer({2'd0, 4'(bench::random_below(16)), 2'(bench::random_below(4)), 8'(bench::random_below(256)), 32'(bench::random_word())}, 1);
  end

  // A word from the rest of the ring while an answer is pending is forwarded first, in its own
  // cycle, and the answer follows intact. The injection sweeps every cycle of the answer's latency.
  ring_word_transfer({2'd0, 4'd3, 2'd1, 8'h5a, 32'h0f0f_3c3c}, 1);
  value = 32'h1357_9bdf;
  reg_write(REG_INV_PAGE_LO, value);
  lone_latency = 0;
  for (int i = 0; i < 8; i++) begin
    reg_expect(REG_INV_PAGE_LO, 32'hffff_ffff, value, "INV_PAGE_LO before injected words");
    if (ring.answer_latency > lone_latency) begin
      lone_latency = ring.answer_latency;
    end
  end
  delayed = 0;
  for (int count = 1; count <= 3; count++) begin
    for (int delay = 1; delay <= lone_latency + 1; delay++) begin
      injected.delete();
      for (int k = 0; k < count; k++) begin
        case (bench::random_below(3))
          0: word = {2'd0, 4'(bench::random_below(16)), 2'(bench::random_below(4)), 8'(bench::random_below(256)), 32'(bench::random_word())};
          1: word = {2'd3, 4'(bench::random_below(16)), 2'(bench::random_below(2)), 8'(bench::random_below(256)), 32'(bench::random_word())};
          default: word = {2'(1 + bench::random_below(2)), 4'(1 + bench::random_below(15)), 2'd0, 8'(bench::random_below(256)), 32'(bench::random_word())};
        endcase
        injected.push_back(word);
      end
      ring.inject(injected, delay);
      if (delay % 2 == 0) begin
        value = 32'(bench::random_word());
        ring_access(2'd2, REG_INV_PAGE_LO, value, answered, status, data);
      end else begin
        ring_access(2'd1, REG_INV_PAGE_LO, 32'd0, answered, status, data);
      end
      if (!answered || status != 2'd0 || (delay % 2 == 0 ? data != 32'd0 : data != value)) begin
        bench::fail($sformatf("access met by %0d injected words after %0d ring cycles: answered %0d status %0d data %08x",
                              count, delay, answered, status, data));
      end
      if (ring.answer_latency > lone_latency + count + 2) begin
        bench::fail($sformatf("answer behind %0d injected words took %0d ring cycles, %0d alone", count,
                              ring.answer_latency, lone_latency));
      end
      if (ring.answer_latency > lone_latency) begin
        delayed++;
      end
    end
  end
  reg_expect(REG_INV_PAGE_LO, 32'hffff_ffff, value, "INV_PAGE_LO after injected words");
  $display("ring: %0d of %0d answers waited behind injected words, %0d ring cycles alone", delayed,
           3 * (lone_latency + 1), lone_latency);
  if (delayed == 0) begin
    bench::fail("no injected word met a pending answer");
  end

  // Slot traffic across a disable: nothing reaches the bitmap after it completes
  ports.traffic_on = 0;
  wait_quiet(5000, "register traffic");
  add_pool(pool, DOMAIN_LOG_C, 48, 16, -1);
  traffic(pool, 30, 40);
  step(800);
  slot_disable(4);
  step(800);
  reg_write_refused(REG_COMMAND, {25'd0, 3'(COMMAND_HARVEST), 4'd4}, "harvest of a disabled slot");
  ports.traffic_on = 0;
  wait_quiet(5000, "slot traffic after a disable");

  // With the cache empty, a line is written back only by a harvest
  slot_enable(4, DOMAIN_LOG_C, 4, slot_base(4));
  lines_written = memory.writes_total;
  gpn = page_in_line(DOMAIN_LOG_C, 3, 40, 1);
  send(0, DOMAIN_LOG_C, gpn, 1);
  send(1, DOMAIN_LOG_C, page_in_line(DOMAIN_LOG_C, 3, 41, 2), 1);
  wait_quiet(2000, "writes after a re-enable");
  step(400);
  if (memory.writes_total != lines_written) begin
    bench::fail($sformatf("%0d lines written back with nothing evicted and no harvest running",
                          memory.writes_total - lines_written));
  end
  harvest(4);
  if (memory.writes_total == lines_written) begin
    bench::fail("harvest after a re-enable wrote no line back");
  end

  ring_disable_held_fill(5);
  ring_error_register();
endtask

// BITMAP_ERROR: a failed write of each slot, an error during every cycle of a clear, a ring reset
// during a clear
task automatic ring_error_register();
  logic [41:0] address;
  logic [31:0] data;
  logic [15:0] domain_of [16];
  longint low;
  int latency;
  int stored;
  int failing;
  int swap;
  int cleared;
  memory_timing(100, 2, 12, 2, 12);
  slot_disable(4);
  bitmap_error_expect(32'h0, "BITMAP_ERROR before any write error");

  // Each slot sets the flag, which a clear of its own slot alone removes
  for (int s = 0; s < SLOTS; s++) begin
    slot_enable(s, DOMAIN_LOG_A, 3, slot_base(s));
    failing_flush(s, DOMAIN_LOG_A, s % 8);
    bitmap_error_expect(bitmap_error_value(1, s), $sformatf("BITMAP_ERROR after a failed write of slot %0d", s));
    bitmap_error_write(bitmap_error_value(1, s ^ 1));
    bitmap_error_write(bitmap_error_value(0, s));
    bitmap_error_expect(bitmap_error_value(1, s), "BITMAP_ERROR after clears that do not match");
    bitmap_error_write(bitmap_error_value(1, s));
    bitmap_error_expect(bitmap_error_value(0, s), "BITMAP_ERROR after its clear");
    bitmap_error_write(bitmap_error_value(1, s));
    bitmap_error_expect(bitmap_error_value(0, s), "BITMAP_ERROR after a clear while clear");
    slot_disable(s);
  end

  // Slot 3 fails and software reads it. Slot 7's failure is answered in each cycle around the clear
  // of slot 3, then the roles swap.
  domain_of[3] = DOMAIN_LOG_A;
  domain_of[7] = DOMAIN_LOG_B;
  slot_enable(3, DOMAIN_LOG_A, 5, slot_base(3));
  slot_enable(7, DOMAIN_LOG_B, 5, slot_base(7));
  failing_flush(3, DOMAIN_LOG_A, 0);
  stored = 3;
  failing = 7;
  reg_write(REG_INV_PAGE_LO, 32'h0);
  latency = int'(ring.answer_cycle - ring.sent_cycle);
  for (int offset = -4; offset <= latency + 4; offset++) begin
    failing_flush_start(failing, domain_of[failing], (offset + 8) % 32, 1, address);
    wait_write_held(address, "error during a clear");
    bitmap_error_expect(bitmap_error_value(1, stored), "BITMAP_ERROR read before its clear");
    @(negedge ring_clk);
    iotlb_model::scoreboard::bitmap_error_begin();
    low = cycle;
    ring.post({2'd2, 4'd0, 2'd0, REG_BITMAP_ERROR, bitmap_error_value(1, stored)}, 0);
    memory.release_at(address, 1, low + longint'(offset));
    wait (ring.finished == ring.posted);
    @(negedge clk);
    if (!ring.answered || ring.answer_word[41:40] != 2'd0) begin
      bench::fail("clear of BITMAP_ERROR not answered ok");
    end
    iotlb_model::scoreboard::bitmap_error_written(bitmap_error_value(1, stored), 1);
    harvest_finish(failing);
    memory.error_write.delete(address);
    bitmap_error_expect(bitmap_error_value(1, failing),
                        $sformatf("BITMAP_ERROR after slot %0d failed %0d cycles after the clear of slot %0d was sent",
                                  failing, offset, stored));
    swap = stored;
    stored = failing;
    failing = swap;
  end

  // Ring reset at minimum length in each ring cycle of a clear. The clear is performed at most once.
  latency = latency / 5;
  cleared = 0;
  for (int offset = 0; offset < latency + 3; offset++) begin
    iotlb_model::scoreboard::bitmap_error_begin();
    reg_read(REG_BITMAP_ERROR, data);
    iotlb_model::scoreboard::bitmap_error_read(data, "BITMAP_ERROR before a ring reset");
`ifdef IOTLB_ECO
    if (!data[31]) begin
      failing_flush(stored, domain_of[stored], offset % 32);
    end
`endif
    iotlb_model::scoreboard::bitmap_error_begin();
    ring.post({2'd2, 4'd0, 2'd0, REG_BITMAP_ERROR, bitmap_error_value(1, stored)}, 0);
    wait (ring.taken == ring.posted);
    repeat (offset) @(posedge ring_clk);
    #1.3;
    ring_rst_n = 0;
    repeat (8) @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1;
    wait (ring.finished == ring.posted);
    repeat (3) @(posedge ring_clk);
    @(negedge clk);
    iotlb_model::scoreboard::bitmap_error_written(bitmap_error_value(1, stored), ring.answered);
    iotlb_model::scoreboard::bitmap_error_begin();
    reg_read(REG_BITMAP_ERROR, data);
    iotlb_model::scoreboard::bitmap_error_read(data, $sformatf("BITMAP_ERROR after a ring reset %0d ring cycles into its clear",
                                                               offset));
    if (!data[31]) begin
      cleared++;
    end
  end
  $display("ring: a ring reset met a clear of BITMAP_ERROR in %0d ring cycles, %0d clears were performed", latency + 3,
           cleared);
  slot_disable(3);
  slot_disable(7);
endtask

// Core reset alone: mid-traffic, a ring access meanwhile, idle after, and in each cycle of an access crossing
task automatic test_reset_core();
  logic [52:0] pool [$];
  logic [31:0] data;
  logic [1:0] status;
  longint walks;
  longint lines;
  longint reset_cycle;
  longint target;
  int latency;
  bit answered;
  watchdog = 120000;
  start();
  walker_timing(10, 80, 1, 10);
  memory_timing(70, 2, 20, 2, 40);
  slot_enable(1, DOMAIN_LOG_A, 5, slot_base(1));
  add_pool(pool, DOMAIN_LOG_A, 48, 32, -1);
  add_pool(pool, DOMAIN_PLAIN, 48, 4096, -1);
  response_ready(80);

  // BITMAP_ERROR set before the reset
  memory_timing(100, 2, 12, 2, 12);
  failing_flush(1, DOMAIN_LOG_A, 31);
  bitmap_error_expect(bitmap_error_value(1, 1), "BITMAP_ERROR before a core reset");
  memory_timing(70, 2, 20, 2, 40);

  // Reset in mid-traffic. The ports keep offering, so a request waits in the first cycle after reset.
  traffic(pool, 50, 40);
  step(bench::random_range(300, 600));
  harvest_start(1);
  step(bench::random_range(5, 60));
  core_reset_assert();
  step(40);
  core_reset_release();
  wait_ready("reset in mid-traffic");
  bitmap_error_expect(32'h0, "BITMAP_ERROR after a core reset in mid-traffic");
  step(500);
  ports.traffic_on = 0;
  wait_quiet(10000, "traffic after reset");

  // A ring access during a core reset answers with error
  core_reset_assert();
  step(10);
  ring_access(2'd1, REG_IDENT, 32'h0, answered, status, data);
  if (status != 2'd1) begin
    bench::fail($sformatf("read during core reset answered with status %0d", status));
  end
  ring_access(2'd2, REG_INV_DOMAIN, 32'h0000_1234, answered, status, data);
  if (status != 2'd1) begin
    bench::fail($sformatf("write during core reset answered with status %0d", status));
  end
  step(20);
  core_reset_release();

  // A command written during the init sweep waits for the sweep and completes
  step(15);
  invalidate_start(COMMAND_INVALIDATE_ALL, '0, '0);
  if (ports.ready_seen) begin
    bench::fail("the command after reset was accepted only after the init sweep");
  end
  invalidate_finish(COMMAND_INVALIDATE_ALL, '0, '0);
  wait_ready("long reset");

  // Nothing starts on the walker link or the AXI port without a request
  settle("idle after reset");
  walks = walker.walks_total;
  lines = memory.reads_total + memory.writes_total;
  step(400);
  if (walker.walks_total != walks || memory.reads_total + memory.writes_total != lines) begin
    bench::fail("walker or AXI transfer after reset without a request");
  end

  // Minimum-length reset in each cycle of a register write crossing into the core
  reg_write(slot_register(7, 0), {11'd0, 5'd3, DOMAIN_OTHER});
  latency = int'(ring.answer_cycle - ring.sent_cycle);
  for (int offset = 0; offset < latency + 10; offset++) begin
    ring.post({2'd2, 4'd0, 2'd0, slot_register(7, 0), 1'b1, 10'd0, 5'd3, DOMAIN_OTHER}, 0);
    wait (ring.taken == ring.posted);
    target = ring.sent_cycle + longint'(offset);
    @(negedge clk);
    while (cycle < target) begin
      @(negedge clk);
    end
    reset_cycle = cycle;
    core_reset_assert();
    step(40);
    core_reset_release();
    wait (ring.finished == ring.posted);
    @(negedge clk);
    answered = ring.answered;
    status = ring.answer_word[41:40];
    if (!answered) begin
      bench::fail($sformatf("register write met by a core reset %0d cycles after it was sent was not answered", offset));
    end
    wait_ready("reset during a register write");
    reg_read(slot_register(7, 0), data);
    if (data[31] && status != 2'd0) begin
      bench::fail($sformatf("register write met by a core reset at offset %0d answered error but was performed", offset));
    end
    if (data[31] && ring.answer_cycle < reset_cycle) begin
      bench::fail($sformatf("register write answered before a core reset at offset %0d was performed again after it",
                     offset));
    end
    if (data[31]) begin
      reg_write(slot_register(7, 0), {11'd0, 5'd3, DOMAIN_OTHER});
      wait_idle(cycle, target, "disable after a reset");
    end
  end

  // Normal operation afterwards
  slot_enable(1, DOMAIN_LOG_A, 5, slot_base(1));
  traffic(pool, 40, 40);
  step(600);
  ports.traffic_on = 0;
  wait_quiet(10000, "traffic after the resets");
  harvest(1);
  response_ready(100);
endtask

// Ring reset alone at minimum length in each cycle of a register access, while the core keeps translating
task automatic test_reset_ring();
  logic [52:0] pool [$];
  logic [31:0] data;
  logic [31:0] value;
  logic [31:0] previous;
  logic [35:0] gpn;
  longint answered_before;
  int latency;
  bit answered_early;
  logic [1:0] status;
  watchdog = 60000;
  start();
  walker_timing(4, 20, 1, 6);
  add_pool(pool, DOMAIN_PLAIN, 64, 4096, -1);
  traffic(pool, 40, 30);
  reg_write(REG_INV_PAGE_LO, 32'h0000_1111);
  latency = int'((ring.answer_cycle - ring.sent_cycle) / 5);
  previous = 32'h0000_1111;
  for (int offset = 0; offset < latency + 3; offset++) begin
    for (int phase = 0; phase < 2; phase++) begin
      value = 32'h5000_0000 + 32'(offset * 2 + phase);
      ring.post({2'd2, 4'd0, 2'd0, REG_INV_PAGE_LO, value}, 0);
      wait (ring.taken == ring.posted);
      repeat (offset) @(posedge ring_clk);
      if (phase == 0) begin
        #1.3;
      end else begin
        #3.7;
      end
      answered_early = ring.done() && ring.answered;
      status = ring.answer_word[41:40];
      answered_before = iotlb_model::answered_count;
      ring_rst_n = 0;
      repeat (8) @(posedge ring_clk);
      #1.1;
      ring_rst_n = 1;
      if (iotlb_model::answered_count == answered_before) begin
        bench::fail("no translation answered during a ring reset");
      end
      wait (ring.finished == ring.posted);
      repeat (3) @(posedge ring_clk);
      @(negedge clk);
      reg_read(REG_INV_PAGE_LO, data);
      if (answered_early && status == 2'd0 && data != value) begin
        bench::fail($sformatf("write answered before a ring reset at offset %0d was lost", offset));
      end
      if (answered_early && status != 2'd0 && data != previous) begin
        bench::fail($sformatf("write answered with error before a ring reset at offset %0d was performed", offset));
      end
      if (data != value && data != previous) begin
        bench::fail($sformatf("INV_PAGE_LO reads %08x after a ring reset, expected %08x or %08x", data, value, previous));
      end
      step(60);
      reg_expect(REG_INV_PAGE_LO, 32'hffff_ffff, data, "INV_PAGE_LO some time after a ring reset");
      previous = data;
    end
  end

  // A word that arrives during a ring reset is ignored
  @(negedge ring_clk);
  ring_rst_n = 0;
  repeat (2) @(posedge ring_clk);
  ring.post({2'd2, 4'd0, 2'd0, REG_INV_PAGE_LO, 32'h0bad_0bad}, 1);
  repeat (7) @(posedge ring_clk);
  #1.1;
  ring_rst_n = 1;
  step(100);
  reg_expect(REG_INV_PAGE_LO, 32'hffff_ffff, previous, "INV_PAGE_LO after a word during ring reset");

  ports.traffic_on = 0;
  wait_quiet(5000, "translation during ring resets");

  // A ring reset repeats no completed access. The last access before the second reset clears the
  // slot's error bit, and an event outside the buffer sets it again, which must stay set.
  slot_enable(3, DOMAIN_LOG_A, 0, slot_base(3));
  gpn = page_in_line(DOMAIN_LOG_A, 2, 11, 0);
  send(0, DOMAIN_LOG_A, gpn, 1);
  wait_quiet(2000, "write outside the buffer");
  step(200);
  reg_expect(slot_register(3, 3), active_error_bit(3), active_error_bit(3),
             "error bit after an event outside the buffer");
  ring_reset_pulse();
  slot_error_clear(3);
  reg_write(slot_register(3, 3), active_error_bit(3));
  gpn = page_in_line(DOMAIN_LOG_A, 3, 12, 1);
  send(1, DOMAIN_LOG_A, gpn, 1);
  wait_quiet(2000, "second write outside the buffer");
  step(200);
  ring_reset_pulse();
  reg_expect(slot_register(3, 3), active_error_bit(3), active_error_bit(3),
             "error bit after a ring reset that followed its clear");
  ports.traffic_on = 0;

  // A ring reset alone leaves BITMAP_ERROR as it is
  harvest(3);
  slot_error_clear(3);
  failing_flush(3, DOMAIN_LOG_A, 0);
  bitmap_error_expect(bitmap_error_value(1, 3), "BITMAP_ERROR before a ring reset");
  ring_reset_pulse();
  bitmap_error_expect(bitmap_error_value(1, 3), "BITMAP_ERROR after a ring reset alone");
endtask

// Both resets, together and overlapping, from random states, then normal operation
task automatic full_check();
  logic [51:0] pages [$];
  bit walks [$];
  reg_expect(REG_IDENT, 32'hffff_ffff, IDENT_VALUE, "IDENT after reset");
  reg_expect(REG_STATUS, 32'hffff_ffff, 32'h1, "STATUS after reset");
  bitmap_error_expect(32'h0, "BITMAP_ERROR after reset");
  for (int s = 0; s < SLOTS; s++) begin
    reg_expect(slot_register(s, 0), 32'h8000_0000, 32'h0, "slot disabled after reset");
  end
  slot_enable(2, DOMAIN_LOG_B, 4, slot_base(2));
  for (int i = 0; i < 16; i++) begin
    pages.push_back({DOMAIN_LOG_B, bench::new_page(DOMAIN_LOG_B, -1, i % BANKS, 16)});
    pages.push_back({DOMAIN_PLAIN, bench::new_page(DOMAIN_PLAIN, -1, i % BANKS, 4096)});
  end
  foreach (pages[i]) begin
    send(bench::random_below(PORTS), pages[i][51:36], pages[i][35:0], 1);
    send(bench::random_below(PORTS), pages[i][51:36], pages[i][35:0], 0);
  end
  wait_quiet(10000, "cold traffic after reset");
  foreach (pages[i]) begin
    walks.push_back(bench::current_mapping(pages[i][51:36], pages[i][35:0]).status != STATUS_OK);
  end
  expect_walks(pages, walks, "hits after reset");
  harvest(2);
  invalidate(COMMAND_INVALIDATE_PAGE, pages[0][51:36], pages[0][35:0]);
  slot_disable(2);
endtask

task automatic test_reset_both();
  logic [52:0] pool [$];
  watchdog = 80000;
  start();
  for (int round = 0; round < 3; round++) begin
    bench::pages_reset();
    pool.delete();
    walker_timing(5, 60, 1, 10);
    memory_timing(70, 2, 20, 2, 40);
    response_ready(80);
    slot_enable(1, DOMAIN_LOG_A, 5, slot_base(1));
    add_pool(pool, DOMAIN_LOG_A, 48, 32, -1);
    add_pool(pool, DOMAIN_PLAIN, 48, 4096, -1);
    traffic(pool, 50, 40);
    step(bench::random_range(200, 600));
    harvest_start(1);
    step(bench::random_range(1, 80));
    ring.post({2'd1, 4'd0, 2'd0, REG_STATUS, 32'd0}, 0);
    step(bench::random_range(0, 12));
    if (round == 0) begin
      core_reset_assert();
      ring_rst_n = 0;

      // test_mode bypasses the reset synchronizers. Raised inside the reset, it changes nothing.
      #10;
      test_mode = 1;
      #20;
      test_mode = 0;
      #10;
      core_reset_release();
      ring_rst_n = 1;
    end else if (round == 1) begin
      core_reset_assert();
      #17;
      ring_rst_n = 0;
      #23;
      core_reset_release();
      #17;
      ring_rst_n = 1;
    end else begin
      ring_rst_n = 0;
      #9;
      core_reset_assert();
      #31;
      ring_rst_n = 1;
      #9;
      core_reset_release();
    end
    wait (ring.finished == ring.posted);
    @(negedge clk);
    ports.traffic_on = 0;
    wait_ready("reset of both domains");
    wait_quiet(10000, "traffic after both resets");
    response_ready(100);
    full_check();
  end
endtask

// Long mixed random traffic with harvests, invalidations, remapping, register accesses and slot changes
task automatic test_random();
  logic [52:0] pool [$];
  logic [52:0] pick;
  logic [31:0] data;
  int slot_of [3];
  logic [15:0] domain_of [3];
  int size_of [3];
  int action;
  int which;
  longint finish;
  watchdog = 60000;
  slot_of = '{1, 6, 9};
  domain_of = '{DOMAIN_LOG_A, DOMAIN_LOG_B, DOMAIN_LOG_C};
  size_of = '{6, 5, 4};
  start();
  walker_timing(3, 60, 1, 12);
  walker.stray_permille = 5;
  memory_timing(75, 1, 40, 1, 60);
  response_ready(85);
  for (int i = 0; i < 3; i++) begin
    slot_enable(slot_of[i], domain_of[i], size_of[i], slot_base(slot_of[i]));
    add_pool(pool, domain_of[i], 70, 1 << size_of[i], -1);
  end
  add_pool(pool, DOMAIN_PLAIN, 60, 8192, -1);
  add_pool(pool, DOMAIN_OTHER, 40, 8192, -1);
  for (int i = 0; i < 8; i++) begin
    pool.push_back({DOMAIN_PLAIN, bench::new_huge_page(DOMAIN_PLAIN, 1, 7 + i % 3, i % BANKS), 1'b1});
    pool.push_back({DOMAIN_OTHER, bench::new_huge_page(DOMAIN_OTHER, 2, i, i % BANKS), 1'b1});
  end
  traffic(pool, 40, 40);
  finish = cycle + 14000;
  while (cycle < finish) begin
    action = bench::random_below(10);
    which = bench::random_below(3);
    pick = pool[bench::random_below(pool.size())];
    case (action)
      0, 1, 2: harvest(slot_of[which]);
      3: begin
        bench::remap(pick[52:37], pick[36:1], 36'(bench::random_word()));
        invalidate(COMMAND_INVALIDATE_PAGE, pick[52:37], pick[36:1]);
      end
      4: begin
        bench::remap(pick[52:37], pick[36:1], 36'(bench::random_word()));
        invalidate(COMMAND_INVALIDATE_DOMAIN, pick[52:37], '0);
      end
      5: invalidate(COMMAND_INVALIDATE_ALL, '0, '0);
      6: begin
        data = 32'(bench::random_word());
        reg_write(REG_INV_PAGE_LO, data);
        reg_expect(REG_INV_PAGE_LO, 32'hffff_ffff, data, "INV_PAGE_LO");
        response_ready(bench::random_range(50, 100));
      end
      7: begin
        slot_disable(slot_of[which]);
        step(bench::random_range(50, 300));
        slot_enable(slot_of[which], domain_of[which], size_of[which], slot_base(slot_of[which]));
      end
      default: step(bench::random_range(100, 400));
    endcase
  end
  ports.traffic_on = 0;
  wait_quiet(20000, "random traffic");
  for (int i = 0; i < 3; i++) begin
    harvest(slot_of[i]);
  end
  walker.stray_permille = 0;
  response_ready(100);
endtask
