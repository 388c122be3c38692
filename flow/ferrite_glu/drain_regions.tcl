# Drain FIFO regions for global placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Registers and clock gates by name
# Flat synthesis names only registers and clock gates after their unit.
set label [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_drain_xbar\.g_bank\\?\[(\d+)\\?\]\.g_word\\?\[(\d+)\\?\]\.u_fifo\.} $name -> bank word]} {
    dict set label $name "$bank $word"
  } elseif {[regexp {^(u|g)_} $name]} {
    dict set label $name other
  } else {
    lappend unnamed $inst
  }
}

# Gates by their neighbours
# A gate joins a FIFO when most of its labelled neighbours belong to it,
# spreading one logic level a pass. Nets of more than 24 pins (clocks, resets,
# scan enable) carry no vote.
for {set pass 0} {$pass < 40 && [llength $unnamed] > 0} {incr pass} {
  set labelled {}
  set waiting {}
  foreach inst $unnamed {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $label $other_name]} {
          dict incr votes [dict get $label $other_name]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend waiting $inst
      continue
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
    set total [tcl::mathop::+ {*}[dict values $votes]]
    if {[lindex $ranked 0] ne "other" && 2 * [lindex $ranked 1] > $total} {
      lappend labelled [list [$inst getName] [lindex $ranked 0]]
    } else {
      lappend labelled [list [$inst getName] other]
    }
  }
  foreach pair $labelled {
    dict set label {*}$pair
  }
  set unnamed $waiting
}

# Members and cell area
set members [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $label $name] || [dict get $label $name] eq "other"} {
    continue
  }
  set fifo [dict get $label $name]
  set master [$inst getMaster]
  dict lappend members $fifo $inst
  if {![dict exists $area $fifo]} {
    dict set area $fifo 0.0
  }
  dict set area $fifo [expr {[dict get $area $fifo] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
if {[dict size $members] != 8} {
  error "drain_regions.tcl: found [dict size $members] drain FIFOs, expected 8"
}

# Partition row and drain pins
set bank_west 1e12
set strip_top 1e12
set row_top 0
set drain_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "merge_bank"} {
    continue
  }
  set box [$inst getBBox]
  set bank_west [expr {min($bank_west, [$box xMin])}]
  set strip_top [expr {min($strip_top, [$box yMin])}]
  set row_top [expr {max($row_top, [$box yMax])}]
  if {![regexp {^u_bank(\d+)$} [$inst getName] -> bank]} {
    error "drain_regions.tcl: partition [$inst getName] has no bank number"
  }
  set sum 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[string match drain_data* [[$iterm getMTerm] getName]]} {
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2}]
      incr pins
    }
  }
  if {$pins == 0} {
    error "drain_regions.tcl: u_bank$bank has no drain pins"
  }
  lappend drain_pins [list $bank [expr {$sum / $pins}]]
}
if {[llength $drain_pins] != 4} {
  error "drain_regions.tcl: found [llength $drain_pins] partitions, expected 4"
}

# Column east edge and row grid
set column_east 0
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $bank_west} {
    set column_east [expr {max($column_east, [$box xMax])}]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
  }
}
if {$column_east == 0} {
  error "drain_regions.tcl: no row ends west of the partitions"
}

# One region for each FIFO
# A FIFO's heads meet the lane banks' arbitration, and the registered grant
# pops its storage in the next cycle, so each FIFO stands whole beside the
# crossbar and only its strip segment crosses the die. The FIFOs fill one
# column along the partition row's west edge at half density, and those whose
# drain pins lie farthest east sit lowest, nearest the strip.
set density 0.5
set total 0.0
dict for {fifo cell_area} $area {
  set total [expr {$total + $cell_area}]
}
set bottom [expr {int(ceil(double($strip_top) / $row_height)) * $row_height}]
set column_height [expr {int(floor(double($row_top) / $row_height)) * $row_height - $bottom}]
set width [expr {int(ceil($total / $density * $units * $units / $column_height / $site_width)) * $site_width}]
set column_west [expr {$column_east - $width}]
set column_top [expr {$bottom + $column_height}]

set order {}
foreach pin [lsort -real -decreasing -index 1 $drain_pins] {
  foreach word {0 1} {
    lappend order [list [lindex $pin 0] $word]
  }
}

foreach fifo $order {
  lassign $fifo bank word
  set height [expr {[dict get $area $fifo] / $total * $column_height}]
  set top [expr {min($bottom + int(round($height / $row_height)) * $row_height, $column_top)}]
  set name "drain_fifo_${bank}_${word}"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $column_west $bottom $column_east $top
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $fifo] {
    $group addInst $inst
  }
  puts [format "drain_regions: %s %4d cells %6.1f um2 in %.2f %.2f %.2f %.2f um" $name \
    [llength [dict get $members $fifo]] [dict get $area $fifo] [expr {double($column_west) / $units}] \
    [expr {double($bottom) / $units}] [expr {double($column_east) / $units}] [expr {double($top) / $units}]]
  set bottom $top
}
