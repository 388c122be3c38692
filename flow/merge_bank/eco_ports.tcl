# Port buffer chains timed at one corner, for each mix of flavours

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# Constraints and parasitics as sign-off reads them, one corner alone
set role $::env(ECO_ROLE)
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_spef $::env(ECO_OUT)/original.spef
read_sdc $::env(LEVEL_SDC)
read_spef $::env(ECO_OUT)/original.spef

# Edits of the passes before the chains: the port pass moves the clocks of
# the response registers that the chains feed.
source $::env(BANK_FLOW)/eco_edits.tcl
foreach file $::env(ECO_EDITS) {
  source $::env(ECO_OUT)/$file
}

# Chains
source $::env(BANK_FLOW)/response_chains.tcl

# Flavour steps
# Step 0 has every cell in SLVT. Each later step raises one cell by one
# flavour, delay cells first, so the chain gets slower step by step.
proc chain_step {cells step} {
  set delay_cells {}
  set buffers {}
  foreach cell $cells {
    if {[string match HB* [get_property $cell ref_name]]} {
      lappend delay_cells $cell
    } else {
      lappend buffers $cell
    }
  }
  set order [concat $delay_cells $buffers]
  set count [llength $order]
  set result {}
  foreach cell $cells {
    set rank [lsearch -exact $order $cell]
    set flavour SL
    if {$step > $rank} {
      set flavour L
    }
    if {$step > $count + $rank} {
      set flavour R
    }
    regsub {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] "_ASAP7_75t_$flavour" master
    lappend result $master
  }
  return $result
}

set chains [response_chains]
if {[llength $chains] == 0} {
  error "eco_ports: no buffer chain found on the response ports"
}

# Slack of every chain at every step
set check [expr {$role eq "slow" ? "max" : "min"}]
set table [open $::env(ECO_OUT)/chains_$role.txt w]
set steps 0
foreach chain $chains {
  set steps [expr {max($steps, 2 * [llength [lindex $chain 1]] + 1)}]
}
for {set step 0} {$step < $steps} {incr step} {
  foreach chain $chains {
    lassign $chain port cells endpoint
    set last [expr {2 * [llength $cells]}]
    foreach cell $cells master [chain_step $cells [expr {min($step, $last)}]] {
      replace_cell $cell $master
    }
  }
  foreach chain $chains {
    lassign $chain port cells endpoint
    set path [find_timing_paths -to $endpoint -path_delay $check]
    set masters [lmap cell $cells {format %s=%s [get_full_name $cell] [get_property $cell ref_name]}]
    puts $table [format "%s %d %.2f %s" $port $step [get_property $path slack] [join $masters ,]]
  }
}
close $table
puts "eco_ports: $role [llength $chains] chains, $steps steps"
