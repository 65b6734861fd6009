# Reading of the reset pins' paths of a routed llc_tag in one mode and corner: for rst_n and reg_rst_n, the endpoints
# that have a late path (setup or recovery) and an early path (hold or removal) from the pin, and how many of those
# are unconstrained. It stops with an error when a pin reaches no timed endpoint or an unconstrained one.
#
# Run by hand on a routed database and the parasitics of its corner, for example sign-off's own:
#   RESET_ODB=build/signoff/llc_tag/layout/final.odb RESET_SPEF=build/signoff/llc_tag/parasitics/SS.spef \
#   RESET_CORNER=SS RESET_MODE=shift PLATFORM_DIR=build/platform/asap7_7m \
#     openroad -exit -no_splash -threads 4 scripts/reset_paths.tcl
# RESET_BAD=1 adds a false path from reg_rst_n, which must make the script stop.

source [file join [file dirname [info script]] views_session.tcl]

foreach name {RESET_ODB RESET_SPEF RESET_CORNER RESET_MODE PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    error "reset_paths.tcl: $name is not set"
  }
}

suppress_message STA 1212
read_corner_libraries $::env(PLATFORM_DIR) $::env(RESET_CORNER)
read_db $::env(RESET_ODB)
set divider [lindex [exec grep -m1 DIVIDER $::env(RESET_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(RESET_SPEF)
sta::set_path_divider /
read_block_sdc flow/llc_tag.sdc $::env(RESET_MODE) {}
if {[info exists ::env(RESET_BAD)] && $::env(RESET_BAD) eq "1"} {
  set_false_path -from [get_ports reg_rst_n]
}

set failed 0
foreach pin {rst_n reg_rst_n} {
  foreach side {max min} {
    set ends 0
    set unconstrained 0
    foreach path_end [find_timing_paths -from [get_ports $pin] -path_delay $side -unconstrained \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      incr ends
      set slack [$path_end slack]
      if {$slack > 1e20 || $slack < -1e20} {
        incr unconstrained
        puts "unconstrained: $pin to [get_full_name [$path_end pin]]"
      }
    }
    puts [format "%s %s %s: %d endpoints, %d unconstrained" $::env(RESET_MODE) $pin $side $ends $unconstrained]
    if {$ends == 0 || $unconstrained > 0} {
      set failed 1
    }
  }
}
if {$failed} {
  error "reset_paths.tcl: a reset pin reaches no timed endpoint or an unconstrained one"
}
