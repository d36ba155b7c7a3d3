module tile_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // Sklansky prefix carries, with carry_in as position 0
  localparam int POSITIONS = WIDTH + 1;
  localparam int LEVELS = $clog2(POSITIONS);

  logic [WIDTH-1:0] propagate;
  logic [LEVELS:0][POSITIONS-1:0] group_generate;
  logic [LEVELS-1:0][POSITIONS-1:0] group_propagate;

  assign propagate = a ^ b;
  assign group_generate[0] = {a & b, carry_in};
  assign group_propagate[0] = {propagate, 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position < POSITIONS; position++) begin : gen_position
      localparam int LOWER = (position / SPAN) * SPAN - 1;

      if ((position / SPAN) % 2 == 1) begin : gen_combine
        assign group_generate[level+1][position] = group_generate[level][position] | (group_propagate[level][position] & group_generate[level][LOWER]);
      end else begin : gen_pass
        assign group_generate[level+1][position] = group_generate[level][position];
      end

      if (level + 1 < LEVELS) begin : gen_propagate
        if ((position / SPAN) % 2 == 1) begin : gen_combine
          assign group_propagate[level+1][position] = group_propagate[level][position] & group_propagate[level][LOWER];
        end else begin : gen_pass
          assign group_propagate[level+1][position] = group_propagate[level][position];
        end
      end
    end
  end

  assign sum = propagate ^ group_generate[LEVELS][WIDTH-1:0];
  assign carry_out = group_generate[LEVELS][WIDTH];

endmodule
