set block [ord::get_db_block]
set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive flavor]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$flavor for [$flop getName]"
  }
  # swapMaster refuses masters with other pins, so the flop is rebuilt under its own name.
  # SI and SE stay open until the chains are stitched.
  set name [$flop getName]
  $flop rename ${name}_plain
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $flop
  incr swapped
}
puts "scan swap: $swapped flops"
