// Buffer halves: assignment to gathers, fill order, watermarks, release and completion.
module vgu_pass_sequencer (
  input  logic            clock,
  input  logic            reset,

  input  logic [7:0]      gather_live,
  input  logic [7:0][1:0] gather_sew,
  input  logic [7:0][1:0] gather_regs,
  input  logic [2:0]      gather_oldest,
  output logic            complete,

  input  logic [7:0][2:0] issue_pointer,
  input  logic [7:0][2:0] retire_pointer,

  output logic [1:0]      half_owned,
  output logic [1:0][2:0] half_owner,
  output logic [1:0][7:0] half_watermark,

  output logic            fill_active,
  output logic            fill_half,
  output logic [6:0]      fill_word,
  input  logic            fill_pop,
  input  logic [1:0]      row_written
);

  logic [1:0]      half_fixed;       // both halves of an eight-register gather
  logic [1:0][7:0] half_rows;
  logic [1:0]      half_full;
  logic [1:0]      half_issued;
  logic [1:0]      half_release;
  logic [1:0]      half_available;
  logic [1:0]      half_prepare;
  logic [1:0]      half_assign;

  logic [2:0]      fill_gather;      // gather being filled, or the next to fill
  logic            fill_last;        // fill_word is the last row of the half
  logic            fill_final_half;
  logic            fill_ending;
  logic            fill_next_half;
  logic            fill_done;

  logic [2:0]      candidate;
  logic            candidate_eight;
  logic [7:0]      candidate_rows;
  logic            start_ready;
  logic            start;
  logic            start_half;

  logic            oldest_written;
  logic            oldest_retired;

  function automatic logic passed(input logic [2:0] pointer, input logic [2:0] gather);
    logic [2:0] distance;
    distance = pointer - gather;
    return distance != 3'd0 && distance <= 3'd4;
  endfunction

  // FILL PROGRESS
  // An eight-register gather fills half 0, then half 1, in one pass.
  assign fill_final_half = !(half_fixed[fill_half] && !fill_half);
  assign fill_ending     = fill_last && fill_final_half;
  assign fill_next_half  = fill_pop && fill_last && !fill_final_half;
  assign fill_done       = fill_pop && fill_ending;

  // NEXT SOURCE
  // Only the gather after the one being filled can start, so the lookup
  // depends on registers alone.
  // rows = R x S for R up to 4, 4 x S for R = 8, with S = 256 / SEW
  assign candidate       = fill_active ? fill_gather + 3'd1 : fill_gather;
  assign candidate_eight = gather_regs[candidate] == 2'd3;
  assign candidate_rows  = 8'd1 << ({1'b0, candidate_eight ? 2'd2 : gather_regs[candidate]}
                                    + 3'd5 - {1'b0, gather_sew[candidate]});

  // A half whose release condition holds is assigned at once, so it never
  // sits free for a cycle.
  assign half_available = ~half_owned | half_release;
  assign start_ready    = (!fill_active || fill_ending) && gather_live[candidate]
                          && (candidate_eight ? &half_available : |half_available);
  assign start_half     = !half_available[0];
  assign start          = start_ready && (!fill_active || fill_pop);

  always_comb begin
    half_prepare = 2'b00;
    if (start_ready && candidate_eight)
      half_prepare = 2'b11;
    else if (start_ready)
      half_prepare[start_half] = 1'b1;
  end

  assign half_assign = half_prepare & {2{!fill_active || fill_pop}};

  always_ff @(posedge clock) begin
    if (reset) begin
      fill_active <= 1'b0;
      fill_gather <= 3'd0;
    end else begin
      if (start)
        fill_active <= 1'b1;
      else if (fill_done)
        fill_active <= 1'b0;
      if (fill_done)
        fill_gather <= fill_gather + 3'd1;
    end
  end

  // A half holds at least four rows, so a new half never starts on its last row.
  always_ff @(posedge clock) begin
    if (start) begin
      fill_half <= start_half;
      fill_word <= 7'd0;
      fill_last <= 1'b0;
    end else if (fill_next_half) begin
      fill_half <= 1'b1;
      fill_word <= 7'd0;
      fill_last <= 1'b0;
    end else if (fill_pop) begin
      fill_word <= fill_word + 7'd1;
      fill_last <= {1'b0, fill_word} + 8'd2 == half_rows[fill_half];
    end
  end

  // HALF CONTEXTS
  for (genvar half = 0; half < 2; half++) begin : g_half
    assign half_full[half] = |(half_watermark[half] & half_rows[half]);

    always_comb begin
      half_issued[half] = 1'b1;
      for (int lane = 0; lane < 8; lane++)
        half_issued[half] &= passed(issue_pointer[lane], half_owner[half]);
    end

    assign half_release[half] = half_owned[half] && half_full[half] && half_issued[half];

    always_ff @(posedge clock) begin
      if (reset)
        half_owned[half] <= 1'b0;
      else if (half_assign[half])
        half_owned[half] <= 1'b1;
      else if (half_release[half])
        half_owned[half] <= 1'b0;
    end

    // The context loads when the half is prepared, without waiting for the
    // last pop. A prepared half is free or being released, so nothing reads
    // these registers until it is owned again.
    always_ff @(posedge clock) begin
      if (half_prepare[half]) begin
        half_owner[half] <= candidate;
        half_fixed[half] <= candidate_eight;
        half_rows[half]  <= candidate_rows;
      end
    end

    always_ff @(posedge clock) begin
      if (half_prepare[half])
        half_watermark[half] <= 8'd0;
      else if (row_written[half])
        half_watermark[half] <= half_watermark[half] + 8'd1;
    end
  end

  // COMPLETION
  // fill_gather passes a gather at the pop of its last row. That row is
  // written at the next edge, which is the earliest edge to load the pulse.
  assign oldest_written = passed(fill_gather, gather_oldest);

  always_comb begin
    oldest_retired = 1'b1;
    for (int lane = 0; lane < 8; lane++)
      oldest_retired &= passed(retire_pointer[lane], gather_oldest);
  end

  // The command unit advances gather_oldest one edge after the pulse, so a
  // pulse is never followed directly by another.
  always_ff @(posedge clock) begin
    if (reset)
      complete <= 1'b0;
    else
      complete <= !complete && gather_live[gather_oldest] && oldest_written && oldest_retired;
  end

endmodule
