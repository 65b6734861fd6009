# Libraries and constraints of llc_tag for the timing views and their read-back

# Cells and macros at one corner; macros have a typical view only. RVT comes too, since the SDC's port driver is an
# RVT buffer, and SLVT for the cells that the ECO swaps.
proc read_corner_libraries {platform corner} {
  foreach vt {LVT RVT SLVT} {
    foreach pattern {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${pattern}_${vt}_${corner}_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# The SDC of one mode with the named commands left out. Each skipped call's arguments are kept in
# skipped_sdc(COMMAND). Skipping is the only way to drop them: a later set_drive 0 or set_load 0 leaves the SDC's
# figures in force, and an input delay with a reference pin can't be replaced or unset.
proc read_block_sdc {sdc mode commands} {
  global skipped_sdc
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  foreach command $commands {
    set skipped_sdc($command) {}
    rename $command sdc_$command
    proc $command {args} "lappend ::skipped_sdc($command) \$args"
  }
  read_sdc $sdc
  foreach command $commands {
    rename $command {}
    rename sdc_$command $command
  }
}

# The load that the SDC's one set_load puts on every output
proc sdc_output_load {} {
  global skipped_sdc
  if {[llength $skipped_sdc(set_load)] != 1} {
    error "expected one set_load in the SDC, found [llength $skipped_sdc(set_load)]"
  }
  set arguments [lindex $skipped_sdc(set_load) 0]
  set ports [lindex $arguments end]
  if {[llength $arguments] != 2 || [llength $ports] != [llength [all_outputs]]} {
    error "the SDC's set_load is not one value on every output: $arguments"
  }
  return [lindex $arguments 0]
}

# the worst path of each path group
proc worst_paths {args} {
  return [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
}
