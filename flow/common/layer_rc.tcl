# Platform wire RC, with clock trunks estimated on their own layer

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
  set_wire_rc -clock -layer [lindex $::env(CLOCK_TRUNK_LAYERS) 0]
}
