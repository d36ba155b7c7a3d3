# port order on each edge of the top, west to east and south to north

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc capture_pins {lane} {
  return [concat [bus_bits cap${lane}_word 32] cap${lane}_ready]
}

# fabric clock and reset, then the AHB-Lite inputs and outputs
proc fabric_pins {} {
  return [concat rst_fabric_n clk_fabric ahb_hsel [bus_bits ahb_htrans 2] ahb_hwrite \
    [bus_bits ahb_hsize 3] ahb_hready [bus_bits ahb_haddr 16] [bus_bits ahb_hwdata 32] \
    ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata 32]]
}

# Scan enable and test mode reach every flop and tile, so they enter beside the core clock.
proc core_pins {} {
  return {clk_core rst_core_n scan_en test_mode}
}

proc tile_scan_pins {lane} {
  set pins {}
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {4 * $lane + $chain}]
    lappend pins "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $pins
}

proc west_pins {} {
  set pins {}
  for {set bit 32} {$bit <= 36} {incr bit} {
    lappend pins "scan_in\[$bit\]"
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend pins {*}[tile_scan_pins $lane]
  }
  return $pins
}

proc east_pins {} {
  set pins {}
  for {set bit 32} {$bit <= 36} {incr bit} {
    lappend pins "scan_out\[$bit\]"
  }
  for {set lane 4} {$lane < 8} {incr lane} {
    lappend pins {*}[tile_scan_pins $lane]
  }
  return $pins
}
