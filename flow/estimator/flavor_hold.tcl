# Hold repair by flavor swaps after routing, for the top's last repair; it needs the procs of
# flow/common/flavor_swap.tcl.

# Each round swaps to LVT the SLVT cells on the worst hold paths, which slows them, as long
# as setup stays over its floor; a swap that breaks setup is undone. It is the mirror of
# swap_for_setup, for hold misses that routing every net again leaves.
proc swap_for_hold {target setup_floor} {
  set swapped 0
  for {set round 1} {$round <= 40} {incr round} {
    set worst [worst_slack -min]
    if {$worst >= $target} break
    set progress 0
    set candidates {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max $target] {
      foreach inst [data_path_insts $path_end] {
        if {[lsearch -exact $candidates $inst] < 0} {
          lappend candidates $inst
        }
      }
    }
    foreach inst $candidates {
      set twin [flavor_twin $inst L]
      if {$twin eq ""} continue
      set old [$inst getMaster]
      replace_cell [$inst getName] [$twin getName]
      if {[worst_slack -max] < $setup_floor} {
        replace_cell [$inst getName] [$old getName]
        continue
      }
      incr swapped
      incr progress
    }
    puts [format "flavor swap round %d: %d cells to LVT, hold wns %.2f ps" $round $progress [worst_slack -min]]
    if {!$progress} break
  }
  return $swapped
}
