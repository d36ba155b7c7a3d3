source scripts/top_session.tcl

# the clock gate that a register's clock passes, through buffers only
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set cell [master_of $source]
    if {[string match ICG* $cell]} {
      return [$source getName]
    }
    if {![string match BUF* $cell]} break
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# register groups: each lane's units, each register file bank, the other units by name, and
# the clock gate where there is one
proc register_group {inst} {
  set parts [split [string map {\\ ""} [$inst getName]] /]
  set unit [lindex $parts 0]
  if {[regexp {^gen_lane\[([0-9])\]\.u_lane$} $unit -> lane]} {
    set group [expr {[llength $parts] > 2 ? "lane $lane [lindex $parts 1]" : "lane $lane"}]
  } elseif {[regexp {^gen_lane\[([0-9])\]} $unit -> lane]} {
    set group "lane $lane reset"
  } elseif {$unit eq "u_register_file" && [regexp {^gen_bank\[([0-9])\]} [lindex $parts 1] -> bank]} {
    set group "register file bank $bank"
  } elseif {[llength $parts] > 1} {
    set group $unit
  } else {
    set group "top level"
  }
  set gate [string map {\\ ""} [clock_gate_of $inst]]
  if {$gate ne ""} {
    set gate [regsub {/u_icg$} $gate ""]
    append group " ([lindex [split $gate /] end])"
  }
  return $group
}

set arrivals {registers {} memories {} tiles {}}
set groups {}
foreach pin [all_registers -clock_pins -clock clk_core] {
  set inst [pin_inst $pin]
  set cell [master_of $inst]
  if {[string match ICG* $cell]} continue
  set arrival [pin_arrival $pin $corner]
  if {[tile_cell $inst]} {
    dict lappend arrivals tiles $arrival
  } elseif {[memory_cell $inst]} {
    dict lappend arrivals memories $arrival
  } else {
    dict lappend arrivals registers $arrival
    dict lappend groups [register_group $inst] $arrival
  }
}
foreach {kind expected} {registers 1 memories 16 tiles 8} {
  set found [llength [dict get $arrivals $kind]]
  if {$found < $expected || ($kind ne "registers" && $found != $expected)} {
    error "found $found clock pins of $kind on clk_core, expected [expr {$kind eq "registers" ? "some" : $expected}]"
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc bin {value} {
  return [expr {int(floor($value / 10.0)) * 10}]
}

# 10 ps bins of each kind
set file [open_table $::env(CLOCK_HISTOGRAM) clock_arrivals.tcl]
puts $file "kind\tbin from ps\tpins"
set summary {}
dict for {kind values} $arrivals {
  set values [lsort -real $values]
  set counts {}
  foreach value $values {
    dict incr counts [bin $value]
  }
  for {set low [bin [lindex $values 0]]} {$low <= [bin [lindex $values end]]} {incr low 10} {
    puts $file "$kind\t$low\t[expr {[dict exists $counts $low] ? [dict get $counts $low] : 0}]"
  }
  lappend summary [format "%s\t%d\t%.1f\t%.1f\t%.1f" $kind [llength $values] [lindex $values 0] [lindex $values end] [mean $values]]
  puts [format "%s %s %s: %d pins, %.1f to %.1f ps, mean %.1f" $stage $corner $kind [llength $values] \
    [lindex $values 0] [lindex $values end] [mean $values]]
}
close $file

set file [open_table $::env(CLOCK_SUMMARY) clock_arrivals.tcl]
puts $file "kind\tpins\tmin ps\tmax ps\tmean ps"
puts $file [join $summary \n]
puts $file [format "tile insertion in the view\t\t%.1f\t%.1f\t%.1f" {*}[lrepeat 3 [tile_insertion [tile_lib $corner]]]]
close $file

# register groups by mean arrival, with their registers within 20 ps of either end
set earliest [tcl::mathfunc::min {*}[dict get $arrivals registers]]
set latest [tcl::mathfunc::max {*}[dict get $arrivals registers]]
set rows {}
dict for {group values} $groups {
  set values [lsort -real $values]
  set early [llength [lmap value $values {if {$value < $earliest + 20} {set value} continue}]]
  set late [llength [lmap value $values {if {$value > $latest - 20} {set value} continue}]]
  lappend rows [list $group [llength $values] [lindex $values 0] [lindex $values end] [mean $values] $early $late]
}
set file [open_table $::env(CLOCK_GROUPS) clock_arrivals.tcl]
puts $file "group\tregisters\tmin ps\tmax ps\tmean ps\twithin 20 ps of the earliest\twithin 20 ps of the latest"
foreach row [lsort -real -index 4 $rows] {
  puts $file [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%d\t%d" {*}$row]
  if {[lindex $row 5] || [lindex $row 6]} {
    puts [format "%s: %d registers, %.1f to %.1f ps, mean %.1f, %d near the earliest, %d near the latest" {*}$row]
  }
}
close $file
