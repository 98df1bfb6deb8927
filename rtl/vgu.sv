// Register-gather unit for the eight lanes of a vector core.
module vgu #(
  parameter int REORDER_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   lane_write_valid,
  output logic [7:0]   lane_write_ready,
  input  logic [511:0] lane_write_data,

  input  logic [7:0]   lane_index_valid,
  output logic [7:0]   lane_index_ready,
  input  logic [127:0] lane_index,

  output logic [7:0]   lane_result_valid,
  input  logic [7:0]   lane_result_ready,
  output logic [511:0] lane_result_data,

  input  logic         seq_valid,
  output logic         seq_ready,
  input  logic [63:0]  seq_data,
  output logic         seq_done_valid,
  output logic [15:0]  seq_done_data,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANES = 8;
  localparam int BANKS = 16;

  logic core_clock;
  logic reset_stage1;
  logic reset_stage2;
  logic reset;
  logic ports_closed;

  // gather table and half contexts
  logic [7:0]       gather_live;
  logic [7:0][1:0]  gather_sew;
  logic [7:0][1:0]  gather_regs;
  logic [7:0][11:0] gather_count;
  logic [2:0]       gather_oldest;
  logic             complete;
  logic [1:0]       half_owned;
  logic [1:0][2:0]  half_owner;
  logic [1:0][7:0]  half_watermark;

  // fill
  logic             fill_active;
  logic             fill_half;
  logic [6:0]       fill_word;
  logic             fill_pop;
  logic [7:0]       head_valid;
  logic [7:0][63:0] head_data;
  logic [15:0]      bank_write;
  logic [6:0]       bank_write_word;
  logic [7:0][63:0] bank_write_data;
  logic [1:0]       row_written;

  // lanes
  logic [LANES-1:0][2:0]               issue_pointer;
  logic [LANES-1:0][2:0]               retire_pointer;
  logic [LANES-1:0][15:0]              request_bank;
  logic [LANES-1:0][6:0]               request_word;
  logic [LANES-1:0]                    lane_grant;
  logic [LANES-1:0][15:0]              read_select;
  logic [LANES-1:0][63:0]              read_data;
  logic [LANES-1:0][REORDER_DEPTH-1:0] read_slot;
  logic [LANES-1:0][REORDER_DEPTH-1:0] zero_slot;
  logic [LANES-1:0][REORDER_DEPTH-1:0] oldest_slot;
  logic [LANES-1:0]                    retire;

  // banks
  logic [BANKS-1:0][LANES-1:0] grant;
  logic [LANES-1:0][BANKS-1:0] bank_grant;     // grants by lane
  logic [BANKS-1:0][63:0]      bank_read_data;

  // CLOCK AND RESET
  vgu_clock_mux clock_mux (
    .clock      (clk),
    .scan_clock (scan_clk),
    .select     (scan_mode),
    .clock_out  (core_clock)
  );

  always_ff @(posedge core_clock) begin
    reset_stage1 <= !rst_n;
    reset_stage2 <= reset_stage1;
  end

  assign reset        = reset_stage2;
  assign ports_closed = reset_stage1 || reset_stage2;

  // The chains are stitched by the flow, which drives scan_out then.
  assign scan_out = '0;

  // SEQUENCER CHANNEL
  vgu_command command (
    .clock          (core_clock),
    .reset          (reset),
    .ports_closed   (ports_closed),
    .scan_enable    (scan_en),
    .seq_valid      (seq_valid),
    .seq_ready      (seq_ready),
    .seq_data       (seq_data),
    .seq_done_valid (seq_done_valid),
    .seq_done_data  (seq_done_data),
    .complete       (complete),
    .gather_live    (gather_live),
    .gather_sew     (gather_sew),
    .gather_regs    (gather_regs),
    .gather_count   (gather_count),
    .gather_oldest  (gather_oldest)
  );

  vgu_pass_sequencer pass_sequencer (
    .clock          (core_clock),
    .reset          (reset),
    .gather_live    (gather_live),
    .gather_sew     (gather_sew),
    .gather_regs    (gather_regs),
    .gather_oldest  (gather_oldest),
    .complete       (complete),
    .issue_pointer  (issue_pointer),
    .retire_pointer (retire_pointer),
    .half_owned     (half_owned),
    .half_owner     (half_owner),
    .half_watermark (half_watermark),
    .fill_active    (fill_active),
    .fill_half      (fill_half),
    .fill_word      (fill_word),
    .fill_pop       (fill_pop),
    .row_written    (row_written)
  );

  // SOURCE WRITES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_write
    vgu_write_queue write_queue (
      .clock            (core_clock),
      .reset            (reset),
      .ports_closed     (ports_closed),
      .scan_enable      (scan_en),
      .lane_write_valid (lane_write_valid[lane]),
      .lane_write_ready (lane_write_ready[lane]),
      .lane_write_data  (lane_write_data[64*lane +: 64]),
      .head_valid       (head_valid[lane]),
      .head_data        (head_data[lane]),
      .pop              (fill_pop)
    );
  end

  vgu_fill fill (
    .clock           (core_clock),
    .reset           (reset),
    .scan_enable     (scan_en),
    .fill_active     (fill_active),
    .fill_half       (fill_half),
    .fill_word       (fill_word),
    .fill_pop        (fill_pop),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .bank_write      (bank_write),
    .bank_write_word (bank_write_word),
    .bank_write_data (bank_write_data),
    .row_written     (row_written)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vgu_lane_issue #(
      .LANE          (lane),
      .REORDER_DEPTH (REORDER_DEPTH)
    ) lane_issue (
      .clock            (core_clock),
      .reset            (reset),
      .ports_closed     (ports_closed),
      .scan_enable      (scan_en),
      .lane_index_valid (lane_index_valid[lane]),
      .lane_index_ready (lane_index_ready[lane]),
      .lane_index       (lane_index[16*lane +: 16]),
      .gather_live      (gather_live),
      .gather_sew       (gather_sew),
      .gather_regs      (gather_regs),
      .gather_count     (gather_count),
      .half_owned       (half_owned),
      .half_owner       (half_owner),
      .half_watermark   (half_watermark),
      .request_bank     (request_bank[lane]),
      .request_word     (request_word[lane]),
      .lane_grant       (lane_grant[lane]),
      .read_select      (read_select[lane]),
      .read_slot        (read_slot[lane]),
      .zero_slot        (zero_slot[lane]),
      .oldest_slot      (oldest_slot[lane]),
      .retire           (retire[lane]),
      .result_valid     (lane_result_valid[lane]),
      .issue_pointer    (issue_pointer[lane]),
      .retire_pointer   (retire_pointer[lane])
    );

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_grant
      assign bank_grant[lane][bank] = grant[bank][lane];
    end

    assign lane_grant[lane] = |bank_grant[lane];

    vgu_reorder #(
      .REORDER_DEPTH (REORDER_DEPTH)
    ) reorder (
      .clock             (core_clock),
      .reset             (reset),
      .ports_closed      (ports_closed),
      .scan_enable       (scan_en),
      .read_slot         (read_slot[lane]),
      .read_data         (read_data[lane]),
      .zero_slot         (zero_slot[lane]),
      .oldest_slot       (oldest_slot[lane]),
      .retire            (retire[lane]),
      .lane_result_valid (lane_result_valid[lane]),
      .lane_result_ready (lane_result_ready[lane]),
      .lane_result_data  (lane_result_data[64*lane +: 64])
    );
  end

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        chip_enable;
    logic        write_enable;
    logic [6:0]  address;
    logic [63:0] write_data;

    vgu_bank_arbiter #(
      .BANK (bank)
    ) arbiter (
      .clock             (core_clock),
      .reset             (reset),
      .request_bank      (request_bank),
      .request_word      (request_word),
      .grant             (grant[bank]),
      .bank_write        (bank_write),
      .bank_write_word   (bank_write_word),
      .bank_write_data   (bank_write_data),
      .sram_chip_enable  (chip_enable),
      .sram_write_enable (write_enable),
      .sram_address      (address),
      .sram_write_data   (write_data)
    );

    vgu_sram sram (
      .clock        (core_clock),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (bank_read_data[bank])
    );
  end

  vgu_read_crossbar read_crossbar (
    .read_select (read_select),
    .bank_data   (bank_read_data),
    .read_data   (read_data)
  );

endmodule
