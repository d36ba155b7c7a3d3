module tile_tap
  import estimator_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           reset,
  input  logic                                           scan_en,
  input  logic                                           estimate_load,
  input  logic [ESTIMATE_BITS-1:0]                       estimate_bus,
  input  logic [ESTIMATE_BITS+1:0]                       triple_bus,
  input  logic [SYMBOLS_PER_WORD-1:0][1:0]               term_levels,
  output logic [SYMBOLS_PER_WORD-1:0][ESTIMATE_BITS+1:0] terms,
  output logic [SYMBOLS_PER_WORD-1:0]                    term_negate,
  input  logic                                           accumulator_clk,
  input  logic                                           accumulator_clear,
  input  logic [SYMBOLS_PER_WORD-1:0][1:0]               product_levels,
  input  logic [SYMBOLS_PER_WORD-1:0][RESIDUAL_BITS-1:0] residuals,
  input  logic [SYMBOLS_PER_WORD-1:0][RESIDUAL_BITS+1:0] triple_residuals,
  output logic [ESTIMATE_BITS-1:0]                       estimate,
  output logic [ACCUMULATOR_BITS-1:0]                    accumulator
);

  localparam int TERM_BITS = ESTIMATE_BITS + 2;
  localparam int PRODUCT_BITS = RESIDUAL_BITS + 2;
  localparam int LOW_BITS = PRODUCT_BITS + 2;
  localparam int HIGH_BITS = ACCUMULATOR_BITS - LOW_BITS;

  // estimate and its triple
  logic estimate_clk;
  logic [TERM_BITS-1:0] estimate_triple;

  clock_gate u_estimate_gate (
    .clk(clk),
    .enable(estimate_load),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(estimate_clk)
  );

  // the buses carry zero while in reset
  always_ff @(posedge estimate_clk) begin
    estimate <= estimate_bus;
    estimate_triple <= triple_bus;
  end

  // Levels come as {negative, magnitude 3}. Negative terms and products are
  // in ones' complement, their + 1 left to the adders.
  for (genvar symbol = 0; symbol < SYMBOLS_PER_WORD; symbol++) begin : gen_term
    logic [TERM_BITS-1:0] magnitude;

    assign magnitude = term_levels[symbol][0] ? estimate_triple : TERM_BITS'(signed'(estimate));
    assign terms[symbol] = magnitude ^ {TERM_BITS{term_levels[symbol][1]}};
    assign term_negate[symbol] = term_levels[symbol][1];
  end

  logic [SYMBOLS_PER_WORD-1:0][PRODUCT_BITS:0] products;
  logic [SYMBOLS_PER_WORD-1:0] product_negate;

  for (genvar symbol = 0; symbol < SYMBOLS_PER_WORD; symbol++) begin : gen_product
    logic [PRODUCT_BITS-1:0] magnitude;
    logic [PRODUCT_BITS-1:0] product;

    assign magnitude = product_levels[symbol][0] ? triple_residuals[symbol] : PRODUCT_BITS'(signed'(residuals[symbol]));
    assign product = magnitude ^ {PRODUCT_BITS{product_levels[symbol][1]}};
    assign products[symbol] = {product[PRODUCT_BITS-1], product};
    assign product_negate[symbol] = product_levels[symbol][1];
  end

  // first level adds the three products
  logic [PRODUCT_BITS:0] product_sum;
  logic [PRODUCT_BITS:0] product_carry;

  tile_compressor #(
    .WIDTH(PRODUCT_BITS + 1)
  ) u_product_compressor (
    .a(products[0]),
    .b(products[1]),
    .c(products[2]),
    .carry_in(product_negate[0]),
    .sum(product_sum),
    .carry(product_carry)
  );

  // second level adds the low accumulator bits
  logic [LOW_BITS-1:0] low_sum;
  logic [LOW_BITS-1:0] low_carry;

  tile_compressor #(
    .WIDTH(LOW_BITS)
  ) u_accumulator_compressor (
    .a(accumulator[LOW_BITS-1:0]),
    .b(LOW_BITS'(signed'(product_sum))),
    .c(LOW_BITS'(signed'(product_carry))),
    .carry_in(product_negate[1]),
    .sum(low_sum),
    .carry(low_carry)
  );

  // Low bits: carry-propagate add, the last negation entering as the carry.
  logic low_carry_out;
  logic [LOW_BITS-1:0] low_next;

  tile_adder #(
    .WIDTH(LOW_BITS)
  ) u_low_adder (
    .a(low_sum),
    .b(low_carry),
    .carry_in(product_negate[2]),
    .sum(low_next),
    .carry_out(low_carry_out)
  );

  // The three products move the high bits by -1, 0 or +1: the carry out of
  // the low bits, plus the carry and less the two sign bits cut off above
  // them. Both outcomes of the late carry out are prepared from the early
  // bits and the old high bits, saturation included, so it only selects.
  logic top_carry;
  logic [1:0] early_sum;

  assign top_carry = (accumulator[LOW_BITS-1] & product_sum[PRODUCT_BITS]) | (accumulator[LOW_BITS-1] & product_carry[PRODUCT_BITS]) | (product_sum[PRODUCT_BITS] & product_carry[PRODUCT_BITS]);
  assign early_sum = 2'(top_carry) + 2'(~product_sum[PRODUCT_BITS]) + 2'(~product_carry[PRODUCT_BITS]);

  // neighbours of the high bits, written out so they stay two parallel paths
  logic [HIGH_BITS-1:0] high;
  logic [HIGH_BITS-1:0] high_up;
  logic [HIGH_BITS-1:0] high_down;
  logic at_maximum;
  logic at_minimum;

  assign high = accumulator[ACCUMULATOR_BITS-1:LOW_BITS];
  assign high_up[0] = ~high[0];
  assign high_down[0] = ~high[0];

  for (genvar bit_index = 1; bit_index < HIGH_BITS; bit_index++) begin : gen_neighbour
    assign high_up[bit_index] = high[bit_index] ^ (&high[bit_index-1:0]);
    assign high_down[bit_index] = high[bit_index] ^ ~(|high[bit_index-1:0]);
  end

  assign at_maximum = high == {1'b0, {(HIGH_BITS - 1){1'b1}}};
  assign at_minimum = high == {1'b1, {(HIGH_BITS - 1){1'b0}}};

  // outcomes without and with the carry out
  logic [1:0][HIGH_BITS-1:0] high_outcome;
  logic [1:0] overflow;
  logic [1:0] underflow;

  for (genvar carry = 0; carry < 2; carry++) begin : gen_outcome
    logic step_up;
    logic step_down;

    assign step_up = early_sum == 2'(3 - carry);
    assign step_down = early_sum == 2'(1 - carry);
    assign overflow[carry] = step_up & at_maximum;
    assign underflow[carry] = step_down & at_minimum;

    always_comb begin
      if (overflow[carry]) begin
        high_outcome[carry] = {1'b0, {(HIGH_BITS - 1){1'b1}}};
      end else if (underflow[carry]) begin
        high_outcome[carry] = {1'b1, {(HIGH_BITS - 1){1'b0}}};
      end else if (step_up) begin
        high_outcome[carry] = high_up;
      end else if (step_down) begin
        high_outcome[carry] = high_down;
      end else begin
        high_outcome[carry] = high;
      end
    end
  end

  // saturate and clear
  logic [LOW_BITS-1:0] low_outcome;
  logic [ACCUMULATOR_BITS-1:0] saturated;

  always_comb begin
    if (overflow[low_carry_out]) begin
      low_outcome = '1;
    end else if (underflow[low_carry_out]) begin
      low_outcome = '0;
    end else begin
      low_outcome = low_next;
    end
  end

  assign saturated = {high_outcome[low_carry_out], low_outcome};

  always_ff @(posedge accumulator_clk) begin
    if (accumulator_clear) begin
      accumulator <= '0;
    end else begin
      accumulator <= saturated;
    end
  end

endmodule
