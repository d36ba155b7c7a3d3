# south edge, west to east, each bus from bit 0
set pin_groups {
  scan_in scan_en test_mode rst_core_n
  est_write est_select est_wdata
  feed_valid feed_first feed_last feed_symbols
  clk_core
  var_valid var_sign var_square
  pass_done est_rdata
  cfg_update cfg_cursor cfg_shift
  scan_out
}
