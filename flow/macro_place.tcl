# Macro band on the south edge: count, count channel, tag, compare channel, tag for each bank, banks back to back
# at the centre, and the predictor macros flanking each compare channel above the band.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]

set compare_channel $::env(LLC_COMPARE_CHANNEL)
set count_channel $::env(LLC_COUNT_CHANNEL)
set predictor_gap $::env(LLC_PREDICTOR_GAP)

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc common_prefix {first second} {
  set length 0
  while {$length < [string length $first] && [string index $first $length] eq [string index $second $length]} {
    incr length
  }
  return $length
}

# A tag or predictor macro belongs to the bank of the count macro whose name it shares most of.
proc bank_members {counts names} {
  set members [dict create]
  foreach count $counts {
    dict set members $count {}
  }
  foreach name $names {
    set best [lindex $counts 0]
    foreach count $counts {
      if {[common_prefix $name $count] > [common_prefix $name $best]} {
        set best $count
      }
    }
    dict lappend members $best $name
  }
  return $members
}

set counts [macros_of $block fakeram_256x128]
set tags [macros_of $block fakeram7_256x256]
set predictors [macros_of $block fakeregfile_64x64]
if {[llength $counts] != 2 || [llength $tags] != 4 || [llength $predictors] != 4} {
  utl::error FLW 910 "expected 2 count, 4 tag and 4 predictor macros, found [llength $counts], [llength $tags], [llength $predictors]"
}
set tag_members [bank_members $counts $tags]
set predictor_members [bank_members $counts $predictors]

proc width_of {block name} {
  set master [[$block findInst $name] getMaster]
  return [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
}
proc height_of {block name} {
  set master [[$block findInst $name] getMaster]
  return [expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}]
}

set centre [expr {($core_left + $core_right) / 2.0}]
set tag_width [width_of $block [lindex $tags 0]]
set tag_height [height_of $block [lindex $tags 0]]
set count_width [width_of $block [lindex $counts 0]]
set predictor_width [width_of $block [lindex $predictors 0]]
set band_width [expr {2 * $count_width + 4 * $tag_width + 2 * $compare_channel + 2 * $count_channel}]
if {$band_width > $core_right - $core_left} {
  utl::error FLW 911 "macro band of [format %.1f $band_width] um does not fit the core width of [format %.1f [expr {$core_right - $core_left}]] um"
}

# All macro pins are on the left edge: R0 faces them west, MY east.
foreach bank {0 1} count $counts {
  set bank_tags [dict get $tag_members $count]
  set bank_predictors [dict get $predictor_members $count]
  if {[llength $bank_tags] != 2 || [llength $bank_predictors] != 2} {
    utl::error FLW 912 "bank of $count has tags {$bank_tags} and predictors {$bank_predictors}"
  }
  lassign $bank_tags outer_tag inner_tag
  lassign $bank_predictors west_predictor east_predictor

  if {$bank == 0} {
    set inner_x [expr {$centre - $tag_width}]
    set channel_right $inner_x
    set channel_left [expr {$channel_right - $compare_channel}]
    set outer_x [expr {$channel_left - $tag_width}]
    set count_x [expr {$outer_x - $count_channel - $count_width}]
    set placements [list $count $count_x MY $outer_tag $outer_x MY $inner_tag $inner_x R0]
  } else {
    set inner_x $centre
    set channel_left [expr {$inner_x + $tag_width}]
    set channel_right [expr {$channel_left + $compare_channel}]
    set outer_x $channel_right
    set count_x [expr {$outer_x + $tag_width + $count_channel}]
    set placements [list $inner_tag $inner_x MY $outer_tag $outer_x R0 $count $count_x R0]
  }
  foreach {name x orientation} $placements {
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation $orientation
  }

  # predictors above the band, pins facing the decide logic over the compare channel
  set predictor_y [expr {$core_bottom + $tag_height + $predictor_gap}]
  place_macro -macro_name $west_predictor -location [list [expr {$channel_left - $predictor_width}] $predictor_y] -orientation MY
  place_macro -macro_name $east_predictor -location [list $channel_right $predictor_y] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 913 [format "%-40s %-18s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
  }
}
