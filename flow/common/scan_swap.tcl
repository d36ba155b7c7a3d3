# Each DFFHQN becomes the SDFH of the same drive and flavor under the same name. odb can't
# swap masters whose pin lists differ, so the flop is rebuilt. SI and SE are joined when the
# chains are stitched. The reset synchronizers' DFFASRHQN flops stay as they are.
set block [ord::get_db_block]
set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive flavor]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$flavor for [$flop getName]"
  }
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
