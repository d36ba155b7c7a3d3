module analysis_unit (
  input  logic         clk_core,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [7:0]   queued,
  output logic         start,
  output logic [2:0]   lane,
  output logic         table_read,
  output logic [6:0]   table_bin,
  input  logic [63:0]  table_data,
  input  logic [15:0]  cursor_estimate,
  output logic         done,
  output logic [127:0] variances,
  output logic [15:0]  margin,
  output logic [6:0]   flags
);

  import estimator_pkg::*;

  localparam logic [15:0] MARGIN_SCALE = 16'd49321;

  typedef enum logic [3:0] {
    IDLE,
    READ,
    DIVIDE,
    SAMPLE,
    NORMALIZE,
    LOG_CURSOR,
    LOG_VARIANCE,
    MARGIN_LOAD,
    MARGIN_MULTIPLY
  } state_t;

  state_t state;
  logic [5:0] step;
  logic [3:0] round;
  logic [2:0] data_valid;
  logic [TABLE_BITS-1:0] bin_word;

  // 32 bins of 24-bit counts and 40-bit sums fit 29 and 45 bits
  logic [28:0] count_total;
  logic [53:0] dividend;
  logic overflow;
  logic nonzero;
  logic decided;
  logic new_greater;
  logic [31:0] largest;

  logic [16:0] mantissa;
  logic [16:0] mantissa_next;
  logic [15:0] multiplier;
  logic [16:0] partial;
  logic [4:0] cursor_exponent;
  logic [4:0] variance_exponent;
  logic [10:0] cursor_fraction;

  // round robin from the lane after the last one served
  logic [7:0] later_lanes;
  logic [7:0] candidates;
  logic [2:0] next_lane;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      later_lanes[i] = 3'(i) > lane;
    end
  end

  assign candidates = |(queued & later_lanes) ? queued & later_lanes : queued;

  always_comb begin
    next_lane = '0;
    for (int i = 7; i >= 0; i--) begin
      if (candidates[i]) begin
        next_lane = 3'(i);
      end
    end
  end

  // table word
  logic [COUNT_BITS-1:0] bin_count;
  logic [SUM_BITS-1:0] bin_sum;
  logic bin_saturated;
  logic sums_clear;
  logic accumulate;

  assign bin_count = bin_word[COUNT_BITS-1:0];
  assign bin_sum = bin_word[TABLE_BITS-1:COUNT_BITS];
  assign bin_saturated = &bin_count | &bin_sum;
  assign sums_clear = table_read && table_bin[4:0] == '0;
  assign accumulate = data_valid[2];

  // restoring division, one quotient bit a step
  // step 0 compares S >> 24 with C, which is the saturation test, and steps 1 to 32 give the quotient
  logic dividing;
  logic [1:0] level;
  logic level_empty;
  logic [29:0] trial;
  logic borrow;
  logic [28:0] difference;
  logic quotient_bit;
  logic [28:0] remainder;
  logic result_bit;

  assign dividing = state == DIVIDE && step != '0;
  assign level = table_bin[6:5] - 2'd1;
  assign level_empty = count_total == '0;
  assign trial = dividend[53:24];
  assign {borrow, difference} = {1'b0, trial[28:0]} - {1'b0, count_total};
  assign quotient_bit = trial[29] || !borrow;
  assign remainder = quotient_bit ? difference : trial[28:0];
  assign result_bit = !level_empty && (overflow || quotient_bit);

  // running maximum, compared bit-serially from the msb
  logic old_bit;
  logic largest_bit;

  assign old_bit = largest[31];
  assign largest_bit = decided ? (new_greater ? result_bit : old_bit) : (result_bit || old_bit);

  // shift-add multiplier for the squarings and the margin scaling
  logic squaring;
  logic multiply_signed;
  logic [17:0] addend;
  logic [17:0] total;
  logic fraction_bit;
  logic [16:0] squared;

  assign squaring = state == LOG_CURSOR || state == LOG_VARIANCE;
  assign multiply_signed = state == MARGIN_MULTIPLY;
  assign addend = multiplier[0] ? {multiply_signed && mantissa[16], mantissa} : '0;
  assign total = {multiply_signed && partial[16], partial} + addend;
  assign fraction_bit = total[17];
  assign squared = fraction_bit ? total[17:1] : total[16:0];

  // log2q(h * h) comes from h normalized and squared once more, which is exact and gives the exponent lsb
  // the cursor exponent counts down from 12 to take off the 8 * 1024, and the variance fraction lands in largest[9:0]
  logic cursor_positive;
  logic normalizing;
  logic [16:0] log_difference;

  assign cursor_positive = !cursor_estimate[15] && |cursor_estimate[14:0];
  assign normalizing = (state == NORMALIZE || state == LOG_CURSOR) && !largest[31];
  assign log_difference = {cursor_exponent[4], cursor_exponent, cursor_fraction} - {2'b0, variance_exponent, largest[9:0]};

  // sequence
  always_ff @(posedge clk_core) begin
    if (reset) begin
      state <= IDLE;
      // lane 7 stands as served last, so lane 0 goes first
      lane <= 3'd7;
      start <= 1'b0;
      done <= 1'b0;
      table_read <= 1'b0;
      table_bin <= '0;
      data_valid <= '0;
      step <= '0;
      round <= '0;
    end else begin
      start <= 1'b0;
      done <= 1'b0;
      data_valid <= {data_valid[1:0], table_read};

      if (table_read) begin
        table_bin <= table_bin + 7'd1;
      end

      if (table_read && &table_bin[4:0]) begin
        table_read <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (|queued) begin
            state <= READ;
            lane <= next_lane;
            start <= 1'b1;
            table_read <= 1'b1;
            table_bin <= '0;
          end
        end

        READ: begin
          if (data_valid[2:1] == 2'b10) begin
            state <= DIVIDE;
            step <= '0;
          end
        end

        DIVIDE: begin
          step <= step + 6'd1;
          if (step[5]) begin
            if (level == 2'd3) begin
              state <= SAMPLE;
            end else begin
              state <= READ;
              table_read <= 1'b1;
            end
          end
        end

        SAMPLE: begin
          if (!cursor_positive || !nonzero) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= NORMALIZE;
          end
        end

        NORMALIZE: begin
          step <= '0;
          round <= '0;
          if (mantissa[16]) begin
            state <= LOG_CURSOR;
          end
        end

        LOG_CURSOR, LOG_VARIANCE: begin
          step <= step + 6'd1;
          if (step[4]) begin
            step <= '0;
            round <= round + 4'd1;
            if (round == 4'd10) begin
              round <= 4'd1;
              if (state == LOG_CURSOR) begin
                state <= LOG_VARIANCE;
              end else begin
                state <= MARGIN_LOAD;
              end
            end
          end
        end

        MARGIN_LOAD: begin
          step <= '0;
          state <= MARGIN_MULTIPLY;
        end

        MARGIN_MULTIPLY: begin
          step <= step + 6'd1;
          if (step[3:0] == 4'd15) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // register the table word before the adders, because the lane read registers sit along the whole die
  logic word_clock;

  clock_gate u_word_gate (
    .clk(clk_core),
    .enable(data_valid[1]),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    bin_word <= table_data;
  end

  // level sums and division
  logic count_clock;
  logic dividend_clock;

  clock_gate u_count_gate (
    .clk(clk_core),
    .enable(sums_clear || accumulate),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(count_clock)
  );

  clock_gate u_dividend_gate (
    .clk(clk_core),
    .enable(sums_clear || accumulate || state == DIVIDE),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(dividend_clock)
  );

  always_ff @(posedge count_clock) begin
    if (sums_clear) begin
      count_total <= '0;
    end else begin
      count_total <= count_total + 29'(bin_count);
    end
  end

  always_ff @(posedge dividend_clock) begin
    if (sums_clear) begin
      dividend <= '0;
    end else if (accumulate) begin
      dividend <= {9'b0, dividend[44:0] + 45'(bin_sum)};
    end else begin
      dividend <= {remainder, dividend[23:0], 1'b0};
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == DIVIDE && step == '0) begin
      overflow <= quotient_bit;
    end
  end

  for (genvar v = 0; v < 4; v++) begin : gen_level
    logic variance_clock;
    logic [31:0] variance;

    clock_gate u_variance_gate (
      .clk(clk_core),
      .enable(dividing && level == 2'(v)),
      .test_enable(scan_en),
      .reset(reset),
      .gated_clk(variance_clock)
    );

    always_ff @(posedge variance_clock) begin
      if (reset) begin
        variance <= '0;
      end else begin
        variance <= {variance[30:0], result_bit};
      end
    end

    assign variances[32*v +: 32] = variance;
  end

  // largest variance, then its normalization and fraction bits
  logic largest_clock;

  clock_gate u_largest_gate (
    .clk(clk_core),
    .enable(start || dividing || normalizing || state == LOG_VARIANCE && step[4]),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(largest_clock)
  );

  always_ff @(posedge largest_clock) begin
    if (start) begin
      largest <= '0;
    end else if (dividing) begin
      largest <= {largest[30:0], largest_bit};
    end else begin
      largest <= {largest[30:0], normalizing ? 1'b0 : fraction_bit};
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      variance_exponent <= 5'd31;
    end else if (normalizing) begin
      variance_exponent <= variance_exponent - 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == DIVIDE && step == '0) begin
      decided <= 1'b0;
    end else if (dividing && !decided && result_bit != old_bit) begin
      decided <= 1'b1;
      new_greater <= result_bit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      nonzero <= 1'b0;
    end else if (dividing && result_bit) begin
      nonzero <= 1'b1;
    end
  end

  // cursor normalization, squarings and margin scaling
  always_comb begin
    mantissa_next = mantissa;
    case (state)
      SAMPLE: begin
        mantissa_next = {2'b0, cursor_estimate[14:0]};
      end

      NORMALIZE: begin
        if (!mantissa[16]) begin
          mantissa_next = {mantissa[15:0], 1'b0};
        end
      end

      LOG_CURSOR: begin
        if (step[4]) begin
          mantissa_next = round == 4'd10 ? largest[31:15] : squared;
        end
      end

      LOG_VARIANCE: begin
        if (step[4]) begin
          mantissa_next = squared;
        end
      end

      MARGIN_LOAD: begin
        mantissa_next = log_difference;
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    mantissa <= mantissa_next;
  end

  // ones shifted in give the implicit msb of the mantissa at step 16
  always_ff @(posedge clk_core) begin
    if (squaring && !step[4] || multiply_signed) begin
      multiplier <= {1'b1, multiplier[15:1]};
    end else if (state == MARGIN_LOAD) begin
      multiplier <= MARGIN_SCALE;
    end else begin
      multiplier <= mantissa_next[15:0];
    end
  end

  // starting the margin product at 2^15 rounds it half up
  always_ff @(posedge clk_core) begin
    if (squaring && !step[4] || multiply_signed) begin
      partial <= total[17:1];
    end else if (state == MARGIN_LOAD) begin
      partial <= 17'h08000;
    end else begin
      partial <= '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == SAMPLE) begin
      cursor_exponent <= 5'd12;
    end else if (state == NORMALIZE && !mantissa[16]) begin
      cursor_exponent <= cursor_exponent - 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == LOG_CURSOR && step[4]) begin
      cursor_fraction <= {cursor_fraction[9:0], fraction_bit};
    end
  end

  // results
  always_ff @(posedge clk_core) begin
    if (reset) begin
      margin <= '0;
    end else if (state == SAMPLE && !cursor_positive) begin
      margin <= 16'h8000;
    end else if (state == SAMPLE && !nonzero) begin
      margin <= 16'h7fff;
    end else if (multiply_signed && step[3:0] == 4'd15) begin
      margin <= total[16:1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset || start) begin
      flags <= '0;
    end else begin
      if (accumulate && bin_saturated) begin
        flags[6] <= 1'b1;
      end
      if (state == DIVIDE && step == '0) begin
        flags[{1'b0, level}] <= level_empty;
      end
      if (state == SAMPLE) begin
        flags[4] <= !cursor_positive;
        flags[5] <= !nonzero;
      end
    end
  end

endmodule
