# ============================================================================
# revb_droute.tcl : detailed route of the rev B patch
# ============================================================================

# One attempt a session: eco_access.odb first, then eco_retry.odb, which
# the attempt before wrote (see the detailed route below).
set attempt  $::env(ECO_ROUTE_ATTEMPT)
set corners  {slow}
set input_db $::env(BUILD_DIR)/$::env(ECO_ROUTE_INPUT)
set skip_sdc 1
source flow/open.tcl

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
if {[info exists ::env(CLOCK_LAYERS)] && $::env(CLOCK_LAYERS) ne ""} {
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The connect step made the new nets in a session of its own, and a fresh
# session has no global route to start an incremental one from. A full
# global route gives every net guides; the detailed router then lays only
# the nets that have no wires.
set handle [open $::env(BUILD_DIR)/route_nets.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name to route again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $names] nets to route again"

# The instances on those nets stand on clones of their masters whose pins
# on them are shrunk by the V1's M1 enclosure (spare_eco.py access), so
# that no enclosure reaches past a real pin; the splice puts the real
# masters back. A timing session cannot swap masters without Liberty, so
# a clone's pin without an access point stops the route.
set clones {}
set handle [open $::env(BUILD_DIR)/pbr_pin_access.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  set fields [split $line " "]
  dict set clones [lindex $fields 0] [lindex $fields 1]
}
close $handle
puts "pin access: [dict size $clones] instances on clones with shrunk pins"
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$::env(MAX_LAYER) 0.15
global_route -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Nets that keep their wires stay as they are through the router's first
# passes, and every other net's wire is FIXED (spare_eco.py access). The
# router can stop on an untouched pin without an access point (DRT-1231).
# That pin's net then loses its wire, and the route runs again in a new
# session: the router keeps the design that it read for the session, so a
# net that it read with a FIXED wire would stay fixed in a second route of
# the same session and come out with no wire at all.
set failed [catch {
  detailed_route \
    -output_drc $build_dir/reports/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
} message]

if {!$failed} {
  write_db $build_dir/eco_routed.odb
  exit 0
}

# The error carries only its number, so the pins come from the log.
set log [open $::env(BUILD_DIR)/logs/13_2_revb_droute_$attempt.log]
set pins [lsort -unique [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]]
close $log
if {$pins eq "" || $attempt >= 3} {
  error "detailed route stopped: $message"
}
# The comparison checks that these nets got their wires back.
set handle [open $::env(BUILD_DIR)/rerouted_nets.txt a]
foreach pin [lsearch -all -inline -not -glob $pins {Pin *}] {
  set split [string last / $pin]
  if {[dict exists $clones [string range $pin 0 [expr {$split - 1}]]]} {
    error "pin access: shrunk pin $pin has no access point"
  }
  set net [[[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  puts "route again: [$net getName], for $pin without access point"
  puts $handle "[$net getName] rerouted"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $handle
write_db $build_dir/eco_retry.odb
puts "written $build_dir/eco_retry.odb for attempt [expr {$attempt + 1}]"
exit 3
