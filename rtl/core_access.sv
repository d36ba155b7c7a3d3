module core_access
  import estimator_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        request,
  input  logic [15:2] held_address,
  input  logic        held_write,
  input  logic [31:0] held_wdata,
  output logic        acknowledge,
  output logic [31:0] held_rdata,
  output logic        held_error,
  output logic        core_ready,

  output logic        access_request,
  output logic [15:2] access_address,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_response,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // The lanes clear their tables in the 128 cycles after their reset
  // register releases, one cycle after this block. 8 more cycles of margin.
  localparam int READY_DELAY = BINS + 8;

  logic request_sync;
  logic request_history;
  logic request_rise;
  logic take;
  logic busy;
  logic [7:0] ready_count;
  logic ready_count_done;

  bit_synchronizer #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk     (clk),
    .reset   (reset),
    .data_in (request),
    .data_out(request_sync)
  );

  // A request still high when the reset ends has no rising edge, so it is
  // never taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_history <= 1'b1;
    end else begin
      request_history <= request_sync;
    end
  end

  assign request_rise = request_sync && !request_history;

  // ready flag
  assign ready_count_done = ready_count == 8'(READY_DELAY);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_count <= '0;
      core_ready <= 1'b0;
    end else begin
      if (!ready_count_done) begin
        ready_count <= ready_count + 1'b1;
      end
      if (ready_count_done && !request_sync) begin
        core_ready <= 1'b1;
      end
    end
  end

  // handshake
  assign take = core_ready && request_rise && !busy && !acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
      access_request <= 1'b0;
    end else begin
      access_request <= take;
      if (take) begin
        busy <= 1'b1;
      end else if (busy && access_response) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
      end else if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // no reset, loaded only when a request is taken
  always_ff @(posedge clk) begin
    if (take) begin
      access_address <= held_address;
      access_write <= held_write;
      access_wdata <= held_wdata;
    end
  end

  // no reset, loaded only with the acknowledge
  always_ff @(posedge clk) begin
    if (busy && access_response) begin
      held_rdata <= access_rdata;
      held_error <= access_error;
    end
  end

endmodule
