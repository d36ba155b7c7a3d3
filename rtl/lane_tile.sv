module lane_tile
  import estimator_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      feed_valid,
  input  logic                      feed_first,
  input  logic                      feed_last,
  input  logic [FEED_BITS-1:0]      feed_symbols,
  input  logic [SHIFT_BITS-1:0]     cfg_shift,
  input  logic [CURSOR_BITS-1:0]    cfg_cursor,
  input  logic                      cfg_update,
  input  logic [TAP_INDEX_BITS-1:0] est_select,
  input  logic                      est_write,
  input  logic [ESTIMATE_BITS-1:0]  est_wdata,
  output logic [ESTIMATE_BITS-1:0]  est_rdata,
  output logic                      var_valid,
  output logic                      var_sign,
  output logic [SQUARE_BITS-1:0]    var_square,
  output logic                      pass_done,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  // arithmetic widths
  localparam int TERM_BITS = ESTIMATE_BITS + 2;
  localparam int FRACTION_BITS = ESTIMATE_BITS / 2;
  localparam int RECONSTRUCTION_BITS = TERM_BITS + $clog2(TAPS);
  localparam int ROUNDED_BITS = RECONSTRUCTION_BITS - FRACTION_BITS;
  localparam int DIFFERENCE_BITS = ROUNDED_BITS + 1;
  localparam int PRODUCT_BITS = RESIDUAL_BITS + 2;

  // cycles after the feed register
  localparam int PRODUCT_STAGE = 5;

  // priming
  localparam int FIRST_WORD = PRIME_SYMBOLS / SYMBOLS_PER_WORD;
  localparam int WORD_COUNT_BITS = $clog2(FIRST_WORD + 2);

  // decision and sample lines, newest symbol at index 0
  localparam int LEVEL_LINE = SYMBOLS_PER_WORD * (PRODUCT_STAGE + 1) + TAPS - 1;
  localparam int SAMPLE_LINE = SYMBOLS_PER_WORD + (1 << CURSOR_BITS) - 1;

  // The end-of-pass step reads one row of taps a cycle in every update
  // unit. A row is written 8 cycles after the last word is in the feed
  // register, and the last row must be written by the end of the cycle
  // before the first reconstructed word of a following pass is there.
  localparam int UPDATE_ROWS = FIRST_WORD - 7;
  localparam int UPDATE_UNITS = (TAPS + UPDATE_ROWS - 1) / UPDATE_ROWS;
  localparam int STEP_ROWS = (TAPS + UPDATE_UNITS - 1) / UPDATE_UNITS;

  // residual copies and accumulator clock gates
  localparam int GROUPS = (TAPS + 9) / 10;
  localparam int GROUP_TAPS = (TAPS + GROUPS - 1) / GROUPS;

  // port registers
  logic reset;
  logic feed_valid_q;
  logic feed_first_q;
  logic feed_last_q;
  logic [FEED_BITS-1:0] feed_symbols_q;
  logic [SHIFT_BITS-1:0] cfg_shift_q;
  logic [CURSOR_BITS-1:0] cfg_cursor_q;
  logic cfg_update_q;
  logic [TAP_INDEX_BITS-1:0] est_select_q;
  logic est_write_q;
  logic [ESTIMATE_BITS-1:0] est_wdata_q;

  always_ff @(posedge clk_core) begin
    reset <= ~rst_core_n;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      feed_valid_q <= 1'b0;
      est_write_q <= 1'b0;
    end else begin
      feed_valid_q <= feed_valid;
      est_write_q <= est_write;
    end
  end

  always_ff @(posedge clk_core) begin
    feed_first_q <= feed_first;
    feed_last_q <= feed_last;
    feed_symbols_q <= feed_symbols;
    cfg_shift_q <= cfg_shift;
    cfg_cursor_q <= cfg_cursor;
    cfg_update_q <= cfg_update;
    est_select_q <= est_select;
    est_wdata_q <= est_wdata;
  end

  // pass tracking
  logic in_pass;
  logic pass_word;
  logic [WORD_COUNT_BITS-1:0] word_count;
  logic [WORD_COUNT_BITS-1:0] word_index;
  logic [SYMBOLS_PER_WORD-1:0] reconstruct;

  assign pass_word = feed_valid_q & (feed_first_q | in_pass);
  assign word_index = feed_first_q ? '0 : word_count;

  for (genvar symbol = 0; symbol < SYMBOLS_PER_WORD; symbol++) begin : gen_reconstruct
    assign reconstruct[symbol] = pass_word & (int'(word_index) * SYMBOLS_PER_WORD + symbol >= PRIME_SYMBOLS);
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      in_pass <= 1'b0;
      word_count <= '0;
    end else if (pass_word) begin
      in_pass <= ~feed_last_q;
      if (word_index <= WORD_COUNT_BITS'(FIRST_WORD)) begin
        word_count <= word_index + 1'b1;
      end
    end
  end

  // word flags along the pipeline
  logic [3:1][SYMBOLS_PER_WORD-1:0] reconstruct_stage;
  logic [PRODUCT_STAGE:1] last_stage;
  logic [PRODUCT_STAGE:4] report_stage;
  logic [PRODUCT_STAGE:4] accumulate_stage;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      reconstruct_stage <= '0;
      last_stage <= '0;
      report_stage <= '0;
      accumulate_stage <= '0;
    end else begin
      reconstruct_stage <= {reconstruct_stage[2:1], reconstruct};
      last_stage <= {last_stage[PRODUCT_STAGE-1:1], pass_word & feed_last_q};
      report_stage <= {report_stage[4], reconstruct_stage[3][0]};
      accumulate_stage <= {accumulate_stage[4], reconstruct_stage[3][SYMBOLS_PER_WORD-1]};
    end
  end

  // Decision and sample lines. Decisions are kept as levels, {negative,
  // magnitude 3}, so the taps select without decoding.
  logic [LEVEL_LINE-1:0][1:0] level_line;
  logic [LEVEL_LINE-1:SYMBOLS_PER_WORD][1:0] level_history;
  logic [SAMPLE_LINE-1:0][SAMPLE_BITS-1:0] sample_line;
  logic [SAMPLE_LINE-1:SYMBOLS_PER_WORD][SAMPLE_BITS-1:0] sample_history;

  for (genvar symbol = 0; symbol < SYMBOLS_PER_WORD; symbol++) begin : gen_feed
    logic [DECISION_BITS-1:0] decision;

    assign decision = feed_symbols_q[SYMBOL_BITS*symbol+SAMPLE_BITS +: DECISION_BITS];
    assign level_line[SYMBOLS_PER_WORD-1-symbol] = {~decision[1], decision[1] ~^ decision[0]};
    assign sample_line[SYMBOLS_PER_WORD-1-symbol] = feed_symbols_q[SYMBOL_BITS*symbol +: SAMPLE_BITS];
  end

  assign level_line[LEVEL_LINE-1:SYMBOLS_PER_WORD] = level_history;
  assign sample_line[SAMPLE_LINE-1:SYMBOLS_PER_WORD] = sample_history;

  // words of a pass come in consecutive cycles, so the lines shift every cycle
  always_ff @(posedge clk_core) begin
    level_history <= level_line[LEVEL_LINE-SYMBOLS_PER_WORD-1:0];
    sample_history <= sample_line[SAMPLE_LINE-SYMBOLS_PER_WORD-1:0];
  end

  // sample at the cursor, taken with the word and delayed to the residual
  logic [3:1][SYMBOLS_PER_WORD-1:0][SAMPLE_BITS-1:0] cursor_sample;

  always_ff @(posedge clk_core) begin
    for (int symbol = 0; symbol < SYMBOLS_PER_WORD; symbol++) begin
      cursor_sample[1][symbol] <= sample_line[SYMBOLS_PER_WORD-1-symbol+int'(cfg_cursor_q)];
    end
    cursor_sample[3:2] <= cursor_sample[2:1];
  end

  // end-of-pass step, with the shift and update enable of its own pass
  logic [STEP_ROWS+1:0] step;
  logic [STEP_ROWS-1:0] row_write;
  logic writing;
  logic step_clear;
  logic [SHIFT_BITS-1:0] step_shift;
  logic step_update;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      step <= '0;
    end else begin
      step <= {step[STEP_ROWS:0], last_stage[PRODUCT_STAGE]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (pass_word && feed_last_q) begin
      step_shift <= cfg_shift_q;
      step_update <= cfg_update_q;
    end
  end

  assign row_write = step[STEP_ROWS+1:2] & {STEP_ROWS{step_update}};
  assign writing = |row_write;
  assign step_clear = step[STEP_ROWS-1];

  always_ff @(posedge clk_core) begin
    if (reset) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= step[STEP_ROWS+1];
    end
  end

  // estimate port
  logic [TAPS-1:0] select_hit;
  logic est_write_enable;
  logic [TAPS-1:0] estimate_load;
  logic [TAPS-1:0][ESTIMATE_BITS-1:0] estimates;
  logic [TAPS-1:0][ACCUMULATOR_BITS-1:0] accumulators;
  logic [ESTIMATE_BITS-1:0] est_read;

  // a write during the step is dropped, so the step wins
  assign est_write_enable = est_write_q & ~|step;

  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_select
    assign select_hit[tap] = est_select_q == TAP_INDEX_BITS'(tap);
    assign estimate_load[tap] = row_write[tap%STEP_ROWS] | (est_write_enable & select_hit[tap]);
  end

  always_comb begin
    est_read = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      est_read = est_read | (estimates[tap] & {ESTIMATE_BITS{select_hit[tap]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      est_rdata <= '0;
    end else begin
      est_rdata <= est_read;
    end
  end

  // update units
  logic [TERM_BITS-1:0] write_extended;
  logic [TERM_BITS-1:0] write_triple;
  logic [UPDATE_UNITS-1:0][ESTIMATE_BITS-1:0] estimate_bus;
  logic [UPDATE_UNITS-1:0][TERM_BITS-1:0] triple_bus;

  assign write_extended = TERM_BITS'(signed'(est_wdata_q));
  assign write_triple = write_extended + {write_extended[TERM_BITS-2:0], 1'b0};

  for (genvar unit = 0; unit < UPDATE_UNITS; unit++) begin : gen_unit
    localparam int FIRST = unit * STEP_ROWS;
    localparam int COUNT = (TAPS - FIRST < STEP_ROWS) ? TAPS - FIRST : STEP_ROWS;

    tile_update #(
      .COUNT(COUNT)
    ) u_update (
      .clk(clk_core),
      .reset(reset),
      .read_step(step[COUNT-1:0]),
      .writing(writing),
      .shift(step_shift),
      .write_data(est_wdata_q),
      .write_triple(write_triple),
      .accumulators(accumulators[FIRST+:COUNT]),
      .estimates(estimates[FIRST+:COUNT]),
      .estimate_bus(estimate_bus[unit]),
      .triple_bus(triple_bus[unit])
    );
  end

  // reconstruction sums
  logic [TAPS-1:0][SYMBOLS_PER_WORD-1:0][TERM_BITS-1:0] tap_terms;
  logic [TAPS-1:0][SYMBOLS_PER_WORD-1:0] tap_negate;
  logic [SYMBOLS_PER_WORD-1:0][ROUNDED_BITS-1:0] rounded;

  for (genvar symbol = 0; symbol < SYMBOLS_PER_WORD; symbol++) begin : gen_sum
    logic [TAPS-1:0][TERM_BITS-1:0] terms;
    logic [TAPS-1:0] negate;

    for (genvar tap = 0; tap < TAPS; tap++) begin : gen_term
      assign terms[tap] = tap_terms[tap][symbol];
      assign negate[tap] = tap_negate[tap][symbol];
    end

    tile_sum #(
      .TERMS(TAPS),
      .TERM_BITS(TERM_BITS),
      .WIDTH(RECONSTRUCTION_BITS),
      .FRACTION_BITS(FRACTION_BITS)
    ) u_sum (
      .clk(clk_core),
      .terms(terms),
      .negate(negate),
      .rounded(rounded[symbol])
    );
  end

  // residual and saturation
  logic [SYMBOLS_PER_WORD-1:0][RESIDUAL_BITS-1:0] residual;

  for (genvar symbol = 0; symbol < SYMBOLS_PER_WORD; symbol++) begin : gen_residual
    logic [DIFFERENCE_BITS-1:0] difference;
    logic [DIFFERENCE_BITS-RESIDUAL_BITS:0] high;

    assign difference = DIFFERENCE_BITS'(signed'(cursor_sample[3][symbol])) - DIFFERENCE_BITS'(signed'(rounded[symbol]));
    assign high = difference[DIFFERENCE_BITS-1:RESIDUAL_BITS-1];

    // symbols that are not reconstructed leave a zero residual
    always_ff @(posedge clk_core) begin
      if (!reconstruct_stage[3][symbol]) begin
        residual[symbol] <= '0;
      end else if (high == '0 || high == '1) begin
        residual[symbol] <= difference[RESIDUAL_BITS-1:0];
      end else begin
        residual[symbol] <= {high[DIFFERENCE_BITS-RESIDUAL_BITS], {(RESIDUAL_BITS - 1){~high[DIFFERENCE_BITS-RESIDUAL_BITS]}}};
      end
    end
  end

  // residual copies, one set per group of taps
  logic [SYMBOLS_PER_WORD-1:0][PRODUCT_BITS-1:0] triple_residual;
  logic [GROUPS-1:0][SYMBOLS_PER_WORD-1:0][RESIDUAL_BITS-1:0] residual_copy;
  logic [GROUPS-1:0][SYMBOLS_PER_WORD-1:0][PRODUCT_BITS-1:0] triple_residual_copy;

  for (genvar symbol = 0; symbol < SYMBOLS_PER_WORD; symbol++) begin : gen_triple
    logic [PRODUCT_BITS-1:0] extended;

    assign extended = PRODUCT_BITS'(signed'(residual[symbol]));
    assign triple_residual[symbol] = extended + {extended[PRODUCT_BITS-2:0], 1'b0};
  end

  // kept, so that synthesis does not merge the copies back into one
  (* keep *)
  always_ff @(posedge clk_core) begin
    for (int group = 0; group < GROUPS; group++) begin
      residual_copy[group] <= residual;
      triple_residual_copy[group] <= triple_residual;
    end
  end

  // accumulator clock gates
  logic accumulator_enable;
  logic accumulator_clear;
  logic [GROUPS-1:0] accumulator_clk;

  assign accumulator_enable = accumulate_stage[PRODUCT_STAGE] | step_clear;
  assign accumulator_clear = step_clear | reset;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    clock_gate u_accumulator_gate (
      .clk(clk_core),
      .enable(accumulator_enable),
      .test_enable(scan_en),
      .reset(reset),
      .gated_clk(accumulator_clk[group])
    );
  end

  // taps
  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_tap
    localparam int GROUP = tap / GROUP_TAPS;
    localparam int UNIT = tap / STEP_ROWS;

    logic [SYMBOLS_PER_WORD-1:0][1:0] term_levels;
    logic [SYMBOLS_PER_WORD-1:0][1:0] product_levels;

    for (genvar symbol = 0; symbol < SYMBOLS_PER_WORD; symbol++) begin : gen_level
      assign term_levels[symbol] = level_line[SYMBOLS_PER_WORD-1-symbol+tap];
      assign product_levels[symbol] = level_line[SYMBOLS_PER_WORD*PRODUCT_STAGE+SYMBOLS_PER_WORD-1-symbol+tap];
    end

    tile_tap u_tap (
      .clk(clk_core),
      .reset(reset),
      .scan_en(scan_en),
      .estimate_load(estimate_load[tap]),
      .estimate_bus(estimate_bus[UNIT]),
      .triple_bus(triple_bus[UNIT]),
      .term_levels(term_levels),
      .terms(tap_terms[tap]),
      .term_negate(tap_negate[tap]),
      .accumulator_clk(accumulator_clk[GROUP]),
      .accumulator_clear(accumulator_clear),
      .product_levels(product_levels),
      .residuals(residual_copy[GROUP]),
      .triple_residuals(triple_residual_copy[GROUP]),
      .estimate(estimates[tap]),
      .accumulator(accumulators[tap])
    );
  end

  // variance port
  logic [SQUARE_BITS-1:0] square;
  logic square_sign;

  tile_square #(
    .INPUT_BITS(RESIDUAL_BITS),
    .OUTPUT_BITS(SQUARE_BITS)
  ) u_square (
    .clk(clk_core),
    .value(residual[0]),
    .square(square)
  );

  always_ff @(posedge clk_core) begin
    square_sign <= residual[0][RESIDUAL_BITS-1];
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      var_valid <= 1'b0;
      var_sign <= 1'b0;
      var_square <= '0;
    end else begin
      var_valid <= report_stage[PRODUCT_STAGE];
      var_sign <= report_stage[PRODUCT_STAGE] & square_sign;
      var_square <= square & {SQUARE_BITS{report_stage[PRODUCT_STAGE]}};
    end
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
