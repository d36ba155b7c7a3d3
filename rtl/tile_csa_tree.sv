module tile_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 2,
  parameter int CARRIES = 1,
  parameter int REGISTERED_LEVEL = 0
) (
  input  logic                        clk,
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  input  logic [CARRIES-1:0]          carries,
  output logic [1:0][WIDTH-1:0]       reduced
);

  // rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int PIPELINE_LEVEL = (REGISTERED_LEVEL == 0) ? LEVELS : REGISTERED_LEVEL;

  // Each compressor frees bit 0 of its carry row, where compressor j of the
  // tree takes carries[j]. Carries used after the register are delayed with
  // the rows.
  localparam int EARLY_CARRIES = ROWS - rows_after(PIPELINE_LEVEL);
  localparam int LATE_CARRIES = CARRIES - EARLY_CARRIES;

  if (LATE_CARRIES > 0) begin : gen_late
    logic [LATE_CARRIES-1:0] delayed;

    always_ff @(posedge clk) begin
      delayed <= carries[CARRIES-1:EARLY_CARRIES];
    end
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : gen_level
    localparam int IN_ROWS = rows_after(level - 1);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int OUT_ROWS = IN_ROWS - GROUPS;
    localparam int FIRST_SLOT = ROWS - IN_ROWS;

    logic [IN_ROWS-1:0][WIDTH-1:0] in_rows;
    logic [OUT_ROWS-1:0][WIDTH-1:0] next_rows;
    logic [OUT_ROWS-1:0][WIDTH-1:0] out_rows;

    if (level == 1) begin : gen_first
      assign in_rows = rows;
    end else begin : gen_next
      assign in_rows = gen_level[level-1].out_rows;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      localparam int SLOT = FIRST_SLOT + group;

      logic carry_in;

      if (SLOT >= CARRIES) begin : gen_no_carry
        assign carry_in = 1'b0;
      end else if (SLOT < EARLY_CARRIES) begin : gen_early_carry
        assign carry_in = carries[SLOT];
      end else begin : gen_late_carry
        assign carry_in = gen_late.delayed[SLOT-EARLY_CARRIES];
      end

      tile_compressor #(
        .WIDTH(WIDTH)
      ) u_compressor (
        .a(in_rows[3*group]),
        .b(in_rows[3*group+1]),
        .c(in_rows[3*group+2]),
        .carry_in(carry_in),
        .sum(next_rows[2*group]),
        .carry(next_rows[2*group+1])
      );
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : gen_pass
      assign next_rows[row-GROUPS] = in_rows[row];
    end

    if (level == PIPELINE_LEVEL) begin : gen_register
      always_ff @(posedge clk) begin
        out_rows <= next_rows;
      end
    end else begin : gen_wire
      assign out_rows = next_rows;
    end
  end

  assign reduced = gen_level[LEVELS].out_rows;

endmodule
