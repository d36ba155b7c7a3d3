module lane_replay
  import estimator_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            restart,
  input  logic                            replaying,
  input  logic [7:0]                      last_pass,
  input  logic [7:0]                      stats_first,
  input  logic [CURSOR_BITS-1:0]          cursor,
  output logic                            read_enable,
  output logic [CAPTURE_ADDRESS_BITS-1:0] read_address,
  input  logic [WORD_BITS-1:0]            read_data,
  output logic                            replay_end,
  output logic [7:0]                      replay_pass,
  output logic [CAPTURE_ADDRESS_BITS-1:0] replay_word,
  output logic                            feed_valid,
  output logic                            feed_first,
  output logic                            feed_last,
  output logic [FEED_BITS-1:0]            feed_symbols,
  output logic                            bin_stats,
  output logic [3*DECISION_BITS-1:0]      bin_decisions
);

  // The tile registers the feed one cycle after the feed register and shows
  // word w on its variance port VAR_LATENCY cycles later. The table updater
  // registers the variance port once more, so the bin decisions are delayed
  // VAR_LATENCY + 2 cycles from the feed register.
  localparam int ALIGN_STAGES = VAR_LATENCY + 2;
  localparam int WINDOW_SYMBOLS = 4 * SYMBOLS_PER_WORD;
  localparam int HISTORY_SYMBOLS = WINDOW_SYMBOLS - SYMBOLS_PER_WORD;
  localparam logic [CAPTURE_ADDRESS_BITS-1:0] LAST_WORD = CAPTURE_ADDRESS_BITS'(BURST_WORDS - 1);

  logic read_valid;
  logic read_first;
  logic read_last;
  logic read_stats;
  logic feed_stats;

  // replay counters
  assign replay_end = replaying && replay_word == LAST_WORD && replay_pass == last_pass;
  assign read_enable = replaying;
  assign read_address = replay_word;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      replay_word <= '0;
      replay_pass <= '0;
    end else if (replaying && !replay_end) begin
      replay_word <= replay_word + 1'b1;
      if (replay_word == LAST_WORD) begin
        replay_pass <= replay_pass + 1'b1;
      end
    end
  end

  // memory read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_stats <= 1'b0;
    end else begin
      read_valid <= replaying;
      read_first <= replaying && replay_word == '0;
      read_last <= replaying && replay_word == LAST_WORD;
      read_stats <= replaying && replay_pass >= stats_first;
    end
  end

  // feed register
  always_ff @(posedge clk) begin
    feed_symbols <= read_data[FEED_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_valid <= 1'b0;
      feed_first <= 1'b0;
      feed_last <= 1'b0;
      feed_stats <= 1'b0;
    end else begin
      feed_valid <= read_valid;
      feed_first <= read_first;
      feed_last <= read_last;
      feed_stats <= read_stats;
    end
  end

  // decision window, newest symbol first: d[3w+2] down to d[3w-9]
  logic [WINDOW_SYMBOLS-1:0][DECISION_BITS-1:0] window;
  logic [HISTORY_SYMBOLS-1:0][DECISION_BITS-1:0] history;

  always_comb begin
    for (int i = 0; i < SYMBOLS_PER_WORD; i++) begin
      window[SYMBOLS_PER_WORD-1-i] = feed_symbols[SYMBOL_BITS*i+SAMPLE_BITS +: DECISION_BITS];
    end
    window[WINDOW_SYMBOLS-1:SYMBOLS_PER_WORD] = history;
  end

  always_ff @(posedge clk) begin
    if (feed_valid) begin
      history <= window[HISTORY_SYMBOLS-1:0];
    end
  end

  // bin decisions d[3w-c], d[3w-c-1], d[3w-c-2], aligned to the variance port
  logic [ALIGN_STAGES-1:0][3*DECISION_BITS:0] align;
  logic [3:0] level_index;

  assign level_index = 4'(cursor) + 4'd2;

  always_ff @(posedge clk) begin
    align[0] <= {feed_stats, window[level_index], window[level_index+4'd1], window[level_index+4'd2]};
    for (int i = 1; i < ALIGN_STAGES; i++) begin
      align[i] <= align[i-1];
    end
  end

  assign bin_stats = align[ALIGN_STAGES-1][3*DECISION_BITS];
  assign bin_decisions = align[ALIGN_STAGES-1][3*DECISION_BITS-1:0];

endmodule
