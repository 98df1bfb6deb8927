// Row assembly from the eight write queues into one buffer half.
module vgu_fill (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,

  input  logic             fill_active,
  input  logic             fill_half,
  input  logic [6:0]       fill_word,
  output logic             fill_pop,

  input  logic [7:0]       head_valid,
  input  logic [7:0][63:0] head_data,

  output logic [15:0]      bank_write,
  output logic [6:0]       bank_write_word,
  output logic [7:0][63:0] bank_write_data,
  output logic [1:0]       row_written
);

  logic [7:0][63:0] rotate_by_one;
  logic [7:0][63:0] rotate_by_two;
  logic [7:0][63:0] rotate_by_four;
  logic             row_clock;

  assign fill_pop = fill_active && &head_valid;

  // ROTATOR
  // Lane l lands in bank (fill_word + l) mod 8 of the half.
  always_comb begin
    for (int bank = 0; bank < 8; bank++)
      rotate_by_one[bank] = fill_word[0] ? head_data[(bank + 7) % 8] : head_data[bank];
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++)
      rotate_by_two[bank] = fill_word[1] ? rotate_by_one[(bank + 6) % 8] : rotate_by_one[bank];
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++)
      rotate_by_four[bank] = fill_word[2] ? rotate_by_two[(bank + 4) % 8] : rotate_by_two[bank];
  end

  // ROW REGISTER
  vgu_clock_gate row_gate (
    .clock       (clock),
    .enable      (fill_pop),
    .test_enable (scan_enable),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock) begin
    bank_write_data <= rotate_by_four;
    bank_write_word <= fill_word;
  end

  always_ff @(posedge clock) begin
    if (reset)
      row_written <= 2'b00;
    else
      row_written <= {fill_pop && fill_half, fill_pop && !fill_half};
  end

  assign bank_write = {{8{row_written[1]}}, {8{row_written[0]}}};

endmodule
