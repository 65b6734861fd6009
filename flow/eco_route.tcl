# Detailed routing, fill and the written database of the hold ECO

# flow/hold_eco.tcl sources this script once it has written its unrouted checkpoint. When the router stops there on
# DRT-1231 (a pin without access point, on a net that the ECO did not touch), the pins are written down and the
# session fails. A routing session of its own then runs this script on the checkpoint, with the wires of those
# pins' nets destroyed as well. Routing again in the session that stopped kept the stopped router's partial work:
# in run r1 the second attempt began with the 456 violations of the first and reached 914 at 30% of its first
# iteration.
set session [expr {![info exists ::eco_checkpoint]}]
if {$session} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(PLATFORM_TCL)
  set ::eco_checkpoint [file rootname $::env(ECO_OUTPUT)]-unrouted.odb
  read_db $::eco_checkpoint
  set_thread_count $::env(NUM_CORES)
}
set block [ord::get_db_block]
set noaccess_file [file rootname $::env(ECO_OUTPUT)]-noaccess.txt

# The router names a pin as the database does, with escaped brackets.
proc find_iterm {name} {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Pins without access point in earlier attempts: their nets keep their guides and lose their wires.
set noaccess {}
if {[file exists $noaccess_file]} {
  set channel [open $noaccess_file]
  set noaccess [split [string trim [read $channel]] "\n"]
  close $channel
}
foreach pin $noaccess {
  set iterm [find_iterm $pin]
  if {$iterm eq "NULL"} {
    error "eco_route: pin $pin of an earlier attempt is not in the checkpoint"
  }
  utl::warn FLW 974 "$pin had no access point, net [[$iterm getNet] getName] routed again"
  destroy_wire [$iterm getNet]
}

# Rules of the nets that keep their wires
# Read back from a routed database, the clock nets with the tree's rule of double spacing show spacing violations
# that the router which laid them did not report: routing run r1's routed database again with only two nets
# unrouted gave 1,217 violations after the first pass and 1,150 after the second, 1,149 of them on nets with the rule
# (875 against the supply rails), and the router swept the whole block to repair wires that had been legal. These
# nets therefore keep their wires without the rule while the router runs, and get the rule back before the database
# is written. A wire of theirs that the router lays again meets the default spacing only.
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend ruled_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 986 "[llength $ruled_nets] routed nets without their rule while the router runs"

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# A writing session whose repair touched no net has nothing to route.
if {$session || [llength $touched]} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      lappend pins $pin
    }
    if {![llength $pins]} {
      error $message
    }
    set channel [open $noaccess_file a]
    puts $channel [join $pins "\n"]
    close $channel
    utl::error FLW 979 "[llength $pins] pins without access point ([join $pins]); a routing session from\
      $::eco_checkpoint follows"
  }
}
set router_violations [expr {$session || [llength $touched] ? [drt::detailed_route_num_drvs] : 0}]
utl::info FLW 975 "$::env(ECO_MODE): $router_violations router violations"
if {![design_is_routed -verbose]} {
  error "nets left unrouted after the ECO"
}

foreach entry $ruled_nets {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUTPUT)
if {$router_violations > 0} {
  error "$router_violations router violations after the ECO"
}
