# Vt ECO on the routed database: LVT cells on failing paths take a twin of another Vt, setup misses in func an
# SLVT twin (ECO_SWAP_KIND=setup) and hold or removal misses in ECO_MODE an RVT twin (ECO_SWAP_KIND=hold)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/setRC.tcl

set kind $::env(ECO_SWAP_KIND)
set mode [expr {$kind eq "setup" ? "func" : $::env(ECO_MODE)}]

# parasitics and constraints, in that order, as in flow/hold_eco.tcl
set corners {slow fast}
proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
read_parasitics $::env(ECO_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(LLC_SDC)
set_propagated_clock [all_clocks]
read_parasitics $::env(ECO_SPEF)

proc worst {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc worst_hold {} {
  return [expr {min([worst slow min], [worst fast min])}]
}

proc figures {label} {
  utl::info FLW 980 [format "%s %s: setup WNS %.1f ps at slow, hold WNS %.1f ps at slow, %.1f ps at fast" \
    $::mode $label [worst slow max] [worst slow min] [worst fast min]]
}

# Instances on the paths that miss: setup at SS below the margin, or hold (removal too) at either corner below
# the hold margin. Cells of the clock network keep their Vt, because a slower clock buffer moves every register behind it.
proc failing_instances {kind margin} {
  if {$kind eq "setup"} {
    set searches [list [list -path_delay max -scenes slow -slack_max $margin]]
  } else {
    set searches {}
    foreach corner $::corners {
      lappend searches [list -path_delay min -scenes $corner -slack_max $margin]
    }
  }
  # A search frees the path ends of the one before, so each is read out before the next.
  set names {}
  foreach search $searches {
    foreach path [find_timing_paths {*}$search -group_path_count 1000 -endpoint_path_count 1] {
      foreach pin [[$path path] pins] {
        set name [get_full_name [$pin instance]]
        if {$name ne "" && ![sta::is_clock $pin]} {
          lappend names $name
        }
      }
    }
  }
  return [lsort -unique $names]
}

# The SLVT and RVT twins of an LVT cell have the same footprint, pins and layout apart from the implant, so a swap
# needs no placement or routing, only a new GDS. Each round swaps the LVT cells on every failing path. A setup round
# whose swaps cost hold at FF below zero, or a hold round whose swaps cost setup at SS below zero, is taken back
# whole.
set twin_suffix [expr {$kind eq "setup" ? "_ASAP7_75t_SL" : "_ASAP7_75t_R"}]
set twin_vt [expr {$kind eq "setup" ? "SLVT" : "RVT"}]
# Hold paths are swapped below a margin of their own (ECO_HOLD_SWAP_MARGIN, ps): on run r1 the flow's timing of the
# routed database read hold in shift 0.7 ps better at FF than sign-off did.
set margin_ps [expr {$kind eq "setup" ? $::env(ECO_SETUP_MARGIN) : $::env(ECO_HOLD_SWAP_MARGIN)}]
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
figures before
for {set round 1} {$round <= 8} {incr round} {
  set changes {}
  # find_timing_paths takes its slack in the user's unit, ps.
  foreach name [failing_instances $kind $margin_ps] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[regsub {_ASAP7_75t_L$} [$master getName] $twin_suffix twin_name]} {
      set twin [$db findMaster $twin_name]
      if {$twin ne "NULL"} {
        lappend changes [list $inst $master]
        $inst swapMaster $twin
      }
    }
  }
  if {![llength $changes]} {
    break
  }
  set cost [expr {$kind eq "setup" ? [worst fast min] : [worst slow max]}]
  if {$cost < 0} {
    foreach change $changes {
      lassign $change inst master
      $inst swapMaster $master
    }
    utl::warn FLW 981 "round $round: [llength $changes] swaps taken back, since they cost [expr {$kind eq "setup" ? "hold at FF" : "setup at SS"}]"
    break
  }
  incr swapped [llength $changes]
  utl::info FLW 982 [format "round %d: %d cells to %s, setup WNS %.1f ps at slow, hold WNS %.1f ps" $round \
    [llength $changes] $twin_vt [worst slow max] [worst_hold]]
  if {$kind eq "setup" && [worst slow max] >= $margin_ps || $kind eq "hold" && [worst_hold] >= $margin_ps} {
    break
  }
}
figures after
utl::info FLW 983 "$mode: $swapped cells swapped to $twin_vt"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes slow -group_path_count 5 -format end

write_db $::env(ECO_OUTPUT)
