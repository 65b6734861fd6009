# Figures once the clock is built: slack per corner, clock arrivals, port registers against the mean
# ::llc_stage names the report (cts, grt, final).

# Later stages read the SDC that the flow wrote, which does not source the port budget procedures.
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}

set report [open $::env(REPORTS_DIR)/llc_$::llc_stage.txt w]

proc figure {channel name value} {
  puts $channel [format "%-32s %s" $name $value]
  puts [format "llc %s: %-32s %s" $::llc_stage $name $value]
}

proc picoseconds {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

# slack: setup at SS, hold at FF, and hold at SS for completeness
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  figure $report setup_wns_${corner}_ps [picoseconds [sta::worst_slack_scene $scene max]]
  figure $report setup_tns_${corner}_ps [picoseconds [sta::total_negative_slack_scene_cmd $scene max]]
  figure $report hold_wns_${corner}_ps [picoseconds [sta::worst_slack_scene $scene min]]
  figure $report hold_tns_${corner}_ps [picoseconds [sta::total_negative_slack_scene_cmd $scene min]]
}

# clock arrivals
foreach clock {clk reg_clk} {
  foreach corner {slow fast} {
    figure $report ${clock}_mean_arrival_${corner}_ps [format %.1f [mean_clock_arrival $clock $corner]]
  }
}

# Registers on port paths against the mean arrival at each corner. The limit at ASAP7 is 5% of the period or
# 30 ps, whichever is larger. Registers are found through buffers and inverters from each port.
proc port_registers {block patterns} {
  set found [dict create]
  foreach term [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$term getNet] eq "NULL"} {
      continue
    }
    set direction [$term getIoType]
    set pending [list [$term getNet]]
    set depth 0
    while {[llength $pending] && $depth < 8} {
      set next {}
      foreach net $pending {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set outward [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
          if {!$outward} {
            continue
          }
          if {[string match *DFF* $master] || [string match SDF* $master]} {
            dict set found [$inst getName] 1
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach other [$inst getITerms] {
              set onward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
              if {$onward && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set pending $next
      incr depth
    }
  }
  return [dict keys $found]
}

sta::worst_slack_cmd max
set port_groups {
  west {req_* resp_*}
  east {fill_* cmd_*}
}
foreach {side patterns} $port_groups {
  set registers [port_registers [ord::get_db_block] $patterns]
  figure $report port_${side}_registers [llength $registers]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set scale [expr {$corner eq "slow" ? 1.05 : 0.95}]
    set worst 0.0
    set worst_name ""
    foreach register $registers {
      set pin [sta::find_pin $register/CLK]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise [expr {$corner eq "slow" ? "max" : "min"}]]
      if {$path eq "NULL" || $path eq ""} {
        continue
      }
      # Late arrival at SS and early at FF, each brought back to the mean's midway basis.
      set offset [expr {[sta::time_sta_ui [$path arrival]] / $scale - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $register
      }
    }
    figure $report port_${side}_worst_offset_${corner}_ps "[format %.1f $worst] $worst_name"
  }
}

# cells
set cells 0
set cell_area 0.0
set buffers 0
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $micron / $micron}]
  if {[string match {*BUF*} [$master getName]]} {
    incr buffers
  }
}
figure $report cells $cells
figure $report cell_area_um2 [format %.1f $cell_area]
figure $report buffers $buffers
close $report

report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $::env(REPORTS_DIR)/llc_${::llc_stage}_setup.txt
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 >> $::env(REPORTS_DIR)/llc_${::llc_stage}_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $::env(REPORTS_DIR)/llc_${::llc_stage}_hold.txt
report_checks -path_delay min -scenes fast -digits 1 >> $::env(REPORTS_DIR)/llc_${::llc_stage}_hold.txt
report_clock_latency -clocks clk -scenes slow > $::env(REPORTS_DIR)/llc_${::llc_stage}_clock.txt
