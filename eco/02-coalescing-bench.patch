Final revision testbench and model: same-word coalescing under +coalescing, on every bench run of the final revision.
--- a/model/vgu_model.sv
+++ b/model/vgu_model.sv
@@ -99,6 +99,7 @@
     longint report_edge[$];            // completion report of each gather, in acceptance order
 
     // order of service
+    bit coalescing;                    // lanes on the winner's word join its grant
     int index_bank[LANES][$];          // bank within the half, -1 out of range, -2 gather not accepted yet
     longint wait_start[LANES];         // edge from which the lane's next result is owed, -1 for none
     int wait_position[LANES];
@@ -107,6 +108,8 @@
     int wait_competitors[LANES];
     int service_waits[LANES + 1];      // waits that ended within the bound, by lanes on the bank
     int service_tightest[LANES + 1];   // least spare edges of those waits
+    int bounded_position[LANES];       // last index whose wait ended under a known bound, -1 for none
+    longint bounded_deadline[LANES];
 
     int latency;                       // of the last result checked
     string error;
@@ -135,10 +138,12 @@
         result_gather[lane] = 0;
         index_bank[lane].delete();
         wait_start[lane] = -1;
+        bounded_position[lane] = -1;
       end
       report_edge.delete();
       latency = 0;
       error = "";
+      forget_pointers();
     endfunction
 
     function void clear_service_figures();
@@ -398,6 +403,8 @@
       if (wait_start[lane] >= 0 && wait_position[lane] != position) begin
         int spare = int'(wait_deadline[lane] - at);
         if (wait_deadline[lane] > 0) begin
+          bounded_position[lane] = wait_position[lane];
+          bounded_deadline[lane] = wait_deadline[lane];
           service_waits[wait_competitors[lane]]++;
           if (spare < service_tightest[wait_competitors[lane]]) service_tightest[wait_competitors[lane]] = spare;
         end
@@ -437,9 +444,14 @@
         end
 
         // The ports do not show which half a gather was given, so the same bank of either half counts.
+        // With coalescing a lane whose only index on the bank is this element of this gather is left
+        // out, because any grant that it wins there is shared with the waiting index.
         for (int other = 0; other < LANES; other++)
           for (int ahead = result_edge[other].size(); ahead < index_bank[other].size(); ahead++)
-            if (index_bank[other][ahead] == bank || index_bank[other][ahead] == -2) wait_lanes[lane][other] = 1'b1;
+            if (index_bank[other][ahead] == -2 ||
+                (index_bank[other][ahead] == bank &&
+                 !(coalescing && index_value[other][ahead] == value && gather_of(other, ahead) == number)))
+              wait_lanes[lane][other] = 1'b1;
       end
       wait_lanes[lane][lane] = 1'b1;
       competitors = $countones(wait_lanes[lane]);
@@ -488,6 +500,65 @@
       return text;
     endfunction
 
+    // SHARED GRANTS
+
+    int bank_pointer[LANES];           // banks of one half, -1 while unknown
+    int service_wait[LANES];           // cycles before each lane's grant, from serve_bank()
+
+    function void forget_pointers();
+      for (int bank = 0; bank < LANES; bank++) bank_pointer[bank] = -1;
+    endfunction
+
+    // Grants at one bank of the half for lanes that each hold one waiting index and present it in
+    // every cycle until it is granted, with no row write on the bank. `word` is -1 for a lane whose
+    // index is out of range, which requests nothing.
+    function bit serve_bank(int bank, int word[LANES]);
+      bit [LANES-1:0] left = '0;
+      int waited = 0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        service_wait[lane] = -1;
+        left[lane] = word[lane] >= 0;
+      end
+      if (left != 0 && bank_pointer[bank] < 0) begin
+        error = $sformatf("bench: the pointer of bank %0d is not known to the model", bank);
+        return 0;
+      end
+      while (left != 0) begin
+        int winner = -1;
+        for (int step = 0; step < LANES && winner < 0; step++)
+          if (left[(bank_pointer[bank] + step) % LANES]) winner = (bank_pointer[bank] + step) % LANES;
+        for (int lane = 0; lane < LANES; lane++)
+          if (left[lane] && (lane == winner || (coalescing && word[lane] == word[winner]))) begin
+            service_wait[lane] = waited;
+            left[lane] = 1'b0;
+          end
+        bank_pointer[bank] = (winner + 1) % LANES;
+        waited++;
+      end
+      return 1;
+    endfunction
+
+    // Results of lanes that requested one word in the same cycles: one grant serves them all, or,
+    // without coalescing, one of them a cycle.
+    function bit shared_results(int lanes[$], int positions[$], string what);
+      foreach (lanes[first])
+        for (int second = first + 1; second < lanes.size(); second++) begin
+          longint one = result_edge[lanes[first]][positions[first]];
+          longint other = result_edge[lanes[second]][positions[second]];
+          if (coalescing && one != other) begin
+            error = $sformatf("%s: lane %0d has its result at edge %0d and lane %0d at edge %0d, but their requests for one word met and must share a grant",
+                              what, lanes[first], one, lanes[second], other);
+            return 0;
+          end
+          if (!coalescing && one == other) begin
+            error = $sformatf("%s: lanes %0d and %0d have their results at one edge (%0d), but a bank serves one lane a cycle",
+                              what, lanes[first], lanes[second], one);
+            return 0;
+          end
+        end
+      return 1;
+    endfunction
+
   endclass
 
 endpackage
--- a/tb/vgu_tb.sv
+++ b/tb/vgu_tb.sv
@@ -835,10 +835,21 @@
         if (lane != lane_x && model.result_edge[lane][first[lane] + 3] < model.result_edge[lane_x][first[lane_x]]) lost++;
       lost_count[lost]++;
       if (lost > most_lost) most_lost = lost;
+
+      // With coalescing the lanes that wait for the held row request its word in one cycle, so one
+      // grant serves lane x together with every other lane.
+      if (model.coalescing && hold > 0)
+        for (int lane = 0; lane < 8; lane++) begin
+          longint shared = model.result_edge[lane_x][first[lane_x]];
+          longint edge_of_lane = model.result_edge[lane][lane == lane_x ? first[lane] : first[lane] + 3];
+          if (edge_of_lane != shared)
+            fail($sformatf("offset %0d: lane %0d has its result for word 3 of bank %0d at edge %0d and lane %0d at edge %0d; both waited for the row and must share a grant",
+                           offset, lane, bank, edge_of_lane, lane_x, shared));
+        end
     end
     $display("oldest index of G served after 0 to 7 other lanes on its bank: %0d %0d %0d %0d %0d %0d %0d %0d offsets",
              lost_count[0], lost_count[1], lost_count[2], lost_count[3], lost_count[4], lost_count[5], lost_count[6], lost_count[7]);
-    if (most_lost < 5)
+    if (!model.coalescing && most_lost < 5)
       fail($sformatf("bench: the oldest index of lane x was served behind at most %0d other lanes, the case needs 5 or more", most_lost));
   endtask
 
@@ -1335,11 +1346,14 @@
     drain("random closing gather");
   endtask
 
+  `include "vgu_tb_final.svh"
+
   // MAIN
 
   initial begin : main
     wait (options_read);
     stim = new(seed);
+    model.coalescing = $test$plusargs("coalescing");
     run_cycles(1);
     do_reset(3, 1'b0);
     run_cycles(4);
@@ -1355,6 +1369,14 @@
       "reset":        test_reset();
       "chain":        test_chain();
       "random":       test_random();
+      "coalesce":            test_coalesce();
+      "coalesce_distinct":   test_coalesce_distinct();
+      "coalesce_pair":       test_coalesce_pair();
+      "coalesce_eight":      test_coalesce_eight();
+      "coalesce_fill":       test_coalesce_fill();
+      "coalesce_watermark":  test_coalesce_watermark();
+      "coalesce_range":      test_coalesce_range();
+      "coalesce_rate":       test_coalesce_rate();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
--- /dev/null
+++ b/tb/vgu_tb_final.svh
@@ -0,0 +1,599 @@
+  // SHARED WORD MONITORS
+
+  bit          shared_probe = 1'b0;    // every cycle's requests name one word
+  longint      digest = 0;
+  longint      digest_start = 0;
+
+  always @(posedge clk) begin : shared_monitor
+    if (judging && !failed) begin
+      logic [63:0] data = '0;
+      for (int lane = 0; lane < 8; lane++)
+        if (lane_result_valid[lane]) data ^= {lane_result_data[64*lane +: 64]} << lane;
+      digest = (digest ^ longint'({lane_write_ready, lane_index_ready, lane_result_valid, seq_ready, seq_done_valid,
+                                    seq_done_valid ? seq_done_data : 16'd0})) * 64'h0000_0100_0000_01B3;
+      digest = (digest ^ longint'(data)) * 64'h0000_0100_0000_01B3;
+      if (shared_probe)
+        for (int lane = 0; lane < 8; lane++)
+          if (lane_index_valid[lane] && !lane_index_ready[lane])
+            fail($sformatf("lane %0d lane_index_ready low although in every cycle the lanes' requests name one word, which counts as no collision",
+                           lane));
+    end
+  end
+
+  // SLOT GEOMETRY
+  // Slots send one index from each chosen lane at one edge into a written source and wait for the
+  // results, so that each lane holds a single index that it presents in every cycle until granted.
+
+  int slot_elements;
+  int slot_slice;
+  int slot_words;                      // rows of the gather in its half
+  int slot_size;
+  int slot_left[8];                    // placeholder indices of the gather not yet sent
+  int slot_b_sew;                      // geometry of the second gather
+  int slot_b_regs;
+
+  function automatic void slot_geometry(int sew_code, int regs_code);
+    slot_elements = register_elements(sew_code);
+    slot_slice = slot_elements / 8;
+    slot_size = size_of(sew_code, regs_code);
+    slot_words = slot_size / 8;
+    for (int lane = 0; lane < 8; lane++) slot_left[lane] = slot_words;
+    model.forget_pointers();
+  endfunction
+
+  function automatic int element_at(int bank, int word);
+    int source = ((bank - word) % 8 + 8) % 8;
+    return (word / slot_slice) * slot_elements + source * slot_slice + word % slot_slice;
+  endfunction
+
+  function automatic int word_of(int value);
+    return (value / slot_elements) * slot_slice + value % slot_slice;
+  endfunction
+
+  function automatic int bank_of(int value);
+    return (word_of(value) + (value % slot_elements) / slot_slice) % 8;
+  endfunction
+
+  function automatic void release_next(int lane, int count);
+    repeat (count)
+      if (stim.index_deferred[lane].size() > 0) stim.index_queue[lane].push_back(stim.index_deferred[lane].pop_front());
+  endfunction
+
+  // Two gathers with their indices held back. The first keeps its half while the second is
+  // written, so the second lies in the other half.
+  task automatic slots_begin(int sew_a, int regs_a, int sew_b, int regs_b);
+    stim.set_rates(100, 100, 100, 100);
+    stim.defer_indices = 1'b1;
+    stim.plan_config(sew_a, regs_a);
+    stim.plan_gather(size_of(sew_a, regs_a), PATTERN_OUT);
+    stim.plan_config(sew_b, regs_b);
+    stim.plan_gather(size_of(sew_b, regs_b), PATTERN_OUT);
+    stim.defer_indices = 1'b0;
+    wait_writes("sources of the slot gathers");
+    run_cycles(12);
+    slot_geometry(sew_a, regs_a);
+    slot_b_sew = sew_b;
+    slot_b_regs = regs_b;
+  endtask
+
+  function automatic bit lanes_busy();
+    for (int lane = 0; lane < 8; lane++)
+      if (stim.index_queue[lane].size() > 0 || model.results_missing(lane) > 0) return 1;
+    return 0;
+  endfunction
+
+  task automatic slots_flush(string what);
+    longint start = cycle;
+    for (int lane = 0; lane < 8; lane++) begin
+      release_next(lane, slot_left[lane]);
+      slot_left[lane] = 0;
+    end
+    while (lanes_busy()) begin
+      if (cycle - start > 3000) fail($sformatf("%s: the rest of the gather did not finish; %s", what, model.state_text()));
+      settle();
+    end
+  endtask
+
+  task automatic slots_next(string what);
+    slots_flush(what);
+    slot_geometry(slot_b_sew, slot_b_regs);
+  endtask
+
+  task automatic slots_end(string what);
+    slots_flush(what);
+    stim.release_indices();
+    drain(what);
+  endtask
+
+  // The edge process checks every wait against the service bound, but skips one whose row edge the
+  // ports do not yet show. A case that relies on the bound makes sure that its wait was judged.
+  function automatic void bound_known(string what, int lane, int position);
+    if (model.bounded_position[lane] != position)
+      fail($sformatf("bench: %s: lane %0d index %0d ended its wait with no service bound known", what, lane, position));
+  endfunction
+
+  // SLOTS
+
+  typedef enum int {SLOT_EXACT, SLOT_ALONE, SLOT_GROUP} slot_check_e;
+
+  int slot_position[8];
+
+  // Sends value[lane] from each lane in `sending`, delay[lane] cycles after the first, and waits for
+  // the results. SLOT_EXACT expects the waits of model.serve_bank(), SLOT_ALONE no wait at all and
+  // SLOT_GROUP one shared result edge (or one a cycle) within the wait bound.
+  task automatic slot(string what, int bank, logic [7:0] sending, int value[8], int delay[8], slot_check_e check);
+    int word[8];
+    int pointer = model.bank_pointer[bank];
+    string requests = "";
+    longint start;
+    int latest = 0;
+
+    for (int lane = 0; lane < 8; lane++) begin
+      word[lane] = -1;
+      if (sending[lane]) begin
+        if (slot_left[lane] == 0) fail($sformatf("bench: %s: lane %0d has no index of the gather left", what, lane));
+        if (value[lane] < slot_size) begin
+          word[lane] = word_of(value[lane]);
+          if (bank_of(value[lane]) != bank) fail($sformatf("bench: %s: index %0d is not on bank %0d", what, value[lane], bank));
+          requests = {requests, $sformatf(" %0d:%0d", lane, word[lane])};
+        end else begin
+          requests = {requests, $sformatf(" %0d:out", lane)};
+        end
+        if (delay[lane] > latest) latest = delay[lane];
+      end
+    end
+    if (check == SLOT_EXACT && !model.serve_bank(bank, word)) fail(model.error);
+
+    for (int at = 0; at <= latest; at++) begin
+      for (int lane = 0; lane < 8; lane++)
+        if (sending[lane] && delay[lane] == at) begin
+          slot_position[lane] = model.index_value[lane].size() + stim.index_queue[lane].size();
+          stim.index_deferred[lane][0] = 16'(value[lane]);
+          release_next(lane, 1);
+          slot_left[lane]--;
+        end
+      settle();
+    end
+
+    start = cycle;
+    for (int lane = 0; lane < 8; lane++)
+      while (sending[lane] && model.result_edge[lane].size() <= slot_position[lane]) begin
+        if (cycle - start > 300)
+          fail($sformatf("%s: lane %0d has no result 300 cycles after its index (requests lane:word%s); %s",
+                         what, lane, requests, model.state_text()));
+        settle();
+      end
+
+    for (int lane = 0; lane < 8; lane++)
+      if (sending[lane]) begin
+        int position = slot_position[lane];
+        int latency = int'(model.result_edge[lane][position] - model.index_edge[lane][position]);
+        int expected = MIN_LATENCY;
+        for (int other = 0; other < 8; other++)
+          if (sending[other] && delay[other] == delay[lane] &&
+              model.index_edge[other][slot_position[other]] != model.index_edge[lane][position])
+            fail($sformatf("bench: %s: lanes %0d and %0d did not send their indices at one edge", what, lane, other));
+        if (check == SLOT_EXACT && word[lane] >= 0) expected += model.service_wait[lane];
+        if ((check == SLOT_EXACT || check == SLOT_ALONE) && latency != expected)
+          fail($sformatf("%s: lane %0d has its result %0d edges after its index, expected %0d (bank %0d, pointer %0d, requests lane:word%s, coalescing %s)",
+                         what, lane, latency, expected, bank, pointer, requests, model.coalescing ? "on" : "off"));
+      end
+    if (check == SLOT_ALONE) model.bank_pointer[bank] = -1;
+
+    if (check == SLOT_GROUP) begin
+      int lanes[$];
+      int positions[$];
+      for (int lane = 0; lane < 8; lane++)
+        if (sending[lane]) begin
+          lanes.push_back(lane);
+          positions.push_back(slot_position[lane]);
+          bound_known(what, lane, slot_position[lane]);
+        end
+      if (!model.shared_results(lanes, positions, what)) fail(model.error);
+    end
+    run_cycles(3);
+  endtask
+
+  function automatic void fill(output int array[8], input int value);
+    for (int lane = 0; lane < 8; lane++) array[lane] = value;
+  endfunction
+
+  function automatic void no_delay(output int delay[8]);
+    fill(delay, 0);
+  endfunction
+
+  // The bank's pointer is set to `pointer` by a lone grant to the lane before it.
+  task automatic prime(int bank, int pointer, int word);
+    int value[8];
+    int delay[8];
+    int lane = (pointer + 7) % 8;
+    fill(value, 0);
+    no_delay(delay);
+    if (model.bank_pointer[bank] < 0) model.bank_pointer[bank] = 0;
+    value[lane] = element_at(bank, word);
+    slot("lone index setting the pointer", bank, 8'(1 << lane), value, delay, SLOT_EXACT);
+  endtask
+
+  // Lanes p and p - 1 on two words of the bank, so p is served first only if the pointer is p.
+  task automatic probe_pointer(string what, int bank);
+    int value[8];
+    int delay[8];
+    int lane = model.bank_pointer[bank];
+    fill(value, 0);
+    no_delay(delay);
+    value[lane] = element_at(bank, 1);
+    value[(lane + 7) % 8] = element_at(bank, 2);
+    slot({"pointer after ", what}, bank, 8'(1 << lane) | 8'(1 << ((lane + 7) % 8)), value, delay, SLOT_EXACT);
+  endtask
+
+  // SHARED STREAMS
+  // Every lane sends the same indices at full rate into a written source, apart from the out-of-range
+  // ones, so in each cycle the lanes' requests name one word.
+
+  task automatic shared_stream(string what, int sew_code, int regs_code, int out_every);
+    int size = size_of(sew_code, regs_code);
+    int first[8];
+    stim.set_rates(100, 100, 100, 100);
+    stim.defer_indices = 1'b1;
+    stim.plan_config(sew_code, regs_code);
+    for (int lane = 0; lane < 8; lane++) first[lane] = next_position(lane);
+    stim.plan_gather(size, PATTERN_SAME);
+    if (out_every > 0)
+      for (int lane = 0; lane < 8; lane++)
+        for (int step = (out_every - lane % out_every) % out_every; step < size / 8; step += out_every)
+          stim.set_index(lane, step, stim.out_of_range(size));
+    stim.defer_indices = 1'b0;
+    wait_writes(what);
+    run_cycles(12);
+    shared_probe = model.coalescing;
+    stim.release_indices();
+    drain(what);
+    shared_probe = 1'b0;
+    if (model.coalescing)
+      for (int lane = 0; lane < 8; lane++)
+        for (int position = first[lane]; position < first[lane] + size / 8; position++)
+          if (model.result_edge[lane][position] - model.index_edge[lane][position] != MIN_LATENCY)
+            fail($sformatf("%s: lane %0d index %0d (value %0d) has its result %0d edges after it, expected %0d; the lanes' requests of each cycle name one word and must share one grant",
+                           what, lane, position - first[lane], model.index_value[lane][position],
+                           model.result_edge[lane][position] - model.index_edge[lane][position], MIN_LATENCY));
+  endtask
+
+  // TESTS
+
+  task automatic test_coalesce_pair();
+    int value[8];
+    int delay[8];
+    int pair = 0;
+
+    // every pair of lanes on one word, at every pointer
+    slots_begin(0, 0, 0, 2);
+    for (int first = 0; first < 8; first++)
+      for (int second = first + 1; second < 8; second++) begin
+        int bank = (first + second) % 8;
+        int word = (5 * pair + 3) % slot_words;
+        fill(value, 0);
+        no_delay(delay);
+        prime(bank, pair % 8, (word + 1) % slot_words);
+        value[first] = element_at(bank, word);
+        value[second] = value[first];
+        slot($sformatf("lanes %0d and %0d on one word", first, second), bank, 8'(1 << first) | 8'(1 << second), value, delay, SLOT_EXACT);
+        probe_pointer($sformatf("lanes %0d and %0d on one word", first, second), bank);
+        pair++;
+      end
+
+    // the example of the interface, lanes 1, 3, 4 and 6 on words 5, 9, 5 and 5
+    slots_next("pairs of lanes");
+    for (int pointer = 0; pointer < 8; pointer++) begin
+      int bank = (pointer * 5 + 2) % 8;
+      fill(value, 0);
+      no_delay(delay);
+      prime(bank, pointer, 20);
+      value[1] = element_at(bank, 5);
+      value[3] = element_at(bank, 9);
+      value[4] = value[1];
+      value[6] = value[1];
+      slot($sformatf("lanes 1, 3, 4 and 6 at pointer %0d", pointer), bank, 8'b0101_1010, value, delay, SLOT_EXACT);
+      probe_pointer($sformatf("lanes 1, 3, 4 and 6 at pointer %0d", pointer), bank);
+    end
+
+    // one word sent one edge apart is served twice, each lane alone
+    for (int step = 0; step < 8; step++) begin
+      int early = step;
+      int late = (step + 3) % 8;
+      int bank = (step + 4) % 8;
+      fill(value, 0);
+      no_delay(delay);
+      value[early] = element_at(bank, 40 + step);
+      value[late] = value[early];
+      delay[late] = 1;
+      slot($sformatf("lanes %0d and %0d on one word one edge apart", early, late), bank, 8'(1 << early) | 8'(1 << late), value, delay, SLOT_ALONE);
+    end
+
+    // A lane that sends a value twice gets two results. With a second lane on the first of them,
+    // coalescing serves the second lane with the first grant and the lane's own second index alone.
+    for (int step = 0; step < 8; step++) begin
+      int twice = step;
+      int other = (step + 5) % 8;
+      int bank = (3 * step + 1) % 8;
+      int first = model.index_value[twice].size() + stim.index_queue[twice].size();
+      longint start = cycle;
+      stim.index_deferred[twice][0] = 16'(element_at(bank, 60 + step));
+      stim.index_deferred[twice][1] = stim.index_deferred[twice][0];
+      release_next(twice, 2);
+      slot_left[twice] -= 2;
+      if (step % 2 == 1) begin
+        stim.index_deferred[other][0] = stim.index_queue[twice][0];
+        release_next(other, 1);
+        slot_left[other]--;
+      end
+      while (model.result_edge[twice].size() < first + 2 || model.results_missing(other) > 0) begin
+        if (cycle - start > 300) fail($sformatf("one value twice from lane %0d: no results; %s", twice, model.state_text()));
+        settle();
+      end
+      for (int position = first; position < first + 2; position++)
+        if ((step % 2 == 0 || model.coalescing) && model.result_edge[twice][position] - model.index_edge[twice][position] != MIN_LATENCY)
+          fail($sformatf("one value twice from lane %0d%s: result %0d comes %0d edges after its index, expected %0d",
+                         twice, step % 2 == 1 ? $sformatf(", with lane %0d on its first", other) : "", position - first,
+                         model.result_edge[twice][position] - model.index_edge[twice][position], MIN_LATENCY));
+      if (step % 2 == 1 && model.coalescing &&
+          model.result_edge[other][$] != model.result_edge[twice][first])
+        fail($sformatf("one value twice from lane %0d: lane %0d, on the same word at the same edge, has its result at edge %0d, not with the first at edge %0d",
+                       twice, other, model.result_edge[other][$], model.result_edge[twice][first]));
+      run_cycles(3);
+    end
+    slots_end("lanes on one word");
+  endtask
+
+  task automatic test_coalesce_eight();
+    int value[8];
+    int delay[8];
+    for (int half = 0; half < 2; half++) begin
+      if (half == 0) slots_begin(0, 0, 0, 2);
+      else slots_next("eight lanes on one word");
+      for (int pointer = 0; pointer < 8; pointer++) begin
+        int bank = (pointer * 3 + half) % 8;
+        int word = half == 0 ? (pointer * 5 + 2) % slot_words : slot_words - 1 - 9 * pointer;
+        fill(value, element_at(bank, word));
+        no_delay(delay);
+        prime(bank, pointer, (word + 3) % slot_words);
+        slot($sformatf("eight lanes on word %0d at pointer %0d", word, pointer), bank, 8'hFF, value, delay, SLOT_EXACT);
+        probe_pointer($sformatf("eight lanes at pointer %0d", pointer), bank);
+        if (half == 1) begin
+          // two words, four lanes each
+          prime(bank, pointer, 7);
+          for (int lane = 0; lane < 8; lane++) value[lane] = element_at(bank, (lane + pointer) % 2 == 0 ? word : (word + 8) % slot_words);
+          slot($sformatf("eight lanes on two words at pointer %0d", pointer), bank, 8'hFF, value, delay, SLOT_EXACT);
+          probe_pointer($sformatf("eight lanes on two words at pointer %0d", pointer), bank);
+        end
+      end
+    end
+    slots_end("eight lanes on one word");
+
+    shared_stream("eight lanes on one word a cycle, SEW 8, R 1", 0, 0, 0);
+    shared_stream("eight lanes on one word a cycle, SEW 64, R 4", 3, 2, 0);
+    shared_stream("eight lanes on one word a cycle, SEW 16, R 8", 1, 3, 0);
+  endtask
+
+  // Lanes send one word of a gather whose fill is still running, so row writes block the bank in
+  // some of the cycles in which the lanes request it.
+  task automatic test_coalesce_fill();
+    int value[8];
+    int delay[8];
+    int spacing[4] = '{3, 2, 4, 1};
+    for (int variant = 0; variant < 8; variant++) begin
+      int base = model.write_data[0].size() + stim.write_queue[0].size();
+      int row = variant % 3;
+      stim.set_rates(100, 100, 100, 100);
+      stim.defer_indices = 1'b1;
+      stim.plan_config(0, 0);
+      stim.plan_gather(256, PATTERN_OUT);
+      stim.defer_indices = 1'b0;
+      slot_geometry(0, 0);
+      stim.write_every = spacing[variant % 4];
+      while (row < slot_words - 2) begin
+        int bank = (row + variant) % 8;
+        longint start = cycle;
+        logic [7:0] sending = variant < 4 ? 8'hFF : 8'(8'hFF << (variant - 4)) | 8'h01;
+        while (model.write_data[(row + variant) % 8].size() < base + row + 3) begin
+          if (cycle - start > 3000) fail($sformatf("bench: row %0d of the fill was not accepted; %s", row + 2, model.state_text()));
+          settle();
+        end
+        run_cycles((row + variant) % 3);
+        fill(value, element_at(bank, row));
+        no_delay(delay);
+        slot($sformatf("lanes %b on word %0d of bank %0d during a fill, one row every %0d cycles", sending, row, bank, stim.write_every),
+             bank, sending, value, delay, SLOT_GROUP);
+        row += 2 + variant % 3;
+      end
+      stim.write_every = 1;
+      slots_end("one word during a fill");
+    end
+
+    // Under a fill at full rate the reads wait for its end, and then share one grant.
+    for (int variant = 0; variant < 4; variant++) begin
+      int base = model.write_data[0].size() + stim.write_queue[0].size();
+      longint start;
+      stim.set_rates(100, 100, 100, 100);
+      stim.defer_indices = 1'b1;
+      stim.plan_config(0, variant % 2 == 0 ? 0 : 1);
+      stim.plan_gather(size_of(0, variant % 2 == 0 ? 0 : 1), PATTERN_OUT);
+      stim.defer_indices = 1'b0;
+      slot_geometry(0, variant % 2 == 0 ? 0 : 1);
+      start = cycle;
+      while (model.write_data[variant].size() < base + variant % 2 + 3) begin
+        if (cycle - start > 3000) fail($sformatf("bench: the fill at full rate did not start; %s", model.state_text()));
+        settle();
+      end
+      fill(value, element_at(variant, variant % 2));
+      no_delay(delay);
+      delay[variant] = variant;
+      slot($sformatf("eight lanes on word %0d while the fill runs at full rate, lane %0d %0d cycles late", variant % 2, variant, variant),
+           variant, 8'hFF, value, delay, SLOT_GROUP);
+      slots_end("one word during a fill at full rate");
+    end
+  endtask
+
+  // Every lane sends one word of the last row of a gather while that row is held back, around the
+  // edge at which the row is released.
+  task automatic test_coalesce_watermark();
+    for (int variant = 0; variant < 12; variant++) begin
+      int holder = (3 * variant + 1) % 8;
+      int source = (5 * variant + 2) % 8;
+      int stagger = variant % 3;
+      int release_at = (variant * 3) % 9;
+      int base = model.write_data[0].size() + stim.write_queue[0].size();
+      int position[8];
+      int order[8];
+      longint row_edge;
+      int lanes[$];
+      int positions[$];
+      longint start;
+
+      stim.set_rates(100, 100, 100, 100);
+      stim.defer_indices = 1'b1;
+      stim.plan_config(3, 0);
+      stim.plan_gather(32, PATTERN_OUT);
+      stim.plan_gather(32, PATTERN_IDENTITY);
+      stim.defer_indices = 1'b0;
+      slot_geometry(3, 0);
+      hold_write(holder, stim.write_queue[holder].size() - 3);
+      wait_held("last row of the gather held back", holder);
+      start = cycle;
+      while (model.write_data[source].size() < base + 5) begin
+        if (cycle - start > 3000) fail($sformatf("bench: the first row of the next source was not accepted; %s", model.state_text()));
+        settle();
+      end
+      run_cycles(8);
+
+      for (int step = 0; step < 8; step++) order[step] = (step * 3 + variant) % 8;
+      for (int step = 0; step <= 8; step++) begin
+        if (step == release_at) release_write(holder);
+        if (step == 8) break;
+        position[order[step]] = model.index_value[order[step]].size() + stim.index_queue[order[step]].size();
+        stim.index_deferred[order[step]][0] = 16'(source * 4 + 3);
+        release_next(order[step], 1);
+        slot_left[order[step]]--;
+        run_cycles(stagger == 0 ? 0 : stagger);
+      end
+      if (release_at > 8) release_write(holder);
+
+      start = cycle;
+      for (int lane = 0; lane < 8; lane++)
+        while (model.result_edge[lane].size() <= position[lane]) begin
+          if (cycle - start > 300) fail($sformatf("watermark variant %0d: lane %0d has no result; %s", variant, lane, model.state_text()));
+          settle();
+        end
+      row_edge = model.write_edge[holder][base + 3];
+      for (int lane = 0; lane < 8; lane++)
+        if (model.index_edge[lane][position[lane]] < row_edge) begin
+          lanes.push_back(lane);
+          positions.push_back(position[lane]);
+        end
+      if (lanes.size() > 1 && !model.shared_results(lanes, positions,
+                                                  $sformatf("watermark variant %0d, lanes waiting for row 3 (element %0d)", variant, source * 4 + 3)))
+        fail(model.error);
+      foreach (lanes[at]) bound_known($sformatf("watermark variant %0d", variant), lanes[at], positions[at]);
+      run_cycles(3);
+      slots_end($sformatf("one word at the watermark, variant %0d", variant));
+    end
+  endtask
+
+  task automatic test_coalesce_range();
+    int value[8];
+    int delay[8];
+    shared_stream("one word a cycle with every third index out of range, SEW 8, R 1", 0, 0, 3);
+    shared_stream("one word a cycle with every second index out of range, SEW 32, R 2", 2, 1, 2);
+    shared_stream("one word a cycle with every fifth index out of range, SEW 64, R 8", 3, 3, 5);
+
+    // Out-of-range indices beside a shared word and another word of the bank; they must neither
+    // join nor move the pointer. Their values repeat the shared word's low bits.
+    slots_begin(0, 0, 0, 2);
+    for (int pointer = 0; pointer < 8; pointer++) begin
+      int bank = (pointer * 7 + 3) % 8;
+      int word = (pointer * 3 + 1) % slot_words;
+      int shared_value = element_at(bank, word);
+      fill(value, shared_value);
+      no_delay(delay);
+      prime(bank, pointer, (word + 4) % slot_words);
+      value[pointer] = shared_value + slot_size;
+      value[(pointer + 4) % 8] = pointer % 2 == 0 ? 16'hFFFF : shared_value + 4 * slot_size;
+      value[(pointer + 2) % 8] = element_at(bank, (word + 2) % slot_words);
+      slot($sformatf("out-of-range lanes %0d and %0d beside one word at pointer %0d", pointer, (pointer + 4) % 8, pointer),
+           bank, 8'hFF, value, delay, SLOT_EXACT);
+      probe_pointer($sformatf("out-of-range lanes at pointer %0d", pointer), bank);
+    end
+    slots_end("out-of-range indices beside one word");
+  endtask
+
+  // Rates over overlapped gathers at full rate, first source write to last result.
+  task automatic rate_section(string name, int pattern, int hot_values);
+    longint results_before = results_total;
+    real rate;
+    stim.set_rates(100, 100, 100, 100);
+    first_write_edge = -1;
+    stim.plan_config(0, 1);
+    repeat (8) begin
+      stim.plan_gather(512, pattern);
+      if (hot_values > 0)
+        for (int lane = 0; lane < 8; lane++)
+          for (int step = 0; step < 64; step++) stim.set_index(lane, step, 16'(31 * stim.pick(0, hot_values - 1)));
+    end
+    drain(name);
+    rate = real'(results_total - results_before) / real'(last_result_edge - first_write_edge);
+    $display("FIGURE %s_results_per_cycle %0.3f", name, rate);
+  endtask
+
+  task automatic test_coalesce_rate();
+    longint broadcast256;
+    stim.set_rates(100, 100, 100, 100);
+    first_write_edge = -1;
+    stim.plan_config(0, 0);
+    stim.plan_gather(256, PATTERN_SAME);
+    drain("256-element gather with every lane on one word a cycle");
+    broadcast256 = last_result_edge - first_write_edge;
+    $display("FIGURE shared_gather256_cycles %0d", broadcast256);
+
+    rate_section("distinct_words", PATTERN_IDENTITY, 0);
+    rate_section("shared_words", PATTERN_SAME, 0);
+    rate_section("hot_table", PATTERN_RANDOM, 16);
+    if (model.coalescing && broadcast256 > 80)
+      fail($sformatf("256-element gather with every lane on one word a cycle took %0d cycles from first write to last result, limit 80",
+                     broadcast256));
+  endtask
+
+  // No in-range value is sent by more than one lane of a gather, so the final revision must give
+  // the same port trace as the base. The digest is compared between the two.
+  task automatic test_coalesce_distinct();
+    digest = 0;
+    digest_start = cycle;
+    for (int round = 0; round < 12; round++) begin
+      int sew_code = stim.pick(0, 3);
+      int regs_code = stim.pick(0, 3);
+      int size = size_of(sew_code, regs_code);
+      int count = stim.chance(50) ? size : stim.pick(1, size);
+      stim.set_rates(100, 100, 100, 100);
+      if (stim.chance(60)) stim.random_rates(stim.pick(30, 90));
+      stim.plan_config(sew_code, regs_code);
+      stim.plan_gather(count, PATTERN_RANDOM);
+      for (int lane = 0; lane < 8; lane++)
+        for (int step = 0; step < lane_share(count, register_elements(sew_code), lane); step++)
+          case (stim.pick(0, 5))
+            0:       stim.set_index(lane, step, stim.out_of_range(size));
+            1:       stim.set_index(lane, step, 16'(lane));
+            default: stim.set_index(lane, step, 16'(8 * stim.pick(0, size / 8 - 1) + lane));
+          endcase
+      if (round % 3 == 2) drain($sformatf("distinct words, round %0d", round));
+    end
+    drain("distinct words");
+    $display("distinct words: port digest %016h over edges %0d to %0d", digest, digest_start, cycle);
+  endtask
+
+  task automatic test_coalesce();
+    test_coalesce_distinct();
+    test_coalesce_pair();
+    test_coalesce_eight();
+    test_coalesce_fill();
+    test_coalesce_watermark();
+    test_coalesce_range();
+    test_coalesce_rate();
+  endtask
--- a/design.json
+++ b/design.json
@@ -29,17 +29,18 @@
     "seconds": 5,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=collisions",
-      "+test=backpressure",
-      "+test=stalls",
-      "+test=range",
-      "+test=eight",
-      "+test=packets",
-      "+test=reset",
-      "+test=chain",
-      "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=workload +coalescing",
+      "+test=collisions +coalescing",
+      "+test=backpressure +coalescing",
+      "+test=stalls +coalescing",
+      "+test=range +coalescing",
+      "+test=eight +coalescing",
+      "+test=packets +coalescing",
+      "+test=reset +coalescing",
+      "+test=chain +coalescing",
+      "+test=random +seed=1 +coalescing",
+      "+test=random +seed=2 +coalescing",
+      "+test=coalesce +coalescing"
     ]
   },
   "spec": "doc/interface.rst",
