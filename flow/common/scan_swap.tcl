# Swap every DFFHQN flop for its SDFH scan twin
# scan_replace crashes on ASAP7, so the swap is done on the database. Scan
# inputs stay open until scan_stitch.tcl chains the flops by place.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan_swap.tcl: no scan_en port net"
}
set enable [$enable_port getNet]

# Synchronizer stages stay plain flops, so no chain passes through them.
proc scan_excluded {name} {
  if {![info exists ::env(SCAN_EXCLUDE)]} {
    return 0
  }
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
  set name [$inst getName]
  if {[scan_excluded $name]} {
    incr kept
    continue
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} {
    error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_${flavour}"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  if {$status ne "NONE"} {
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

# Anything left that is a flop but not a scan flop fails, unless excluded.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name] && ![scan_excluded [$inst getName]]} {
    error "scan_swap.tcl: [$inst getName] is a $name with no scan twin"
  }
}
puts "scan_swap: $swapped flops swapped for scan flops, $kept kept out"
