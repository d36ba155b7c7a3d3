module table_updater
  import estimator_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         var_valid,
  input  logic                         var_sign,
  input  logic [SQUARE_BITS-1:0]       var_square,
  input  logic                         bin_stats,
  input  logic [3*DECISION_BITS-1:0]   bin_decisions,
  output logic                         read_enable,
  output logic [BIN_BITS-1:0]          read_address,
  input  logic [TABLE_BITS-1:0]        read_data,
  output logic                         write_enable,
  output logic [BIN_BITS-1:0]          write_address,
  output logic [TABLE_BITS-1:0]        write_data
);

  logic sample_valid;
  logic sample_sign;
  logic [SQUARE_BITS-1:0] sample_square;
  logic [BIN_BITS-1:0] bin;
  logic update;
  logic forward;
  logic [SQUARE_BITS-1:0] write_square;
  logic [TABLE_BITS-1:0] last_word;

  // variance port register
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= var_valid;
    end
  end

  // Bit 1 of a square is always 0. The tile drives it from a constant with
  // no timing arc, so it is not registered here.
  always_ff @(posedge clk) begin
    sample_sign <= var_sign;
    sample_square <= {var_square[SQUARE_BITS-1:2], 1'b0, var_square[0]};
  end

  // read the bin
  assign bin = {bin_decisions, sample_sign};
  assign update = sample_valid && bin_stats;
  assign read_enable = update;
  assign read_address = bin;

  // write the sum in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
      forward <= 1'b0;
    end else begin
      write_enable <= update;
      forward <= update && write_enable && bin == write_address;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= bin;
    write_square <= sample_square;
    last_word <= write_data;
  end

  // A hit on the bin written in the previous cycle takes that word, because
  // the memory read in the cycle of its write is not defined.
  logic [TABLE_BITS-1:0] base;
  logic [COUNT_BITS-1:0] base_count;
  logic [SUM_BITS-1:0] base_sum;

  assign base = forward ? last_word : read_data;
  assign base_count = base[COUNT_BITS-1:0];
  assign base_sum = base[TABLE_BITS-1:COUNT_BITS];

  // count + 1, saturating
  logic count_full;

  assign count_full = &base_count;
  assign write_data[COUNT_BITS-1:0] = count_full ? base_count : base_count + 1'b1;

  // Sum + square, saturating. The square reaches only the low 19 bits, so
  // the upper bits are a carry select: their increment and its saturation
  // are formed from the word read while the low add runs, and the low carry
  // only picks the result.
  localparam int HIGH_BITS = SUM_BITS - SQUARE_BITS;

  logic [SQUARE_BITS-1:0] base_low;
  logic [HIGH_BITS-1:0] base_high;
  logic [SQUARE_BITS:0] low_sum;
  logic low_carry;
  logic high_full;
  logic [HIGH_BITS-1:0] high_carried;
  logic [SQUARE_BITS-1:0] low_result;
  logic [HIGH_BITS-1:0] high_result;

  assign base_low = base_sum[SQUARE_BITS-1:0];
  assign base_high = base_sum[SUM_BITS-1:SQUARE_BITS];

  assign low_sum = {1'b0, base_low} + {1'b0, write_square};
  assign low_carry = low_sum[SQUARE_BITS];
  assign high_full = &base_high;
  assign high_carried = high_full ? base_high : base_high + 1'b1;

  assign low_result = low_sum[SQUARE_BITS-1:0] | {SQUARE_BITS{low_carry && high_full}};
  assign high_result = low_carry ? high_carried : base_high;
  assign write_data[TABLE_BITS-1:COUNT_BITS] = {high_result, low_result};

endmodule
