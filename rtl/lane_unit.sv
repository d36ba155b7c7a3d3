module lane_unit
  import estimator_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  input  logic [WORD_BITS-1:0]            cap_word,
  output logic                            cap_ready,

  input  logic [CURSOR_BITS-1:0]          cfg_cursor,
  input  logic [7:0]                      cfg_last_pass,
  input  logic [7:0]                      cfg_stats_first,
  input  logic                            command_arm,
  input  logic                            command_analyse,
  output logic [2:0]                      state,
  output logic                            queued,
  output logic [7:0]                      replay_pass,
  output logic [CAPTURE_ADDRESS_BITS-1:0] replay_word,

  input  logic                            request_select,
  input  logic                            request_estimate,
  input  logic                            request_write,
  input  logic [BIN_BITS-1:0]             request_index,
  input  logic                            request_high,
  input  logic [31:0]                     request_wdata,
  output logic [31:0]                     access_rdata,

  input  logic                            analysis_start,
  input  logic                            analysis_done,
  input  logic                            analysis_select,
  input  logic                            analysis_table_read,
  input  logic [BIN_BITS-1:0]             analysis_table_bin,
  output logic [TABLE_BITS-1:0]           table_rdata,

  output logic                            feed_valid,
  output logic                            feed_first,
  output logic                            feed_last,
  output logic [FEED_BITS-1:0]            feed_symbols,
  output logic [TAP_INDEX_BITS-1:0]       est_select,
  output logic                            est_write,
  output logic [ESTIMATE_BITS-1:0]        est_wdata,
  input  logic [ESTIMATE_BITS-1:0]        est_rdata,
  input  logic                            var_valid,
  input  logic                            var_sign,
  input  logic [SQUARE_BITS-1:0]          var_square,
  input  logic                            pass_done
);

  typedef enum logic [2:0] {
    LANE_IDLE     = 3'd0,
    LANE_ARMED    = 3'd1,
    LANE_CAPTURE  = 3'd2,
    LANE_REPLAY   = 3'd3,
    LANE_DRAIN    = 3'd4,
    LANE_QUEUED   = 3'd5,
    LANE_ANALYSIS = 3'd6
  } lane_state_t;

  // The last table write of a replay is issued 11 cycles after the last
  // capture memory read: memory, feed register, tile feed register,
  // VAR_LATENCY, variance port register and the write cycle.
  localparam int DRAIN_LAST_WRITE = VAR_LATENCY + 4;

  lane_state_t lane_state;
  logic armed;
  logic capturing;
  logic replaying;
  logic draining;

  logic capture_write;
  logic [CAPTURE_ADDRESS_BITS-1:0] capture_write_address;
  logic [WORD_BITS-1:0] capture_write_data;
  logic burst_start;
  logic burst_end;

  logic replay_read;
  logic [CAPTURE_ADDRESS_BITS-1:0] replay_read_address;
  logic [WORD_BITS-1:0] capture_read_data;
  logic replay_end;
  logic bin_stats;
  logic [3*DECISION_BITS-1:0] bin_decisions;

  logic update_read;
  logic [BIN_BITS-1:0] update_read_address;
  logic update_write;
  logic [BIN_BITS-1:0] update_write_address;
  logic [TABLE_BITS-1:0] update_write_data;
  logic [TABLE_BITS-1:0] table_read_data;

  logic [7:0] clear_count;
  logic clearing;
  logic [3:0] drain_count;
  logic pass_done_seen;
  logic drain_done;

  assign armed = lane_state == LANE_ARMED;
  assign capturing = lane_state == LANE_CAPTURE;
  assign replaying = lane_state == LANE_REPLAY;
  assign draining = lane_state == LANE_DRAIN;
  assign state = lane_state;
  assign queued = lane_state == LANE_QUEUED;

  // lane state
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_state <= LANE_IDLE;
    end else begin
      case (lane_state)
        LANE_IDLE: begin
          if (command_arm) begin
            lane_state <= LANE_ARMED;
          end else if (command_analyse) begin
            lane_state <= LANE_QUEUED;
          end
        end
        LANE_ARMED: begin
          if (burst_start) begin
            lane_state <= LANE_CAPTURE;
          end
        end
        LANE_CAPTURE: begin
          if (burst_end) begin
            lane_state <= LANE_REPLAY;
          end
        end
        LANE_REPLAY: begin
          if (replay_end) begin
            lane_state <= LANE_DRAIN;
          end
        end
        LANE_DRAIN: begin
          if (drain_done) begin
            lane_state <= LANE_QUEUED;
          end
        end
        LANE_QUEUED: begin
          if (analysis_start) begin
            lane_state <= LANE_ANALYSIS;
          end
        end
        LANE_ANALYSIS: begin
          if (analysis_done) begin
            lane_state <= LANE_IDLE;
          end
        end
        default: begin
          lane_state <= LANE_IDLE;
        end
      endcase
    end
  end

  // capture
  lane_capture u_capture (
    .clk          (clk),
    .reset        (reset),
    .cap_word     (cap_word),
    .armed        (armed),
    .capturing    (capturing),
    .cap_ready    (cap_ready),
    .write_enable (capture_write),
    .write_address(capture_write_address),
    .write_data   (capture_write_data),
    .burst_start  (burst_start),
    .burst_end    (burst_end)
  );

  capture_memory u_capture_memory (
    .clk       (clk),
    .enable    (capture_write || replay_read),
    .write     (capture_write),
    .address   (capture_write ? capture_write_address : replay_read_address),
    .write_data(capture_write_data),
    .read_data (capture_read_data)
  );

  // replay
  lane_replay u_replay (
    .clk          (clk),
    .reset        (reset),
    .restart      (command_arm),
    .replaying    (replaying),
    .last_pass    (cfg_last_pass),
    .stats_first  (cfg_stats_first),
    .cursor       (cfg_cursor),
    .read_enable  (replay_read),
    .read_address (replay_read_address),
    .read_data    (capture_read_data),
    .replay_end   (replay_end),
    .replay_pass  (replay_pass),
    .replay_word  (replay_word),
    .feed_valid   (feed_valid),
    .feed_first   (feed_first),
    .feed_last    (feed_last),
    .feed_symbols (feed_symbols),
    .bin_stats    (bin_stats),
    .bin_decisions(bin_decisions)
  );

  // drain
  always_ff @(posedge clk) begin
    if (reset || !draining) begin
      drain_count <= '0;
      pass_done_seen <= 1'b0;
    end else begin
      if (drain_count != 4'(DRAIN_LAST_WRITE)) begin
        drain_count <= drain_count + 1'b1;
      end
      if (pass_done) begin
        pass_done_seen <= 1'b1;
      end
    end
  end

  assign drain_done = drain_count == 4'(DRAIN_LAST_WRITE) && (pass_done_seen || pass_done);

  // table clear after reset and in the first 128 cycles of capture
  assign clearing = !clear_count[BIN_BITS];

  always_ff @(posedge clk) begin
    if (reset || burst_start) begin
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 1'b1;
    end
  end

  // table update
  table_updater u_updater (
    .clk          (clk),
    .reset        (reset),
    .var_valid    (var_valid),
    .var_sign     (var_sign),
    .var_square   (var_square),
    .bin_stats    (bin_stats),
    .bin_decisions(bin_decisions),
    .read_enable  (update_read),
    .read_address (update_read_address),
    .read_data    (table_read_data),
    .write_enable (update_write),
    .write_address(update_write_address),
    .write_data   (update_write_data)
  );

  // register access, loaded in every lane and acted on in the selected one
  logic access_estimate;
  logic access_table;
  logic access_write;
  logic [BIN_BITS-1:0] access_index;
  logic access_high;
  logic [31:0] access_wdata;
  logic [EST_READ_LATENCY-1:0] readback_table;
  logic [EST_READ_LATENCY-1:0] readback_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_estimate <= 1'b0;
      access_table <= 1'b0;
    end else begin
      access_estimate <= request_select && request_estimate;
      access_table <= request_select && !request_estimate;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= request_write;
    access_index <= request_index;
    access_high <= request_high;
    access_wdata <= request_wdata;
    readback_table <= {readback_table[EST_READ_LATENCY-2:0], access_table};
    readback_high <= {readback_high[EST_READ_LATENCY-2:0], access_high};
  end

  assign est_select = access_estimate ? access_index[TAP_INDEX_BITS-1:0] : TAP_INDEX_BITS'(cfg_cursor);
  assign est_write = access_estimate && access_write;
  assign est_wdata = access_wdata[ESTIMATE_BITS-1:0];

  // The table memory and its read register take EST_READ_LATENCY (2) cycles
  // too. Outside a table access this register holds h[cursor] for analysis.
  always_ff @(posedge clk) begin
    if (readback_table[EST_READ_LATENCY-1]) begin
      access_rdata <= readback_high[EST_READ_LATENCY-1] ? table_rdata[TABLE_BITS-1:32] : table_rdata[31:0];
    end else begin
      access_rdata <= 32'(signed'(est_rdata));
    end
  end

  // table ports
  logic table_read_enable;
  logic [BIN_BITS-1:0] table_read_address;
  logic analysis_read;
  logic table_write_enable;
  logic [BIN_BITS-1:0] table_write_address;
  logic [TABLE_BITS-1:0] table_write_data;
  logic [TABLE_BITS-1:0] table_write_mask;
  logic access_table_write;

  assign analysis_read = analysis_table_read && analysis_select && (queued || lane_state == LANE_ANALYSIS);
  assign table_read_enable = update_read || analysis_read || (access_table && !access_write);

  always_comb begin
    if (analysis_read) begin
      table_read_address = analysis_table_bin;
    end else if (access_table) begin
      table_read_address = access_index;
    end else begin
      table_read_address = update_read_address;
    end
  end

  assign access_table_write = access_table && access_write;
  assign table_write_enable = clearing || update_write || access_table_write;

  // the updater's word goes through one select only, since it is the one-cycle path
  logic update_owns_write;
  logic [TABLE_BITS-1:0] other_write_data;

  assign update_owns_write = !clearing && !access_table_write;
  assign other_write_data = clearing ? '0 : {access_wdata, access_wdata};
  assign table_write_data = update_owns_write ? update_write_data : other_write_data;

  always_comb begin
    if (clearing) begin
      table_write_address = clear_count[BIN_BITS-1:0];
      table_write_mask = '1;
    end else if (access_table_write) begin
      table_write_address = access_index;
      table_write_mask = access_high ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
    end else begin
      table_write_address = update_write_address;
      table_write_mask = '1;
    end
  end

  table_memory u_table_memory (
    .clk          (clk),
    .read_enable  (table_read_enable),
    .read_address (table_read_address),
    .read_data    (table_read_data),
    .write_enable (table_write_enable),
    .write_address(table_write_address),
    .write_data   (table_write_data),
    .write_mask   (table_write_mask)
  );

  always_ff @(posedge clk) begin
    table_rdata <= table_read_data;
  end

endmodule
