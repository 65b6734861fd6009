# Scan chains reordered on the built tree: flops that share a leaf clock net follow each other

# The chains were stitched by location before the tree existed, so neighbouring flops often sit on different leaf
# nets or on gated and free branches, and each such hop needs hold buffers on its scan input. Each chain keeps its
# flops, its first and its last flop. The middle is ordered leaf net by leaf net, nearest first, which leaves a hold
# check across leaf nets only where one group ends.

proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [$net getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop [$inst getName]]
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Nearest-neighbour order of the names in items (dict name -> location), starting next to start.
proc nearest_order {items start} {
  set order {}
  set here $start
  while {[dict size $items]} {
    set best ""
    set best_distance 0
    dict for {name location} $items {
      set d [distance $here $location]
      if {$best eq "" || $d < $best_distance} {
        set best $name
        set best_distance $d
      }
    }
    lappend order $best
    set here [dict get $items $best]
    dict unset items $best
  }
  return $order
}

set block [ord::get_db_block]

# chains as stitched: each flop's predecessor, found through any buffers
set successor [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_source [$inst findITerm SI]]
  if {$source eq ""} {
    utl::error FLW 960 "scan input of [$inst getName] traces to no flop or port"
  }
  lassign $source kind name
  if {$kind eq "port"} {
    lappend heads [list $name [$inst getName]]
  } else {
    dict set successor $name [$inst getName]
  }
}
if {[llength $heads] != 8} {
  utl::error FLW 961 "[llength $heads] chain heads, expected 8"
}

set total_before 0
set total_after 0
set leftover {}
foreach head [lsort -index 0 $heads] {
  lassign $head port first
  set chain [list $first]
  while {[dict exists $successor [lindex $chain end]]} {
    lappend chain [dict get $successor [lindex $chain end]]
  }
  set middle [lrange $chain 1 end-1]

  # groups by leaf clock net, visited nearest first
  set groups [dict create]
  foreach name $middle {
    set inst [$block findInst $name]
    set clock [[$inst findITerm CLK] getNet]
    set key [expr {$clock eq "NULL" ? "none" : [$clock getName]}]
    dict set groups $key $name [inst_center $inst]
  }
  set centers [dict create]
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    dict for {name location} $members {
      lassign $location x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set size [dict size $members]
    dict set centers $key [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
  }
  set here [inst_center [$block findInst $first]]
  set order [list $first]
  foreach key [nearest_order $centers $here] {
    set members [dict get $groups $key]
    foreach name [nearest_order $members $here] {
      lappend order $name
      set here [dict get $members $name]
    }
  }
  lappend order [lindex $chain end]

  # count hops between leaf nets before and after
  foreach sequence [list $chain $order] counter {before after} {
    set hops 0
    set previous ""
    foreach name $sequence {
      set clock [[[$block findInst $name] findITerm CLK] getNet]
      if {$previous ne "" && $clock ne $previous} {
        incr hops
      }
      set previous $clock
    }
    set $counter $hops
  }
  incr total_before $before
  incr total_after $after

  # rewire: each scan input takes its new predecessor's output net directly
  for {set index 1} {$index < [llength $order]} {incr index} {
    set from [$block findInst [lindex $order [expr {$index - 1}]]]
    set to [$block findInst [lindex $order $index]]
    set scan_in [$to findITerm SI]
    set old [$scan_in getNet]
    set new [[$from findITerm QN] getNet]
    if {$old ne $new} {
      $scan_in disconnect
      $scan_in connect $new
      lappend leftover [$old getName]
    }
  }
  utl::info FLW 962 "$port: [llength $order] flops, leaf-net hops $before before, $after after"
}
utl::info FLW 963 "scan hops between leaf clock nets: $total_before before, $total_after after"

# buffers that fed only scan inputs are left without loads
set removed 0
while {[llength $leftover]} {
  set next {}
  foreach name [lsort -unique $leftover] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        set driver [$iterm getInst]
      }
    }
    if {$loads == 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      if {$input ne "NULL"} {
        lappend next [$input getName]
      }
      incr removed
    }
  }
  set leftover $next
}
utl::info FLW 964 "$removed scan buffers without loads removed"
