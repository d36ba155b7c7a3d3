module lane_capture
  import estimator_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic [WORD_BITS-1:0]            cap_word,
  input  logic                            armed,
  input  logic                            capturing,
  output logic                            cap_ready,
  output logic                            write_enable,
  output logic [CAPTURE_ADDRESS_BITS-1:0] write_address,
  output logic [WORD_BITS-1:0]            write_data,
  output logic                            burst_start,
  output logic                            burst_end
);

  logic [WORD_BITS-1:0] port_word;
  logic port_valid;
  logic port_start;
  logic [CAPTURE_ADDRESS_BITS-1:0] next_address;

  localparam logic [CAPTURE_ADDRESS_BITS-1:0] LAST_ADDRESS = CAPTURE_ADDRESS_BITS'(BURST_WORDS - 1);

  // port register
  always_ff @(posedge clk) begin
    port_word <= cap_word;
  end

  assign port_valid = port_word[VALID_BIT];
  assign port_start = port_word[START_BIT];

  // burst control
  assign write_enable = port_valid && (capturing || (armed && port_start));
  assign write_address = port_start ? '0 : next_address;
  assign write_data = port_word;
  assign burst_start = armed && port_valid && port_start;
  assign burst_end = capturing && port_valid && !port_start && next_address == LAST_ADDRESS;

  // every start word sets the address, so it needs no reset
  always_ff @(posedge clk) begin
    if (write_enable) begin
      next_address <= write_address + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cap_ready <= 1'b0;
    end else begin
      cap_ready <= armed || capturing;
    end
  end

endmodule
