module vgu_tb;
  import vgu_model_pkg::*;
  import vgu_tb_pkg::*;

  // DUT PORTS

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   lane_write_valid = '0;
  wire  [7:0]   lane_write_ready;
  logic [511:0] lane_write_data = '0;
  logic [7:0]   lane_index_valid = '0;
  wire  [7:0]   lane_index_ready;
  logic [127:0] lane_index = '0;
  wire  [7:0]   lane_result_valid;
  logic [7:0]   lane_result_ready = '0;
  wire  [511:0] lane_result_data;
  logic         seq_valid = 1'b0;
  wire          seq_ready;
  logic [63:0]  seq_data = '0;
  wire          seq_done_valid;
  wire  [15:0]  seq_done_data;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  vgu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_write_valid  (lane_write_valid),
    .lane_write_ready  (lane_write_ready),
    .lane_write_data   (lane_write_data),
    .lane_index_valid  (lane_index_valid),
    .lane_index_ready  (lane_index_ready),
    .lane_index        (lane_index),
    .lane_result_valid (lane_result_valid),
    .lane_result_ready (lane_result_ready),
    .lane_result_data  (lane_result_data),
    .seq_valid         (seq_valid),
    .seq_ready         (seq_ready),
    .seq_data          (seq_data),
    .seq_done_valid    (seq_done_valid),
    .seq_done_data     (seq_done_data),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // RUN OPTIONS

  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 0.909;
  bit          options_read = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    options_read = 1'b1;
  end

  // FAILURE

  bit     failed = 1'b0;
  longint cycle = 0;

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL: %s (test %s, edge %0d, %0t)", reason, test_name, cycle, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  // CLOCKS
  // The core clock stops low while the unit is in shift mode, so the clock mux never switches on a live edge.

  bit  clk_running = 1'b1;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    wait (options_read);
    if (period_ns < 0.1 || period_ns > 100.0) fail($sformatf("+period_ns=%f out of range", period_ns));
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns * 1ns);
      if (clk_running) clk = 1'b1;
      #(clk_high_ns * 1ns);
      clk = 1'b0;
    end
  end

  // BENCH STATE

  vgu_model    model = new();
  vgu_stimulus stim;

  logic [7:0]   next_write_valid = '0;
  logic [511:0] next_write_data = '0;
  logic [7:0]   next_index_valid = '0;
  logic [127:0] next_index = '0;
  logic [7:0]   next_result_ready = '0;
  logic         next_seq_valid = 1'b0;
  logic [63:0]  next_seq_data = '0;

  // checks
  bit [3:0]     reset_history = '0;    // bit n: rst_n sampled low n edges ago
  bit           judging = 1'b0;
  longint       first_open_edge = -1;
  bit           probe_latency = 1'b0;
  bit           probe_index_ready = 1'b0;
  int           fairness_limit = 0;      // largest spread of per-lane results allowed, 0 for no check
  longint       fairness_base[8] = '{default: 0};
  longint       fairness_spread = 0;
  bit           last_judged = 1'b0;
  logic [7:0]   last_result_valid = '0;
  logic [7:0]   last_result_ready = '0;
  logic [511:0] last_result_data = '0;
  logic [7:0]   ready_watch = '0;      // lanes whose ready must follow valid
  logic [7:0]   ready_early = '0;
  longint       overflow_deadline[$];
  int           overflow_need[$];

  // counters
  longint writes_total = 0;
  longint results_total = 0;
  longint indices_total = 0;
  longint packets_total = 0;
  longint reports_total = 0;
  longint lane_writes[8] = '{default: 0};
  longint lane_writes_base[8] = '{default: 0};   // at the last reset
  longint lane_results[8] = '{default: 0};
  longint last_progress = 0;
  longint first_write_edge = -1;
  longint last_result_edge = -1;
  longint results_at_last_write = 0;

  // throughput section: per-edge writes plus results over eight gathers in the middle of the sustained run
  int     section_state = 0;           // 0 off, 1 armed, 2 recording, 3 done
  longint section_threshold = 0;
  longint section_base_writes = 0;
  longint section_length = 0;
  longint section_start = 0;
  int     section_elements[$];
  int     section_writes[$];

  // OUTPUT CHECKS

  function automatic void check_outputs();
    bit closed = reset_history[2] | reset_history[3];

    if ($isunknown({lane_write_ready, lane_index_ready, lane_result_valid, seq_ready, seq_done_valid}))
      fail($sformatf("ready or valid output unknown: write_ready %b index_ready %b result_valid %b seq_ready %b seq_done_valid %b",
                     lane_write_ready, lane_index_ready, lane_result_valid, seq_ready, seq_done_valid));
    for (int lane = 0; lane < 8; lane++)
      if (lane_result_valid[lane] && $isunknown(lane_result_data[64*lane +: 64]))
        fail($sformatf("lane %0d result data unknown while valid", lane));
    if (seq_done_valid && $isunknown(seq_done_data))
      fail("seq_done_data unknown while seq_done_valid is high");

    if (closed && (|{lane_write_ready, lane_index_ready, lane_result_valid, seq_ready, seq_done_valid}))
      fail($sformatf("output high between edges e+2 and e+k+2 of a reset: write_ready %b index_ready %b result_valid %b seq_ready %b seq_done_valid %b",
                     lane_write_ready, lane_index_ready, lane_result_valid, seq_ready, seq_done_valid));

    if (cycle == first_open_edge) begin
      if (!(&lane_write_valid) || !(|lane_index_valid) || !seq_valid)
        fail("bench: nothing offered at the first edge after reset");
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_write_valid[lane] && !lane_write_ready[lane])
          fail($sformatf("lane %0d lane_write_ready low at edge e+k+3, the first edge allowed after reset", lane));
        if (lane_index_valid[lane] && !lane_index_ready[lane])
          fail($sformatf("lane %0d lane_index_ready low at edge e+k+3, the first edge allowed after reset", lane));
      end
      if (!seq_ready)
        fail("seq_ready low at edge e+k+3, the first edge allowed after reset");
    end

    if (last_judged && !(|reset_history[3:1]))
      for (int lane = 0; lane < 8; lane++)
        if (last_result_valid[lane] && !last_result_ready[lane]) begin
          if (!lane_result_valid[lane])
            fail($sformatf("lane %0d dropped lane_result_valid before the result was taken", lane));
          else if (lane_result_data[64*lane +: 64] !== last_result_data[64*lane +: 64])
            fail($sformatf("lane %0d changed lane_result_data from %h to %h before the result was taken",
                           lane, last_result_data[64*lane +: 64], lane_result_data[64*lane +: 64]));
        end
    last_result_valid = lane_result_valid;
    last_result_ready = lane_result_ready;
    last_result_data = lane_result_data;
    last_judged = 1'b1;
  endfunction

  // TRANSFERS

  function automatic void transfers(output logic [7:0] write_taken, output logic [7:0] index_taken, output logic seq_taken);
    longint elements_before = writes_total + results_total;
    longint writes_before = writes_total;
    write_taken = '0;
    index_taken = '0;
    seq_taken = 1'b0;

    if (seq_done_valid) begin
      if (!model.report(seq_done_data, cycle)) fail(model.error);
      reports_total++;
      last_progress = cycle;
    end

    for (int lane = 0; lane < 8; lane++)
      if (lane_result_valid[lane] && lane_result_ready[lane]) begin
        if (!model.result(lane, lane_result_data[64*lane +: 64], cycle)) fail(model.error);
        if (probe_latency && model.latency != MIN_LATENCY)
          fail($sformatf("lane %0d result taken %0d edges after its index, expected exactly %0d (row written, no collision, ready high)",
                         lane, model.latency, MIN_LATENCY));
        results_total++;
        lane_results[lane]++;
        last_result_edge = cycle;
        last_progress = cycle;
      end

    for (int lane = 0; lane < 8; lane++)
      if (lane_write_valid[lane] && lane_write_ready[lane]) begin
        if (stim.write_queue[lane].size() == 0 || stim.write_queue[lane][0] !== lane_write_data[64*lane +: 64])
          fail($sformatf("bench: lane %0d write transfer does not match its queue", lane));
        model.write(lane, lane_write_data[64*lane +: 64], cycle);
        void'(stim.write_queue[lane].pop_front());
        write_taken[lane] = 1'b1;
        lane_writes[lane]++;
        writes_total++;
        if (first_write_edge < 0) first_write_edge = cycle;
        last_progress = cycle;
      end
    if (fairness_limit > 0) begin
      longint most = 0;
      longint least = 1 << 30;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_results[lane] - fairness_base[lane] > most) most = lane_results[lane] - fairness_base[lane];
        if (lane_results[lane] - fairness_base[lane] < least) least = lane_results[lane] - fairness_base[lane];
      end
      if (most - least > fairness_spread) fairness_spread = most - least;
      if (most - least > fairness_limit)
        fail($sformatf("lanes contending for one bank are not served round-robin: one lane has %0d more results than another",
                       most - least));
    end

    if (|write_taken) begin
      longint fewest = lane_writes[0] - lane_writes_base[0];
      results_at_last_write = results_total;
      for (int lane = 1; lane < 8; lane++)
        if (lane_writes[lane] - lane_writes_base[lane] < fewest) fewest = lane_writes[lane] - lane_writes_base[lane];
      // A row takes one element of every lane, so a lane can be at most its two queue entries ahead of the slowest.
      for (int lane = 0; lane < 8; lane++)
        if (lane_writes[lane] - lane_writes_base[lane] > fewest + 2)
          fail($sformatf("lane %0d has %0d writes accepted, %0d more than the slowest lane; its write queue holds two",
                         lane, lane_writes[lane] - lane_writes_base[lane], lane_writes[lane] - lane_writes_base[lane] - fewest));
    end

    for (int lane = 0; lane < 8; lane++)
      if (lane_index_valid[lane] && lane_index_ready[lane]) begin
        if (stim.index_queue[lane].size() == 0 || stim.index_queue[lane][0] !== lane_index[16*lane +: 16])
          fail($sformatf("bench: lane %0d index transfer does not match its queue", lane));
        model.index(lane, lane_index[16*lane +: 16], cycle);
        void'(stim.index_queue[lane].pop_front());
        index_taken[lane] = 1'b1;
        indices_total++;
        last_progress = cycle;
      end else if (probe_index_ready && lane_index_valid[lane]) begin
        fail($sformatf("lane %0d lane_index_ready low although the lane takes results at full rate and its indices are conflict-free on written rows",
                       lane));
      end

    for (int lane = 0; lane < 8; lane++)
      if (!model.service(lane, lane_result_valid[lane] && !lane_result_ready[lane], cycle)) fail(model.error);

    if (seq_valid && seq_ready) begin
      packet_kind_e kind;
      if (stim.seq_queue.size() == 0 || stim.seq_queue[0] !== seq_data)
        fail("bench: packet transfer does not match the queue");
      if (model.rejections_waiting() > 0)
        fail($sformatf("packet %h accepted while a rejection (tag %0d) was waiting to be reported",
                       seq_data, model.rejections[0].tag));
      kind = model.packet(seq_data, cycle);
      if (kind == PACKET_GATHER && model.outstanding() > 4) begin
        overflow_deadline.push_back(cycle + 2);
        overflow_need.push_back(model.next_report + model.outstanding() - 4);
      end
      void'(stim.seq_queue.pop_front());
      seq_taken = 1'b1;
      packets_total++;
      last_progress = cycle;
    end

    // A completion report may trail the completion behind a queued report, so the limit of four
    // outstanding gathers is judged two edges after each acceptance.
    while (overflow_deadline.size() > 0 && overflow_deadline[0] <= cycle) begin
      if (model.next_report < overflow_need[0])
        fail($sformatf("a GATHER was accepted at edge %0d while four gathers were outstanding", overflow_deadline[0] - 2));
      void'(overflow_deadline.pop_front());
      void'(overflow_need.pop_front());
    end

    if (section_state == 1 && lane_writes[0] - section_base_writes >= section_threshold) begin
      section_state = 2;
      section_start = cycle;
    end
    if (section_state == 2) begin
      section_elements.push_back(int'(writes_total + results_total - elements_before));
      section_writes.push_back(int'(writes_total - writes_before));
      if (section_elements.size() == section_length) section_state = 3;
    end
  endfunction

  function automatic void flush();
    model.reset();
    lane_writes_base = lane_writes;
    stim.clear();
    overflow_deadline.delete();
    overflow_need.delete();
  endfunction

  // EDGE PROCESS
  // Outputs are sampled at the rising edge and inputs change at the falling edge, clear of any derived clock.

  always @(posedge clk) begin : edge_process
    logic [7:0] write_taken, index_taken, result_taken;
    logic seq_taken;
    cycle++;
    reset_history = {reset_history[2:0], !rst_n};
    if (!judging && reset_history[2]) judging = 1'b1;
    write_taken = '0;
    index_taken = '0;
    result_taken = lane_result_valid & lane_result_ready;
    seq_taken = 1'b0;
    if (judging && !failed) begin
      check_outputs();
      transfers(write_taken, index_taken, seq_taken);
      ready_early |= lane_result_ready & ~lane_result_valid & ready_watch;
    end
    if (reset_history[1] && !reset_history[2]) flush();
    stim.drive(cycle + 1, lane_write_valid, write_taken, lane_index_valid, index_taken,
               lane_result_valid, result_taken, seq_valid, seq_taken,
               next_write_valid, next_write_data, next_index_valid, next_index, next_result_ready,
               next_seq_valid, next_seq_data);
  end

  always @(negedge clk) begin
    lane_write_valid <= next_write_valid;
    lane_write_data <= next_write_data;
    lane_index_valid <= next_index_valid;
    lane_index <= next_index;
    lane_result_ready <= next_result_ready;
    seq_valid <= next_seq_valid;
    seq_data <= next_seq_data;
  end

  // WAITING

  task automatic settle();
    @(negedge clk);
    #(period_ns / 4.0 * 1ns);
  endtask

  task automatic run_cycles(int count);
    repeat (count) settle();
  endtask

  task automatic drain(string what, int limit = 30000);
    longint start = cycle;
    last_progress = cycle;
    forever begin
      settle();
      if (stim.empty() && model.idle()) break;
      if (cycle - last_progress > 2500)
        fail($sformatf("%s: no transfer for 2500 cycles; %s", what, model.state_text()));
      if (cycle - start > limit)
        fail($sformatf("%s: not finished after %0d cycles; %s", what, limit, model.state_text()));
    end
  endtask

  task automatic wait_writes(string what, int remaining = 0);
    longint start = cycle;
    while (stim.writes_left() > remaining) begin
      if (cycle - start > 20000) fail($sformatf("%s: writes not accepted; %s", what, model.state_text()));
      settle();
    end
  endtask

  // Waits until a transfer on the port will happen at the next edge.
  task automatic wait_transfer(port_e port, bit required = 1'b1);
    longint start = cycle;
    forever begin
      bit hit;
      case (port)
        PORT_WRITE:  hit = |(lane_write_valid & lane_write_ready);
        PORT_INDEX:  hit = |(lane_index_valid & lane_index_ready);
        PORT_RESULT: hit = |(lane_result_valid & lane_result_ready);
        default:     hit = seq_valid & seq_ready;
      endcase
      if (hit) break;
      if (cycle - start > (required ? 3000 : 200)) begin
        if (required) fail($sformatf("no transfer on port %s to reset on", port.name()));
        break;
      end
      settle();
    end
  endtask

  // DIRECTED CASES

  // stream position of the lane's next planned index
  function automatic int next_position(int lane);
    return model.index_value[lane].size() + stim.index_queue[lane].size() + stim.index_deferred[lane].size();
  endfunction

  // The lane stops writing when `left` writes remain in its stream and resumes at release_write().
  function automatic void hold_write(int lane, int left);
    stim.write_pause_left[lane] = left;
    stim.write_pause_until[lane] = 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic void release_write(int lane);
    stim.write_pause_until[lane] = 0;
  endfunction

  task automatic wait_held(string what, int lane);
    longint start = cycle;
    while (stim.write_queue[lane].size() > stim.write_pause_left[lane]) begin
      if (cycle - start > 3000) fail($sformatf("%s: lane %0d never reached its held write; %s", what, lane, model.state_text()));
      settle();
    end
  endtask

  // Waits until the lane has transferred its indices up to stream position `position`.
  task automatic wait_index(string what, int lane, int position);
    longint start = cycle;
    while (model.index_value[lane].size() < position) begin
      if (cycle - start > 3000) fail($sformatf("%s: lane %0d index %0d not accepted; %s", what, lane, position, model.state_text()));
      settle();
    end
  endtask

  // RESET AND SHIFT MODE
  // Called at a settle point, so rst_n is sampled low first at the next edge, e.

  task automatic do_reset(int edges, bit check_open);
    longint first_low = cycle + 1;
    rst_n = 1'b0;
    repeat (edges) settle();
    rst_n = 1'b1;
    if (edges < 2) settle();
    stim.next_tag = stim.pick(0, 255);
    if (check_open) first_open_edge = first_low + edges + 3;
  endtask

  task automatic shift_mode(int shift_cycles);
    stim.freeze = 1'b1;
    run_cycles(3);
    flush();
    judging = 1'b0;
    last_judged = 1'b0;
    clk_running = 1'b0;
    #(period_ns * 1ns);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (shift_cycles) begin
      scan_in = 16'(stim.random32());
      #5ns scan_clk = 1'b1;
      #5ns scan_clk = 1'b0;
    end
    scan_en = 1'b0;
    scan_mode = 1'b0;
    #1ns clk_running = 1'b1;
    settle();
    do_reset(2, 1'b0);
    stim.freeze = 1'b0;
  endtask

  // LATENCY PROBE
  // The source is written first, then every lane sends conflict-free indices at full rate.

  task automatic latency_probe(int sew_code, int regs_code);
    int size = size_of(sew_code, regs_code);
    stim.set_rates(100, 100, 100, 100);
    stim.defer_indices = 1'b1;
    stim.plan_config(sew_code, regs_code);
    stim.plan_gather(size < 256 ? size : 256, PATTERN_IDENTITY);
    stim.defer_indices = 1'b0;
    wait_writes("latency probe");
    run_cycles(12);
    probe_latency = 1'b1;
    probe_index_ready = 1'b1;
    stim.release_indices();
    drain("latency probe");
    probe_latency = 1'b0;
    probe_index_ready = 1'b0;
  endtask

  task automatic quiet(int cycles);
    stim.set_rates(100, 100, 100, 100);
    run_cycles(cycles);
    if (!stim.empty() || !model.idle()) fail($sformatf("activity after the run drained; %s", model.state_text()));
  endtask

  // TESTS

  task automatic test_workload();
    longint gather256;
    real peak;
    real sustained;

    // 256-element gather, first write to last result
    stim.set_rates(100, 100, 100, 100);
    first_write_edge = -1;
    stim.plan_config(0, 0);
    stim.plan_gather(256, PATTERN_IDENTITY);
    drain("gather256");
    gather256 = last_result_edge - first_write_edge;

    // The peak is the best 64-cycle average inside the section, and the sustained rate is the
    // average over the whole section, gather changes included.
    section_state = 1;
    section_base_writes = lane_writes[0];
    section_threshold = 4 * 128;
    section_length = 8 * 128;
    stim.plan_config(0, 2);
    repeat (16) stim.plan_gather(1024, PATTERN_IDENTITY);
    drain("sustained gathers");
    if (section_state != 3) fail("the sustained run ended before its measurement section closed");
    begin
      int total = 0;
      int writes = 0;
      int best = 0;
      int best_start = 0;
      int running = 0;
      for (int at = 0; at < section_length; at++) begin
        total += section_elements[at];
        writes += section_writes[at];
        running += section_elements[at];
        if (at >= 64) running -= section_elements[at - 64];
        if (at >= 63 && running > best) begin
          best = running;
          best_start = at - 63;
        end
      end
      peak = real'(best) / 64.0;
      sustained = real'(total) / real'(section_length);
      $display("sustained section: edges %0d to %0d, %0d writes and %0d results; best 64 cycles from edge %0d",
               section_start, section_start + section_length - 1, writes, total - writes, section_start + best_start);
    end

    $display("FIGURE gather256_cycles %0d", gather256);
    $display("FIGURE peak_elements_per_cycle %0.3f", peak);
    $display("FIGURE sustained_elements_per_cycle %0.3f", sustained);
    if (gather256 > 80)
      fail($sformatf("256-element gather took %0d cycles from first write to last result, limit 80", gather256));
    if (peak < 16.0)
      fail($sformatf("overlapped gathers moved at most %0.3f elements per cycle over 64 cycles, expected 16", peak));
  endtask

  task automatic test_collisions();
    bit [15:0] lone_values[$] = '{16'd0, 16'd9, 16'd18, 16'd27, 16'd31, 16'd12, 16'd130, 16'd255};
    latency_probe(0, 0);
    stim.set_rates(100, 100, 100, 100);
    stim.plan_config(0, 0);
    stim.plan_gather(256, PATTERN_ONE_BANK);
    stim.plan_gather(256, PATTERN_PAIRS);
    stim.plan_gather(256, PATTERN_SAME);
    stim.plan_config(1, 1);
    stim.plan_gather(256, PATTERN_ONE_BANK);
    stim.plan_config(3, 3);
    stim.plan_gather(256, PATTERN_ONE_BANK);
    stim.plan_gather(256, PATTERN_SAME);
    stim.plan_config(0, 2);
    stim.plan_gather(1024, PATTERN_RANDOM);
    stim.plan_gather(700, PATTERN_PAIRS);
    stim.plan_config(2, 3);
    stim.plan_gather(512, PATTERN_ONE_BANK);
    drain("collisions at full rate");

    for (int round = 0; round < 3; round++) begin
      stim.random_rates(40);
      stim.plan_config(round, 3 - round);
      stim.plan_gather(size_of(round, 3 - round), PATTERN_ONE_BANK);
      stim.plan_gather(size_of(round, 3 - round), PATTERN_SAME);
      stim.plan_gather(size_of(round, 3 - round) / 2, PATTERN_PAIRS);
    end
    drain("collisions with stalls");

    // Every index of every lane on one bank, so the bank grants one lane a cycle. Consecutive
    // gathers alternate between the halves while the older one is still read.
    stim.set_rates(100, 100, 100, 100);
    stim.plan_config(0, 0);
    for (int round = 0; round < 16; round++) begin
      stim.hot_bank = (round / 2) % 8;
      stim.plan_gather(256, PATTERN_HOT_BANK);
    end
    fairness_base = lane_results;
    fairness_spread = 0;
    fairness_limit = 6;
    drain("one hot bank per gather");
    fairness_limit = 0;
    $display("one hot bank per gather: per-lane results differed by at most %0d", fairness_spread);

    // One result for each index, in order: a lone index on a written row gives one result at t + 5 and nothing more
    foreach (lone_values[at]) begin
      stim.set_rates(100, 100, 100, 100);
      stim.plan_config(3, at < 6 ? 0 : 3);
      stim.defer_indices = 1'b1;
      stim.plan_gather(1, PATTERN_IDENTITY);
      stim.set_index(0, 0, lone_values[at]);
      stim.defer_indices = 1'b0;
      wait_writes("source of a lone index");
      run_cycles(12);
      probe_latency = 1'b1;
      stim.release_indices();
      drain($sformatf("lone index %0d", lone_values[at]));
      probe_latency = 1'b0;
      run_cycles(12);
      if (|lane_result_valid) fail($sformatf("a second result was presented after the lone index %0d", lone_values[at]));
    end

    // A half is released only when every index of its gather has been served, here one that keeps losing its bank
    issue_pointer_race();
    rotation_order();
    rotation_wrapped();
    release_race();
  endtask

  // SERVICE ORDER
  // The window allocates its slots in turn from reset, so a lane's stream position modulo REORDER_DEPTH
  // names the slot of an index. Each case below is swept over every lane and every slot.

  // Position among a lane's indices of the next gather at which an index lands in `slot`.
  function automatic int place_for_slot(int lane, int slot);
    return ((slot - next_position(lane) % REORDER_DEPTH) + REORDER_DEPTH) % REORDER_DEPTH;
  endfunction

  // Index count at SEW 64 that gives the lane `share` indices, so that the case's reads are its last.
  function automatic int count_for_share(int lane, int share);
    int registers = (share - 1) / 4;
    return 32 * registers + 4 * lane + share - 4 * registers;
  endfunction

  // Lane x sends A and R on written rows of half 1 and then N on half 0, at consecutive edges t, t + 1 and
  // t + 2, while rows are written into half 1 at edges t + 2 and t + 3. A and R lose their first requests to
  // those rows, and N, decoded as R loses, is the youngest index, so it goes next (t + 4), then A (t + 5)
  // and R (t + 6). Each of the three results is therefore taken 8 edges after its index.
  task automatic rotation_order();
    for (int variant = 0; variant < 8 * REORDER_DEPTH; variant++) begin
      int lane_x = variant % 8;
      int place = place_for_slot(lane_x, variant / 8);
      int first = next_position(lane_x);
      int latency[3];
      longint start;

      stim.set_rates(100, 100, 100, 100);
      stim.index_hold_until[lane_x] = 64'h7FFF_FFFF_FFFF_FFFF;
      stim.plan_config(3, 3);
      stim.plan_gather(count_for_share(lane_x, place + 3), PATTERN_OUT);
      stim.set_index(lane_x, place, 16'(128 + 4 * ((variant + 1) % 8)));
      stim.set_index(lane_x, place + 1, 16'(128 + 4 * ((variant + 4) % 8) + 1));
      stim.set_index(lane_x, place + 2, 16'(4 * ((variant + 2) % 8)));

      // rows 0 to 17 in, then two rows at chosen edges
      for (int lane = 0; lane < 8; lane++) hold_write(lane, 14);
      for (int lane = 0; lane < 8; lane++) wait_held("rows before the rotation case", lane);
      run_cycles(8);
      start = cycle + 2;
      stim.index_hold_until[lane_x] = start;
      stim.write_gated = 1'b1;
      stim.write_open[start + place] = 1'b1;
      stim.write_open[start + place + 1] = 1'b1;
      for (int lane = 0; lane < 8; lane++) release_write(lane);
      run_cycles(place + 16);
      stim.write_gated = 1'b0;
      drain($sformatf("rotation after a lost request, lane %0d, variant %0d", lane_x, variant));

      for (int step = 0; step < 3; step++) begin
        int position = first + place + step;
        if (model.index_edge[lane_x][position] != start + place + step)
          fail($sformatf("bench: lane %0d index %0d taken at edge %0d, the rotation case needs edge %0d",
                         lane_x, position, model.index_edge[lane_x][position], start + place + step));
        latency[step] = int'(model.result_edge[lane_x][position] - model.index_edge[lane_x][position]);
      end
      for (int lane = 0; lane < 8; lane++) begin
        int row = model.gathers[model.gathers.size() - 1].write_base + 18;
        if (model.write_edge[lane][row] != start + place || model.write_edge[lane][row + 1] != start + place + 1)
          fail($sformatf("bench: lane %0d wrote rows 18 and 19 at edges %0d and %0d, the rotation case needs %0d and %0d", lane,
                         model.write_edge[lane][row], model.write_edge[lane][row + 1], start + place, start + place + 1));
      end
      if (latency[0] != 8 || latency[1] != 8 || latency[2] != 8)
        fail($sformatf("lane %0d: after a lost request the newest index goes first, so A, R and N take their results 8 edges after their indices; they took %0d, %0d and %0d (slot of A %0d)",
                       lane_x, latency[0], latency[1], latency[2], variant / 8));
    end
  endtask

  // As above with the window wrapping between R and N: lane x sends A, R, an out-of-range index O and N at
  // edges t to t + 3, with R in slot 4 and N in slot 0. A waits for its row, written at t + 1, so R alone is
  // ready until t + 3, and it loses at t + 3 and t + 4 to rows written into its half. N, decoded as R loses
  // the second time, goes first (t + 5), then A (t + 6) and R (t + 7), and every result is taken 9 edges
  // after its index.
  task automatic rotation_wrapped();
    for (int lane_x = 0; lane_x < 8; lane_x++) begin
      int place = place_for_slot(lane_x, 3);
      int first = next_position(lane_x);
      int latency[4];
      longint start;

      stim.set_rates(100, 100, 100, 100);
      stim.index_hold_until[lane_x] = 64'h7FFF_FFFF_FFFF_FFFF;
      stim.plan_config(3, 3);
      stim.plan_gather(count_for_share(lane_x, place + 4), PATTERN_OUT);
      stim.set_index(lane_x, place, 16'(128 + 4 * ((lane_x + 1) % 8) + 1));
      stim.set_index(lane_x, place + 1, 16'(128 + 4 * ((lane_x + 5) % 8)));
      stim.set_index(lane_x, place + 3, 16'(4 * ((lane_x + 2) % 8)));

      // rows 0 to 16 in, then rows 17 to 19 at chosen edges
      for (int lane = 0; lane < 8; lane++) hold_write(lane, 15);
      for (int lane = 0; lane < 8; lane++) wait_held("rows before the wrapped rotation case", lane);
      run_cycles(8);
      start = cycle + 3;
      stim.index_hold_until[lane_x] = start;
      stim.write_gated = 1'b1;
      stim.write_open[start + place - 1] = 1'b1;
      stim.write_open[start + place + 1] = 1'b1;
      stim.write_open[start + place + 2] = 1'b1;
      for (int lane = 0; lane < 8; lane++) release_write(lane);
      run_cycles(place + 20);
      stim.write_gated = 1'b0;
      drain($sformatf("rotation after a lost request across the window's wrap, lane %0d", lane_x));

      for (int step = 0; step < 4; step++) begin
        int position = first + place + step;
        if (model.index_edge[lane_x][position] != start + place + step)
          fail($sformatf("bench: lane %0d index %0d taken at edge %0d, the wrapped rotation case needs edge %0d",
                         lane_x, position, model.index_edge[lane_x][position], start + place + step));
        latency[step] = int'(model.result_edge[lane_x][position] - model.index_edge[lane_x][position]);
      end
      for (int lane = 0; lane < 8; lane++) begin
        int row = model.gathers[model.gathers.size() - 1].write_base + 17;
        if (model.write_edge[lane][row] != start + place - 1 || model.write_edge[lane][row + 1] != start + place + 1 ||
            model.write_edge[lane][row + 2] != start + place + 2)
          fail($sformatf("bench: lane %0d wrote rows 17 to 19 at edges %0d, %0d and %0d, the wrapped rotation case needs %0d, %0d and %0d",
                         lane, model.write_edge[lane][row], model.write_edge[lane][row + 1], model.write_edge[lane][row + 2],
                         start + place - 1, start + place + 1, start + place + 2));
      end
      if (latency[0] != 9 || latency[1] != 9 || latency[2] != 9 || latency[3] != 9)
        fail($sformatf("lane %0d: after a lost request the newest index goes first, also across the window's wrap, so A, R, O and N take their results 9 edges after their indices; they took %0d, %0d, %0d and %0d",
                       lane_x, latency[0], latency[1], latency[2], latency[3]));
    end
  endtask

  // Lane x has two reads in G, one on G's last row and one on its first, and every other index of G is out
  // of range, while an eight-register gather waits for G's half. The first-row read is served in the first
  // cycle after the fill, two edges before the last-row read can be, and the half must stay G's until that
  // read is served as well.
  task automatic release_race();
    for (int variant = 0; variant < 8 * REORDER_DEPTH; variant++) begin
      int lane_x = variant % 8;
      int place = place_for_slot(lane_x, variant / 8);
      int last;

      stim.set_rates(100, 100, 100, 100);
      for (int lane = 0; lane < 8; lane++) stim.write_hold_until[lane] = 64'h7FFF_FFFF_FFFF_FFFF;
      stim.plan_config(3, 1);
      stim.plan_gather(count_for_share(lane_x, place + 2), PATTERN_OUT);
      stim.set_index(lane_x, place, 16'(32 + 4 * ((variant + 3) % 8) + 3));
      stim.set_index(lane_x, place + 1, 16'(4 * ((variant + 6) % 8)));
      last = next_position(lane_x);
      stim.defer_indices = 1'b1;
      stim.plan_config(3, 3);
      stim.plan_gather(256, PATTERN_IDENTITY);
      stim.defer_indices = 1'b0;

      wait_index("indices of G before its source", lane_x, last);
      run_cycles(8);
      for (int lane = 0; lane < 8; lane++) stim.write_hold_until[lane] = 0;
      run_cycles(30);
      stim.release_indices();
      drain($sformatf("half held for a read of its last row, lane %0d, variant %0d", lane_x, variant));
    end
  endtask

  // Lane x sends its four indices of G on row 3, the oldest on bank b and the others on the three
  // banks above it, while every other lane ends G on the same word of bank b. The gather after G
  // waits for G's half, so an early release would overwrite the word before lane x reads it.
  task automatic issue_pointer_race();
    int most_lost = 0;
    int lost_count[8] = '{default: 0};
    for (int offset = 0; offset < 48; offset++) begin
      int lane_x = offset % 8;
      int bank = (3 * offset + offset / 8) % 8;
      int source = (bank + 5) % 8;
      int holder = (lane_x + 4) % 8;
      int hold = offset % 4;
      int first[8];
      int lost = 0;

      stim.set_rates(100, 100, 100, 100);
      if (offset % 3 != 2) stim.index_hold_until[lane_x] = cycle + offset % 7;
      stim.plan_config(3, 0);
      for (int lane = 0; lane < 8; lane++) first[lane] = next_position(lane);
      stim.plan_gather(32, PATTERN_IDENTITY);
      for (int lane = 0; lane < 8; lane++) begin
        if (lane == lane_x)
          for (int step = 0; step < 4; step++) stim.set_index(lane, step, 16'(((source + step) % 8) * 4 + 3));
        else
          stim.set_index(lane, 3, 16'(source * 4 + 3));
      end
      if (offset % 2 == 0) begin
        stim.plan_config(3, 3);
        stim.plan_gather(256, PATTERN_IDENTITY);
      end else begin
        stim.plan_gather(32, PATTERN_RANDOM);
        stim.plan_gather(32, PATTERN_IDENTITY);
      end

      // Row 3 of G is held back until lane x has its indices in, then released 0, 3 or 10 cycles later.
      if (hold > 0) begin
        hold_write(holder, stim.write_queue[holder].size() - 3);
        wait_held("last source row of G", holder);
        wait_index("indices of G", lane_x, first[lane_x] + 4);
        run_cycles(hold == 1 ? 0 : hold == 2 ? 3 : 10);
        release_write(holder);
      end
      drain($sformatf("oldest index of G losing its bank, offset %0d", offset));

      for (int lane = 0; lane < 8; lane++)
        if (lane != lane_x && model.result_edge[lane][first[lane] + 3] < model.result_edge[lane_x][first[lane_x]]) lost++;
      lost_count[lost]++;
      if (lost > most_lost) most_lost = lost;
    end
    $display("oldest index of G served after 0 to 7 other lanes on its bank: %0d %0d %0d %0d %0d %0d %0d %0d offsets",
             lost_count[0], lost_count[1], lost_count[2], lost_count[3], lost_count[4], lost_count[5], lost_count[6], lost_count[7]);
    if (most_lost < 5)
      fail($sformatf("bench: the oldest index of lane x was served behind at most %0d other lanes, the case needs 5 or more", most_lost));
  endtask

  task automatic test_backpressure();
    longint hold_end;
    longint others_before[8];

    stim.set_rates(100, 100, 100, 100);
    for (int lane = 0; lane < 8; lane++) stim.ready_percent[lane] = 10 + 11 * lane;
    stim.plan_config(0, 0);
    stim.plan_gather(256, PATTERN_IDENTITY);
    stim.plan_gather(256, PATTERN_RANDOM);
    stim.plan_config(1, 2);
    stim.plan_gather(512, PATTERN_WIDE);
    stim.plan_config(0, 2);
    stim.plan_gather(1024, PATTERN_IDENTITY);
    stim.plan_config(3, 0);
    stim.plan_gather(32, PATTERN_RANDOM);
    stim.plan_gather(17, PATTERN_RANDOM);
    drain("random result ready");

    // lane skew
    stim.set_rates(100, 100, 100, 100);
    for (int lane = 0; lane < 8; lane++) others_before[lane] = lane_results[lane];
    hold_end = cycle + 1500;
    stim.ready_hold_until[5] = hold_end;
    stim.plan_config(1, 0);
    repeat (8) stim.plan_gather(128, PATTERN_IDENTITY);
    stim.plan_config(0, 1);
    repeat (3) stim.plan_gather(512, PATTERN_RANDOM);
    while (cycle < hold_end - 2) settle();
    $display("lane skew: lane 5 held for 1500 cycles, lane 0 took %0d results meanwhile, %0d gathers outstanding",
             lane_results[0] - others_before[0], model.outstanding());
    if (lane_results[5] != others_before[5]) fail("lane 5 took a result while its lane_result_ready was low");
    drain("lane skew release");

    stim.set_rates(100, 100, 100, 100);
    stim.ready_hold_until[0] = cycle + 800;
    for (int lane = 1; lane < 8; lane++) stim.ready_percent[lane] = 50;
    stim.plan_config(0, 0);
    repeat (6) stim.plan_gather(256, PATTERN_RANDOM);
    drain("lane 0 skew with random ready");

    // Four results a lane per gather, so a held result is often the last of its gather while the
    // next gather's indices wait behind it.
    stim.set_rates(100, 100, 100, 100);
    for (int lane = 0; lane < 8; lane++) stim.ready_percent[lane] = stim.pick(10, 40);
    stim.plan_config(3, 0);
    repeat (40) stim.plan_gather(32, PATTERN_RANDOM);
    drain("short gathers with slow result ports");

    // The result register loads whenever it is empty, so a lane may raise ready only after it sees valid
    for (int variant = 0; variant < 3; variant++) begin
      logic [7:0] waiting = variant == 0 ? 8'hFF : variant == 1 ? 8'h55 : 8'h10;
      longint taken_before[8];
      stim.set_rates(100, 100, 100, 100);
      for (int lane = 0; lane < 8; lane++) stim.ready_on_valid[lane] = waiting[lane];
      run_cycles(2);
      ready_early = '0;
      ready_watch = waiting;
      for (int lane = 0; lane < 8; lane++) taken_before[lane] = lane_results[lane];
      case (variant)
        0: begin
          stim.plan_config(0, 0);
          stim.plan_gather(256, PATTERN_RANDOM);
          stim.plan_gather(256, PATTERN_IDENTITY);
        end
        1: begin
          stim.plan_config(3, 1);
          stim.plan_gather(64, PATTERN_WIDE);
          stim.plan_gather(17, PATTERN_RANDOM);
        end
        default: begin
          stim.plan_config(3, 0);
          stim.plan_gather(32, PATTERN_IDENTITY);
          stim.plan_config(1, 0);
          stim.plan_gather(128, PATTERN_RANDOM);
        end
      endcase
      drain($sformatf("lanes raising ready only on valid, variant %0d", variant));
      ready_watch = '0;
      if (ready_early != 0) fail($sformatf("bench: lanes %b raised ready without a result presented", ready_early));
      for (int lane = 0; lane < 8; lane++)
        if (waiting[lane] && lane_results[lane] == taken_before[lane])
          fail($sformatf("bench: lane %0d took no result while it waited for valid", lane));
    end
    stim.set_rates(100, 100, 100, 100);
  endtask

  task automatic test_stalls();
    for (int round = 0; round < 6; round++) begin
      stim.random_rates(15);
      repeat (3) stim.random_gather(0);
      drain($sformatf("stall round %0d", round));
    end
    stim.random_rates(5);
    for (int lane = 0; lane < 8; lane++) stim.write_percent[lane] = 100;
    stim.plan_config(0, 2);
    stim.plan_gather(1024, PATTERN_IDENTITY);
    stim.plan_gather(1024, PATTERN_RANDOM);
    drain("slow index and result ports");
    stim.set_rates(100, 100, 100, 100);
    for (int lane = 0; lane < 8; lane++) stim.write_percent[lane] = lane == 3 ? 10 : 100;
    stim.plan_config(1, 1);
    stim.plan_gather(256, PATTERN_IDENTITY);
    stim.plan_gather(256, PATTERN_RANDOM);
    drain("one slow writer");

    // A write never waits for an index: the indices of two gathers go first, until lane_index_ready falls
    stim.set_rates(100, 100, 100, 100);
    for (int lane = 0; lane < 8; lane++) stim.write_hold_until[lane] = 64'h7FFF_FFFF_FFFF_FFFF;
    stim.plan_config(3, 1);
    stim.plan_gather(64, PATTERN_RANDOM);
    stim.plan_gather(64, PATTERN_IDENTITY);
    begin
      longint start = cycle;
      while (lane_index_valid != 8'hFF || lane_index_ready != 8'h00) begin
        if (cycle - start > 200) fail($sformatf("lane_index_ready %b did not fall with every window full", lane_index_ready));
        settle();
      end
    end
    run_cycles(20);
    if (lane_write_ready != 8'hFF)
      fail($sformatf("lane_write_ready %b low with the write queues empty while only the index port is stalled", lane_write_ready));
    for (int lane = 0; lane < 8; lane++) stim.write_hold_until[lane] = 0;
    drain("sources written after the index ports have stalled");
  endtask

  task automatic test_range();
    stim.set_rates(100, 100, 100, 100);
    stim.plan_config(0, 0);
    stim.plan_gather(256, PATTERN_WIDE);
    stim.plan_gather(256, PATTERN_OUT);
    stim.plan_gather(256, PATTERN_IDENTITY);
    stim.plan_gather(100, PATTERN_EDGES);
    stim.plan_config(2, 1);
    stim.plan_gather(128, PATTERN_OUT);
    stim.plan_gather(128, PATTERN_WIDE);
    stim.plan_config(0, 3);
    stim.plan_gather(2048, PATTERN_OUT);
    stim.plan_gather(2048, PATTERN_EDGES);
    stim.plan_config(3, 3);
    stim.plan_gather(256, PATTERN_EDGES);
    drain("out-of-range indices");

    // Gather A has only out-of-range indices and a slow fill, so it could be released before its source is in.
    stim.set_rates(100, 100, 100, 100);
    stim.plan_config(0, 2);
    stim.plan_gather(256, PATTERN_OUT);
    stim.plan_gather(1024, PATTERN_RANDOM);
    stim.plan_config(0, 0);
    stim.plan_gather(256, PATTERN_IDENTITY);
    stim.plan_config(0, 2);
    stim.plan_gather(1024, PATTERN_OUT);
    stim.plan_gather(1024, PATTERN_IDENTITY);
    stim.write_every = 4;
    wait_writes("slow source of gather A", 128 + 32 + 128 + 128);
    stim.write_every = 1;
    drain("gathers after an all out-of-range gather");

    // A half is released only when its last source row is written, even with every index of A out of range or served
    for (int variant = 0; variant < 4; variant++) begin
      int holder = (7 + 3 * variant) % 8;
      int first[8];
      stim.set_rates(100, 100, 100, 100);
      stim.plan_config(3, 0);
      if (variant < 2) begin
        stim.plan_gather(variant == 0 ? 1 : 32, PATTERN_OUT);
      end else begin
        stim.plan_gather(variant == 2 ? 32 : 17, PATTERN_RANDOM);
        for (int lane = 0; lane < 8; lane++)
          for (int step = 0; step < lane_share(variant == 2 ? 32 : 17, 32, lane); step++)
            stim.set_index(lane, step, 16'(4 * stim.pick(0, 7) + stim.pick(0, 2)));
      end
      case (variant)
        0, 2:    stim.plan_config(3, 0);
        1:       stim.plan_config(0, 0);
        default: stim.plan_config(0, 1);
      endcase
      for (int lane = 0; lane < 8; lane++) first[lane] = next_position(lane);
      stim.plan_gather(size_of(stim.plan_sew_code, stim.plan_regs_code), PATTERN_RANDOM);
      for (int lane = 0; lane < 8; lane++) stim.set_index(lane, 0, 16'd0);
      hold_write(holder, stim.write_queue[holder].size() - 3);
      wait_held("last source element of A held back", holder);
      for (int lane = 0; lane < 8; lane++) wait_index("first index of B", lane, first[lane] + 1);
      run_cycles(300);
      if (stim.write_queue[holder].size() != stim.write_pause_left[holder])
        fail("bench: the last source element of A was written while held back");
      release_write(holder);
      drain($sformatf("gather B behind a held-back source row of A, variant %0d", variant));
    end

    stim.random_rates(30);
    for (int round = 0; round < 4; round++) begin
      stim.plan_config(stim.pick(0, 3), stim.pick(0, 3));
      stim.plan_gather(stim.pick(1, 256), stim.chance(50) ? PATTERN_OUT : PATTERN_WIDE);
    end
    drain("random out-of-range gathers");
  endtask

  task automatic test_eight();
    stim.set_rates(100, 100, 100, 100);
    stim.plan_config(0, 3);
    stim.plan_gather(2048, PATTERN_IDENTITY);
    stim.plan_config(0, 0);
    stim.plan_gather(256, PATTERN_RANDOM);
    stim.plan_config(0, 3);
    stim.plan_gather(2048, PATTERN_REVERSE);
    stim.plan_config(1, 3);
    stim.plan_gather(1024, PATTERN_REVERSE);
    stim.plan_config(2, 3);
    stim.plan_gather(512, PATTERN_RANDOM);
    stim.plan_config(3, 3);
    stim.plan_gather(256, PATTERN_IDENTITY);
    drain("eight-register gathers");

    for (int round = 0; round < 10; round++) begin
      int sew_code = stim.pick(0, 3);
      int regs_code = round % 2 == 0 ? 3 : stim.pick(0, 3);
      stim.plan_config(sew_code, regs_code);
      stim.plan_gather(stim.chance(50) ? size_of(sew_code, regs_code) : stim.pick(1, size_of(sew_code, regs_code)),
                  stim.chance(50) ? PATTERN_REVERSE : PATTERN_RANDOM);
    end
    drain("mixed SEW and R back to back");

    stim.random_rates(40);
    stim.plan_config(0, 3);
    stim.plan_gather(2048, PATTERN_RANDOM);
    stim.plan_gather(1500, PATTERN_WIDE);
    stim.plan_gather(2048, PATTERN_REVERSE);
    drain("eight-register gathers with stalls");

    latency_probe(3, 3);
  endtask

  task automatic test_packets();
    stim.set_rates(100, 100, 100, 100);

    // unknown types and counts out of range
    for (int kind = 0; kind < 16; kind++)
      if (kind != 1 && kind != 2) begin
        stim.plan_unknown(kind);
      end
    stim.plan_config(0, 0);
    stim.plan_gather(0, PATTERN_IDENTITY);
    stim.plan_gather(257, PATTERN_IDENTITY);
    stim.plan_gather(4095, PATTERN_IDENTITY);
    stim.plan_gather(256, PATTERN_IDENTITY);
    stim.plan_config(3, 3);
    stim.plan_gather(257, PATTERN_IDENTITY);
    stim.plan_gather(256, PATTERN_RANDOM);
    drain("rejected packets");

    // share rule
    stim.plan_config(0, 0);
    stim.plan_gather(100, PATTERN_IDENTITY);
    stim.plan_gather(256, PATTERN_IDENTITY);
    stim.plan_gather(100, PATTERN_RANDOM);
    stim.plan_gather(1, PATTERN_IDENTITY);
    stim.plan_gather(33, PATTERN_RANDOM);
    stim.plan_gather(255, PATTERN_REVERSE);
    stim.plan_config(1, 2);
    stim.plan_gather(300, PATTERN_RANDOM);
    stim.plan_gather(129, PATTERN_IDENTITY);
    stim.plan_config(3, 1);
    stim.plan_gather(37, PATTERN_RANDOM);
    stim.plan_gather(5, PATTERN_IDENTITY);
    drain("partial shares");

    // configuration changes and ignored bits
    for (int round = 0; round < 12; round++) begin
      int sew_code = stim.pick(0, 3);
      int regs_code = stim.pick(0, 3);
      if (stim.chance(30)) stim.plan_config(stim.pick(0, 3), stim.pick(0, 3), stim.random64());
      stim.plan_config(sew_code, regs_code, stim.random64());
      stim.plan_gather(stim.pick(1, size_of(sew_code, regs_code)), PATTERN_RANDOM, stim.random64());
      if (stim.chance(40)) begin
        stim.plan_unknown(stim.pick(3, 15));
      end
    end
    drain("configuration changes");

    // rejections among outstanding gathers, packets offered back to back
    stim.plan_config(0, 2);
    stim.plan_gather(1024, PATTERN_RANDOM);
    stim.plan_gather(1025, PATTERN_RANDOM);
    stim.plan_gather(1024, PATTERN_IDENTITY);
    stim.plan_unknown(15);
    stim.plan_gather(512, PATTERN_RANDOM);
    stim.plan_gather(1024, PATTERN_RANDOM);
    stim.plan_gather(0, PATTERN_RANDOM);
    stim.plan_gather(1024, PATTERN_RANDOM);
    stim.plan_gather(1024, PATTERN_RANDOM);
    drain("rejections between gathers");

    // sources and indices ahead of the GATHER packet
    stim.seq_hold_until = cycle + 200;
    stim.plan_config(1, 1);
    stim.plan_gather(256, PATTERN_RANDOM);
    stim.plan_gather(200, PATTERN_IDENTITY);
    drain("writes and indices before their GATHER");
    stim.seq_percent = 5;
    stim.plan_config(0, 0);
    repeat (4) stim.plan_gather(256, PATTERN_RANDOM);
    drain("slow sequencer");
    stim.seq_percent = 100;

    // rejections whose report meets a completion
    for (int round = 0; round < 48; round++) begin
      stim.random_rates(50);
      stim.seq_percent = 100;
      stim.plan_config(stim.pick(0, 3), stim.pick(0, 1));
      stim.plan_gather(stim.pick(1, 12), PATTERN_RANDOM);
      if (stim.chance(50)) stim.plan_unknown(stim.pick(3, 15));
      else stim.plan_gather(stim.chance(50) ? 0 : 4000, PATTERN_RANDOM);
      if (stim.chance(30)) stim.plan_gather(stim.pick(1, 32), PATTERN_IDENTITY);
    end
    drain("rejections beside completions");

    // A rejection decoded as a completion falls due must wait behind it, so sweep the delay between them.
    stim.set_rates(100, 100, 100, 100);
    for (int delay = 0; delay < 40; delay++) begin
      stim.plan_config(3, 0);
      stim.plan_gather(1, PATTERN_IDENTITY);
      while (stim.seq_queue.size() > 0) settle();
      stim.seq_hold_until = cycle + delay;
      if (delay % 2 == 0) stim.plan_unknown(stim.pick(3, 15));
      else stim.plan_gather(0, PATTERN_IDENTITY);
      drain("rejection against a completion");
    end
    latency_probe(1, 0);
  endtask

  task automatic test_reset();
    stim.set_rates(100, 100, 100, 100);

    // one-edge reset mid-traffic; the configuration returns to SEW 8 and R = 1
    stim.plan_config(1, 1);
    stim.plan_gather(256, PATTERN_RANDOM);
    stim.plan_gather(256, PATTERN_IDENTITY);
    stim.plan_gather(256, PATTERN_RANDOM);
    run_cycles(45);
    do_reset(1, 1'b1);
    stim.plan_gather(256, PATTERN_IDENTITY);
    stim.plan_gather(256, PATTERN_RANDOM);
    drain("gathers after a one-edge reset");

    // reset sampled with a write transfer
    stim.plan_config(0, 2);
    stim.plan_gather(1024, PATTERN_RANDOM);
    run_cycles(20);
    wait_transfer(PORT_WRITE);
    do_reset(2, 1'b1);
    stim.plan_config(2, 1);
    stim.plan_gather(128, PATTERN_RANDOM);
    drain("gather after a reset on a write");

    // reset sampled with an index transfer
    stim.plan_config(0, 1);
    stim.plan_gather(512, PATTERN_RANDOM);
    run_cycles(30);
    wait_transfer(PORT_INDEX);
    do_reset(3, 1'b1);
    stim.plan_gather(256, PATTERN_RANDOM);
    drain("gather after a reset on an index");

    // reset sampled with a result transfer
    for (int lane = 0; lane < 8; lane++) stim.ready_percent[lane] = 60;
    stim.plan_config(0, 2);
    stim.plan_gather(1024, PATTERN_RANDOM);
    run_cycles(40);
    wait_transfer(PORT_RESULT);
    do_reset(1, 1'b1);
    stim.plan_config(1, 0);
    stim.plan_gather(128, PATTERN_IDENTITY);
    drain("gather after a reset on a result");
    stim.set_rates(100, 100, 100, 100);

    // reset sampled with a packet, and a long reset
    stim.plan_config(0, 0);
    repeat (6) stim.plan_gather(256, PATTERN_RANDOM);
    run_cycles(30);
    wait_transfer(PORT_SEQ);
    do_reset(7, 1'b1);
    stim.plan_gather(200, PATTERN_IDENTITY);
    drain("gather after a long reset");

    // resets close together, then a reset while idle
    stim.plan_config(3, 3);
    stim.plan_gather(256, PATTERN_RANDOM);
    run_cycles(stim.pick(5, 30));
    do_reset(1, 1'b0);
    run_cycles(2);
    do_reset(2, 1'b1);
    stim.plan_gather(256, PATTERN_RANDOM);
    drain("gather after two resets");
    run_cycles(5);
    do_reset(4, 1'b1);
    stim.plan_config(0, 0);
    stim.plan_gather(256, PATTERN_IDENTITY);
    drain("gather after an idle reset");

    // shift mode, then reset
    stim.plan_config(0, 2);
    stim.plan_gather(1024, PATTERN_RANDOM);
    run_cycles(60);
    shift_mode(64);
    stim.plan_config(0, 0);
    stim.plan_gather(256, PATTERN_RANDOM);
    stim.plan_gather(256, PATTERN_IDENTITY);
    drain("gathers after shift mode");
    latency_probe(0, 0);
  endtask

  task automatic test_chain();
    latency_probe(0, 0);

    stim.set_rates(100, 100, 100, 100);
    stim.write_every = 3;
    stim.plan_config(0, 2);
    stim.plan_gather(1024, PATTERN_IDENTITY);
    drain("chained four-register gather");
    if (results_at_last_write < results_total - 256)
      fail($sformatf("only %0d of 1024 results arrived before the last source write; reads of written rows wait for the fill",
                     1024 - (results_total - results_at_last_write)));

    stim.write_every = 2;
    stim.plan_config(0, 3);
    stim.plan_gather(2048, PATTERN_IDENTITY);
    drain("chained eight-register gather");
    if (results_at_last_write < results_total - 1024)
      fail($sformatf("only %0d of 2048 results arrived before the last source write",
                     2048 - (results_total - results_at_last_write)));

    stim.write_every = 1;
    for (int lane = 0; lane < 8; lane++) stim.write_percent[lane] = 30;
    stim.plan_config(1, 1);
    repeat (4) stim.plan_gather(256, PATTERN_IDENTITY);
    stim.plan_config(0, 0);
    repeat (4) stim.plan_gather(256, PATTERN_RANDOM);
    drain("chained gathers with random writes");

    // An out-of-range index returns zero in its place in the lane's order, behind a read of a row still being filled
    for (int variant = 0; variant < 4; variant++) begin
      int first = next_position(0);
      stim.set_rates(100, 100, 100, 100);
      stim.plan_config(3, 0);
      if (variant % 2 == 0) begin
        stim.plan_gather(32, PATTERN_IDENTITY);
        stim.set_index(0, 0, 16'd31);
        stim.set_index(0, 1, 16'd32);
        stim.set_index(0, 2, 16'hFFFF);
        stim.set_index(0, 3, 16'd3);
        stim.plan_gather(1, PATTERN_OUT);
      end else begin
        stim.plan_gather(1, PATTERN_IDENTITY);
        stim.plan_gather(1, PATTERN_OUT);
      end
      if (variant < 2) begin
        int holder = variant == 0 ? 7 : 3;
        hold_write(holder, variant == 0 ? 1 + 4 : 4 + 4);
        wait_index("index on an unwritten row, then out of range", 0, first + (variant == 0 ? 5 : 2));
        run_cycles(60);
        if (model.result_edge[0].size() != first)
          fail("lane 0 delivered a result while its oldest index waited for its row");
        release_write(holder);
      end else begin
        stim.write_every = 4;
      end
      drain($sformatf("zero result behind a read of a row being filled, variant %0d", variant));
    end
    stim.write_every = 1;
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 50; phase++) begin
      stim.set_rates(100, 100, 100, 100);
      if (stim.chance(70)) stim.random_rates(stim.pick(10, 90));
      if (stim.chance(20)) stim.write_every = stim.pick(2, 4);
      if (stim.chance(15)) stim.ready_hold_until[stim.pick(0, 7)] = cycle + stim.pick(50, 900);
      if (stim.chance(10)) stim.seq_hold_until = cycle + stim.pick(10, 200);
      repeat (stim.pick(1, 6)) stim.random_gather(15);
      if (stim.chance(20)) begin
        run_cycles(stim.pick(1, 300));
        if (stim.chance(50)) wait_transfer(port_e'(stim.pick(0, 2)), 1'b0);
        do_reset(stim.pick(1, 4), 1'b0);
      end else begin
        drain($sformatf("random phase %0d", phase));
      end
    end
    stim.set_rates(100, 100, 100, 100);
    stim.plan_config(0, 0);
    stim.plan_gather(256, PATTERN_RANDOM);
    drain("random closing gather");
  endtask

  // MAIN

  initial begin : main
    wait (options_read);
    stim = new(seed);
    run_cycles(1);
    do_reset(3, 1'b0);
    run_cycles(4);

    case (test_name)
      "workload":     test_workload();
      "collisions":   test_collisions();
      "backpressure": test_backpressure();
      "stalls":       test_stalls();
      "range":        test_range();
      "eight":        test_eight();
      "packets":      test_packets();
      "reset":        test_reset();
      "chain":        test_chain();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    quiet(40);
    if (failed) $finish;
    for (int lanes = 1; lanes <= 8; lanes++)
      if (model.service_waits[lanes] > 0)
        $display("order of service: %0d waits with %0d lanes on the bank held to the bound, the tightest with %0d edges to spare",
                 model.service_waits[lanes], lanes, model.service_tightest[lanes]);
    $display("checked %0d writes, %0d indices, %0d results, %0d packets, %0d reports in %0d cycles",
             writes_total, indices_total, results_total, packets_total, reports_total, cycle);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG

  initial begin : watchdog
    #(1ns);
    #(period_ns * 400000.0 * 1ns);
    fail("watchdog: the run did not finish within 400000 cycles");
  end

endmodule
