module capture_memory
  import estimator_pkg::*;
(
  input  logic                            clk,
  input  logic                            enable,
  input  logic                            write,
  input  logic [CAPTURE_ADDRESS_BITS-1:0] address,
  input  logic [WORD_BITS-1:0]            write_data,
  output logic [WORD_BITS-1:0]            read_data
);

  fakeram7_256x32 u_ram (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
