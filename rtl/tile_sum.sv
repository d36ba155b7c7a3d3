module tile_sum #(
  parameter int TERMS = 40,
  parameter int TERM_BITS = 18,
  parameter int WIDTH = 24,
  parameter int FRACTION_BITS = 8,
  parameter int FIRST_LEVELS = 6
) (
  input  logic                            clk,
  input  logic [TERMS-1:0][TERM_BITS-1:0] terms,
  input  logic [TERMS-1:0]                negate,
  output logic [WIDTH-FRACTION_BITS-1:0]  rounded
);

  localparam int HIGH_BITS = WIDTH - FRACTION_BITS;

  // Terms enter with the sign bit inverted, which adds 2^(TERM_BITS-1) to
  // each. The offset row takes that back and adds the rounding half, so no
  // row needs sign extension.
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'((1 << (FRACTION_BITS - 1)) - TERMS * (1 << (TERM_BITS - 1)));

  logic [TERMS:0][WIDTH-1:0] rows;
  logic [1:0][WIDTH-1:0] reduced;

  for (genvar term = 0; term < TERMS; term++) begin : gen_row
    assign rows[term] = WIDTH'({~terms[term][TERM_BITS-1], terms[term][TERM_BITS-2:0]});
  end

  // the offset is even, so bit 0 takes one negation carry
  assign rows[TERMS] = {OFFSET[WIDTH-1:1], negate[TERMS-1]};

  // stage 1 and 2 compressors
  tile_csa_tree #(
    .ROWS(TERMS + 1),
    .WIDTH(WIDTH),
    .CARRIES(TERMS - 1),
    .REGISTERED_LEVEL(FIRST_LEVELS)
  ) u_tree (
    .clk(clk),
    .rows(rows),
    .carries(negate[TERMS-2:0]),
    .reduced(reduced)
  );

  // carry out of the rounded-off bits
  logic low_carry;
  logic [FRACTION_BITS-1:0] unused_low_sum;

  assign {low_carry, unused_low_sum} = {1'b0, reduced[0][FRACTION_BITS-1:0]} + {1'b0, reduced[1][FRACTION_BITS-1:0]};

  logic [1:0][HIGH_BITS-1:0] high_rows;
  logic high_carry;

  always_ff @(posedge clk) begin
    high_rows[0] <= reduced[0][WIDTH-1:FRACTION_BITS];
    high_rows[1] <= reduced[1][WIDTH-1:FRACTION_BITS];
    high_carry <= low_carry;
  end

  // stage 3 carry-propagate add
  always_ff @(posedge clk) begin
    rounded <= high_rows[0] + high_rows[1] + HIGH_BITS'(high_carry);
  end

endmodule
