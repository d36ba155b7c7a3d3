.. This file is written by flow/estimator/pin_order_doc.tcl (make top-pin-order) from
   flow/estimator/pins.tcl and flow/lane_tile/pin_order.tcl. Change those, not this file.

Pin order
=========

Every bus runs from bit 0. On the south edges the order is from west to east, and on
the west and east edges from south to north. The floorplan manual gives the pitch and
the place of each group.

Estimator
---------

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Order
     - Ports
     - Pins
   * - 1
     - ``cap0_word[0]`` to ``cap0_word[31]``
     - 32
   * - 2
     - ``cap0_ready``
     - 1
   * - 3
     - ``cap1_word[0]`` to ``cap1_word[31]``
     - 32
   * - 4
     - ``cap1_ready``
     - 1
   * - 5
     - ``cap2_word[0]`` to ``cap2_word[31]``
     - 32
   * - 6
     - ``cap2_ready``
     - 1
   * - 7
     - ``cap3_word[0]`` to ``cap3_word[31]``
     - 32
   * - 8
     - ``cap3_ready``
     - 1
   * - 9
     - ``rst_fabric_n``
     - 1
   * - 10
     - ``clk_fabric``
     - 1
   * - 11
     - ``ahb_hsel``
     - 1
   * - 12
     - ``ahb_htrans[0]`` to ``ahb_htrans[1]``
     - 2
   * - 13
     - ``ahb_hwrite``
     - 1
   * - 14
     - ``ahb_hsize[0]`` to ``ahb_hsize[2]``
     - 3
   * - 15
     - ``ahb_hready``
     - 1
   * - 16
     - ``ahb_haddr[0]`` to ``ahb_haddr[15]``
     - 16
   * - 17
     - ``ahb_hwdata[0]`` to ``ahb_hwdata[31]``
     - 32
   * - 18
     - ``ahb_hreadyout``
     - 1
   * - 19
     - ``ahb_hresp``
     - 1
   * - 20
     - ``ahb_hrdata[0]`` to ``ahb_hrdata[31]``
     - 32
   * - 21
     - ``clk_core``
     - 1
   * - 22
     - ``rst_core_n``
     - 1
   * - 23
     - ``scan_en``
     - 1
   * - 24
     - ``test_mode``
     - 1
   * - 25
     - ``cap4_word[0]`` to ``cap4_word[31]``
     - 32
   * - 26
     - ``cap4_ready``
     - 1
   * - 27
     - ``cap5_word[0]`` to ``cap5_word[31]``
     - 32
   * - 28
     - ``cap5_ready``
     - 1
   * - 29
     - ``cap6_word[0]`` to ``cap6_word[31]``
     - 32
   * - 30
     - ``cap6_ready``
     - 1
   * - 31
     - ``cap7_word[0]`` to ``cap7_word[31]``
     - 32
   * - 32
     - ``cap7_ready``
     - 1

.. list-table:: West edge, south to north
   :header-rows: 1

   * - Order
     - Ports
     - Pins
   * - 1
     - ``scan_in[32]`` to ``scan_in[36]``
     - 5
   * - 2
     - ``scan_in[0]``
     - 1
   * - 3
     - ``scan_out[0]``
     - 1
   * - 4
     - ``scan_in[1]``
     - 1
   * - 5
     - ``scan_out[1]``
     - 1
   * - 6
     - ``scan_in[2]``
     - 1
   * - 7
     - ``scan_out[2]``
     - 1
   * - 8
     - ``scan_in[3]``
     - 1
   * - 9
     - ``scan_out[3]``
     - 1
   * - 10
     - ``scan_in[4]``
     - 1
   * - 11
     - ``scan_out[4]``
     - 1
   * - 12
     - ``scan_in[5]``
     - 1
   * - 13
     - ``scan_out[5]``
     - 1
   * - 14
     - ``scan_in[6]``
     - 1
   * - 15
     - ``scan_out[6]``
     - 1
   * - 16
     - ``scan_in[7]``
     - 1
   * - 17
     - ``scan_out[7]``
     - 1
   * - 18
     - ``scan_in[8]``
     - 1
   * - 19
     - ``scan_out[8]``
     - 1
   * - 20
     - ``scan_in[9]``
     - 1
   * - 21
     - ``scan_out[9]``
     - 1
   * - 22
     - ``scan_in[10]``
     - 1
   * - 23
     - ``scan_out[10]``
     - 1
   * - 24
     - ``scan_in[11]``
     - 1
   * - 25
     - ``scan_out[11]``
     - 1
   * - 26
     - ``scan_in[12]``
     - 1
   * - 27
     - ``scan_out[12]``
     - 1
   * - 28
     - ``scan_in[13]``
     - 1
   * - 29
     - ``scan_out[13]``
     - 1
   * - 30
     - ``scan_in[14]``
     - 1
   * - 31
     - ``scan_out[14]``
     - 1
   * - 32
     - ``scan_in[15]``
     - 1
   * - 33
     - ``scan_out[15]``
     - 1

.. list-table:: East edge, south to north
   :header-rows: 1

   * - Order
     - Ports
     - Pins
   * - 1
     - ``scan_out[32]`` to ``scan_out[36]``
     - 5
   * - 2
     - ``scan_in[16]``
     - 1
   * - 3
     - ``scan_out[16]``
     - 1
   * - 4
     - ``scan_in[17]``
     - 1
   * - 5
     - ``scan_out[17]``
     - 1
   * - 6
     - ``scan_in[18]``
     - 1
   * - 7
     - ``scan_out[18]``
     - 1
   * - 8
     - ``scan_in[19]``
     - 1
   * - 9
     - ``scan_out[19]``
     - 1
   * - 10
     - ``scan_in[20]``
     - 1
   * - 11
     - ``scan_out[20]``
     - 1
   * - 12
     - ``scan_in[21]``
     - 1
   * - 13
     - ``scan_out[21]``
     - 1
   * - 14
     - ``scan_in[22]``
     - 1
   * - 15
     - ``scan_out[22]``
     - 1
   * - 16
     - ``scan_in[23]``
     - 1
   * - 17
     - ``scan_out[23]``
     - 1
   * - 18
     - ``scan_in[24]``
     - 1
   * - 19
     - ``scan_out[24]``
     - 1
   * - 20
     - ``scan_in[25]``
     - 1
   * - 21
     - ``scan_out[25]``
     - 1
   * - 22
     - ``scan_in[26]``
     - 1
   * - 23
     - ``scan_out[26]``
     - 1
   * - 24
     - ``scan_in[27]``
     - 1
   * - 25
     - ``scan_out[27]``
     - 1
   * - 26
     - ``scan_in[28]``
     - 1
   * - 27
     - ``scan_out[28]``
     - 1
   * - 28
     - ``scan_in[29]``
     - 1
   * - 29
     - ``scan_out[29]``
     - 1
   * - 30
     - ``scan_in[30]``
     - 1
   * - 31
     - ``scan_out[30]``
     - 1
   * - 32
     - ``scan_in[31]``
     - 1
   * - 33
     - ``scan_out[31]``
     - 1

Lane tile
---------

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Order
     - Ports
     - Pins
   * - 1
     - ``scan_in[0]`` to ``scan_in[3]``
     - 4
   * - 2
     - ``scan_en``
     - 1
   * - 3
     - ``test_mode``
     - 1
   * - 4
     - ``rst_core_n``
     - 1
   * - 5
     - ``est_write``
     - 1
   * - 6
     - ``est_select[0]`` to ``est_select[5]``
     - 6
   * - 7
     - ``est_wdata[0]`` to ``est_wdata[15]``
     - 16
   * - 8
     - ``feed_valid``
     - 1
   * - 9
     - ``feed_first``
     - 1
   * - 10
     - ``feed_last``
     - 1
   * - 11
     - ``feed_symbols[0]`` to ``feed_symbols[29]``
     - 30
   * - 12
     - ``clk_core``
     - 1
   * - 13
     - ``var_valid``
     - 1
   * - 14
     - ``var_sign``
     - 1
   * - 15
     - ``var_square[0]`` to ``var_square[18]``
     - 19
   * - 16
     - ``pass_done``
     - 1
   * - 17
     - ``est_rdata[0]`` to ``est_rdata[15]``
     - 16
   * - 18
     - ``cfg_update``
     - 1
   * - 19
     - ``cfg_cursor[0]`` to ``cfg_cursor[2]``
     - 3
   * - 20
     - ``cfg_shift[0]`` to ``cfg_shift[4]``
     - 5
   * - 21
     - ``scan_out[0]`` to ``scan_out[3]``
     - 4

