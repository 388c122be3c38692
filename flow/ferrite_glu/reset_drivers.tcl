# Core reset inverters beside their loads
# Synthesis merges core_rst_n with the banks' first reset stage, and one
# inverter gives the true polarity to some 450 loads. The global placer
# weighs so large a net at almost nothing, so the inverter goes where its
# input pulls it. On the repaired top it stood at (324, 219) in the north
# strip, and the reset ran there and back to clock gates beside the register
# (1,055 ps at SS). After global placement we take off the buffers behind
# each such inverter, split its loads into groups by place, and give each
# group an inverter at its centroid, fed from the nearest buffer of the
# register's own tree, which global placement built and which stays.
# repair_design then buffers the groups' nets. Fed from the register itself,
# the far groups got 40 BUFx2 along one wire from repair_design (-935 ps).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reset_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc reset_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc reset_is {inst kind} {
  return [string match ${kind}* [[$inst getMaster] getName]]
}

# Buffers, inverters and other loads behind a net, through buffers
proc reset_tree {net} {
  set buffers {}
  set inverters {}
  set others 0
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[reset_is $inst BUF]} {
          lappend buffers $inst
          lappend next [reset_output $inst]
        } elseif {[reset_is $inst INV]} {
          lappend inverters $inst
        } else {
          incr others
        }
      }
    }
    set front $next
  }
  return [list $buffers $inverters $others]
}

# The reset register
# It is the register of u_reset_control with the most loads behind it.
set register NULL
set register_loads 0
foreach inst [$block getInsts] {
  if {![string match u_reset_control.* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [reset_output $inst]
  if {$net eq "NULL"} {
    continue
  }
  lassign [reset_tree $net] buffers inverters others
  set loads [expr {[llength $inverters] + $others}]
  if {$loads > $register_loads} {
    set register $inst
    set register_loads $loads
  }
}
if {$register eq "NULL" || $register_loads < 200} {
  error "reset_drivers: no register of u_reset_control drives 200 loads"
}
set root [reset_output $register]
lassign [reset_tree $root] buffers inverters others
puts "reset_drivers: [$register getName] drives [llength $inverters] inverters and $others other loads through [llength $buffers] buffers"

# Inverters of more than 64 loads, with the buffers behind them
set wide {}
set inner {}
foreach inverter $inverters {
  lassign [reset_tree [reset_output $inverter]] inner_buffers inner_inverters inner_others
  set fanout [expr {[llength $inner_inverters] + $inner_others}]
  if {$fanout > 64} {
    lappend wide [$inverter getName]
    lappend inner {*}$inner_buffers
  }
}
if {[llength $wide] == 0} {
  error "reset_drivers: no inverter of the reset drives more than 64 loads"
}

# Buffers behind the inverters off
# The register's own tree stays. remove_buffers with no instance would take
# every buffer of the design.
set cells {}
foreach name [lsort -unique [lmap buffer $inner {$buffer getName}]] {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "reset_drivers: buffer $name not found"
  }
  lappend cells $cell
}
if {[llength $cells] > 0} {
  remove_buffers {*}$cells
}
puts "reset_drivers: [llength $cells] buffers behind the inverters removed"

# Taps of the register's tree: its output and every buffer's output
set taps [list [list $root $register]]
foreach buffer $buffers {
  lappend taps [list [reset_output $buffer] $buffer]
}

# Groups by k-means on the loads' places, four at most
set created 0
foreach name $wide {
  set inverter [$block findInst $name]
  set output [reset_output $inverter]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }

  # seeds at the loads furthest west, east, south and north
  set centres {}
  foreach {index order} {1 -increasing 1 -decreasing 2 -increasing 2 -decreasing} {
    set seed [lindex [lsort -real $order -index $index $loads] 0]
    lappend centres [lrange $seed 1 2]
  }
  for {set step 0} {$step < 30} {incr step} {
    set groups [lrepeat [llength $centres] {}]
    foreach load $loads {
      lassign $load iterm x y
      set best 0
      set best_distance 1e30
      for {set group 0} {$group < [llength $centres]} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $load]]
    }
    set moved {}
    foreach group $groups centre $centres {
      if {[llength $group] == 0} {
        lappend moved $centre
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    set centres $moved
  }

  # one inverter a group, the first group keeping the synthesized one, each
  # fed from the nearest tap of the register's tree
  set master [$inverter getMaster]
  set first 1
  foreach group $groups centre $centres {
    if {[llength $group] == 0} {
      continue
    }
    lassign $centre cx cy
    set tap NULL
    set tap_distance 1e30
    foreach pair $taps {
      lassign $pair net tap_driver
      set box [$tap_driver getBBox]
      set distance [expr {abs([$box xMin] - $cx) + abs([$box yMin] - $cy)}]
      if {$distance < $tap_distance} {
        set tap $pair
        set tap_distance $distance
      }
    }
    lassign $tap tap_net tap_driver
    if {$first} {
      set driver $inverter
      set first 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $tap_net
        }
      }
    } else {
      incr created
      set driver [odb::dbInst_create $block $master reset_inverter_$created]
      set net [odb::dbNet_create $block reset_inverter_${created}_net]
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tap_net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $driver setLocation [expr {int($cx - [$master getWidth] / 2)}] [expr {int($cy - [$master getHeight] / 2)}]
    $driver setPlacementStatus PLACED
    puts [format "reset_drivers: %s at (%.1f, %.1f) drives %d loads, fed from %s %.1f um away" [$driver getName] \
      [expr {$cx / $dbu}] [expr {$cy / $dbu}] [llength $group] [$tap_driver getName] [expr {$tap_distance / $dbu}]]
  }
}
global_connect
puts "reset_drivers: [llength $wide] inverters split, $created added"
