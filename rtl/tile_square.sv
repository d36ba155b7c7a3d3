module tile_square #(
  parameter int INPUT_BITS = 10,
  parameter int OUTPUT_BITS = 19
) (
  input  logic                   clk,
  input  logic [INPUT_BITS-1:0]  value,
  output logic [OUTPUT_BITS-1:0] square
);

  localparam int MAGNITUDE_BITS = INPUT_BITS - 1;
  localparam int ROWS = MAGNITUDE_BITS + 1;

  // A negative value is squared from its ones' complement q as
  // q^2 + 2q + 1, so no negation is needed.
  logic negative;
  logic [MAGNITUDE_BITS-1:0] magnitude;

  assign negative = value[INPUT_BITS-1];
  assign magnitude = value[MAGNITUDE_BITS-1:0] ^ {MAGNITUDE_BITS{negative}};

  logic [ROWS-1:0][OUTPUT_BITS-1:0] rows;

  // diagonal bits q[i] at 2i
  always_comb begin
    rows[0] = '0;
    for (int bit_index = 0; bit_index < MAGNITUDE_BITS; bit_index++) begin
      rows[0][2*bit_index] = magnitude[bit_index];
    end
  end

  // cross products q[i] q[j], j > i, at i + j + 1
  for (genvar row = 1; row < MAGNITUDE_BITS; row++) begin : gen_cross
    assign rows[row] = OUTPUT_BITS'(magnitude[MAGNITUDE_BITS-1:row] & {(MAGNITUDE_BITS - row){magnitude[row-1]}}) << (2 * row);
  end

  // correction 2q, with the + 1 as the tree's carry
  assign rows[ROWS-1] = OUTPUT_BITS'(magnitude & {MAGNITUDE_BITS{negative}}) << 1;

  logic [1:0][OUTPUT_BITS-1:0] reduced;

  tile_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(OUTPUT_BITS),
    .CARRIES(1),
    .REGISTERED_LEVEL(0)
  ) u_tree (
    .clk(clk),
    .rows(rows),
    .carries(negative),
    .reduced(reduced)
  );

  assign square = reduced[0] + reduced[1];

endmodule
