# Stitch the scan flops into chains by place, after global placement
# Each chain takes a strip of flops in x order and runs up its west half and
# down its east half, so it starts and ends near the south edge. SDFH has only
# QN, so every link inverts.

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LIMIT)
set first_port 0
if {[info exists ::env(SCAN_FIRST_PORT)] && $::env(SCAN_FIRST_PORT) ne ""} {
  set first_port $::env(SCAN_FIRST_PORT)
}
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_buffer {block buffer name location input output} {
  set inst [odb::dbInst_create $block $buffer $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Remove a driver that no longer has loads, and what fed only it.
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [lindex [$net getITerms] 0]
  if {![$driver isOutputSignal]} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch.tcl: [$inst getName] is already stitched"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set total [llength $flops]
if {$total == 0 || $total > $chains * $limit} {
  error "scan_stitch.tcl: $total scan flops do not fit $chains chains of $limit"
}

# Chains
set order [lsort -integer -index 0 $flops]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $order $first $last]
  set middle [expr {[llength $strip] / 2}]
  set path [concat \
    [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]]

  # Scan input, buffered at its pin
  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  if {$scan_in eq "NULL"} {
    error "scan_stitch.tcl: no port scan_in\[$port\]"
  }
  set into [odb::dbNet_create $block "scan_chain${chain}_in"]
  port_buffer $block $buffer "scan_in_buffer$chain" [port_location $scan_in] [$scan_in getNet] $into

  puts $report "chain $chain [llength $path] scan_in\[$port\]"
  foreach flop $path {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $into
    set into [pin_net $block $inst QN]
    puts $report "  [$inst getName]"
  }

  # Scan output, buffered at its pin
  # The RTL ties the output low, so the tie loses this load.
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_out eq "NULL"} {
    error "scan_stitch.tcl: no port scan_out\[$port\]"
  }
  set old [$scan_out getNet]
  set out [odb::dbNet_create $block "scan_chain${chain}_out"]
  $scan_out disconnect
  $scan_out connect $out
  port_buffer $block $buffer "scan_out_buffer$chain" [port_location $scan_out] $into $out
  puts $report "  scan_out\[$port\]"
  remove_dead_driver $old
}
close $report
puts "scan_stitch: $total scan flops in $chains chains"
