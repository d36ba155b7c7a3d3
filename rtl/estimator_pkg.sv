package estimator_pkg;

  // sizing
  localparam int TAPS = 32;
  localparam int LANES = 8;
  localparam int TAP_INDEX_BITS = 6;

  // fixed latencies in clk_core cycles
  localparam int VAR_LATENCY = 6;
  localparam int EST_READ_LATENCY = 2;

  // symbols of a pass that only prime the decision line
  localparam int PRIME_SYMBOLS = TAPS - 1;

  // word layout on the capture and feed ports
  localparam int SAMPLE_BITS = 8;
  localparam int DECISION_BITS = 2;
  localparam int SYMBOLS_PER_WORD = 3;
  localparam int SYMBOL_BITS = SAMPLE_BITS + DECISION_BITS;
  localparam int FEED_BITS = SYMBOLS_PER_WORD * SYMBOL_BITS;
  localparam int WORD_BITS = 32;
  localparam int START_BIT = 30;
  localparam int VALID_BIT = 31;

  // arithmetic widths
  localparam int ESTIMATE_BITS = 16;
  localparam int ACCUMULATOR_BITS = 24;
  localparam int RESIDUAL_BITS = 10;
  localparam int SQUARE_BITS = 19;
  localparam int SHIFT_BITS = 5;
  localparam int CURSOR_BITS = 3;

  // capture and table memories
  localparam int BURST_WORDS = 256;
  localparam int CAPTURE_ADDRESS_BITS = 8;
  localparam int BIN_BITS = 7;
  localparam int BINS = 128;
  localparam int COUNT_BITS = 24;
  localparam int SUM_BITS = 40;
  localparam int TABLE_BITS = COUNT_BITS + SUM_BITS;

endpackage
