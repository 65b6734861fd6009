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

# A writing session whose repair touched no net has nothing to route.
set route [expr {$session || [llength $touched]}]

# Wires cut on a pin at a gcell line
# The router cuts every wire at the edges of its workers' boxes, which lie on gcell lines, and the pieces stay in the
# database. Where a cut falls on a pin of the net, the ECO's first pass, which visits every worker, finds that wire
# end on the pin in the worker on the near side of the line, and stops with DRT-1231 if none of the pin's access
# points lies in that worker's box. On run r3's database this was u_req_queue.entry[53]/D: its M2 wire was cut at
# x = 131.670 um, 4 nm inside the pin, and all seven access points of the pin lie beyond the line. Every net with a
# wire point on one of its pins and on a gcell line therefore loses its wire and is routed again.
proc pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Points of a wire on a gcell line: path vertices on their layer, vias on both of theirs.
proc line_points {wire lines_x lines_y} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set point {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                      $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      continue
    }
    if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      set layers [list $layer]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
      set layer [lindex $layers [expr {[$layer getName] eq [[lindex $layers 0] getName]}]]
    } else {
      continue
    }
    lassign $point x y
    if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
      foreach on $layers {
        lappend points [list $x $y [$on getName]]
      }
    }
  }
  rename $decoder ""
  return $points
}

set cut_nets 0
if {$route} {
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y [dict create]
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set points [line_points $wire $lines_x $lines_y]
    if {![llength $points]} {
      continue
    }
    set cut 0
    foreach shape [pin_shapes $net] {
      lassign $shape layer x_min y_min x_max y_max
      foreach point $points {
        lassign $point x y point_layer
        if {$point_layer eq $layer && $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
          set cut 1
          break
        }
      }
      if {$cut} {
        break
      }
    }
    if {$cut} {
      destroy_wire $net
      incr cut_nets
    }
  }
}
utl::info FLW 990 "$cut_nets nets with a wire cut on one of their pins at a gcell line routed again"

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

if {$route} {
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
set router_violations [expr {$route ? [drt::detailed_route_num_drvs] : 0}]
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
