# Before global routing: row padding and the hold margin of the repair after global routing

source $::env(LLC_FLOW_DIR)/row_padding.tcl

# In run base at 6afbb2b the worst hold endpoint at FF lost 11 ps from its estimate at global routing (+4.8 ps) to
# the extracted layout (-6.3 ps), so repair at this stage keeps that much more margin than the 5 ps after the tree.
set ::env(HOLD_SLACK_MARGIN) 16

# The predictor's row clock nets without the tree's root rule
#
# The tree builder starts a tree at each clock gate's output and gives that net, which drives the branch's first
# buffer, and the net of that buffer, which drives two more, the root rule of double spacing. The predictor's 128 row
# clock gates bring 256 such nets, whose pins span 10 um on average and 22 um at most (half-perimeter of the pin box in
# run r2's clocked database), and they cross the dense cluster of row clock gates, buffers and flops beside the
# predictor macros. In runs r1 and r2 the router's last violations lay in bank 1's cluster, and in r2's iteration 5
# report 27 of the 44 involved these nets; the tail from iteration 5 took 80 of the 190 minutes of detailed routing.
# These nets are therefore routed with the default rule, which halves the spacing they claim in the cluster. The rule
# is spacing only (same width), so current density is unchanged; its effect on clock slew and skew is judged on the
# extracted layout by sign-off. The clock trunk and the longer gated branches keep the rule.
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
