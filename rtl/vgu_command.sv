// Sequencer channel: packet decode, configuration, gather table and reports.
module vgu_command (
  input  logic             clock,
  input  logic             reset,
  input  logic             ports_closed,
  input  logic             scan_enable,

  input  logic             seq_valid,
  output logic             seq_ready,
  input  logic [63:0]      seq_data,
  output logic             seq_done_valid,
  output logic [15:0]      seq_done_data,

  input  logic             complete,

  output logic [7:0]       gather_live,
  output logic [7:0][1:0]  gather_sew,
  output logic [7:0][1:0]  gather_regs,
  output logic [7:0][11:0] gather_count,
  output logic [2:0]       gather_oldest
);

  localparam logic [3:0] TYPE_CONFIG  = 4'd1;
  localparam logic [3:0] TYPE_GATHER  = 4'd2;
  localparam logic [7:0] STATUS_TYPE  = 8'd1;
  localparam logic [7:0] STATUS_COUNT = 8'd2;

  logic        transfer;
  logic [11:0] packet_limit;
  logic [11:0] limit_below;
  logic [11:0] limit_above;
  logic        packet_in_range;

  logic        packet_valid;
  logic        packet_config;
  logic        packet_gather;
  logic [7:0]  packet_tag;
  logic [11:0] packet_count;

  logic        accept_config;
  logic        accept_gather;
  logic        reject;

  logic [1:0]  config_sew;
  logic [1:0]  config_regs;
  logic        config_clock;

  logic        reject_pending;
  logic        reject_pending_next;
  logic [7:0]  reject_status;
  logic [7:0]  reject_tag;

  logic [2:0]  gather_next;
  logic [7:0]  gather_clock;
  logic [7:0]  gather_tag [8];
  logic [2:0]  gathers_after_decode;
  logic        room;

  assign transfer = seq_valid && seq_ready;

  // PORT REGISTER
  always_ff @(posedge clock) begin
    if (reset)
      packet_valid <= 1'b0;
    else
      packet_valid <= transfer;
  end

  always_ff @(posedge clock) begin
    if (seq_ready) begin
      packet_config <= seq_data[63:60] == TYPE_CONFIG;
      packet_gather <= seq_data[63:60] == TYPE_GATHER;
      packet_tag    <= seq_data[23:16];
      packet_count  <= seq_data[11:0];
    end
  end

  // DECODE
  // N = R x E = 2^(8 - SEW code + register code). The count is compared
  // with masks of N taken from the configuration register, which a CONFIG
  // packet has updated before the next packet reaches decode.
  assign packet_limit    = 12'd1 << (4'd8 - {2'd0, config_sew} + {2'd0, config_regs});
  assign limit_below     = packet_limit - 12'd1;
  assign limit_above     = ~(limit_below | packet_limit);
  assign packet_in_range = packet_count != 12'd0
                           && !(|(packet_count & limit_above))
                           && !(|(packet_count & packet_limit) && |(packet_count & limit_below));

  assign accept_config = packet_valid && packet_config;
  assign accept_gather = packet_valid && packet_gather && packet_in_range;
  assign reject        = packet_valid && !packet_config && !(packet_gather && packet_in_range);

  // CONFIGURATION REGISTER
  vgu_clock_gate config_gate (
    .clock       (clock),
    .enable      (accept_config || reset),
    .test_enable (scan_enable),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (reset) begin
      config_sew  <= 2'd0;
      config_regs <= 2'd0;
    end else begin
      config_sew  <= packet_count[1:0];
      config_regs <= packet_count[5:4];
    end
  end

  // GATHER TABLE
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic [1:0]  sew;
    logic [1:0]  regs;
    logic [11:0] count;
    logic [7:0]  tag;

    vgu_clock_gate entry_gate (
      .clock       (clock),
      .enable      (accept_gather && gather_next == 3'(entry)),
      .test_enable (scan_enable),
      .gated_clock (gather_clock[entry])
    );

    always_ff @(posedge gather_clock[entry]) begin
      sew   <= config_sew;
      regs  <= config_regs;
      count <= packet_count;
      tag   <= packet_tag;
    end

    assign gather_sew[entry]   = sew;
    assign gather_regs[entry]  = regs;
    assign gather_count[entry] = count;
    assign gather_tag[entry]   = tag;

    always_ff @(posedge clock) begin
      if (reset)
        gather_live[entry] <= 1'b0;
      else if (accept_gather && gather_next == 3'(entry))
        gather_live[entry] <= 1'b1;
      else if (complete && gather_oldest == 3'(entry))
        gather_live[entry] <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      gather_next   <= 3'd0;
      gather_oldest <= 3'd0;
    end else begin
      if (accept_gather)
        gather_next <= gather_next + 3'd1;
      if (complete)
        gather_oldest <= gather_oldest + 3'd1;
    end
  end

  // REJECTION
  assign reject_pending_next = reject || (reject_pending && complete);

  always_ff @(posedge clock) begin
    if (reset)
      reject_pending <= 1'b0;
    else
      reject_pending <= reject_pending_next;
  end

  always_ff @(posedge clock) begin
    if (reject) begin
      reject_status <= packet_gather ? STATUS_COUNT : STATUS_TYPE;
      reject_tag    <= packet_tag;
    end
  end

  // SEQUENCER READY
  // A packet is decoded in the cycle after its transfer, so seq_ready stays
  // low in that cycle. Completions are not counted, so the room is never
  // overstated.
  assign gathers_after_decode = gather_next - gather_oldest + 3'(accept_gather);
  assign room                 = gathers_after_decode <= 3'd3;

  always_ff @(posedge clock)
    seq_ready <= !ports_closed && !transfer && !reject_pending_next && room;

  // REPORTS
  always_ff @(posedge clock)
    seq_done_valid <= !ports_closed && (complete || reject_pending);

  always_ff @(posedge clock) begin
    if (complete)
      seq_done_data <= {8'd0, gather_tag[gather_oldest]};
    else
      seq_done_data <= {reject_status, reject_tag};
  end

endmodule
