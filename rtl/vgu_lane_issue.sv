// Lane index port, decode, issue window and bank request of one lane.
module vgu_lane_issue #(
  parameter int LANE          = 0,
  parameter int REORDER_DEPTH = 4
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     ports_closed,
  input  logic                     scan_enable,

  // INDEX PORT
  input  logic                     lane_index_valid,
  output logic                     lane_index_ready,
  input  logic [15:0]              lane_index,

  // GATHER TABLE
  input  logic [7:0]               gather_live,
  input  logic [7:0][1:0]          gather_sew,
  input  logic [7:0][1:0]          gather_regs,
  input  logic [7:0][11:0]         gather_count,

  // HALF CONTEXTS
  input  logic [1:0]               half_owned,
  input  logic [1:0][2:0]          half_owner,
  input  logic [1:0][7:0]          half_watermark,

  // BANK REQUEST
  output logic [15:0]              request_bank,   // all zero without a request
  output logic [6:0]               request_word,
  input  logic                     lane_grant,

  // CROSSBAR AND REORDER
  output logic [15:0]              read_select,
  output logic [REORDER_DEPTH-1:0] read_slot,      // one-hot, zero when no read
  output logic [REORDER_DEPTH-1:0] zero_slot,      // one-hot, zero when none
  input  logic [REORDER_DEPTH-1:0] oldest_slot,
  input  logic                     retire,
  input  logic                     result_valid,

  // LANE POINTERS
  output logic [2:0]               issue_pointer,
  output logic [2:0]               retire_pointer
);

  localparam int DEPTH = REORDER_DEPTH;

  // Slots at or after the one-hot slot
  function automatic logic [DEPTH-1:0] from_slot(input logic [DEPTH-1:0] slot);
    logic [DEPTH-1:0] from;
    from[0] = slot[0];
    for (int index = 1; index < DEPTH; index++)
      from[index] = from[index-1] || slot[index];
    return from;
  endfunction

  // First slot in circular order starting at start
  function automatic logic [DEPTH-1:0] first_from(input logic [DEPTH-1:0] slots,
                                                  input logic [DEPTH-1:0] start);
    logic [DEPTH-1:0] upper;
    logic [DEPTH-1:0] first_upper;
    logic [DEPTH-1:0] first_any;
    logic             seen_upper;
    logic             seen_any;
    upper      = slots & from_slot(start);
    seen_upper = 1'b0;
    seen_any   = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      first_upper[index] = upper[index] && !seen_upper;
      first_any[index]   = slots[index] && !seen_any;
      seen_upper         = seen_upper || upper[index];
      seen_any           = seen_any || slots[index];
    end
    return seen_upper ? first_upper : first_any;
  endfunction

  function automatic logic [DEPTH-1:0] next_slot(input logic [DEPTH-1:0] slot);
    return {slot[DEPTH-2:0], slot[DEPTH-1]};
  endfunction

  // share(l) = (C / E) x S + min(S, max(0, (C mod E) - l x S)), with E = 8 x S
  function automatic logic [8:0] lane_share(input logic [11:0] count, input logic [1:0] sew);
    logic [8:0] slice;
    logic [2:0] last_lane;     // lane that holds the end of the partial register
    logic [7:0] full_lanes;    // lanes below it
    logic [8:0] part;
    slice      = 9'd32 >> sew;
    last_lane  = 3'(count >> (3'd5 - {1'b0, sew}));
    full_lanes = (8'd1 << last_lane) - 8'd1;
    if (full_lanes[LANE])
      part = slice;
    else if (last_lane == 3'(LANE))
      part = count[8:0] & (slice - 9'd1);
    else
      part = 9'd0;
    return (count[11:3] & ~(slice - 9'd1)) + part;
  endfunction

  // Index bits 10:5 that lie at or above log2 N = R code + 8 - SEW code
  function automatic logic [5:0] range_limit(input logic [1:0] sew, input logic [1:0] regs);
    logic [5:0] limit;
    for (int bit_index = 0; bit_index < 6; bit_index++)
      limit[bit_index] = bit_index + int'(sew) >= int'(regs) + 3;
    return limit;
  endfunction

  function automatic logic [15:0] bank_onehot(input logic upper, input logic [2:0] bank);
    return 16'd1 << {upper, bank};
  endfunction

  // INDEX REGISTER
  logic        index_valid;
  logic        index_valid_next;
  logic [15:0] index_value;
  logic        index_transfer;
  logic        index_clock;

  // DECODE CONTEXT
  logic [2:0]  gather_pointer;   // gather of the next index to decode
  logic [2:0]  gather_pointer_next;
  logic        context_valid;
  logic        context_valid_next;
  logic [8:0]  context_remaining;
  logic [3:0]  context_layout;   // one-hot SEW code
  logic        context_fixed;    // R = 8, the half follows the register
  logic [5:0]  context_limit;
  logic [2:0]  lookup_gather;
  logic        lookup_live;
  logic [1:0]  lookup_sew;
  logic [1:0]  lookup_regs;
  logic [11:0] lookup_count;
  logic        lookup_empty;     // no index of the gather for this lane
  logic        context_open;
  logic        context_skip;
  logic        decode_fire;
  logic        decode_last;

  // DECODE
  logic [6:0]  decode_word;
  logic [2:0]  decode_lane;
  logic        decode_upper;
  logic [2:0]  decode_bank;
  logic [1:0]  decode_halves;
  logic        decode_out_of_range;
  logic [1:0]  decode_owner;     // halves open to the gather of the index
  logic [3:0][6:0] layout_word;  // word q for each SEW code
  logic [3:0][2:0] layout_lane;
  logic [3:0]      layout_upper;
  logic [1:0][3:0] layout_below; // q below the watermark, by half and SEW code
  logic [1:0]  decode_below;
  logic        decode_eligible;
  logic        new_ready;        // decoded index can be requested next cycle
  logic [15:0] new_bank;

  // HALF CONTEXT COPY
  logic [1:0]       owned_copy;
  logic [1:0][2:0]  owner_copy;
  logic [1:0][7:0]  watermark_copy;

  // WINDOW
  logic [DEPTH-1:0]       tail_slot;
  logic [3:0]             slots_used;
  logic [3:0]             slots_after_decode;
  logic                   slot_free;
  logic                   slot_free_next;
  logic [DEPTH-1:0]       allocate;
  logic [DEPTH-1:0]       zero_delay;
  logic [DEPTH-1:0]       entry_clock;
  logic [DEPTH-1:0][2:0]  entry_gather;
  logic [DEPTH-1:0][6:0]  entry_word;
  logic [DEPTH-1:0][2:0]  entry_bank;
  logic [DEPTH-1:0][1:0]  entry_halves;
  logic [DEPTH-1:0]       entry_pending;    // allocated and not yet granted
  logic [DEPTH-1:0]       entry_eligible;
  logic [DEPTH-1:0]       entry_upper;      // requests go to half 1
  logic [DEPTH-1:0][1:0]  entry_owner;
  logic [DEPTH-1:0]       entry_lower;      // the entry's gather owns half 0
  logic [DEPTH-1:0]       eligible_next;
  logic [DEPTH-1:0][15:0] entry_request_bank;
  logic [DEPTH-1:0][15:0] view_bank;        // with the decoded index at the tail
  logic [DEPTH-1:0][6:0]  view_word;

  // NEXT REQUEST
  logic             request_valid;
  logic [DEPTH-1:0] request_entry;
  logic [DEPTH-1:0] ready_entries;
  logic [DEPTH-1:0] others;
  logic [DEPTH-1:0] oldest_pending;
  logic [DEPTH-1:0] next_pending;
  logic [DEPTH-1:0] after_request;
  logic [DEPTH-1:0] younger;          // between the request and the tail
  logic             younger_wraps;
  logic [DEPTH-1:0] won_old;
  logic [DEPTH-1:0] lost_old;
  logic [DEPTH-1:0] lost_fallback;
  logic             won_new_first;
  logic             lost_new_first;
  logic             won_new;
  logic             lost_new;

  // Kept as nets so that synthesis leaves the grant as a plain 2:1 select.
  // Folding it into the entry choice costs about four gate levels in the loop.
  (* keep *) logic             won_valid;
  (* keep *) logic             lost_valid;
  (* keep *) logic [DEPTH-1:0] won_choice;
  (* keep *) logic [DEPTH-1:0] lost_choice;
  (* keep *) logic [15:0]      won_bank;
  (* keep *) logic [15:0]      lost_bank;
  (* keep *) logic [6:0]       won_word;
  (* keep *) logic [6:0]       lost_word;

  // POINTERS
  logic [DEPTH-1:0]      pending_kept;     // pending after this edge if the request loses
  logic [DEPTH-1:0]      pending_won;
  logic [DEPTH-1:0]      oldest_kept;
  logic [DEPTH-1:0]      oldest_won;
  logic [DEPTH-1:0][2:0] view_gather;
  (* keep *) logic [2:0] issue_kept;     // kept for the grant select, as above
  (* keep *) logic [2:0] issue_won;
  logic [2:0]            oldest_gather;
  logic [2:0]            result_gather;

  // INDEX REGISTER
  // lane_index_ready promises that whatever the index register holds after
  // this edge decodes at the next one, so a transfer never meets a full register.
  assign index_transfer   = lane_index_valid && lane_index_ready;
  assign index_valid_next = index_transfer || (index_valid && !decode_fire);

  vgu_clock_gate index_gate (
    .clock       (clock),
    .enable      (index_transfer),
    .test_enable (scan_enable),
    .gated_clock (index_clock)
  );

  always_ff @(posedge index_clock)
    index_value <= lane_index;

  always_ff @(posedge clock) begin
    if (reset) begin
      index_valid <= 1'b0;
      decode_fire <= 1'b0;
    end else begin
      index_valid <= index_valid_next;
      decode_fire <= index_valid_next && context_valid_next && slot_free_next;
    end
  end

  always_ff @(posedge clock) begin
    if (ports_closed)
      lane_index_ready <= 1'b0;
    else
      lane_index_ready <= !index_valid_next || (context_valid_next && slot_free_next);
  end

  // GATHER POINTER
  // While a gather is open the lookup looks one gather ahead, so the next
  // context is ready at the last index and the gathers follow without a gap.
  // lookup_gather is gather_pointer + context_valid, held as its own register.
  assign lookup_live   = gather_live[lookup_gather];
  assign lookup_sew    = gather_sew[lookup_gather];
  assign lookup_regs   = gather_regs[lookup_gather];
  assign lookup_count  = gather_count[lookup_gather];

  // share(l) is zero exactly when C <= l x S
  assign lookup_empty = lookup_count <= 12'(LANE * 32) >> lookup_sew;

  assign decode_last        = decode_fire && context_remaining == 9'd1;
  assign context_open       = (!context_valid || decode_last) && lookup_live && !lookup_empty;
  assign context_skip       = !context_valid && lookup_live && lookup_empty;
  assign context_valid_next = context_open || (context_valid && !decode_last);

  assign gather_pointer_next = gather_pointer + {2'b00, decode_last || context_skip};

  always_ff @(posedge clock) begin
    if (reset) begin
      gather_pointer <= 3'd0;
      lookup_gather  <= 3'd0;
      context_valid  <= 1'b0;
    end else begin
      gather_pointer <= gather_pointer_next;
      lookup_gather  <= gather_pointer_next + {2'b00, context_valid_next};
      context_valid  <= context_valid_next;
    end
  end

  always_ff @(posedge clock) begin
    if (context_open) begin
      context_remaining <= lane_share(lookup_count, lookup_sew);
      context_layout    <= 4'd1 << lookup_sew;
      context_fixed     <= lookup_regs == 2'd3;
      context_limit     <= range_limit(lookup_sew, lookup_regs);
    end else if (decode_fire) begin
      context_remaining <= context_remaining - 9'd1;
    end
  end

  // DECODE
  // Word q = (r mod 4) x S + o, source lane l' and r / 4 sit in fixed index
  // fields for each SEW code.
  assign layout_word[0]  = {index_value[9:8], index_value[4:0]};
  assign layout_word[1]  = {1'b0, index_value[8:7], index_value[3:0]};
  assign layout_word[2]  = {2'b00, index_value[7:6], index_value[2:0]};
  assign layout_word[3]  = {3'b000, index_value[6:5], index_value[1:0]};
  assign layout_lane[0]  = index_value[7:5];
  assign layout_lane[1]  = index_value[6:4];
  assign layout_lane[2]  = index_value[5:3];
  assign layout_lane[3]  = index_value[4:2];
  assign layout_upper    = index_value[10:7];

  always_comb begin
    decode_word  = '0;
    decode_lane  = '0;
    decode_upper = 1'b0;
    for (int layout = 0; layout < 4; layout++) begin
      decode_word  |= layout_word[layout] & {7{context_layout[layout]}};
      decode_lane  |= layout_lane[layout] & {3{context_layout[layout]}};
      decode_upper |= layout_upper[3 - layout] && context_layout[layout];
    end
  end

  assign decode_bank         = decode_word[2:0] + decode_lane;
  assign decode_halves       = context_fixed ? {decode_upper, !decode_upper} : 2'b11;
  assign decode_out_of_range = |index_value[15:11] || |(index_value[10:5] & context_limit);

  // HALF CONTEXT COPY
  always_ff @(posedge clock) begin
    if (reset)
      owned_copy <= 2'b00;
    else
      owned_copy <= half_owned;
    owner_copy     <= half_owner;
    watermark_copy <= half_watermark;
  end

  // ELIGIBILITY
  // The half comes from ownership alone and the watermark only qualifies it.
  // A gather below eight registers owns one half, and an eight-register index
  // names its own half, so at most one half matches.
  for (genvar half = 0; half < 2; half++) begin : g_decode_half
    assign decode_owner[half] = decode_halves[half] && owned_copy[half]
                                && owner_copy[half] == gather_pointer;
  end

  // The watermark compare is made for every SEW code straight from the index
  // register and selected afterwards, which keeps the field select off this path.
  for (genvar half = 0; half < 2; half++) begin : g_below
    for (genvar layout = 0; layout < 4; layout++) begin : g_layout
      assign layout_below[half][layout] = {1'b0, layout_word[layout]} < watermark_copy[half];
    end

    assign decode_below[half] = |(layout_below[half] & context_layout);
  end

  assign decode_eligible = decode_owner[0] ? decode_below[0] : decode_owner[1] && decode_below[1];
  assign new_ready       = decode_fire && !decode_out_of_range && decode_eligible;
  assign new_bank        = bank_onehot(!decode_owner[0], decode_bank);

  // SLOT ALLOCATION
  assign allocate = tail_slot & {DEPTH{decode_fire}};

  // An out-of-range index completes at the edge at which a read would have
  // written its slot, so that no result is presented before edge t + 4.
  always_ff @(posedge clock) begin
    if (reset) begin
      zero_delay <= '0;
      zero_slot  <= '0;
    end else begin
      zero_delay <= allocate & {DEPTH{decode_out_of_range}};
      zero_slot  <= zero_delay;
    end
  end

  // retire comes from the result port in this cycle, so it selects last.
  assign slots_after_decode = slots_used + {3'd0, decode_fire};
  assign slot_free_next     = retire || slots_after_decode != 4'(DEPTH);

  always_ff @(posedge clock) begin
    if (reset) begin
      tail_slot  <= DEPTH'(1);
      slots_used <= 4'd0;
      slot_free  <= 1'b1;
    end else begin
      if (decode_fire)
        tail_slot <= next_slot(tail_slot);
      slots_used <= slots_after_decode - {3'd0, retire};
      slot_free  <= slot_free_next;
    end
  end

  // WINDOW ENTRIES
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic [2:0] gather;
    logic [6:0] word;
    logic [2:0] bank;
    logic [1:0] halves;

    vgu_clock_gate entry_gate (
      .clock       (clock),
      .enable      (allocate[slot]),
      .test_enable (scan_enable),
      .gated_clock (entry_clock[slot])
    );

    always_ff @(posedge entry_clock[slot]) begin
      gather <= gather_pointer;
      word   <= decode_word;
      bank   <= decode_bank;
      halves <= decode_halves;
    end

    assign entry_gather[slot] = gather;
    assign entry_word[slot]   = word;
    assign entry_bank[slot]   = bank;
    assign entry_halves[slot] = halves;

    for (genvar half = 0; half < 2; half++) begin : g_half
      assign entry_owner[slot][half] = entry_halves[slot][half] && owned_copy[half]
                                       && owner_copy[half] == entry_gather[slot];
    end

    assign eligible_next[slot] = entry_owner[slot][0] ? {1'b0, entry_word[slot]} < watermark_copy[0]
                                                      : entry_owner[slot][1]
                                                        && {1'b0, entry_word[slot]} < watermark_copy[1];

    assign entry_lower[slot]        = entry_owner[slot][0];
    assign entry_request_bank[slot] = bank_onehot(entry_upper[slot], entry_bank[slot]);
    assign view_bank[slot]          = allocate[slot] ? new_bank : entry_request_bank[slot];
    assign view_word[slot]          = allocate[slot] ? decode_word : entry_word[slot];
    assign view_gather[slot]        = allocate[slot] ? gather_pointer : entry_gather[slot];
  end

  // Eligibility only grows while an entry is pending, because its gather
  // keeps the half until every lane has issued past it.
  always_ff @(posedge clock) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (allocate[slot]) begin
        entry_eligible[slot] <= decode_eligible;
        entry_upper[slot]    <= !decode_owner[0];
      end else begin
        entry_eligible[slot] <= eligible_next[slot];
        entry_upper[slot]    <= !entry_lower[slot];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      entry_pending <= '0;
    else
      entry_pending <= (entry_pending & ~(request_entry & {DEPTH{lane_grant}}))
                       | (allocate & {DEPTH{!decode_out_of_range}});
  end

  // NEXT REQUEST
  // Both outcomes are prepared before the grant arrives, and the grant only
  // selects one. The entries in the window choose from registers, and the
  // index in decode joins at the last step as the youngest entry. A full
  // window offers only its oldest pending entry, which round-robin then
  // serves within eight grants.
  assign ready_entries  = entry_pending & entry_eligible;
  assign others         = ready_entries & ~request_entry;
  assign oldest_pending = first_from(entry_pending, oldest_slot);
  assign next_pending   = first_from(entry_pending & ~request_entry, oldest_slot);
  assign after_request  = request_valid ? next_slot(request_entry) : oldest_slot;
  assign younger_wraps  = |(tail_slot & ~from_slot(after_request));
  assign younger        = younger_wraps ? from_slot(after_request) | ~from_slot(tail_slot)
                                        : from_slot(after_request) & ~from_slot(tail_slot);

  always_comb begin
    if (!slot_free) begin
      won_old       = next_pending & entry_eligible;
      lost_old      = oldest_pending & entry_eligible;
      lost_fallback = lost_old;
    end else begin
      won_old       = first_from(others, oldest_slot);
      lost_old      = first_from(others, after_request);
      lost_fallback = |lost_old ? lost_old : request_entry;
    end
  end

  // A decode happens only with a free slot, so the full window never sees one.
  assign won_new_first  = !(|won_old);
  assign lost_new_first = !(|(lost_old & younger));

  // Reset clears both outcomes, which keeps it off the grant path.
  assign won_new     = won_new_first && new_ready;
  assign lost_new    = lost_new_first && new_ready;
  assign won_choice  = {DEPTH{!reset}} & (won_new ? tail_slot : won_old);
  assign lost_choice = {DEPTH{!reset}} & (lost_new ? tail_slot : lost_fallback);
  assign won_valid   = |won_choice;
  assign lost_valid  = |lost_choice;

  always_comb begin
    won_bank  = '0;
    lost_bank = '0;
    won_word  = '0;
    lost_word = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      won_bank  |= view_bank[slot] & {16{won_choice[slot]}};
      lost_bank |= view_bank[slot] & {16{lost_choice[slot]}};
      won_word  |= view_word[slot] & {7{won_choice[slot]}};
      lost_word |= view_word[slot] & {7{lost_choice[slot]}};
    end
  end

  always_ff @(posedge clock) begin
    request_valid <= lane_grant ? won_valid : lost_valid;
    request_entry <= lane_grant ? won_choice : lost_choice;
    request_bank  <= lane_grant ? won_bank : lost_bank;
    request_word  <= lane_grant ? won_word : lost_word;
  end

  // CROSSBAR SELECT
  // The select follows the request every cycle, and read_slot marks the
  // cycles in which it carries a grant.
  always_ff @(posedge clock) begin
    if (reset)
      read_slot <= '0;
    else
      read_slot <= request_entry & {DEPTH{lane_grant}};
    read_select <= request_bank;
  end

  // LANE POINTERS
  // issue_pointer follows the window as it stands after this edge, so a half
  // can be released one cycle after its last grant. Like the request, it is
  // prepared for both outcomes and the grant selects.
  assign pending_kept = entry_pending | (allocate & {DEPTH{!decode_out_of_range}});
  assign pending_won  = pending_kept & ~request_entry;
  assign oldest_kept  = first_from(pending_kept, oldest_slot);
  assign oldest_won   = first_from(pending_won, oldest_slot);

  always_comb begin
    issue_kept    = '0;
    issue_won     = '0;
    oldest_gather = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      issue_kept    |= view_gather[slot] & {3{oldest_kept[slot]}};
      issue_won     |= view_gather[slot] & {3{oldest_won[slot]}};
      oldest_gather |= entry_gather[slot] & {3{oldest_slot[slot]}};
    end
    if (!(|pending_kept))
      issue_kept = gather_pointer_next;
    if (!(|pending_won))
      issue_won = gather_pointer_next;
  end

  always_ff @(posedge clock) begin
    if (retire)
      result_gather <= oldest_gather;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      issue_pointer  <= 3'd0;
      retire_pointer <= 3'd0;
    end else begin
      issue_pointer <= lane_grant ? issue_won : issue_kept;
      if (result_valid)
        retire_pointer <= result_gather;
      else if (slots_used != 4'd0)
        retire_pointer <= oldest_gather;
      else
        retire_pointer <= gather_pointer;
    end
  end

endmodule
