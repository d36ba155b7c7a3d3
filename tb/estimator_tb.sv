`timescale 1ns/1ps

module estimator_tb;
  import estimator_pkg::*;

  localparam int RECORD = 4096;
  localparam int VECTOR_WORDS = 4 * LANES * RECORD;
  localparam int RESULTS = 1024;

  // record layout
  localparam int R_CONFIG = 0;
  localparam int R_FLAGS = 1;
  localparam int R_LENGTH = 2;
  localparam int R_END = 3;
  localparam int R_STATUS = 4;
  localparam int R_TABLE_WRITES = 5;
  localparam int R_TABLE_CHECKS = 6;
  localparam int R_ESTIMATE_CHECKS = 7;
  localparam int R_RESULTS = 8;
  localparam int R_ESTIMATE_WRITES = 14;
  localparam int R_PARAMS = 16;
  localparam int R_ESTIMATE_LIST = 64;
  localparam int R_ESTIMATE_EXPECT = 192;
  localparam int R_TABLE_LIST = 512;
  localparam int R_TABLE_EXPECT = 1024;
  localparam int R_STREAM = 2048;

  localparam int F_ANALYSE = 2;
  localparam int F_SYNC = 4;
  localparam int F_NO_ARM = 8;
  localparam int F_NO_STREAM = 16;
  localparam int F_CHECK = 64;

  // registers
  localparam logic [11:0] CONFIG = 12'h000;
  localparam logic [11:0] COMMAND = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] VARIANCE0 = 12'h010;
  localparam logic [11:0] MARGIN = 12'h020;
  localparam logic [11:0] FLAGS = 12'h024;
  localparam logic [11:0] ESTIMATE = 12'h400;
  localparam logic [11:0] TABLE = 12'h800;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_1206;
  localparam logic [31:0] CONFIG_MASK = 32'hFFFF_171F;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ARMED = 1;
  localparam int STATE_REPLAY = 3;
  localparam int STATE_ANALYSIS = 6;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic [WORD_BITS-1:0] cap_word [LANES];
  logic [LANES-1:0] cap_ready;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic hready_low = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  assign ahb_hready = ahb_hreadyout & ~hready_low;

  estimator dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .cap0_word(cap_word[0]),
    .cap1_word(cap_word[1]),
    .cap2_word(cap_word[2]),
    .cap3_word(cap_word[3]),
    .cap4_word(cap_word[4]),
    .cap5_word(cap_word[5]),
    .cap6_word(cap_word[6]),
    .cap7_word(cap_word[7]),
    .cap0_ready(cap_ready[0]),
    .cap1_ready(cap_ready[1]),
    .cap2_ready(cap_ready[2]),
    .cap3_ready(cap_ready[3]),
    .cap4_ready(cap_ready[4]),
    .cap5_ready(cap_ready[5]),
    .cap6_ready(cap_ready[6]),
    .cap7_ready(cap_ready[7]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks: the fabric clock starts at an odd phase
  real period_ns = 0.888;
  int core_cycle = 0;
  int fabric_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.313;
    forever #1.0 clk_fabric = ~clk_fabric;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_fabric)
    fabric_cycle <= fabric_cycle + 1;

  // vectors and errors
  logic [31:0] vectors [VECTOR_WORDS];
  string test_name = "workload";
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (core cycle %0d, fabric cycle %0d, %s)", message, core_cycle,
             fabric_cycle, test_name);
    if (errors >= 12) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  function automatic int record_base(input int run, input int lane);
    return (run * LANES + lane) * RECORD;
  endfunction

  function automatic logic [31:0] vec(input int run, input int lane, input int offset);
    return vectors[record_base(run, lane) + offset];
  endfunction

  function automatic logic [15:0] lane_address(input int lane, input logic [11:0] offset);
    return {4'(lane + 1), offset};
  endfunction

  logic [31:0] lfsr = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr;
  endfunction

  // capture ports: one DSP and one ready check a lane
  typedef enum int {PORT_IDLE, PORT_ARMING, PORT_ARMED, PORT_STREAM, PORT_DONE} port_phase_e;

  port_phase_e port_phase [LANES];
  int stream_base [LANES];
  int stream_length [LANES];
  int stream_end [LANES];
  int stream_start [LANES];
  bit stream_sync [LANES];
  bit stream_hold [LANES];
  bit offer_burst [LANES];
  bit go = 0;
  bit ready_check_on = 0;
  int ready_hold_until = 0;
  logic [31:0] port_lfsr [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_port
    initial begin
      port_phase[lane] = PORT_IDLE;
      stream_base[lane] = 0;
      stream_length[lane] = 0;
      stream_end[lane] = 0;
      stream_start[lane] = 0;
      stream_sync[lane] = 0;
      stream_hold[lane] = 0;
      offer_burst[lane] = 0;
      port_lfsr[lane] = 32'h9e37_79b9 * (lane + 1);
      cap_word[lane] = '0;
    end

    always @(negedge clk_core) begin
      logic ready;
      logic [31:0] junk;
      int index;
      ready = cap_ready[lane];
      port_lfsr[lane] = port_lfsr[lane] ^ (port_lfsr[lane] << 13);
      port_lfsr[lane] = port_lfsr[lane] ^ (port_lfsr[lane] >> 17);
      port_lfsr[lane] = port_lfsr[lane] ^ (port_lfsr[lane] << 5);
      junk = port_lfsr[lane];

      // ready is high in the cycle after each cycle in which the lane is armed or capturing
      if (ready_check_on && core_cycle > ready_hold_until) begin
        case (port_phase[lane])
          PORT_IDLE, PORT_DONE:
            if (ready !== 1'b0)
              fail($sformatf("cap%0d_ready is %b while the lane is not armed", lane, ready));
          PORT_ARMING:
            if (ready === 1'b1)
              port_phase[lane] = PORT_ARMED;
            else if (ready !== 1'b0)
              fail($sformatf("cap%0d_ready is %b", lane, ready));
          PORT_ARMED:
            if (ready !== 1'b1)
              fail($sformatf("cap%0d_ready is %b while the lane is armed", lane, ready));
          PORT_STREAM: begin
            index = core_cycle - stream_start[lane];
            if (ready !== (index <= stream_end[lane] + 2))
              fail($sformatf("cap%0d_ready is %b in cycle %0d of the stream, burst ends at word %0d",
                             lane, ready, index, stream_end[lane]));
            if (index > stream_end[lane] + 2)
              port_phase[lane] = PORT_DONE;
          end
          default: ;
        endcase
      end

      // the word presented in this cycle
      case (port_phase[lane])
        PORT_ARMING:
          cap_word[lane] <= {1'b0, junk[30:0]};
        PORT_ARMED:
          if (!stream_hold[lane] && (!stream_sync[lane] || go) && stream_length[lane] > 0) begin
            port_phase[lane] = PORT_STREAM;
            stream_start[lane] = core_cycle;
            cap_word[lane] <= vectors[stream_base[lane]];
          end else begin
            cap_word[lane] <= {junk[31], junk[31] ? 1'b0 : junk[30], junk[29:0]};
          end
        PORT_STREAM: begin
          index = core_cycle - stream_start[lane];
          if (index < stream_length[lane])
            cap_word[lane] <= vectors[stream_base[lane] + index];
          else
            cap_word[lane] <= offer_burst[lane] ? {1'b1, index == stream_length[lane], junk[29:0]} : junk;
        end
        default:
          cap_word[lane] <= offer_burst[lane] ? {2'b11, junk[29:0]} : junk;
      endcase
    end
  end

  // AHB-Lite master with a protocol check in every fabric cycle
  typedef enum int {EXPECT_ANY, EXPECT_OKAY, EXPECT_DATA, EXPECT_ERROR, EXPECT_ERROR_AT_ONCE} expect_e;
  typedef enum int {KIND_TRANSFER, KIND_IDLE_SELECTED, KIND_BUSY_SELECTED, KIND_UNSELECTED, KIND_HREADY_LOW} kind_e;

  typedef struct {
    logic [15:0] address;
    bit write;
    logic [2:0] size;
    logic [31:0] wdata;
    expect_e expect_kind;
    logic [31:0] expect_data;
    kind_e kind;
  } request_t;

  typedef enum int {BUS_IDLE, BUS_DATA, BUS_ERROR} bus_state_e;

  request_t queue [$];
  request_t current;
  bus_state_e bus_state = BUS_IDLE;
  int issued = 0;
  int completed = 0;
  int data_cycles = 0;
  bit bus_check_on = 0;
  bit result_error [RESULTS];
  bit result_aborted [RESULTS];
  logic [31:0] result_data [RESULTS];
  int result_core_cycle [RESULTS];
  int result_fabric_start [RESULTS];
  int result_length [RESULTS];
  int fabric_reset_cycle = -100;
  bit fabric_reset_seen = 0;
  int transfer_start = 0;
  bit trace_bus = 0;

  // core access time
  int access_bound = 16;
  real core_edges [$];
  real fabric_edges [$];
  bit access_open = 0;
  bit access_void = 0;
  real access_address_edge = 0.0;
  real request_fall = -1.0;
  int access_count = 0;
  int access_least = 0;
  int access_most = 0;

  always @(posedge clk_core) begin
    core_edges.push_back($realtime);
    if (core_edges.size() > 256)
      void'(core_edges.pop_front());
  end

  always @(posedge clk_fabric) begin
    fabric_edges.push_back($realtime);
    if (fabric_edges.size() > 128)
      void'(fabric_edges.pop_front());
  end

  always @(negedge rst_core_n)
    access_void = 1;

  // the nth edge after a time, or -1 once the list no longer reaches back to it
  function automatic real edge_after(input real edges [$], input real from, input int n);
    if (from < 0.0 || edges.size() == 0 || edges[0] > from)
      return -1.0;
    foreach (edges[i])
      if (edges[i] > from) begin
        n--;
        if (n == 0)
          return edges[i];
      end
    return -1.0;
  endfunction

  function automatic int core_edges_within(input real from, input real to);
    int count;
    count = 0;
    foreach (core_edges[i])
      if (core_edges[i] > from && core_edges[i] < to)
        count++;
    return count;
  endfunction

  task automatic start_access();
    access_open = 1;
    access_void = !rst_core_n;
    access_address_edge = fabric_edges[$];
  endtask

  // The bus shows the core's request and acknowledge only through the slave, so both are placed
  // from the clock edges. The request rises one fabric cycle after the address phase, or three
  // fabric cycles after the previous acknowledge falls if later, which is three core cycles after
  // the previous request falls. Behind its synchronizer the acknowledge's rise is known only to
  // within a fabric cycle, so the bound is held on the latest core edge that fits.
  task automatic end_access(input bit answered);
    real launch;
    real handshake_idle;
    real acknowledge_seen;
    int least;
    int most;
    if (!access_open)
      return;
    access_open = 0;
    if (!answered || access_void || !rst_core_n) begin
      request_fall = -1.0;
      return;
    end
    launch = edge_after(fabric_edges, access_address_edge, 1);
    handshake_idle = edge_after(fabric_edges, edge_after(core_edges, request_fall, 3), 3);
    if (handshake_idle > launch)
      launch = handshake_idle;
    acknowledge_seen = fabric_edges[fabric_edges.size() - 3];
    most = core_edges_within(launch, acknowledge_seen);
    least = core_edges_within(launch, fabric_edges[fabric_edges.size() - 4]) + 1;
    request_fall = fabric_edges[$];
    access_count++;
    if (least > access_least)
      access_least = least;
    if (most > access_most)
      access_most = most;
    if (most > access_bound)
      fail($sformatf("%s takes up to %0d core cycles from request to acknowledge, bound %0d", describe(current),
                     most, access_bound));
  endtask

  function automatic string describe(input request_t request);
    return $sformatf("%s of %h", request.write ? "write" : "read", request.address);
  endfunction

  task automatic finish_transfer(input bit error, input logic [31:0] data, input bit aborted);
    int id;
    id = completed % RESULTS;
    result_error[id] = error;
    result_aborted[id] = aborted;
    result_data[id] = data;
    result_core_cycle[id] = core_cycle;
    result_fabric_start[id] = transfer_start;
    result_length[id] = data_cycles;
    if (!aborted) begin
      case (current.expect_kind)
        EXPECT_OKAY, EXPECT_DATA:
          if (error)
            fail($sformatf("%s ends in ERROR", describe(current)));
          else if (current.expect_kind == EXPECT_DATA && data !== current.expect_data)
            fail($sformatf("%s returns %h, expected %h", describe(current), data, current.expect_data));
        EXPECT_ERROR:
          if (!error)
            fail($sformatf("%s ends in OKAY, expected ERROR", describe(current)));
        EXPECT_ERROR_AT_ONCE:
          if (!error || data_cycles != 2)
            fail($sformatf("%s ends in %s after %0d cycles, expected ERROR at once", describe(current),
                           error ? "ERROR" : "OKAY", data_cycles));
        default: ;
      endcase
    end
    completed++;
  endtask

  task automatic drive_idle_bus();
    logic [31:0] junk;
    junk = random_word();
    ahb_hsel <= junk[0];
    ahb_htrans <= junk[0] ? {1'b0, junk[1]} : junk[2:1];
    ahb_haddr <= junk[31:16];
    ahb_hwrite <= junk[3];
    ahb_hsize <= junk[6:4];
  endtask

  task automatic present(input request_t request);
    current = request;
    transfer_start = fabric_cycle;
    data_cycles = 0;
    ahb_haddr <= request.address;
    ahb_hwrite <= request.write;
    ahb_hsize <= request.size;
    case (request.kind)
      KIND_TRANSFER, KIND_HREADY_LOW: begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
      end
      KIND_IDLE_SELECTED: begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b00;
      end
      KIND_BUSY_SELECTED: begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b01;
      end
      default: begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b10;
      end
    endcase
    hready_low <= request.kind == KIND_HREADY_LOW;
    bus_state <= BUS_DATA;
  endtask

  always @(negedge clk_fabric) begin
    logic readyout;
    logic response;
    logic [31:0] rdata;
    readyout = ahb_hreadyout;
    response = ahb_hresp;
    rdata = ahb_hrdata;
    if (trace_bus)
      $display("bus %0d: rst %b state %0d sel %b trans %b addr %h write %b ready %b resp %b rdata %h",
               fabric_cycle, rst_fabric_n, bus_state, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite,
               readyout, response, rdata);
    ahb_hwdata <= random_word();

    if (!rst_fabric_n) begin
      // the fabric reset ends every transfer
      if (bus_state != BUS_IDLE)
        finish_transfer(1, '0, 1);
      end_access(0);
      bus_state <= BUS_IDLE;
      hready_low <= 1'b0;
      drive_idle_bus();
      if (!fabric_reset_seen)
        fabric_reset_cycle = fabric_cycle;
      fabric_reset_seen = 1;
      if (bus_check_on && fabric_cycle > fabric_reset_cycle + 2 && (readyout !== 1'b1 || response !== 1'b0))
        fail($sformatf("hreadyout %b hresp %b in fabric reset", readyout, response));
    end else begin
      bit done;
      done = 0;
      fabric_reset_seen = 0;
      case (bus_state)
        BUS_IDLE:
          if (bus_check_on && (readyout !== 1'b1 || response !== 1'b0 || rdata !== '0))
            fail($sformatf("idle bus shows hreadyout %b hresp %b hrdata %h", readyout, response, rdata));
        BUS_DATA: begin
          data_cycles++;
          hready_low <= 1'b0;
          if (data_cycles == 1 && current.write)
            ahb_hwdata <= current.wdata;
          if (data_cycles == 1 && current.kind == KIND_TRANSFER && readyout === 1'b0 && response === 1'b0)
            start_access();
          if (current.kind != KIND_TRANSFER) begin
            // not a transfer: the slave stays idle
            if (readyout !== 1'b1 || response !== 1'b0 || rdata !== '0)
              fail($sformatf("hreadyout %b hresp %b hrdata %h after a cycle that is no transfer",
                             readyout, response, rdata));
            finish_transfer(0, '0, 0);
            done = 1;
          end else if (readyout === 1'b0 && response === 1'b0) begin
            if (rdata !== '0)
              fail($sformatf("hrdata %h while %s waits", rdata, describe(current)));
            if (data_cycles > 200) begin
              fail($sformatf("%s never completes", describe(current)));
              end_access(0);
              finish_transfer(1, '0, 1);
              done = 1;
            end
          end else if (readyout === 1'b0 && response === 1'b1) begin
            if (rdata !== '0)
              fail($sformatf("hrdata %h in the first ERROR cycle", rdata));
            end_access(1);
            bus_state <= BUS_ERROR;
          end else if (readyout === 1'b1 && response === 1'b0) begin
            if (current.write && rdata !== '0)
              fail($sformatf("hrdata %h at the end of a write", rdata));
            end_access(1);
            finish_transfer(0, current.write ? '0 : rdata, 0);
            done = 1;
          end else begin
            fail($sformatf("hreadyout %b hresp %b in %s", readyout, response, describe(current)));
            end_access(0);
            finish_transfer(1, '0, 0);
            done = 1;
          end
        end
        BUS_ERROR: begin
          data_cycles++;
          if (readyout !== 1'b1 || response !== 1'b1 || rdata !== '0)
            fail($sformatf("second ERROR cycle shows hreadyout %b hresp %b hrdata %h", readyout,
                           response, rdata));
          finish_transfer(1, '0, 0);
          done = 1;
        end
        default: ;
      endcase

      if (bus_state == BUS_IDLE || done) begin
        if (queue.size() > 0)
          present(queue.pop_front());
        else begin
          bus_state <= BUS_IDLE;
          drive_idle_bus();
        end
      end
    end
  end

  // sequencer side of the bus
  function automatic request_t make_request(input logic [15:0] address, input bit write,
                                            input logic [31:0] wdata, input expect_e expect_kind,
                                            input logic [31:0] expect_data = '0,
                                            input logic [2:0] size = 3'd2,
                                            input kind_e kind = KIND_TRANSFER);
    request_t request;
    request.address = address;
    request.write = write;
    request.size = size;
    request.wdata = wdata;
    request.expect_kind = expect_kind;
    request.expect_data = expect_data;
    request.kind = kind;
    return request;
  endfunction

  function automatic int post(input request_t request);
    queue.push_back(request);
    issued++;
    return issued - 1;
  endfunction

  task automatic wait_for(input int id);
    wait (completed > id);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data,
                           input expect_e expect_kind = EXPECT_OKAY);
    wait_for(post(make_request(address, 1, data, expect_kind)));
  endtask

  task automatic check_reg(input logic [15:0] address, input logic [31:0] data,
                           input expect_e expect_kind = EXPECT_DATA);
    wait_for(post(make_request(address, 0, '0, expect_kind, data)));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data, output bit error);
    int id;
    id = post(make_request(address, 0, '0, EXPECT_ANY));
    wait_for(id);
    data = result_data[id % RESULTS];
    error = result_error[id % RESULTS];
  endtask

  task automatic drain_queue();
    wait (completed == issued);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // accesses end in ERROR until the core's ready flag has crossed, then in OKAY
  task automatic wait_core_ready(input int released_at);
    logic [31:0] data;
    bit error;
    int tries;
    tries = 0;
    do begin
      read_reg(16'h0000, data, error);
      tries++;
      if (tries > 400) begin
        fail("the fabric never sees the core ready");
        return;
      end
    end while (error);
    if (core_cycle - released_at < BINS + 8)
      fail($sformatf("first OKAY %0d core cycles after the core reset, before the table clear ends",
                     core_cycle - released_at));
    if (data !== '0)
      fail($sformatf("LANES reads %h after reset", data));
    for (int i = 0; i < 4; i++)
      check_reg(16'h0000, 32'h0);
  endtask

  // lane setup, commands and checks from a record
  task automatic configure_lane(input int run, input int lane);
    int count;
    write_reg(lane_address(lane, CONFIG), vec(run, lane, R_CONFIG));
    count = int'(vec(run, lane, R_ESTIMATE_WRITES));
    for (int i = 0; i < count; i++)
      void'(post(make_request(lane_address(lane, ESTIMATE + 12'(4 * vec(run, lane, R_ESTIMATE_LIST + 2 * i))),
                              1, vec(run, lane, R_ESTIMATE_LIST + 2 * i + 1), EXPECT_OKAY)));
    count = int'(vec(run, lane, R_TABLE_WRITES));
    for (int i = 0; i < count; i++)
      void'(post(make_request(lane_address(lane, vec(run, lane, R_TABLE_LIST + 2 * i)[11:0]), 1,
                              vec(run, lane, R_TABLE_LIST + 2 * i + 1), EXPECT_OKAY)));
    drain_queue();
  endtask

  task automatic arm_lane(input int run, input int lane);
    logic [31:0] flags;
    flags = vec(run, lane, R_FLAGS);
    stream_base[lane] = record_base(run, lane) + R_STREAM;
    stream_length[lane] = int'(vec(run, lane, R_LENGTH));
    stream_end[lane] = int'(vec(run, lane, R_END));
    stream_sync[lane] = flags[2];
    stream_hold[lane] = flags[4];
    port_phase[lane] = PORT_ARMING;
    write_reg(lane_address(lane, COMMAND), 32'h1);
    @(negedge clk_core);
    @(negedge clk_core);
    if (port_phase[lane] == PORT_ARMING)
      fail($sformatf("cap%0d_ready still low after the arm command", lane));
  endtask

  task automatic start_lane(input int run, input int lane);
    logic [31:0] flags;
    flags = vec(run, lane, R_FLAGS);
    if (flags[3])
      return;
    if (flags[1])
      write_reg(lane_address(lane, COMMAND), 32'h2);
    else
      arm_lane(run, lane);
  endtask

  task automatic check_lane(input int run, input int lane);
    int count;
    for (int v = 0; v < 6; v++)
      void'(post(make_request(lane_address(lane, VARIANCE0 + 12'(4 * v)), 0, '0, EXPECT_DATA,
                              vec(run, lane, R_RESULTS + v))));
    void'(post(make_request(lane_address(lane, STATUS), 0, '0, EXPECT_DATA, vec(run, lane, R_STATUS))));
    void'(post(make_request(lane_address(lane, CONFIG), 0, '0, EXPECT_DATA, vec(run, lane, R_CONFIG))));
    count = int'(vec(run, lane, R_ESTIMATE_CHECKS));
    for (int i = 0; i < count; i++)
      void'(post(make_request(lane_address(lane, ESTIMATE + 12'(4 * vec(run, lane, R_ESTIMATE_EXPECT + 2 * i))),
                              0, '0, EXPECT_DATA, vec(run, lane, R_ESTIMATE_EXPECT + 2 * i + 1))));
    count = int'(vec(run, lane, R_TABLE_CHECKS));
    for (int i = 0; i < count; i++)
      void'(post(make_request(lane_address(lane, vec(run, lane, R_TABLE_EXPECT + 2 * i)[11:0]), 0, '0,
                              EXPECT_DATA, vec(run, lane, R_TABLE_EXPECT + 2 * i + 1))));
    drain_queue();
  endtask

  // status polls until the lanes are idle, with the order of states checked
  int first_poll_cycle [LANES];
  int first_poll_word [LANES];
  int last_poll_cycle [LANES];
  int last_poll_word [LANES];
  int previous_state [LANES];
  int previous_word [LANES];

  task automatic wait_idle(input int run, input logic [LANES-1:0] mask, input bit analysis_only = 0,
                           input int limit = 60000);
    logic [LANES-1:0] busy;
    int started;
    started = core_cycle;
    busy = mask;
    for (int lane = 0; lane < LANES; lane++) begin
      previous_state[lane] = 0;
      previous_word[lane] = -1;
      first_poll_cycle[lane] = -1;
    end
    while (busy != '0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] status;
        bit error;
        int state;
        int words;
        int last_pass;
        if (!busy[lane])
          continue;
        read_reg(lane_address(lane, STATUS), status, error);
        if (error) begin
          fail($sformatf("STATUS of lane %0d ends in ERROR", lane));
          return;
        end
        state = int'(status[2:0]);
        words = int'(status[15:8]) * BURST_WORDS + int'(status[23:16]);
        last_pass = int'(vec(run, lane, R_CONFIG)[23:16]);
        if (status[31:25] != '0 || status[7:3] != '0 || state > STATE_ANALYSIS)
          fail($sformatf("lane %0d STATUS %h", lane, status));
        if (state == STATE_IDLE) begin
          busy[lane] = 1'b0;
          continue;
        end
        if (state < previous_state[lane])
          fail($sformatf("lane %0d goes from state %0d back to %0d", lane, previous_state[lane], state));
        if (status[24])
          fail($sformatf("lane %0d shows results valid while busy", lane));
        if (!analysis_only && !vec(run, lane, R_FLAGS)[1]) begin
          if (state <= 2 && words != 0)
            fail($sformatf("lane %0d shows pass and word %h before replay", lane, status[23:8]));
          if (state == STATE_REPLAY) begin
            if (words < previous_word[lane] || int'(status[15:8]) > last_pass)
              fail($sformatf("lane %0d replay position %h after %0d", lane, status[23:8], previous_word[lane]));
            if (first_poll_cycle[lane] < 0) begin
              first_poll_cycle[lane] = core_cycle;
              first_poll_word[lane] = words;
            end
            last_poll_cycle[lane] = core_cycle;
            last_poll_word[lane] = words;
            previous_word[lane] = words;
          end
          if (state > STATE_REPLAY && words != last_pass * BURST_WORDS + BURST_WORDS - 1)
            fail($sformatf("lane %0d holds pass and word %h after replay", lane, status[23:8]));
        end
        previous_state[lane] = state;
      end
      if (core_cycle - started > limit) begin
        fail($sformatf("lanes %b still busy", busy));
        return;
      end
    end
    $display("lanes %b idle by core cycle %0d", mask, core_cycle);
  endtask

  task automatic run_lanes(input int run, input logic [LANES-1:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        configure_lane(run, lane);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        start_lane(run, lane);
  endtask

  task automatic check_lanes(input int run, input logic [LANES-1:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && vec(run, lane, R_FLAGS)[6])
        check_lane(run, lane);
  endtask

  function automatic logic [LANES-1:0] started_lanes(input int run, input logic [LANES-1:0] mask);
    logic [LANES-1:0] started;
    for (int lane = 0; lane < LANES; lane++)
      started[lane] = mask[lane] && !vec(run, lane, R_FLAGS)[3];
    return started;
  endfunction

  // registers of a lane at their reset values
  task automatic check_reset_values(input int lane);
    void'(post(make_request(lane_address(lane, CONFIG), 0, '0, EXPECT_DATA, CONFIG_RESET)));
    void'(post(make_request(lane_address(lane, STATUS), 0, '0, EXPECT_DATA, 32'h0)));
    void'(post(make_request(lane_address(lane, VARIANCE0 + 12'(4 * (lane % 6))), 0, '0, EXPECT_DATA, 32'h0)));
    void'(post(make_request(lane_address(lane, ESTIMATE + 12'(4 * (lane + 1))), 0, '0, EXPECT_DATA, 32'h0)));
    void'(post(make_request(lane_address(lane, TABLE + 12'(8 * (lane * 17 % BINS) + 4 * (lane & 1))), 0, '0,
                            EXPECT_DATA, 32'h0)));
  endtask

  // an analysis of every lane right after a core reset sees cleared tables and estimates
  task automatic analyse_after_reset();
    for (int lane = 0; lane < LANES; lane++)
      void'(post(make_request(lane_address(lane, COMMAND), 1, 32'h2, EXPECT_OKAY)));
    drain_queue();
    wait_idle(0, 8'hFF, 1);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int v = 0; v < 4; v++)
        void'(post(make_request(lane_address(lane, VARIANCE0 + 12'(4 * v)), 0, '0, EXPECT_DATA, 32'h0)));
      void'(post(make_request(lane_address(lane, MARGIN), 0, '0, EXPECT_DATA, 32'hFFFF_8000)));
      void'(post(make_request(lane_address(lane, FLAGS), 0, '0, EXPECT_DATA, 32'h0000_003F)));
      void'(post(make_request(lane_address(lane, STATUS), 0, '0, EXPECT_DATA, 32'h0100_0000)));
    end
    drain_queue();
  endtask

  // resets
  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    ready_hold_until = core_cycle + 3;
    for (int lane = 0; lane < LANES; lane++)
      port_phase[lane] = PORT_IDLE;
  endtask

  task automatic release_core_reset_and_access();
    int released;
    @(posedge clk_fabric);
    #0.3;
    rst_core_n = 1'b1;
    released = core_cycle;
    wait_core_ready(released);
  endtask

  // wait until the engine is in a given cycle of the data phase of a transfer
  task automatic wait_data_cycle(input int id, input int cycle_index);
    do
      @(posedge clk_fabric);
    while (!(completed == id && bus_state == BUS_DATA && data_cycles == cycle_index));
    #0.3;
  endtask

  task automatic wait_replay(input int lane, input int pass_number);
    logic [31:0] status;
    bit error;
    do begin
      read_reg(lane_address(lane, STATUS), status, error);
      if (error || status[2:0] == 3'd0 || status[2:0] > 3'd3) begin
        fail($sformatf("lane %0d STATUS %h while waiting for pass %0d", lane, status, pass_number));
        return;
      end
    end while (status[2:0] < 3 || int'(status[15:8]) < pass_number);
  endtask

  // tests
  task automatic test_basic(input bit figure);
    int worst;
    run_lanes(0, 8'hFF);
    wait_idle(0, 8'hFF);
    check_lanes(0, 8'hFF);
    check_reg(16'h0000, 32'h0000_FF00);
    if (figure) begin
      worst = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        int cycles;
        int words;
        int per_pass;
        cycles = last_poll_cycle[lane] - first_poll_cycle[lane];
        words = last_poll_word[lane] - first_poll_word[lane];
        if (first_poll_cycle[lane] < 0 || words < BURST_WORDS) begin
          fail($sformatf("lane %0d replay seen over %0d words only", lane, words));
          continue;
        end
        per_pass = (2 * cycles * BURST_WORDS + words) / (2 * words);
        $display("lane %0d: %0d core cycles for %0d words", lane, cycles, words);
        if (per_pass > worst)
          worst = per_pass;
      end
      $display("FIGURE cycles_per_pass %0d", worst);
      if (worst > BURST_WORDS)
        fail($sformatf("%0d cycles a pass", worst));
    end
  endtask

  // the order in which the analysis unit finishes lanes that queued together
  task automatic watch_analysis_order(input logic [LANES-1:0] mask, input int first_lane);
    logic [LANES-1:0] busy;
    int next;
    busy = mask;
    next = first_lane;
    while (busy != '0) begin
      logic [31:0] lanes;
      bit error;
      logic [LANES-1:0] now_busy;
      logic [LANES-1:0] finished;
      read_reg(16'h0000, lanes, error);
      now_busy = lanes[7:0] & mask;
      finished = busy & ~now_busy;
      if (now_busy & ~busy)
        fail($sformatf("LANES busy %b after %b", now_busy, busy));
      while (finished != '0) begin
        while (!mask[next])
          next = (next + 1) % LANES;
        if (!finished[next]) begin
          fail($sformatf("lanes %b finish before lane %0d", finished, next));
          finished = '0;
          busy = now_busy;
          break;
        end
        $display("lane %0d results written by core cycle %0d", next, core_cycle);
        finished[next] = 1'b0;
        busy[next] = 1'b0;
        next = (next + 1) % LANES;
      end
      if (lanes[15:8] & now_busy)
        fail($sformatf("LANES %h shows results valid on a busy lane", lanes));
    end
  endtask

  task automatic test_all_lanes();
    logic [LANES-1:0] masks [2];
    int first [2];
    masks[0] = 8'h3C;
    masks[1] = 8'hFF;
    first[0] = 2;
    first[1] = 6;
    for (int run = 0; run < 2; run++) begin
      go = 0;
      for (int lane = 0; lane < LANES; lane++)
        offer_burst[lane] = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (masks[run][lane])
          configure_lane(run, lane);
      for (int lane = 0; lane < LANES; lane++)
        if (masks[run][lane]) begin
          arm_lane(run, lane);
          check_reg(lane_address(lane, STATUS), 32'h0000_0001);
        end
      check_reg(16'h0000, {16'h0, run == 0 ? 8'h00 : ~masks[run], masks[run]});
      @(posedge clk_core);
      go = 1;
      for (int lane = 0; lane < LANES; lane++)
        offer_burst[lane] = 1;
      wait_replay(5, 2);
      watch_analysis_order(masks[run], first[run]);
      check_lanes(run, masks[run]);
    end
  endtask

  task automatic test_reset_core();
    int id;
    logic [31:0] data;
    bit error;

    // run 0, stopped by a core reset during a read
    run_lanes(0, 8'hFF);
    wait_replay(0, 2);
    id = post(make_request(lane_address(7, ESTIMATE + 12'(4 * 3)), 0, '0, EXPECT_ERROR));
    wait_data_cycle(id, 1);
    assert_core_reset();
    wait_for(id);
    core_cycles(4);
    read_reg(lane_address(7, STATUS), data, error);
    if (!error)
      fail("access in core reset ends in OKAY");
    core_cycles(2);
    release_core_reset_and_access();
    for (int lane = 0; lane < LANES; lane++)
      check_reset_values(lane);
    drain_queue();

    // run 1: fresh runs on lanes 0 to 3, while lanes 4 to 7 replay
    run_lanes(1, 8'hFF);
    wait_idle(1, 8'h0F);
    check_lanes(1, 8'h0F);
    check_reg(16'h0000, 32'h0000_0FF0);

    // lanes 4 to 7 stopped by a core reset during a write
    wait_replay(4, 2);
    id = post(make_request(lane_address(0, CONFIG), 1, 32'h0203_1107, EXPECT_ERROR));
    wait_data_cycle(id, 1);
    assert_core_reset();
    wait_for(id);
    core_cycles(3);
    release_core_reset_and_access();
    for (int lane = 0; lane < LANES; lane++)
      check_reset_values(lane);
    drain_queue();
    analyse_after_reset();

    // run 2: fresh runs on lanes 4 to 7
    run_lanes(2, 8'hF0);
    wait_idle(2, 8'hF0);
    check_lanes(2, 8'hF0);
    check_reg(16'h0000, 32'h0000_FF00);

    // later in an access the core may already have answered: OKAY with its data, or ERROR
    for (int step = 0; step < 5; step++) begin
      if (step >= 3) begin
        // the second of two back-to-back reads, while the first one's handshake returns to idle
        void'(post(make_request(lane_address(0, CONFIG), 0, '0, EXPECT_DATA, CONFIG_RESET)));
        id = post(make_request(lane_address(0, CONFIG), 0, '0, EXPECT_ANY));
        wait_data_cycle(id, step - 3);
      end else begin
        id = post(make_request(lane_address(0, CONFIG), 0, '0, EXPECT_ANY));
        wait_data_cycle(id, step + 2);
      end
      assert_core_reset();
      wait_for(id);
      if (!result_error[id % RESULTS] && result_data[id % RESULTS] !== CONFIG_RESET)
        fail($sformatf("CONFIG reads %h across a core reset", result_data[id % RESULTS]));
      core_cycles(2);
      release_core_reset_and_access();
    end
  endtask

  task automatic test_reset_fabric();
    int id;
    int released;
    logic [31:0] data;
    bit error;
    logic [31:0] old_config;
    int tap_old;
    int tap_new;

    run_lanes(0, 8'hFF);
    wait_replay(0, 1);

    // a read in flight: the fabric reset ends it, the next read returns its own data
    tap_old = int'(vec(0, 4, R_ESTIMATE_LIST + 2 * 1));
    tap_new = int'(vec(0, 4, R_ESTIMATE_LIST + 2 * 2));
    id = post(make_request(lane_address(4, ESTIMATE + 12'(4 * tap_old)), 0, '0, EXPECT_ANY));
    wait_data_cycle(id, 2);
    rst_fabric_n = 1'b0;
    fabric_cycles(3);
    #0.3;
    rst_fabric_n = 1'b1;
    released = fabric_cycle;
    void'(post(make_request(lane_address(4, ESTIMATE + 12'(4 * tap_new)), 0, '0, EXPECT_ERROR_AT_ONCE)));
    drain_queue();
    while (fabric_cycle - released < 26)
      check_reg(lane_address(4, ESTIMATE + 12'(4 * tap_new)), '0, EXPECT_ERROR_AT_ONCE);
    fabric_cycles(40 - (fabric_cycle - released));
    check_reg(lane_address(4, ESTIMATE + 12'(4 * tap_new)),
              32'(signed'(vec(0, 4, R_ESTIMATE_LIST + 2 * 2 + 1)[15:0])));
    check_reg(lane_address(4, ESTIMATE + 12'(4 * tap_old)),
              32'(signed'(vec(0, 4, R_ESTIMATE_LIST + 2 * 1 + 1)[15:0])));

    // writes in flight land whole or not at all
    old_config = vec(0, 5, R_CONFIG);
    for (int i = 0; i < 3; i++) begin
      logic [31:0] new_config;
      new_config = vec(0, 5, R_PARAMS + i);
      id = post(make_request(lane_address(5, CONFIG), 1, new_config, EXPECT_ANY));
      wait_data_cycle(id, i * i);
      rst_fabric_n = 1'b0;
      fabric_cycles(2);
      #0.3;
      rst_fabric_n = 1'b1;
      check_reg(lane_address(5, CONFIG), '0, EXPECT_ERROR_AT_ONCE);
      fabric_cycles(40);
      read_reg(lane_address(5, CONFIG), data, error);
      if (error || (data !== old_config && data !== new_config))
        fail($sformatf("CONFIG %h after a write of %h over %h in flight at a fabric reset", data,
                       new_config, old_config));
      else if (data === new_config)
        $display("write %0d in flight at the fabric reset landed", i);
      else
        $display("write %0d in flight at the fabric reset was dropped", i);
      old_config = data;
    end

    wait_idle(0, 8'hCF);
    check_lanes(0, 8'hFF);
    for (int i = 0; i < int'(vec(0, 4, R_ESTIMATE_WRITES)); i++)
      void'(post(make_request(lane_address(4, ESTIMATE + 12'(4 * vec(0, 4, R_ESTIMATE_LIST + 2 * i))), 0,
                              '0, EXPECT_DATA, 32'(signed'(vec(0, 4, R_ESTIMATE_LIST + 2 * i + 1)[15:0])))));
    drain_queue();
  endtask

  task automatic post_error(input logic [15:0] address, input bit write, input logic [31:0] data = 32'hFFFF_FFFF,
                            input expect_e expect_kind = EXPECT_ERROR, input logic [2:0] size = 3'd2);
    void'(post(make_request(address, write, data, expect_kind, '0, size)));
  endtask

  task automatic test_ahb_errors();
    logic [15:0] unmapped [$];
    logic [11:0] idle_only [$];
    logic [15:0] config1;
    config1 = lane_address(1, CONFIG);

    // lane 1 idle, lane 2 armed and waiting, lane 3 loaded for analysis
    configure_lane(0, 1);
    configure_lane(0, 2);
    configure_lane(0, 3);
    arm_lane(0, 2);

    // size and alignment end at once
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      post_error(config1, 0, '0, EXPECT_ERROR_AT_ONCE, 3'(size));
      post_error(config1, 1, 32'h0000_0000, EXPECT_ERROR_AT_ONCE, 3'(size));
      post_error(16'h0000, 0, '0, EXPECT_ERROR_AT_ONCE, 3'(size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      post_error(config1 + 16'(offset), 0, '0, EXPECT_ERROR_AT_ONCE);
      post_error(config1 + 16'(offset), 1, 32'h0, EXPECT_ERROR_AT_ONCE);
      post_error(lane_address(1, ESTIMATE) + 16'(offset), 1, 32'h0, EXPECT_ERROR_AT_ONCE);
      post_error(16'h0000 + 16'(offset), 0, '0, EXPECT_ERROR_AT_ONCE);
    end
    drain_queue();

    // addresses that are not mapped
    unmapped = '{16'h0004, 16'h0008, 16'h0010, 16'h0400, 16'h0800, 16'h0FFC,
                 16'h200C, 16'h2028, 16'h202C, 16'h2100, 16'h23FC, 16'h24A0, 16'h24A4, 16'h24FC,
                 16'h2500, 16'h27FC, 16'h2C00, 16'h2FFC, 16'h9000, 16'h9008, 16'hA400, 16'hC804,
                 16'hF000, 16'hF024};
    foreach (unmapped[i]) begin
      post_error(unmapped[i], 0);
      post_error(unmapped[i], 1, 32'h0000_0001);
    end

    // read-only and write-only registers
    post_error(16'h0000, 1);
    post_error(lane_address(1, STATUS), 1);
    for (int v = 0; v < 6; v++)
      post_error(lane_address(1, VARIANCE0 + 12'(4 * v)), 1);
    post_error(lane_address(1, COMMAND), 0);
    post_error(lane_address(1, COMMAND), 1, 32'h3);
    post_error(lane_address(0, COMMAND), 1, 32'h3);

    // every idle-only register of the busy lane
    idle_only = '{CONFIG, VARIANCE0, 12'h014, 12'h018, 12'h01C, MARGIN, FLAGS, ESTIMATE, 12'h404,
                  12'h49C, TABLE, 12'h804, 12'hBF8, 12'hBFC};
    foreach (idle_only[i]) begin
      post_error(lane_address(2, idle_only[i]), 0);
      post_error(lane_address(2, idle_only[i]), 1, 32'h0000_1A2B);
    end
    post_error(lane_address(2, COMMAND), 1, 32'h1);
    post_error(lane_address(2, COMMAND), 1, 32'h2);
    post_error(lane_address(2, COMMAND), 1, 32'h0);
    post_error(lane_address(2, COMMAND), 1, 32'h3);
    drain_queue();

    // cycles that are no transfer change nothing
    void'(post(make_request(config1, 1, 32'h0000_0000, EXPECT_ANY, '0, 3'd2, KIND_IDLE_SELECTED)));
    void'(post(make_request(config1, 1, 32'h0000_0000, EXPECT_ANY, '0, 3'd2, KIND_BUSY_SELECTED)));
    void'(post(make_request(config1, 1, 32'h0000_0000, EXPECT_ANY, '0, 3'd2, KIND_UNSELECTED)));
    void'(post(make_request(config1, 1, 32'h0000_0000, EXPECT_ANY, '0, 3'd2, KIND_HREADY_LOW)));
    void'(post(make_request(lane_address(1, COMMAND), 1, 32'h1, EXPECT_ANY, '0, 3'd2, KIND_UNSELECTED)));
    void'(post(make_request(lane_address(1, COMMAND), 1, 32'h1, EXPECT_ANY, '0, 3'd2, KIND_IDLE_SELECTED)));
    drain_queue();

    // nothing changed
    check_reg(config1, vec(0, 1, R_CONFIG));
    check_reg(lane_address(1, STATUS), 32'h0);
    check_reg(lane_address(2, STATUS), 32'h1);
    check_reg(lane_address(3, STATUS), 32'h0);
    check_reg(16'h0000, 32'h0000_0004);
    for (int i = 0; i < int'(vec(0, 1, R_ESTIMATE_CHECKS)); i++)
      void'(post(make_request(lane_address(1, ESTIMATE + 12'(4 * vec(0, 1, R_ESTIMATE_EXPECT + 2 * i))), 0, '0,
                              EXPECT_DATA, vec(0, 1, R_ESTIMATE_EXPECT + 2 * i + 1))));
    drain_queue();

    // field widths, sign extension and a write of 0 to COMMAND
    write_reg(lane_address(0, CONFIG), 32'hFFFF_FFFF);
    check_reg(lane_address(0, CONFIG), CONFIG_MASK);
    write_reg(lane_address(0, CONFIG), 32'h0000_0000);
    check_reg(lane_address(0, CONFIG), 32'h0000_0000);
    write_reg(lane_address(0, ESTIMATE + 12'(4 * 5)), 32'h1234_8765);
    check_reg(lane_address(0, ESTIMATE + 12'(4 * 5)), 32'hFFFF_8765);
    write_reg(lane_address(0, ESTIMATE + 12'(4 * (TAPS - 1))), 32'hFFFF_7FFF);
    check_reg(lane_address(0, ESTIMATE + 12'(4 * (TAPS - 1))), 32'h0000_7FFF);
    check_reg(lane_address(0, ESTIMATE + 12'(4 * 5)), 32'hFFFF_8765);
    write_reg(lane_address(0, TABLE + 12'(8 * 9)), 32'hDEAD_BEEF);
    write_reg(lane_address(0, TABLE + 12'(8 * 9 + 4)), 32'h0BAD_F00D);
    write_reg(lane_address(0, TABLE + 12'(8 * 10)), 32'h1357_9BDF);
    check_reg(lane_address(0, TABLE + 12'(8 * 9)), 32'hDEAD_BEEF);
    check_reg(lane_address(0, TABLE + 12'(8 * 9 + 4)), 32'h0BAD_F00D);
    check_reg(lane_address(0, TABLE + 12'(8 * 10)), 32'h1357_9BDF);
    check_reg(lane_address(0, TABLE + 12'(8 * 10 + 4)), 32'h0);
    write_reg(lane_address(1, COMMAND), 32'h0);
    check_reg(lane_address(1, STATUS), 32'h0);
    check_reg(16'h0000, 32'h0000_0004);

    // the busy lane and the loaded lane finish as the model says
    @(posedge clk_core);
    go = 1;
    start_lane(0, 3);
    wait_idle(0, 8'h0C);
    check_lane(0, 2);
    check_lane(0, 3);
    check_reg(config1, vec(0, 1, R_CONFIG));
    check_reg(16'h0000, 32'h0000_0C00);
  endtask

  task automatic test_analysis_flags();
    for (int run = 0; run < 2; run++) begin
      for (int lane = 0; lane < LANES; lane++)
        configure_lane(run, lane);
      for (int lane = LANES - 1; lane >= 0; lane--)
        start_lane(run, lane);
      wait_idle(run, 8'hFF);
      check_lanes(run, 8'hFF);
      check_reg(16'h0000, 32'h0000_FF00);
    end
  endtask

  initial begin
    int released;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("access_bound=%d", access_bound));
    trace_bus = $test$plusargs("trace_bus");
    $readmemh($sformatf("tests/cases/estimator_%s.hex", test_name), vectors);

    // both resets from the start, with the checks held off until they have acted
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (6) @(posedge clk_fabric);
    ready_check_on = 1;
    bus_check_on = 1;
    repeat (4) @(posedge clk_fabric);
    #0.3;
    rst_fabric_n = 1'b1;
    rst_core_n = 1'b1;
    released = core_cycle;
    wait_core_ready(released);

    case (test_name)
      "workload": test_basic(1);
      "bypass", "burst_edges": test_basic(0);
      "all_lanes": test_all_lanes();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "ahb_errors": test_ahb_errors();
      "analysis_flags": test_analysis_flags();
      default: fail("unknown test");
    endcase

    fabric_cycles(20);
    $display("%0d core cycles, %0d transfers", core_cycle, issued);
    if (access_count == 0)
      fail("no core access measured");
    $display("%0d core accesses, the longest %0d to %0d core cycles from request to acknowledge", access_count,
             access_least, access_most);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
