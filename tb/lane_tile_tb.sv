`timescale 1ns/1ps

module lane_tile_tb;
  import estimator_pkg::*;

  localparam int RECORD = 1024;
  localparam int T_CONTROL = 0;
  localparam int T_FLAGS = 1;
  localparam int T_RESET_AT = 2;
  localparam int T_RESET_CYCLES = 3;
  localparam int T_EXTRA = 4;
  localparam int T_LENGTH = 8;
  localparam int T_DATA = 9;
  localparam int T_START_ESTIMATES = 64;
  localparam int T_END_ESTIMATES = 128;
  localparam int T_FEED = 256;
  localparam int T_VARIANCE = 512;
  localparam int VECTOR_WORDS = 65536;
  localparam int STEP_CYCLES = (TAPS - 1) / 3 + 1;
  localparam int RING = 512;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic feed_valid = 1'b0;
  logic feed_first = 1'b0;
  logic feed_last = 1'b0;
  logic [FEED_BITS-1:0] feed_symbols = '0;
  logic [SHIFT_BITS-1:0] cfg_shift = 5'd6;
  logic [CURSOR_BITS-1:0] cfg_cursor = 3'd2;
  logic cfg_update = 1'b1;
  logic [TAP_INDEX_BITS-1:0] est_select = '0;
  logic est_write = 1'b0;
  logic [ESTIMATE_BITS-1:0] est_wdata = '0;
  logic [ESTIMATE_BITS-1:0] est_rdata;
  logic var_valid;
  logic var_sign;
  logic [SQUARE_BITS-1:0] var_square;
  logic pass_done;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  lane_tile dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .feed_valid(feed_valid),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .feed_symbols(feed_symbols),
    .cfg_shift(cfg_shift),
    .cfg_cursor(cfg_cursor),
    .cfg_update(cfg_update),
    .est_select(est_select),
    .est_write(est_write),
    .est_wdata(est_wdata),
    .est_rdata(est_rdata),
    .var_valid(var_valid),
    .var_sign(var_sign),
    .var_square(var_square),
    .pass_done(pass_done),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock and cycle count
  real period_ns = 0.888;
  int cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // vectors
  logic [31:0] vectors [VECTOR_WORDS];
  string test_name = "passes";
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %s)", message, cycle, test_name);
    if (errors >= 10) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  function automatic logic [31:0] vec(input int record, input int offset);
    return vectors[record * RECORD + offset];
  endfunction

  logic [31:0] lfsr = 32'h1ace_b00c;

  function automatic logic [31:0] random_word();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr;
  endfunction

  // expected outputs, kept in rings indexed by cycle
  logic [20:0] var_expect [RING];
  bit var_lenient [RING];
  logic [15:0] read_option_a [RING];
  logic [15:0] read_option_b [RING];
  bit read_lenient [RING];
  bit read_checked [RING];
  int read_value_cycle [RING];
  logic [TAP_INDEX_BITS-1:0] select_sent [RING];
  bit write_sent [RING];
  logic [15:0] wdata_sent [RING];

  // estimate state as seen by the port
  logic signed [15:0] estimate_now [TAPS];
  logic signed [15:0] estimate_after [TAPS];
  bit pass_pending = 0;
  bit pass_seen = 0;
  int pass_start = 0;
  int window_open = BURST_WORDS;
  int window_close = BURST_WORDS + STEP_CYCLES - 1;
  int done_last = BURST_WORDS + STEP_CYCLES;
  int pass_done_cycle = 0;
  bit est_check_on = 1;
  int probe_tap = -1;
  int probe_from = 0;
  int probe_first = -1;
  logic [15:0] probe_value = '0;
  int reset_lenient = -10;
  int reset_quiet_from = 1 << 30;
  int reset_quiet_to = -1;

  function automatic int slot(input int value);
    return value % RING;
  endfunction

  // checks of the cycle that is running, then the schedule of new reads
  task automatic check_cycle();
    int s;
    logic [20:0] seen_var;
    logic [20:0] want_var;
    bit quiet;
    s = slot(cycle);
    quiet = cycle >= reset_quiet_from && cycle <= reset_quiet_to;

    // writes presented two cycles ago land now
    if (write_sent[slot(cycle - 2)] && select_sent[slot(cycle - 2)] < TAPS)
      estimate_now[select_sent[slot(cycle - 2)]] = wdata_sent[slot(cycle - 2)];
    write_sent[slot(cycle - 2)] = 0;

    // end-of-pass step
    if (pass_done === 1'b1) begin
      if (pass_pending && !pass_seen && cycle >= pass_start + window_open && cycle <= pass_start + done_last) begin
        pass_seen = 1;
        pass_done_cycle = cycle;
        for (int k = 0; k < TAPS; k++)
          estimate_now[k] = estimate_after[k];
      end else if (cycle != reset_lenient) begin
        fail("pass_done outside its window");
      end
    end else if (pass_done !== 1'b0) begin
      fail("pass_done unknown");
    end
    if (pass_pending && !pass_seen && cycle == pass_start + window_close) begin
      for (int k = 0; k < TAPS; k++)
        estimate_now[k] = estimate_after[k];
    end
    if (pass_pending && !pass_seen && cycle == pass_start + done_last) begin
      fail($sformatf("pass_done missing by cycle %0d of the pass", done_last));
      pass_pending = 0;
    end
    if (pass_pending && pass_seen && cycle > pass_start + done_last)
      pass_pending = 0;

    // variance port
    seen_var = {var_valid, var_sign, var_square};
    want_var = quiet ? '0 : var_expect[s];
    if (seen_var !== want_var && !(var_lenient[s] && seen_var === '0))
      fail($sformatf("variance port %h, expected %h", seen_var, want_var));
    var_expect[s] = '0;
    var_lenient[s] = 0;

    // estimate reads presented two cycles ago
    if (read_checked[s] && est_check_on) begin
      if (quiet) begin
        if (est_rdata !== '0)
          fail($sformatf("est_rdata %h in reset", est_rdata));
      end else if (est_rdata === read_option_a[s]) begin
        // as expected
      end else if (est_rdata === read_option_b[s]) begin
        // the step has reached this tap
      end else if (!(read_lenient[s] && est_rdata === '0)) begin
        fail($sformatf("est_rdata %h of tap %0d, expected %h or %h", est_rdata,
                       select_sent[slot(cycle - 2)], read_option_a[s], read_option_b[s]));
      end
    end
    if (probe_tap >= 0 && read_checked[s] && select_sent[slot(cycle - 2)] == probe_tap
        && est_rdata === probe_value && probe_first < 0 && read_value_cycle[s] >= probe_from)
      probe_first = read_value_cycle[s];
    read_checked[s] = 0;
    read_lenient[s] = 0;

    // value of the read presented last cycle, as the estimate stands in this cycle
    begin
      int p;
      int r;
      logic [TAP_INDEX_BITS-1:0] tap;
      p = slot(cycle - 1);
      r = slot(cycle + 1);
      tap = select_sent[p];
      read_checked[r] = 1;
      read_value_cycle[r] = cycle;
      read_lenient[r] = cycle + 1 == reset_lenient;
      if (tap >= TAPS) begin
        read_option_a[r] = '0;
        read_option_b[r] = '0;
      end else begin
        read_option_a[r] = estimate_now[tap];
        read_option_b[r] = estimate_now[tap];
        if (pass_pending && !pass_seen && cycle >= pass_start + window_open && cycle < pass_start + window_close)
          read_option_b[r] = estimate_after[tap];
      end
    end
  endtask

  task automatic next_cycle();
    @(negedge clk_core);
    check_cycle();
  endtask

  // drive the estimate port for this cycle
  bit sweep_reads = 1;
  int forced_tap = -1;

  int planned_write = -1;
  int planned_tap = 0;
  logic [15:0] planned_value = '0;

  task automatic present_est(input bit write_in, input int tap_in, input logic [15:0] data_in);
    int s;
    logic [TAP_INDEX_BITS-1:0] select;
    bit write;
    int tap;
    logic [15:0] data;
    s = slot(cycle);
    write = write_in;
    tap = tap_in;
    data = data_in;
    if (cycle == planned_write) begin
      write = 1;
      tap = planned_tap;
      data = planned_value;
    end
    if (write || forced_tap < 0)
      select = write ? tap[TAP_INDEX_BITS-1:0] :
               sweep_reads ? TAP_INDEX_BITS'((cycle * 37) % 64) : TAP_INDEX_BITS'(random_word());
    else
      select = forced_tap[TAP_INDEX_BITS-1:0];
    est_select <= select;
    est_write <= write;
    est_wdata <= write ? data : random_word();
    select_sent[s] = select;
    write_sent[s] = write;
    wdata_sent[s] = data;
  endtask

  // valid words without feed_first between passes belong to no pass
  bit stray_words = 0;

  task automatic present_idle_feed();
    logic [31:0] junk;
    bit stray;
    junk = random_word();
    stray = stray_words && junk[29];
    feed_valid <= stray;
    feed_first <= junk[30] && !stray;
    feed_last <= junk[31];
    feed_symbols <= junk[FEED_BITS-1:0];
  endtask

  // reset presented in this cycle for a number of cycles
  task automatic present_reset(input int cycles);
    int t0;
    t0 = cycle;
    reset_lenient = t0 + 1;
    reset_quiet_from = t0 + 2;
    reset_quiet_to = t0 + cycles + 1;
    var_lenient[slot(t0 + 1)] = 1;
    for (int c = t0 + 2; c < t0 + RING - 8; c++) begin
      var_expect[slot(c)] = '0;
      var_lenient[slot(c)] = 0;
    end
    read_lenient[slot(t0 + 1)] = 1;
    pass_pending = 0;
    for (int k = 0; k < TAPS; k++) begin
      estimate_now[k] = '0;
      estimate_after[k] = '0;
    end
    for (int c = -2; c < 4; c++)
      write_sent[slot(t0 + c)] = 0;
    rst_core_n <= 1'b0;
  endtask

  // one record: gap, estimate writes, then a pass with an optional reset
  int last_start = 0;

  task automatic run_record(input int record);
    logic [31:0] control;
    logic [31:0] flags;
    int gap;
    int reset_at;
    int reset_cycles;
    int c0;
    int reset_left;
    int length;
    int feed_at;
    int variance_at;
    control = vec(record, T_CONTROL);
    flags = vec(record, T_FLAGS);
    gap = int'(control[31:16]);
    reset_at = int'(vec(record, T_RESET_AT));
    reset_cycles = int'(vec(record, T_RESET_CYCLES));
    reset_left = 0;
    length = BURST_WORDS;
    feed_at = record * RECORD + T_FEED;
    variance_at = record * RECORD + T_VARIANCE;
    if (flags[2]) begin
      length = int'(vec(record, T_LENGTH));
      feed_at = int'(vec(record, T_DATA));
      variance_at = feed_at + length;
    end

    // gap: cycle of the first word is c0
    c0 = cycle + gap + 1;
    if (record > 0 && gap < 30 && ({cfg_update, 1'b0, cfg_cursor, 3'b0, cfg_shift} != control[12:0]))
      fail("bench: configuration changes without a gap");
    for (int g = 0; g < gap; g++) begin
      int remaining;
      remaining = c0 - cycle;
      present_idle_feed();
      if (flags[0] && remaining <= 44 && remaining > 4)
        present_est(1, 44 - remaining, vec(record, T_START_ESTIMATES + 44 - remaining));
      else
        present_est(0, 0, '0);
      if (remaining == 2) begin
        cfg_shift <= control[4:0];
        cfg_cursor <= control[10:8];
        cfg_update <= control[12];
      end
      next_cycle();
    end

    // the pass starts from the record's estimates
    for (int k = 0; k < TAPS; k++) begin
      if (estimate_now[k] !== vec(record, T_START_ESTIMATES + k)[15:0] && !(pass_pending && !pass_seen)) begin
        fail($sformatf("bench: tap %0d holds %h before the pass, model %h", k, estimate_now[k],
                       vec(record, T_START_ESTIMATES + k)[15:0]));
        break;
      end
    end

    probe_from = c0 + length / 2;
    for (int w = 0; w <= (flags[1] && reset_at >= length ? reset_at : length - 1); w++) begin
      bit dropped;
      dropped = flags[1] && w >= reset_at;
      if (w < length) begin
        feed_valid <= 1'b1;
        feed_first <= w == 0 && !dropped;
        feed_last <= w == length - 1;
        feed_symbols <= vectors[feed_at + w][FEED_BITS-1:0];
        if (!dropped)
          var_expect[slot(cycle + 1 + VAR_LATENCY)] = vectors[variance_at + w][20:0];
      end else begin
        present_idle_feed();
      end
      present_est(0, 0, '0);
      if (flags[1] && w == reset_at) begin
        present_reset(reset_cycles);
        reset_left = reset_cycles;
      end
      if (reset_left == 0 && !rst_core_n)
        rst_core_n <= 1'b1;
      next_cycle();
      if (reset_left > 0)
        reset_left--;
    end
    while (reset_left > 0) begin
      present_idle_feed();
      present_est(0, 0, '0);
      next_cycle();
      reset_left--;
    end
    if (!rst_core_n) begin
      rst_core_n <= 1'b1;
      present_idle_feed();
      present_est(0, 0, '0);
      next_cycle();
    end

    if (!flags[1]) begin
      pass_pending = 1;
      pass_seen = 0;
      pass_start = c0;
      window_open = length;
      window_close = length + STEP_CYCLES - 1;
      done_last = length + STEP_CYCLES;
      for (int k = 0; k < TAPS; k++)
        estimate_after[k] = vec(record, T_END_ESTIMATES + k)[15:0];
    end
    last_start = c0;
  endtask

  task automatic idle_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      present_idle_feed();
      present_est(0, 0, '0);
      next_cycle();
    end
  endtask

  // reset from the start, with the checks held off until it has acted
  task automatic initial_reset();
    rst_core_n <= 1'b0;
    for (int i = 0; i < 6; i++) begin
      @(negedge clk_core);
      present_idle_feed();
      est_select <= TAP_INDEX_BITS'(random_word());
      est_write <= 1'b0;
    end
    for (int k = 0; k < TAPS; k++) begin
      estimate_now[k] = '0;
      estimate_after[k] = '0;
    end
    for (int i = 0; i < RING; i++) begin
      var_expect[i] = '0;
      var_lenient[i] = 0;
      read_checked[i] = 0;
      read_lenient[i] = 0;
      write_sent[i] = 0;
      select_sent[i] = '0;
      wdata_sent[i] = '0;
      read_value_cycle[i] = 0;
      read_option_a[i] = '0;
      read_option_b[i] = '0;
    end
    reset_quiet_from = cycle + 1;
    reset_quiet_to = cycle + 3;
    for (int i = 0; i < 3; i++) begin
      @(negedge clk_core);
      check_cycle();
      present_idle_feed();
      present_est(0, 0, '0);
    end
    rst_core_n <= 1'b1;
    idle_cycles(4);
  endtask

  // every tap read back once
  task automatic read_all_taps();
    bit saved;
    saved = sweep_reads;
    for (int k = 0; k < 64; k++) begin
      forced_tap = k;
      present_idle_feed();
      present_est(0, 0, '0);
      next_cycle();
    end
    forced_tap = -1;
    idle_cycles(2);
  endtask

  // estimate port alone: random selects, writes and reads of every tap
  task automatic estimate_traffic(input int count);
    bit saved;
    saved = sweep_reads;
    sweep_reads = 0;
    for (int i = 0; i < count; i++) begin
      logic [31:0] choice;
      choice = random_word();
      present_idle_feed();
      present_est(choice[0], int'(choice[7:2]), choice[31:16]);
      next_cycle();
    end
    sweep_reads = saved;
    idle_cycles(3);
  endtask

  // a write that lands on the same edge as the step's write of a tap, and one a cycle later
  task automatic restart();
    present_reset(2);
    idle_cycles(2);
    rst_core_n <= 1'b1;
    idle_cycles(3);
  endtask

  // the edge at which the step changes a tap, found by reading it every cycle
  int change_offset [3];
  int done_offset = 0;

  task automatic probe_step(input int record, input int index, input int tap);
    restart();
    probe_tap = tap;
    probe_first = -1;
    probe_value = vec(record, T_END_ESTIMATES + tap)[15:0];
    forced_tap = tap;
    run_record(record);
    idle_cycles(20);
    forced_tap = -1;
    probe_tap = -1;
    idle_cycles(6);
    if (!pass_seen || probe_first < 0) begin
      fail($sformatf("no change of tap %0d seen", tap));
      change_offset[index] = 0;
      return;
    end
    if (index > 0 && done_offset != pass_done_cycle - last_start)
      fail("pass_done moves between identical runs");
    done_offset = pass_done_cycle - last_start;
    change_offset[index] = probe_first - last_start;
    $display("tap %0d changes in cycle %0d of the pass, pass_done in cycle %0d", tap,
             change_offset[index], done_offset);
    if (change_offset[index] > done_offset || change_offset[index] > window_close)
      fail($sformatf("tap %0d changes in cycle %0d, after pass_done or cycle %0d", tap,
                     change_offset[index], window_close));
  endtask

  // a write presented so that it lands at the end of a cycle of the pass
  task automatic write_landing(input int record, input int tap, input logic [15:0] value,
                               input int land_offset, input bit lost);
    restart();
    est_check_on = 0;
    planned_write = cycle + int'(vec(record, T_CONTROL) >> 16) + 1 + land_offset - 1;
    planned_tap = tap;
    planned_value = value;
    run_record(record);
    idle_cycles(20);
    planned_write = -1;
    if (pass_done_cycle - last_start != done_offset)
      fail("pass_done moves between identical runs");
    for (int k = 0; k < TAPS; k++)
      estimate_now[k] = vec(record, T_END_ESTIMATES + k)[15:0];
    if (!lost)
      estimate_now[tap] = value;
    idle_cycles(4);
    est_check_on = 1;
    read_all_taps();
  endtask

  task automatic write_against_step(input int record, input logic [15:0] value);
    int latest;
    for (int i = 0; i < 3; i++)
      probe_step(record, i, int'(vec(record, T_EXTRA + i)));
    latest = 0;
    for (int i = 1; i < 3; i++)
      if (change_offset[i] > change_offset[latest])
        latest = i;
    for (int i = 0; i < 3; i++) begin
      int tap;
      tap = int'(vec(record, T_EXTRA + i));
      // same edge as this tap's own step write: lost
      write_landing(record, tap, value, change_offset[i] - 1, 1);
      // same edge as another tap's step write: lost as well
      if (change_offset[latest] != change_offset[i])
        write_landing(record, tap, value, change_offset[latest] - 1, 1);
      // the edge after pass_done: lands
      write_landing(record, tap, value, done_offset, 0);
    end
  endtask

  initial begin
    int records;
    int reset_cycles;
    void'($value$plusargs("test=%s", test_name));
    stray_words = test_name == "saturate";
    $readmemh($sformatf("tests/cases/lane_tile_%s.hex", test_name), vectors);
    records = int'(vectors[VECTOR_WORDS - 1]);
    if (records <= 0 || records > 60) begin
      $display("BENCH FAIL: no vectors for test %s", test_name);
      $finish;
    end

    initial_reset();
    read_all_taps();

    case (test_name)
      "estport": begin
        estimate_traffic(600);
        read_all_taps();
        write_against_step(0, vec(0, T_EXTRA + 3)[15:0]);
      end
      default: begin
        for (int r = 0; r < records; r++)
          run_record(r);
        idle_cycles(300);
        read_all_taps();
        if (test_name == "reset") begin
          present_reset(1);
          idle_cycles(1);
          rst_core_n <= 1'b1;
          idle_cycles(4);
          read_all_taps();
        end
      end
    endcase

    idle_cycles(20);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
