module register_file
  import estimator_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic                                 request,
  input  logic [15:2]                          request_address,
  input  logic                                 request_write,
  input  logic [31:0]                          request_wdata,
  output logic                                 response,
  output logic [31:0]                          response_rdata,
  output logic                                 response_error,

  input  logic [LANES-1:0][2:0]                lane_state,
  input  logic [LANES-1:0][7:0]                lane_pass,
  input  logic [LANES-1:0][7:0]                lane_word,
  input  logic [LANES-1:0][31:0]               lane_rdata,

  output logic [LANES-1:0][SHIFT_BITS-1:0]     cfg_shift,
  output logic [LANES-1:0][CURSOR_BITS-1:0]    cfg_cursor,
  output logic [LANES-1:0]                     cfg_update,
  output logic [LANES-1:0][7:0]                cfg_last_pass,
  output logic [LANES-1:0][7:0]                cfg_stats_first,

  output logic [LANES-1:0]                     command_arm,
  output logic [LANES-1:0]                     command_analyse,
  output logic [LANES-1:0]                     access_select,
  output logic                                 access_estimate,
  output logic                                 access_write,
  output logic [BIN_BITS-1:0]                  access_index,
  output logic                                 access_high,
  output logic [31:0]                          access_wdata,

  input  logic                                 analysis_done,
  input  logic [2:0]                           analysis_lane,
  input  logic [127:0]                         variances,
  input  logic [15:0]                          margin,
  input  logic [6:0]                           flags
);

  // lane access register, estimate or table read, lane read register, the lane's read
  // word here and the response register
  localparam int RESPONSE_STAGES = EST_READ_LATENCY + 4;

  // address decode
  logic [3:0] region;
  logic [9:0] offset;
  logic [2:0] lane;
  logic lane_region;
  logic lane_busy;
  logic is_lanes;
  logic is_config;
  logic is_command;
  logic is_status;
  logic is_result;
  logic is_estimate;
  logic is_table;
  logic read_only;
  logic idle_only;
  logic error;

  assign region = request_address[15:12];
  assign offset = request_address[11:2];
  assign lane = region[2:0] - 3'd1;
  assign lane_region = region != 4'd0 && region <= 4'(LANES);
  assign lane_busy = lane_state[lane] != 3'd0;

  assign is_lanes = region == 4'd0 && offset == 10'd0;
  assign is_config = lane_region && offset == 10'h000;
  assign is_command = lane_region && offset == 10'h001;
  assign is_status = lane_region && offset == 10'h002;
  assign is_result = lane_region && offset >= 10'h004 && offset <= 10'h009;
  assign is_estimate = lane_region && offset[9:8] == 2'b01 && offset[7:0] < 8'(TAPS);
  assign is_table = lane_region && offset[9:8] == 2'b10;

  assign read_only = is_lanes || is_status || is_result;
  assign idle_only = is_config || is_command || is_result || is_estimate || is_table;

  always_comb begin
    error = 1'b0;
    if (!(read_only || idle_only)) begin
      error = 1'b1;
    end
    if (request_write && read_only) begin
      error = 1'b1;
    end
    if (is_command && (!request_write || request_wdata[1:0] == 2'b11)) begin
      error = 1'b1;
    end
    if (idle_only && lane_busy) begin
      error = 1'b1;
    end
  end

  // decoded access, held until the next request
  logic decoded_error;
  logic decoded_write;
  logic decoded_lanes;
  logic decoded_config;
  logic decoded_status;
  logic decoded_result;
  logic decoded_lane_access;
  logic [LANES-1:0] decoded_select;
  logic [2:0] decoded_result_index;
  logic [LANES-1:0] config_write;
  logic [LANES-1:0] results_clear;
  logic decode_clock;

  clock_gate u_decode_gate (
    .clk        (clk),
    .enable     (request),
    .test_enable(scan_en),
    .reset      (reset),
    .gated_clk  (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    decoded_error <= error;
    decoded_write <= request_write;
    decoded_lanes <= is_lanes;
    decoded_config <= is_config;
    decoded_status <= is_status;
    decoded_result <= is_result;
    decoded_lane_access <= is_estimate || is_table;
    for (int n = 0; n < LANES; n++) begin
      decoded_select[n] <= lane_region && lane == 3'(n);
    end
    decoded_result_index <= 3'(offset - 10'h004);
    access_estimate <= is_estimate;
    access_write <= request_write;
    access_index <= is_estimate ? offset[BIN_BITS-1:0] : offset[BIN_BITS:1];
    access_high <= offset[0];
    access_wdata <= request_wdata;
  end

  // strobes to the lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      config_write <= '0;
      command_arm <= '0;
      command_analyse <= '0;
      access_select <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        config_write[n] <= request && !error && is_config && request_write && lane == 3'(n);
        command_arm[n] <= request && !error && is_command && request_wdata[0] && lane == 3'(n);
        command_analyse[n] <= request && !error && is_command && request_wdata[1] && lane == 3'(n);
        access_select[n] <= request && !error && (is_estimate || is_table) && lane == 3'(n);
      end
    end
  end

  assign results_clear = command_arm | command_analyse;

  // configuration and results, one gated bank each per lane
  logic [LANES-1:0] results_valid;
  logic [LANES-1:0][3:0][31:0] lane_variance;
  logic [LANES-1:0][15:0] lane_margin;
  logic [LANES-1:0][6:0] lane_flags;

  for (genvar n = 0; n < LANES; n++) begin : gen_bank
    logic config_clock;
    logic results_clock;
    logic results_write;

    clock_gate u_config_gate (
      .clk        (clk),
      .enable     (config_write[n]),
      .test_enable(scan_en),
      .reset      (reset),
      .gated_clk  (config_clock)
    );

    logic [SHIFT_BITS-1:0] shift;
    logic [CURSOR_BITS-1:0] cursor;
    logic update;
    logic [7:0] last_pass;
    logic [7:0] stats_first;

    always_ff @(posedge config_clock) begin
      if (reset) begin
        shift <= SHIFT_BITS'(6);
        cursor <= CURSOR_BITS'(2);
        update <= 1'b1;
        last_pass <= '0;
        stats_first <= '0;
      end else begin
        shift <= access_wdata[4:0];
        cursor <= access_wdata[10:8];
        update <= access_wdata[12];
        last_pass <= access_wdata[23:16];
        stats_first <= access_wdata[31:24];
      end
    end

    assign cfg_shift[n] = shift;
    assign cfg_cursor[n] = cursor;
    assign cfg_update[n] = update;
    assign cfg_last_pass[n] = last_pass;
    assign cfg_stats_first[n] = stats_first;

    assign results_write = analysis_done && analysis_lane == 3'(n);

    clock_gate u_results_gate (
      .clk        (clk),
      .enable     (results_write),
      .test_enable(scan_en),
      .reset      (reset),
      .gated_clk  (results_clock)
    );

    logic [3:0][31:0] variance;
    logic [15:0] margin_value;
    logic [6:0] flag_bits;

    always_ff @(posedge results_clock) begin
      if (reset) begin
        variance <= '0;
        margin_value <= '0;
        flag_bits <= '0;
      end else begin
        variance <= variances;
        margin_value <= margin;
        flag_bits <= flags;
      end
    end

    assign lane_variance[n] = variance;
    assign lane_margin[n] = margin_value;
    assign lane_flags[n] = flag_bits;

    always_ff @(posedge clk) begin
      if (reset || results_clear[n]) begin
        results_valid[n] <= 1'b0;
      end else if (results_write) begin
        results_valid[n] <= 1'b1;
      end
    end
  end

  // Read data. Each lane's read word is selected and registered in its own bank, one cycle
  // ahead of the response, so that no path runs from the decoded address out to the lanes
  // and back in one cycle (setup -29.1 ps at SS from decoded_lane to response_rdata in
  // runs/015, where the 8-to-1 multiplexer of the read words spread along the die).
  logic [LANES-1:0] busy;
  logic [31:0] lanes_word;
  logic [LANES-1:0][31:0] lane_read_word;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      busy[n] = lane_state[n] != 3'd0;
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : gen_read
    logic [31:0] status_word;
    logic [31:0] config_word;
    logic [31:0] result_word;

    assign status_word = {7'd0, results_valid[n], lane_word[n], lane_pass[n], 5'd0, lane_state[n]};
    assign config_word = {cfg_stats_first[n], cfg_last_pass[n], 3'd0, cfg_update[n], 1'b0, cfg_cursor[n], 3'd0, cfg_shift[n]};

    always_comb begin
      case (decoded_result_index)
        3'd4: result_word = 32'(signed'(lane_margin[n]));
        3'd5: result_word = 32'(lane_flags[n]);
        default: result_word = lane_variance[n][decoded_result_index[1:0]];
      endcase
    end

    always_ff @(posedge clk) begin
      if (!decoded_select[n]) begin
        lane_read_word[n] <= '0;
      end else if (decoded_lane_access) begin
        lane_read_word[n] <= lane_rdata[n];
      end else if (decoded_status) begin
        lane_read_word[n] <= status_word;
      end else if (decoded_config) begin
        lane_read_word[n] <= config_word;
      end else if (decoded_result) begin
        lane_read_word[n] <= result_word;
      end else begin
        lane_read_word[n] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decoded_lanes) begin
      lanes_word <= {16'd0, results_valid, busy};
    end else begin
      lanes_word <= '0;
    end
  end

  // response
  logic [RESPONSE_STAGES-1:0] pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      response <= 1'b0;
    end else begin
      pending <= {pending[RESPONSE_STAGES-2:0], request};
      response <= pending[RESPONSE_STAGES-1];
    end
  end

  logic [31:0] read_word;

  always_comb begin
    read_word = lanes_word;
    for (int n = 0; n < LANES; n++) begin
      read_word = read_word | lane_read_word[n];
    end
  end

  always_ff @(posedge clk) begin
    if (decoded_error || decoded_write) begin
      response_rdata <= '0;
    end else begin
      response_rdata <= read_word;
    end
  end

  assign response_error = decoded_error;

endmodule
