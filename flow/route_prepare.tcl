# Before global routing: row padding and the hold margin of the repair after global routing

source $::env(LLC_FLOW_DIR)/row_padding.tcl

# In run base at 6afbb2b the worst hold endpoint at FF lost 11 ps from its estimate at global routing (+4.8 ps) to
# the extracted layout (-6.3 ps), so repair at this stage keeps that much more margin than the 5 ps after the tree.
set ::env(HOLD_SLACK_MARGIN) 16

# The predictor's row clock nets without the tree's root rule
#
# The tree builder starts a tree at each clock gate's output and gives that net and the net of its first buffer the
# root rule (double spacing). The predictor's 128 row clock gates bring 256 such nets, 10 um long on average and 22 um
# at most (run r2's clocked database), which end on the clock pins of each row's flops inside the dense row cluster
# beside the predictor macros. In runs r1 and r2 the router's last violations lay among these nets in bank 1, and in r2
# the tail from iteration 5 took 80 of the 190 minutes of detailed routing. Over such lengths the wider spacing does
# little against coupling, but it costs the flops' M1 pins their access tracks, so these nets are routed with the
# default rule. The clock trunk and the longer gated branches keep theirs.
set row_clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {![regexp {u_predictor\.g_set\\?\[[0-9]+\\?\]\.row_clock$} [$net getName]]} {
    continue
  }
  $net setNonDefaultRule NULL
  incr row_clock_nets
}
if {$row_clock_nets != 256} {
  utl::error FLW 984 "$row_clock_nets predictor row clock nets with the root rule found, 256 expected"
}
utl::info FLW 985 "$row_clock_nets predictor row clock nets routed with the default rule"
