module estimator
  import estimator_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,

  input  logic [31:0] cap0_word,
  input  logic [31:0] cap1_word,
  input  logic [31:0] cap2_word,
  input  logic [31:0] cap3_word,
  input  logic [31:0] cap4_word,
  input  logic [31:0] cap5_word,
  input  logic [31:0] cap6_word,
  input  logic [31:0] cap7_word,
  output logic        cap0_ready,
  output logic        cap1_ready,
  output logic        cap2_ready,
  output logic        cap3_ready,
  output logic        cap4_ready,
  output logic        cap5_ready,
  output logic        cap6_ready,
  output logic        cap7_ready,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [36:0] scan_in,
  output logic [36:0] scan_out
);

  // resets
  logic core_reset_n;
  logic core_reset;
  logic fabric_reset_n;
  logic fabric_reset;

  reset_synchronizer u_core_reset (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .test_mode  (test_mode),
    .reset_out_n(core_reset_n)
  );

  reset_synchronizer u_fabric_reset (
    .clk        (clk_fabric),
    .reset_in_n (rst_fabric_n),
    .test_mode  (test_mode),
    .reset_out_n(fabric_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign fabric_reset = !fabric_reset_n;

  // capture ports
  logic [LANES-1:0][WORD_BITS-1:0] cap_word;
  logic [LANES-1:0] cap_ready;

  assign cap_word[0] = cap0_word;
  assign cap_word[1] = cap1_word;
  assign cap_word[2] = cap2_word;
  assign cap_word[3] = cap3_word;
  assign cap_word[4] = cap4_word;
  assign cap_word[5] = cap5_word;
  assign cap_word[6] = cap6_word;
  assign cap_word[7] = cap7_word;

  assign cap0_ready = cap_ready[0];
  assign cap1_ready = cap_ready[1];
  assign cap2_ready = cap_ready[2];
  assign cap3_ready = cap_ready[3];
  assign cap4_ready = cap_ready[4];
  assign cap5_ready = cap_ready[5];
  assign cap6_ready = cap_ready[6];
  assign cap7_ready = cap_ready[7];

  // register access across the clock domains
  logic request;
  logic [15:2] held_address;
  logic held_write;
  logic [31:0] held_wdata;
  logic acknowledge;
  logic [31:0] held_rdata;
  logic held_error;
  logic core_ready;

  ahb_slave u_ahb_slave (
    .clk          (clk_fabric),
    .reset        (fabric_reset),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .request      (request),
    .held_address (held_address),
    .held_write   (held_write),
    .held_wdata   (held_wdata),
    .acknowledge  (acknowledge),
    .held_rdata   (held_rdata),
    .held_error   (held_error),
    .core_ready   (core_ready)
  );

  logic access_request;
  logic [15:2] access_address;
  logic access_write;
  logic [31:0] access_wdata;
  logic access_response;
  logic [31:0] access_rdata;
  logic access_error;

  core_access u_core_access (
    .clk            (clk_core),
    .reset          (core_reset),
    .request        (request),
    .held_address   (held_address),
    .held_write     (held_write),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .held_rdata     (held_rdata),
    .held_error     (held_error),
    .core_ready     (core_ready),
    .access_request (access_request),
    .access_address (access_address),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_response(access_response),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  // registers
  logic [LANES-1:0][2:0] lane_state;
  logic [LANES-1:0][7:0] lane_pass;
  logic [LANES-1:0][7:0] lane_word;
  logic [LANES-1:0][31:0] lane_rdata;
  logic [LANES-1:0][SHIFT_BITS-1:0] cfg_shift;
  logic [LANES-1:0][CURSOR_BITS-1:0] cfg_cursor;
  logic [LANES-1:0] cfg_update;
  logic [LANES-1:0][7:0] cfg_last_pass;
  logic [LANES-1:0][7:0] cfg_stats_first;
  logic [LANES-1:0] command_arm;
  logic [LANES-1:0] command_analyse;
  logic [LANES-1:0] lane_access_select;
  logic lane_access_estimate;
  logic lane_access_write;
  logic [BIN_BITS-1:0] lane_access_index;
  logic lane_access_high;
  logic [31:0] lane_access_wdata;

  logic analysis_start;
  logic [2:0] analysis_lane;
  logic analysis_table_read;
  logic [BIN_BITS-1:0] analysis_table_bin;
  logic [TABLE_BITS-1:0] analysis_table_data;
  logic [ESTIMATE_BITS-1:0] cursor_estimate;
  logic analysis_done;
  logic [127:0] variances;
  logic [15:0] margin;
  logic [6:0] flags;

  register_file u_register_file (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .request        (access_request),
    .request_address(access_address),
    .request_write  (access_write),
    .request_wdata  (access_wdata),
    .response       (access_response),
    .response_rdata (access_rdata),
    .response_error (access_error),
    .lane_state     (lane_state),
    .lane_pass      (lane_pass),
    .lane_word      (lane_word),
    .lane_rdata     (lane_rdata),
    .cfg_shift      (cfg_shift),
    .cfg_cursor     (cfg_cursor),
    .cfg_update     (cfg_update),
    .cfg_last_pass  (cfg_last_pass),
    .cfg_stats_first(cfg_stats_first),
    .command_arm    (command_arm),
    .command_analyse(command_analyse),
    .access_select  (lane_access_select),
    .access_estimate(lane_access_estimate),
    .access_write   (lane_access_write),
    .access_index   (lane_access_index),
    .access_high    (lane_access_high),
    .access_wdata   (lane_access_wdata),
    .analysis_done  (analysis_done),
    .analysis_lane  (analysis_lane),
    .variances      (variances),
    .margin         (margin),
    .flags          (flags)
  );

  // analysis
  logic [LANES-1:0] queued;
  logic [LANES-1:0][TABLE_BITS-1:0] lane_table_rdata;

  analysis_unit u_analysis (
    .clk_core       (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .queued         (queued),
    .start          (analysis_start),
    .lane           (analysis_lane),
    .table_read     (analysis_table_read),
    .table_bin      (analysis_table_bin),
    .table_data     (analysis_table_data),
    .cursor_estimate(cursor_estimate),
    .done           (analysis_done),
    .variances      (variances),
    .margin         (margin),
    .flags          (flags)
  );

  // The lane read registers sit beside their memories and tiles, and the
  // analysis lane is stable from start to done, so both selects are static.
  logic [LANES-1:0][ESTIMATE_BITS-1:0] lane_cursor_estimate;

  assign analysis_table_data = lane_table_rdata[analysis_lane];

  always_ff @(posedge clk_core) begin
    cursor_estimate <= lane_cursor_estimate[analysis_lane];
  end

  // lanes
  for (genvar n = 0; n < LANES; n++) begin : gen_lane
    logic reset_n;
    logic feed_valid;
    logic feed_first;
    logic feed_last;
    logic [FEED_BITS-1:0] feed_symbols;
    logic [TAP_INDEX_BITS-1:0] est_select;
    logic est_write;
    logic [ESTIMATE_BITS-1:0] est_wdata;
    logic [ESTIMATE_BITS-1:0] est_rdata;
    logic var_valid;
    logic var_sign;
    logic [SQUARE_BITS-1:0] var_square;
    logic pass_done;

    // lane reset register, placed beside the tile
    always_ff @(posedge clk_core) begin
      reset_n <= core_reset_n;
    end

    lane_tile u_tile (
      .clk_core    (clk_core),
      .rst_core_n  (reset_n),
      .feed_valid  (feed_valid),
      .feed_first  (feed_first),
      .feed_last   (feed_last),
      .feed_symbols(feed_symbols),
      .cfg_shift   (cfg_shift[n]),
      .cfg_cursor  (cfg_cursor[n]),
      .cfg_update  (cfg_update[n]),
      .est_select  (est_select),
      .est_write   (est_write),
      .est_wdata   (est_wdata),
      .est_rdata   (est_rdata),
      .var_valid   (var_valid),
      .var_sign    (var_sign),
      .var_square  (var_square),
      .pass_done   (pass_done),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in[4*n+3:4*n]),
      .scan_out    (scan_out[4*n+3:4*n])
    );

    assign lane_cursor_estimate[n] = lane_rdata[n][ESTIMATE_BITS-1:0];

    lane_unit u_lane (
      .clk                (clk_core),
      .reset              (!reset_n),
      .cap_word           (cap_word[n]),
      .cap_ready          (cap_ready[n]),
      .cfg_cursor         (cfg_cursor[n]),
      .cfg_last_pass      (cfg_last_pass[n]),
      .cfg_stats_first    (cfg_stats_first[n]),
      .command_arm        (command_arm[n]),
      .command_analyse    (command_analyse[n]),
      .state              (lane_state[n]),
      .queued             (queued[n]),
      .replay_pass        (lane_pass[n]),
      .replay_word        (lane_word[n]),
      .request_select     (lane_access_select[n]),
      .request_estimate   (lane_access_estimate),
      .request_write      (lane_access_write),
      .request_index      (lane_access_index),
      .request_high       (lane_access_high),
      .request_wdata      (lane_access_wdata),
      .access_rdata       (lane_rdata[n]),
      .analysis_start     (analysis_start && analysis_lane == 3'(n)),
      .analysis_done      (analysis_done && analysis_lane == 3'(n)),
      .analysis_select    (analysis_lane == 3'(n)),
      .analysis_table_read(analysis_table_read),
      .analysis_table_bin (analysis_table_bin),
      .table_rdata        (lane_table_rdata[n]),
      .feed_valid         (feed_valid),
      .feed_first         (feed_first),
      .feed_last          (feed_last),
      .feed_symbols       (feed_symbols),
      .est_select         (est_select),
      .est_write          (est_write),
      .est_wdata          (est_wdata),
      .est_rdata          (est_rdata),
      .var_valid          (var_valid),
      .var_sign           (var_sign),
      .var_square         (var_square),
      .pass_done          (pass_done)
    );
  end

  // the top's own chains are stitched after synthesis
  assign scan_out[36:32] = '0;

endmodule
