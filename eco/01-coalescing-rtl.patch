Same-word coalescing in the arbiters and lane windows of the final revision (RTL).

diff --git a/design.json b/design.json
index 580f168..e79d70f 100644
--- a/design.json
+++ b/design.json
@@ -9,6 +9,7 @@
     "rtl/vgu_command.sv",
     "rtl/vgu_pass_sequencer.sv",
     "rtl/vgu_lane_issue.sv",
+    "rtl/vgu_request_match.sv",
     "rtl/vgu_bank_arbiter.sv",
     "rtl/vgu_read_crossbar.sv",
     "rtl/vgu_reorder.sv",
diff --git a/rtl/vgu.sv b/rtl/vgu.sv
index 419d637..6ac302e 100644
--- a/rtl/vgu.sv
+++ b/rtl/vgu.sv
@@ -65,9 +65,15 @@ module vgu #(
   // lanes
   logic [LANES-1:0][2:0]               issue_pointer;
   logic [LANES-1:0][2:0]               retire_pointer;
+  logic [LANES-1:0]                    request_valid;
   logic [LANES-1:0][15:0]              request_bank;
   logic [LANES-1:0][6:0]               request_word;
   logic [LANES-1:0]                    lane_grant;
+  logic [LANES-1:0][11:0]              won_key;
+  logic [LANES-1:0][11:0]              lost_key;
+  logic [LANES-1:0][LANES-1:0]         same_request;
+  logic [LANES-1:0][LANES-1:0]         request_compare;
+  logic                                match_checked;
   logic [LANES-1:0][15:0]              read_select;
   logic [LANES-1:0][63:0]              read_data;
   logic [LANES-1:0][REORDER_DEPTH-1:0] read_slot;
@@ -190,9 +196,12 @@ module vgu #(
       .half_owned       (half_owned),
       .half_owner       (half_owner),
       .half_watermark   (half_watermark),
+      .request_valid    (request_valid[lane]),
       .request_bank     (request_bank[lane]),
       .request_word     (request_word[lane]),
       .lane_grant       (lane_grant[lane]),
+      .won_key          (won_key[lane]),
+      .lost_key         (lost_key[lane]),
       .read_select      (read_select[lane]),
       .read_slot        (read_slot[lane]),
       .zero_slot        (zero_slot[lane]),
@@ -227,6 +236,43 @@ module vgu #(
     );
   end
 
+  // REQUEST MATCH
+  vgu_request_match request_match (
+    .clock        (core_clock),
+    .reset        (reset),
+    .won_key      (won_key),
+    .lost_key     (lost_key),
+    .lane_grant   (lane_grant),
+    .same_request (same_request)
+  );
+
+  // REQUEST MATCH CHECK
+  // same_request must equal a plain compare of the request registers in every
+  // cycle, so that a wrong pick of pair_match shows at the registers and not
+  // only as a late result. The check starts at the first reset.
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
+    for (genvar other = 0; other < LANES; other++) begin : g_other
+      if (other == lane) begin : g_self
+        assign request_compare[lane][other] = 1'b0;
+      end else begin : g_pair
+        assign request_compare[lane][other] = request_valid[lane] && request_valid[other]
+                                              && request_bank[lane] == request_bank[other]
+                                              && request_word[lane] == request_word[other];
+      end
+    end
+  end
+
+  always_ff @(posedge core_clock) begin
+    if (reset)
+      match_checked <= 1'b1;
+  end
+
+  always @(posedge core_clock) begin
+    if (match_checked)
+      assert (same_request == request_compare)
+        else $error("same_request %h differs from the request registers %h", same_request, request_compare);
+  end
+
   // BANKS
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
     logic        chip_enable;
@@ -241,6 +287,7 @@ module vgu #(
       .reset             (reset),
       .request_bank      (request_bank),
       .request_word      (request_word),
+      .same_request      (same_request),
       .grant             (grant[bank]),
       .bank_write        (bank_write),
       .bank_write_word   (bank_write_word),
diff --git a/rtl/vgu_bank_arbiter.sv b/rtl/vgu_bank_arbiter.sv
index db5a4c5..48e09e1 100644
--- a/rtl/vgu_bank_arbiter.sv
+++ b/rtl/vgu_bank_arbiter.sv
@@ -10,6 +10,7 @@ module vgu_bank_arbiter #(
   input  logic [7:0][15:0] request_bank,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [7:0][6:0]  request_word,
+  input  logic [7:0][7:0]  same_request,    // symmetric, zero on the diagonal
   output logic [7:0]       grant,
 
   // ROW WRITE
@@ -63,7 +64,12 @@ module vgu_bank_arbiter #(
       winner[lane] = request[lane] && !(|(request & ahead[lane]));
   end
 
-  assign grant = winner;
+  // SHARED GRANT
+  // Every lane whose request names the winner's bank and word joins its grant.
+  // Only the winner moves the pointer and drives the SRAM.
+  for (genvar lane = 0; lane < 8; lane++) begin : g_grant
+    assign grant[lane] = winner[lane] || |(winner & same_request[lane]);
+  end
 
   always_ff @(posedge clock) begin
     if (reset)
diff --git a/rtl/vgu_lane_issue.sv b/rtl/vgu_lane_issue.sv
index 7293600..868461f 100644
--- a/rtl/vgu_lane_issue.sv
+++ b/rtl/vgu_lane_issue.sv
@@ -25,10 +25,15 @@ module vgu_lane_issue #(
   input  logic [1:0][7:0]          half_watermark,
 
   // BANK REQUEST
+  output logic                     request_valid,
   output logic [15:0]              request_bank,   // all zero without a request
   output logic [6:0]               request_word,
   input  logic                     lane_grant,
 
+  // CANDIDATE KEYS
+  output logic [11:0]              won_key,        // valid, bank number, word
+  output logic [11:0]              lost_key,
+
   // CROSSBAR AND REORDER
   output logic [15:0]              read_select,
   output logic [REORDER_DEPTH-1:0] read_slot,      // one-hot, zero when no read
@@ -150,6 +155,7 @@ module vgu_lane_issue #(
   logic        decode_eligible;
   logic        new_ready;        // decoded index can be requested next cycle
   logic [15:0] new_bank;
+  logic [3:0]  new_bank_number;
 
   // HALF CONTEXT COPY
   logic [1:0]       owned_copy;
@@ -177,10 +183,10 @@ module vgu_lane_issue #(
   logic [DEPTH-1:0]       eligible_next;
   logic [DEPTH-1:0][15:0] entry_request_bank;
   logic [DEPTH-1:0][15:0] view_bank;        // with the decoded index at the tail
+  logic [DEPTH-1:0][3:0]  view_bank_number;
   logic [DEPTH-1:0][6:0]  view_word;
 
   // NEXT REQUEST
-  logic             request_valid;
   logic [DEPTH-1:0] request_entry;
   logic [DEPTH-1:0] ready_entries;
   logic [DEPTH-1:0] others;
@@ -196,6 +202,12 @@ module vgu_lane_issue #(
   logic             lost_new_first;
   logic             won_new;
   logic             lost_new;
+  logic [DEPTH-1:0] won_pick;         // the choices ahead of the reset clear
+  logic [DEPTH-1:0] lost_pick;
+  logic [3:0]       won_key_bank;
+  logic [3:0]       lost_key_bank;
+  logic [6:0]       won_key_word;
+  logic [6:0]       lost_key_word;
 
   // Kept as nets so that synthesis leaves the grant as a plain 2:1 select.
   // Folding it into the entry choice costs about four gate levels in the loop.
@@ -354,6 +366,7 @@ module vgu_lane_issue #(
   assign decode_eligible = decode_owner[0] ? decode_below[0] : decode_owner[1] && decode_below[1];
   assign new_ready       = decode_fire && !decode_out_of_range && decode_eligible;
   assign new_bank        = bank_onehot(!decode_owner[0], decode_bank);
+  assign new_bank_number = {!decode_owner[0], decode_bank};
 
   // SLOT ALLOCATION
   assign allocate = tail_slot & {DEPTH{decode_fire}};
@@ -425,6 +438,7 @@ module vgu_lane_issue #(
     assign entry_lower[slot]        = entry_owner[slot][0];
     assign entry_request_bank[slot] = bank_onehot(entry_upper[slot], entry_bank[slot]);
     assign view_bank[slot]          = allocate[slot] ? new_bank : entry_request_bank[slot];
+    assign view_bank_number[slot]   = allocate[slot] ? new_bank_number : {entry_upper[slot], entry_bank[slot]};
     assign view_word[slot]          = allocate[slot] ? decode_word : entry_word[slot];
     assign view_gather[slot]        = allocate[slot] ? gather_pointer : entry_gather[slot];
   end
@@ -485,24 +499,46 @@ module vgu_lane_issue #(
   // Reset clears both outcomes, which keeps it off the grant path.
   assign won_new     = won_new_first && new_ready;
   assign lost_new    = lost_new_first && new_ready;
-  assign won_choice  = {DEPTH{!reset}} & (won_new ? tail_slot : won_old);
-  assign lost_choice = {DEPTH{!reset}} & (lost_new ? tail_slot : lost_fallback);
+  assign won_pick    = won_new ? tail_slot : won_old;
+  assign lost_pick   = lost_new ? tail_slot : lost_fallback;
+  assign won_choice  = {DEPTH{!reset}} & won_pick;
+  assign lost_choice = {DEPTH{!reset}} & lost_pick;
   assign won_valid   = |won_choice;
   assign lost_valid  = |lost_choice;
 
   always_comb begin
     won_bank  = '0;
     lost_bank = '0;
-    won_word  = '0;
-    lost_word = '0;
     for (int slot = 0; slot < DEPTH; slot++) begin
       won_bank  |= view_bank[slot] & {16{won_choice[slot]}};
       lost_bank |= view_bank[slot] & {16{lost_choice[slot]}};
-      won_word  |= view_word[slot] & {7{won_choice[slot]}};
-      lost_word |= view_word[slot] & {7{lost_choice[slot]}};
     end
   end
 
+  // CANDIDATE KEYS
+  // The keys take the choices ahead of the reset clear, which keeps the reset
+  // fan-out off the comparators, and the words are cleared after the select
+  // so that key and request share it. The bank number is selected beside the
+  // one-hot bank rather than encoded from it, which would put two more levels
+  // on the match path.
+  always_comb begin
+    won_key_bank  = '0;
+    lost_key_bank = '0;
+    won_key_word  = '0;
+    lost_key_word = '0;
+    for (int slot = 0; slot < DEPTH; slot++) begin
+      won_key_bank  |= view_bank_number[slot] & {4{won_pick[slot]}};
+      lost_key_bank |= view_bank_number[slot] & {4{lost_pick[slot]}};
+      won_key_word  |= view_word[slot] & {7{won_pick[slot]}};
+      lost_key_word |= view_word[slot] & {7{lost_pick[slot]}};
+    end
+  end
+
+  assign won_key   = {|won_pick, won_key_bank, won_key_word};
+  assign lost_key  = {|lost_pick, lost_key_bank, lost_key_word};
+  assign won_word  = {7{!reset}} & won_key_word;
+  assign lost_word = {7{!reset}} & lost_key_word;
+
   always_ff @(posedge clock) begin
     request_valid <= lane_grant ? won_valid : lost_valid;
     request_entry <= lane_grant ? won_choice : lost_choice;
diff --git a/rtl/vgu_request_match.sv b/rtl/vgu_request_match.sv
new file mode 100644
index 0000000..9f295e9
--- /dev/null
+++ b/rtl/vgu_request_match.sv
@@ -0,0 +1,55 @@
+// Same-word match of the lanes' next requests, prepared a cycle ahead of the grant.
+module vgu_request_match (
+  input  logic             clock,
+  input  logic             reset,
+
+  // CANDIDATE KEYS
+  input  logic [7:0][11:0] won_key,        // valid, bank number, word
+  input  logic [7:0][11:0] lost_key,
+  input  logic [7:0]       lane_grant,
+
+  // TO THE ARBITERS
+  output logic [7:0][7:0]  same_request    // symmetric, zero on the diagonal
+);
+
+  function automatic logic key_match(input logic [11:0] key, input logic [11:0] other);
+    return key[11] && other[11] && key[10:0] == other[10:0];
+  endfunction
+
+  logic [7:0] lane_granted;
+
+  // GRANTS OF THE LAST EDGE
+  always_ff @(posedge clock) begin
+    if (reset)
+      lane_granted <= '0;
+    else
+      lane_granted <= lane_grant;
+  end
+
+  // PAIRS
+  // Entry {a, b} of pair_match holds the match for the first lane's request
+  // after grant a and the second lane's after grant b, so the registered
+  // grants pick the entry that the request registers now hold.
+  for (genvar first = 0; first < 8; first++) begin : g_first
+    assign same_request[first][first] = 1'b0;
+
+    for (genvar second = first + 1; second < 8; second++) begin : g_second
+      logic [3:0] candidate_match;
+      logic [3:0] pair_match;
+
+      // The reset clear is one more input of the compare's AND tree rather
+      // than a gate in front of the register, which keeps the path at two levels.
+      assign candidate_match[3] = !reset && key_match(won_key[first], won_key[second]);
+      assign candidate_match[2] = !reset && key_match(won_key[first], lost_key[second]);
+      assign candidate_match[1] = !reset && key_match(lost_key[first], won_key[second]);
+      assign candidate_match[0] = !reset && key_match(lost_key[first], lost_key[second]);
+
+      always_ff @(posedge clock)
+        pair_match <= candidate_match;
+
+      assign same_request[first][second] = pair_match[{lane_granted[first], lane_granted[second]}];
+      assign same_request[second][first] = same_request[first][second];
+    end
+  end
+
+endmodule
