module tile_update
  import estimator_pkg::*;
#(
  parameter int COUNT = 5
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic [COUNT-1:0]                       read_step,
  input  logic                                   writing,
  input  logic [SHIFT_BITS-1:0]                  shift,
  input  logic [ESTIMATE_BITS-1:0]               write_data,
  input  logic [ESTIMATE_BITS+1:0]               write_triple,
  input  logic [COUNT-1:0][ACCUMULATOR_BITS-1:0] accumulators,
  input  logic [COUNT-1:0][ESTIMATE_BITS-1:0]    estimates,
  output logic [ESTIMATE_BITS-1:0]               estimate_bus,
  output logic [ESTIMATE_BITS+1:0]               triple_bus
);

  localparam int SCALED_BITS = ESTIMATE_BITS + 2;
  localparam int TOTAL_BITS = ESTIMATE_BITS + 3;

  // read one tap and scale its accumulator
  logic [ACCUMULATOR_BITS-1:0] selected_accumulator;
  logic [ESTIMATE_BITS-1:0] selected_estimate;
  logic signed [ACCUMULATOR_BITS-1:0] shifted;
  logic in_range;
  logic [SCALED_BITS-1:0] scaled;
  logic [ESTIMATE_BITS-1:0] current_estimate;

  always_comb begin
    selected_accumulator = '0;
    selected_estimate = '0;
    for (int tap = 0; tap < COUNT; tap++) begin
      selected_accumulator = selected_accumulator | (accumulators[tap] & {ACCUMULATOR_BITS{read_step[tap]}});
      selected_estimate = selected_estimate | (estimates[tap] & {ESTIMATE_BITS{read_step[tap]}});
    end
  end

  assign shifted = signed'(selected_accumulator) >>> shift;

  // Scaled values beyond 18 bits saturate any estimate, so they are clamped.
  assign in_range = (shifted[ACCUMULATOR_BITS-1:SCALED_BITS-1] == '0) || (shifted[ACCUMULATOR_BITS-1:SCALED_BITS-1] == '1);

  always_ff @(posedge clk) begin
    current_estimate <= selected_estimate;
    if (in_range) begin
      scaled <= shifted[SCALED_BITS-1:0];
    end else begin
      scaled <= {shifted[ACCUMULATOR_BITS-1], {(SCALED_BITS - 1){~shifted[ACCUMULATOR_BITS-1]}}};
    end
  end

  // add and saturate
  logic [TOTAL_BITS-1:0] total;
  logic [ESTIMATE_BITS-1:0] updated;

  assign total = TOTAL_BITS'(signed'(current_estimate)) + TOTAL_BITS'(signed'(scaled));

  always_ff @(posedge clk) begin
    if (total[TOTAL_BITS-1:ESTIMATE_BITS-1] == '0 || total[TOTAL_BITS-1:ESTIMATE_BITS-1] == '1) begin
      updated <= total[ESTIMATE_BITS-1:0];
    end else begin
      updated <= {total[TOTAL_BITS-1], {(ESTIMATE_BITS - 1){~total[TOTAL_BITS-1]}}};
    end
  end

  // write bus, shared with the estimate port
  logic [SCALED_BITS-1:0] updated_extended;
  logic [SCALED_BITS-1:0] updated_triple;

  assign updated_extended = SCALED_BITS'(signed'(updated));
  assign updated_triple = updated_extended + {updated_extended[SCALED_BITS-2:0], 1'b0};

  always_comb begin
    if (reset) begin
      estimate_bus = '0;
      triple_bus = '0;
    end else if (writing) begin
      estimate_bus = updated;
      triple_bus = updated_triple;
    end else begin
      estimate_bus = write_data;
      triple_bus = write_triple;
    end
  end

endmodule
