#!/usr/bin/env python3
"""Hold the spare cells of a placed llc_tag to their mix, ties, clock, placement and reach."""

import argparse
import bisect
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Check, dump  # noqa: E402

# cells of one cluster by master, and the inputs tied high; every other input is tied low
MIX = {
    "NAND2x1_ASAP7_75t_L": 2,
    "NOR2x1_ASAP7_75t_L": 2,
    "AOI21x1_ASAP7_75t_L": 1,
    "OAI21x1_ASAP7_75t_L": 1,
    "INVx2_ASAP7_75t_L": 2,
    "BUFx2_ASAP7_75t_L": 1,
    "BUFx4_ASAP7_75t_L": 1,
    "DFFHQNx1_ASAP7_75t_L": 1,
    "TIEHIx1_ASAP7_75t_L": 1,
    "TIELOx1_ASAP7_75t_L": 1,
}
TIES = {"TIEHIx1_ASAP7_75t_L": "high", "TIELOx1_ASAP7_75t_L": "low"}
TIED_HIGH = {"NAND2x1_ASAP7_75t_L": {"A", "B"}, "AOI21x1_ASAP7_75t_L": {"A1", "A2"}, "OAI21x1_ASAP7_75t_L": {"B"}}
FLOP = "DFFHQNx1_ASAP7_75t_L"
NAME = re.compile(r"spare_(\d+)_")

# Facts from one database, one per line, read back below.
DUMP = r"""
read_db $::env(CHECK_ODB)
if {$::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CHECK_OUT) w]
foreach row [$block getRows] {
  set b [$row getBBox]
  puts $out "row [expr {[$b xMin]/$um}] [expr {[$b yMin]/$um}] [expr {[$b xMax]/$um}] [expr {[$b yMax]/$um}]"
}
set clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set b [$inst getBBox]
  puts $out "spare [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst isDoNotTouch] [expr {([$b xMin] + [$b xMax])/2.0/$um}] [expr {([$b yMin] + [$b yMax])/2.0/$um}]"
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    if {$net eq "NULL"} {
      puts $out "pin [$inst getName] [[$iterm getMTerm] getName] $direction -"
      continue
    }
    puts $out "pin [$inst getName] [[$iterm getMTerm] getName] $direction [$net getName]"
  }
}
# The clock of each spare flop, traced through the tree's buffers to the clk port.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  set hops 0
  while {$net ne $clock_net && $hops < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    incr hops
  }
  puts $out "clock [$inst getName] [expr {$net eq $clock_net}] $hops"
}
if {[catch {check_placement} message]} {
  puts $out "legal 0 [string map {\n " "} $message]"
} else {
  puts $out "legal 1"
}
close $out
"""


def worst_on_row(left, right, y, points):
    """Largest Manhattan distance from a point of the row to its nearest point, and where."""
    items = sorted((x, abs(y - point_y)) for x, point_y in points)
    positions = [x for x, _ in items]
    # nearest on the left is x + min(d - a), on the right -x + min(a + d)
    before, after = [float("inf")], [float("inf")]
    for x, distance in items:
        before.append(min(before[-1], distance - x))
    for x, distance in reversed(items):
        after.append(min(after[-1], x + distance))
    after.reverse()
    breaks = [left] + [x for x in positions if left < x < right] + [right]
    worst = (-1.0, left)
    for start, end in zip(breaks, breaks[1:]):
        count = bisect.bisect_right(positions, start)
        rising, falling = before[count], after[count]
        middle = min(max((falling - rising) / 2, start), end)
        for x in (start, middle, end):
            value = min(x + rising, falling - x)
            if value > worst[0]:
                worst = (value, x)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="a placed, clocked or routed database")
    parser.add_argument("--config", default="flow/config.mk", help="the flow settings that give LLC_SPARE_REACH")
    parser.add_argument("--edit", help="a Tcl script applied to the database first (a deliberately bad case)")
    arguments = parser.parse_args()
    if not Path(arguments.odb).exists():
        sys.exit(f"FAIL: {arguments.odb} is missing")
    found = re.search(r"^export\s+LLC_SPARE_REACH\s*=\s*(\S+)", Path(arguments.config).read_text(), re.M)
    if not found:
        sys.exit(f"FAIL: no LLC_SPARE_REACH in {arguments.config}")
    reach = float(found[1])
    facts = dump(arguments.odb, arguments.edit, DUMP)
    check = Check()

    rows = [tuple(map(float, row[1:5])) for row in facts if row[0] == "row"]
    spares = {row[1]: {"master": row[2], "status": row[3], "dont_touch": row[4] == "1",
                       "at": (float(row[5]), float(row[6]))} for row in facts if row[0] == "spare"}
    pins = collections.defaultdict(dict)
    for row in facts:
        if row[0] == "pin":
            pins[row[1]][row[2]] = (row[3], row[4])
    clocks = {row[1]: row[2] == "1" for row in facts if row[0] == "clock"}
    legal = next((row for row in facts if row[0] == "legal"), None)

    print("mix")
    clusters = collections.defaultdict(collections.Counter)
    unnamed = [name for name in spares if not NAME.match(name)]
    for name, spare in spares.items():
        if NAME.match(name):
            clusters[NAME.match(name)[1]][spare["master"]] += 1
    check.expect(not unnamed, f"every spare is named spare_<cluster>_ ({len(unnamed)} not)")
    wrong = sorted(cluster for cluster, counts in clusters.items() if counts != MIX)
    check.expect(clusters and not wrong, f"{len(clusters)} clusters, each with the planned mix ({len(wrong)} not: {' '.join(wrong[:4])})")
    totals = collections.Counter(spare["master"] for spare in spares.values())
    gates = sum(count for master, count in totals.items() if master not in TIES)
    print("  " + ", ".join(f"{master.split('_')[0]} {count}" for master, count in sorted(totals.items())))
    print(f"  {gates} spare gates and flops, {len(spares) - gates} ties")

    print("placement")
    unplaced = [name for name, spare in spares.items() if spare["status"] not in ("PLACED", "FIRM", "LOCKED", "FIXED")]
    check.expect(not unplaced, f"every spare placed ({len(unplaced)} not: {' '.join(unplaced[:3])})")
    check.expect(legal is not None and legal[1] == "1",
                 f"check_placement finds the database legal{'' if legal is None or legal[1] == '1' else ': ' + ' '.join(legal[2:])[:200]}")

    print("ties and clock")
    touched = [name for name, spare in spares.items() if spare["dont_touch"] != (spare["master"] != FLOP)]
    check.expect(not touched, f"gates and ties dont_touch, flops free ({len(touched)} not: {' '.join(touched[:3])})")
    miswired = []
    for name, spare in spares.items():
        master = spare["master"]
        cluster = NAME.match(name)[1] if NAME.match(name) else "?"
        for pin, (direction, net) in pins[name].items():
            if master in TIES:
                good = direction == "out" and net == f"spare_{cluster}_{TIES[master]}"
            elif direction == "out":
                good = net == "-"
            elif master == FLOP and pin == "CLK":
                good = clocks.get(name, False)
            else:
                level = "high" if pin in TIED_HIGH.get(master, ()) else "low"
                good = net == f"spare_{cluster}_{level}"
            if not good:
                miswired.append(f"{name}/{pin}={net}")
    check.expect(not miswired, f"inputs on their cluster's tie, outputs open, flop clocks from clk ({len(miswired)} not: {' '.join(miswired[:3])})")

    print(f"reach (Manhattan, from every row to the nearest cell of each kind, at most {reach:g} um)")
    for master in sorted(set(MIX) - set(TIES)):
        points = [spare["at"] for spare in spares.values() if spare["master"] == master]
        if not points:
            check.expect(False, f"{master}: none placed")
            continue
        worst = (-1.0, 0.0, 0.0)
        for left, bottom, right, top in rows:
            y = (bottom + top) / 2
            distance, x = worst_on_row(left, right, y, points)
            if distance > worst[0]:
                worst = (distance, x, y)
        check.expect(worst[0] <= reach, f"{master.split('_')[0]:9} {len(points):3} placed, farthest {worst[0]:5.1f} um at ({worst[1]:.1f}, {worst[2]:.1f})")

    print(f"check_spares: {'FAIL' if check.failures else 'PASS'} ({check.passes} passed, {len(check.failures)} failed)")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
