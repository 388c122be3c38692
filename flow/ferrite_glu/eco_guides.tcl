# Guides of the ECO's rerouted nets off M2 and M3
# Read by eco_route.tcl after the incremental global route. On the seventh
# route the nets that the ECO routed again came out on M2 and M3 where the
# router found room there: 89 um of M2 on a split net and a repeater input
# at 222.9 ps, whose resistance per micron is two to four times that of M4
# to M7. The nets named by lift_net, and every other rerouted net that is no
# clock trunk and spans ECO_LIFT_UM or more, have each guide below
# ECO_LIFT_LAYERS moved to the layer of that list with its direction. The
# gcells over a net's own pins keep their guides and get the layers up to
# the highest of the list, so that each pin's via stack stays whole.
# Touched clock trunk nets go onto ECO_TRUNK_LAYERS the same way.

proc eco_lift_guides {nets layer_names min_layer} {
  set tech [ord::get_db_tech]
  set layers [lmap name $layer_names {$tech findLayer $name}]
  set lowest [tcl::mathfunc::min {*}[lmap layer $layers {$layer getRoutingLevel}]]
  set highest [tcl::mathfunc::max {*}[lmap layer $layers {$layer getRoutingLevel}]]
  foreach layer $layers {
    set by_direction([$layer getDirection]) $layer
  }
  set stack {}
  for {set level [[$tech findLayer $min_layer] getRoutingLevel]} {$level <= $highest} {incr level} {
    lappend stack [$tech findRoutingLayer $level]
  }
  set moved 0
  set stacked 0
  foreach net $nets {
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    set guides [$net getGuides]
    set gcell 1e9
    foreach guide $guides {
      set box [$guide getBox]
      set gcell [expr {min($gcell, [$box dx], [$box dy])}]
    }
    set present [dict create]
    foreach guide $guides {
      set box [$guide getBox]
      dict set present [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    set pin_cells [dict create]
    foreach guide $guides {
      if {[[$guide getLayer] getRoutingLevel] >= $lowest} continue
      set box [$guide getBox]
      set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set over_pin 0
      if {[$box dx] <= $gcell && [$box dy] <= $gcell} {
        foreach pin $pins {
          if {[$pin xMin] <= [$box xMax] && [$pin xMax] >= [$box xMin] && [$pin yMin] <= [$box yMax] && [$pin yMax] >= [$box yMin]} {
            set over_pin 1
            break
          }
        }
      }
      if {$over_pin} {
        dict set pin_cells $key 1
        continue
      }
      set target $by_direction([[$guide getLayer] getDirection])
      if {![dict exists $present [list [$target getName] {*}$key]]} {
        odb::dbGuide_create $net $target $target [odb::new_Rect {*}$key] [$guide isCongested]
        dict set present [list [$target getName] {*}$key] 1
      }
      odb::dbGuide_destroy $guide
      incr moved
    }
    foreach key [dict keys $pin_cells] {
      foreach layer $stack {
        if {[dict exists $present [list [$layer getName] {*}$key]]} continue
        odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$key] 0
        dict set present [list [$layer getName] {*}$key] 1
        incr stacked
      }
    }
  }
  return [list $moved $stacked]
}

proc eco_is_trunk {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] || [$master isBlock])} {
      return 0
    }
  }
  return 1
}

proc eco_span_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
}

# $touched: dict of the rerouted nets by database name; $lifted: the names
# that lift_net gave
proc eco_guides {touched lifted} {
  set named [dict create]
  foreach name $lifted {
    dict set named [[db_net $name] getName] 1
  }
  set nets {}
  set trunks {}
  dict for {name net} $touched {
    if {[eco_is_trunk $net]} {
      lappend trunks $net
      continue
    }
    if {[dict exists $named $name] || [eco_span_um $net] >= $::env(ECO_LIFT_UM)} {
      lappend nets $net
    }
  }
  lassign [eco_lift_guides $nets $::env(ECO_LIFT_LAYERS) $::env(MIN_ROUTING_LAYER)] moved stacked
  puts "eco_guides: [llength $nets] nets off M2 and M3 ([dict size $named] named by the passes), $moved guides moved up, $stacked added over pins"
  # Trunk nets that the ECO touched keep to the trunk layers, as the flow's
  # trunk guides keep them after global route (trunk_guides.tcl).
  lassign [eco_lift_guides $trunks $::env(ECO_TRUNK_LAYERS) $::env(MIN_ROUTING_LAYER)] moved stacked
  puts "eco_guides: [llength $trunks] trunk nets onto $::env(ECO_TRUNK_LAYERS), $moved guides moved up, $stacked added over pins"
}
