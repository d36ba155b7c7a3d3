source flow/common/asap7.tcl
tool_threads
read_db $::env(CHECK_DB)
read_asap7_liberty SS
set block [ord::get_db_block]
set failures {}

# every STA warning while the SDC is read counts as an error
set sdc $::env(CHECK_SDC)
tee -variable sdc_log -quiet "read_sdc $sdc"
foreach line [split $sdc_log \n] {
  if {[regexp {STA-\d+} $line]} {
    lappend failures "sdc [file tail $sdc]: $line"
  }
}

# unconstrained endpoints and the rest of check_setup, in the flow's mode only
if {[info exists ::env(CHECK_SETUP)] && $::env(CHECK_SETUP)} {
  set_asap7_rc
  estimate_parasitics -placement
  tee -variable setup_log -quiet { check_setup -verbose }
  foreach line [split $setup_log \n] {
    if {[string trim $line] ne ""} {
      lappend failures "check_setup: [string trim $line]"
    }
  }
}

# macros placed, inside the core and apart
set macros {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName]: not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName]: outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName]: overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# every supply pin on a supply net of its kind
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    } elseif {[$net getSigType] ne $kind} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName] ([$net getSigType])"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend failures "supply: [$net getName] grid: $message"
    }
  }
}

puts "ci checks: [llength $macros] macros, $supply_pins supply pins"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "ci checks: [llength $failures] failures"
  exit 1
}
puts "ci checks: pass"
