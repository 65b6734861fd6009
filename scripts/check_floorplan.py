#!/usr/bin/env python3
"""Hold the placed llc_tag and the flow settings to the floorplan and scan targets."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 3.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.1
HALO = 1.0
GRID = 0.01
CHAINS = 8
STRAP_SHARE = 30.0
ALLOWED_LAYERS = {f"M{level}" for level in range(1, 8)}
REMOVED_LAYERS = {"M8", "M9", "V7", "V8", "V9", "Pad"}
TAG, COUNT, PREDICTOR = "fakeram7_256x256", "fakeram_256x128", "fakeregfile_64x64"
BAND_ORDER = [(COUNT, "MY"), (TAG, "MY"), (TAG, "R0"), (TAG, "MY"), (TAG, "R0"), (COUNT, "R0")]
SIDES = [
    ("west", ["req_*", "resp_*"]),
    ("east", ["fill_*", "cmd_*"]),
    ("north", ["reg_*", "clk", "rst_n", "scan_*"]),
]

# Facts from one database, one per line, read back below.
DUMP = r"""
proc box {b} { return [format "%.4f %.4f %.4f %.4f" [expr {[$b xMin]/$::um}] [expr {[$b yMin]/$::um}] [expr {[$b xMax]/$::um}] [expr {[$b yMax]/$::um}]] }
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }
set block [ord::get_db_block]
set ::um [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CHECK_OUT) w]
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach layer [[ord::get_db_tech] getLayers] {
  puts $out "layer [$layer getName] [$layer getType] [$layer getRoutingLevel] [expr {[$layer getPitch]/$::um}] [expr {[$layer getSpacing]/$::um}] [$layer getDirection]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $out "macro $name [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
    continue
  }
  puts $out "cell $name [$master getName] [$inst getPlacementStatus] [box [$inst getBBox]]"
  set ins {}
  set outs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] == 0 && [$iterm isInputSignal] == 0} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} { lappend outs "$pin=[$net getName]" } else { lappend ins "$pin=[$net getName]" }
  }
  puts $out "conn $name [join $ins ,] [join $outs ,]"
}
foreach term [$block getBTerms] {
  set net [$term getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  foreach pin [$term getBPins] {
    foreach b [$pin getBoxes] {
      puts $out "pin [$term getName] [$term getIoType] [$term getSigType] $net_name [[$b getTechLayer] getName] [box $b]"
    }
  }
  if {[llength [$term getBPins]] == 0} { puts $out "unplaced [$term getName]" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach b [$swire getWires] {
      if {[$b isVia]} {
        set via [$b getTechVia]
        set name [expr {$via eq "NULL" ? [[$b getBlockVia] getName] : [$via getName]}]
        puts $out "svia [$net getName] $name"
      } else {
        puts $out "strap [$net getName] [[$b getTechLayer] getName] [box $b]"
      }
    }
  }
  foreach wire [list [$net getWire]] {
    if {$wire ne "NULL"} { puts $out "routed [$net getName]" }
  }
}
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  puts $out "tracks $layer x [llength [$grid getGridX]] y [llength [$grid getGridY]]"
}
close $out
"""


class Check:
    def __init__(self):
        self.failures, self.passes = [], 0

    def expect(self, condition, what):
        if condition:
            self.passes += 1
            print(f"  ok    {what}")
        else:
            self.failures.append(what)
            print(f"  FAIL  {what}")


def dump(odb, edit=None, facts=DUMP):
    """The facts that a Tcl script writes from one database, as lists of words."""
    with tempfile.TemporaryDirectory() as folder:
        script, out = Path(folder) / "dump.tcl", Path(folder) / "facts.txt"
        script.write_text(facts)
        environment = dict(os.environ, CHECK_ODB=str(odb), CHECK_OUT=str(out), CHECK_EDIT=str(edit or ""))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                             env=environment, capture_output=True, text=True, timeout=900)
        if run.returncode != 0 or not out.exists():
            sys.exit(f"FAIL: openroad could not read {odb}:\n{run.stdout[-2000:]}\n{run.stderr[-2000:]}")
        return [line.split() for line in out.read_text().splitlines()]


def make_settings(config, extra):
    """The flow's settings as make sees them, with the command line's DONT_USE_CELLS."""
    names = ["CORE_UTILIZATION", "CORE_ASPECT_RATIO", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H",
             "IO_PLACER_V", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "LLC_COMPARE_CHANNEL", "LLC_COUNT_CHANNEL"]
    text = Path(config).read_text()
    settings = {}
    for name in names:
        found = re.search(rf"^export\s+{name}\s*[:?]?=\s*(.*)$", text, re.M)
        settings[name] = found[1].strip() if found else None
    settings["DONT_USE_CELLS"] = extra
    return settings


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def boxes(values):
    return tuple(float(value) for value in values)


def utilization(facts):
    core = next(boxes(row[1:5]) for row in facts if row[0] == "core")
    used = sum(area(boxes(row[5:9])) for row in facts if row[0] == "macro")
    used += sum(area(boxes(row[4:8])) for row in facts if row[0] == "cell" and not row[2].startswith("TAPCELL"))
    return 100 * used / area(core)


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def check_floorplan(check, facts, settings):
    core = next(boxes(row[1:5]) for row in facts if row[0] == "core")
    die = next(boxes(row[1:5]) for row in facts if row[0] == "die")
    width, height = core[2] - core[0], core[3] - core[1]
    print(f"core {width:.2f} x {height:.2f} um, placed utilization {utilization(facts):.2f}%")
    check.expect(abs(width / height - ASPECT) <= ASPECT_TOLERANCE, f"core aspect {width / height:.3f} is about 3:2")

    macros = [(row[1], row[2], row[3], row[4], boxes(row[5:9])) for row in facts if row[0] == "macro"]
    counts = collections.Counter(master for _, master, *_ in macros)
    check.expect(counts == {TAG: 4, COUNT: 2, PREDICTOR: 4}, f"ten macros: {dict(counts)}")
    for name, master, orient, status, box in macros:
        inside = core[0] - GRID <= box[0] and box[2] <= core[2] + GRID and core[1] - GRID <= box[1] and box[3] <= core[3] + GRID
        check.expect(inside and status in ("FIRM", "LOCKED", "FIXED"), f"{name} inside the core and fixed ({status})")

    # the band, west to east
    band = sorted((macro for macro in macros if macro[1] in (TAG, COUNT)), key=lambda macro: macro[4][0])
    order = [(master, orient) for _, master, orient, _, _ in band]
    check.expect(order == BAND_ORDER, f"band order and orientation {order}")
    check.expect(all(abs(macro[4][1] - core[1]) <= 0.5 for macro in band), "tag and count macros flush with the south core edge")
    if order == BAND_ORDER:
        gaps = [band[index + 1][4][0] - band[index][4][2] for index in range(5)]
        compare, count = float(settings["LLC_COMPARE_CHANNEL"]), float(settings["LLC_COUNT_CHANNEL"])
        wanted = [count, compare, 0.0, compare, count]
        check.expect(all(abs(gap - want) <= 0.5 for gap, want in zip(gaps, wanted)),
                     f"channels {['%.2f' % gap for gap in gaps]} um, planned {wanted}")
        centre = (core[0] + core[2]) / 2
        check.expect(abs(band[2][4][2] - centre) <= 0.5, f"inner tag macros back to back at the centre ({band[2][4][2]:.2f}, {centre:.2f})")

        band_top = max(macro[4][3] for macro in band)
        channels = [(band[1][4][2], band[2][4][0]), (band[3][4][2], band[4][4][0])]
        predictors = sorted((macro for macro in macros if macro[1] == PREDICTOR), key=lambda macro: macro[4][0])
        for (left, right), pair in zip(channels, (predictors[:2], predictors[2:])):
            west, east = pair
            check.expect(west[2] == "MY" and east[2] == "R0", f"predictors {west[0]} {west[2]}, {east[0]} {east[2]} face the channel")
            check.expect(abs(west[4][2] - left) <= 0.5 and abs(east[4][0] - right) <= 0.5,
                         f"predictors flank the compare channel {left:.2f}..{right:.2f}")
            check.expect(west[4][1] >= band_top and east[4][1] >= band_top, "predictors above the band")

    # keep-outs: no cell within the halo of a macro, no macro overlaps
    cells = [boxes(row[4:8]) for row in facts if row[0] == "cell"]
    near = 0
    for _, _, _, _, box in macros:
        left, bottom, right, top = box[0] - HALO + GRID, box[1] - HALO + GRID, box[2] + HALO - GRID, box[3] + HALO - GRID
        near += sum(1 for cell in cells if cell[0] < right and cell[2] > left and cell[1] < top and cell[3] > bottom)
    check.expect(near == 0, f"no cell within {HALO} um of a macro ({near} found)")
    overlaps = sum(1 for index, first in enumerate(macros) for second in macros[index + 1:]
                   if first[4][0] < second[4][2] and second[4][0] < first[4][2] and first[4][1] < second[4][3] and second[4][1] < first[4][3])
    check.expect(overlaps == 0, f"macros do not overlap ({overlaps})")
    unplaced = [row[1] for row in facts if row[0] == "cell" and row[3] not in ("PLACED", "FIRM", "LOCKED", "FIXED")]
    check.expect(not unplaced, f"every cell placed ({len(unplaced)} not)")
    return core, die, macros


def check_pins(check, facts, core, die, macros):
    band_top = max((macro[4][3] for macro in macros if macro[1] in (TAG, COUNT)), default=core[1])
    pins = [(row[1], row[3], row[5], boxes(row[6:10])) for row in facts if row[0] == "pin" and row[3] not in ("POWER", "GROUND")]
    unplaced = [row[1] for row in facts if row[0] == "unplaced"]
    check.expect(not unplaced, f"every port has a pin ({len(unplaced)} without)")

    def side(box):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distance, key=distance.get)

    for wanted, patterns in SIDES:
        chosen = [(name, box) for name, _, _, box in pins if matches(name, patterns)]
        wrong = [name for name, box in chosen if side(box) != wanted]
        check.expect(chosen and not wrong, f"{len(chosen)} pins of {' '.join(patterns)} on the {wanted} edge ({len(wrong)} elsewhere{': ' + ' '.join(wrong[:4]) if wrong else ''})")
        if wanted in ("west", "east"):
            low = [name for name, box in chosen if box[1] < band_top]
            check.expect(not low, f"{wanted} pins above the macro band ({len(low)} beside it)")
    others = [name for name, _, _, _ in pins if not any(matches(name, patterns) for _, patterns in SIDES)]
    check.expect(not others, f"every signal pin has a planned side ({' '.join(others[:4])})")
    clock = [box for name, _, _, box in pins if name == "clk"]
    centre = (die[0] + die[2]) / 2
    check.expect(len(clock) == 1 and abs((clock[0][0] + clock[0][2]) / 2 - centre) <= 10, "clk at the north centre")
    feeds = [row for row in facts if row[0] == "pin" and row[3] in ("POWER", "GROUND")]
    check.expect(feeds and all(row[5] == "M7" for row in feeds), f"{len(feeds)} supply feed pins, all on M7")


def check_layers(check, facts, settings):
    layers = {row[1]: row for row in facts if row[0] == "layer"}
    check.expect(not REMOVED_LAYERS & set(layers), f"technology has no {' '.join(sorted(REMOVED_LAYERS))}")
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        check.expect(settings[name] in ALLOWED_LAYERS, f"{name} = {settings[name]} lies in M1..M7")
    check.expect(settings["MAX_ROUTING_LAYER"] == "M7", "signals route up to M7")
    used = {row[2] for row in facts if row[0] == "strap"} | {row[5] for row in facts if row[0] == "pin"}
    check.expect(used <= ALLOWED_LAYERS, f"straps and pins only on M1..M7 ({' '.join(sorted(used))})")
    vias = {row[2] for row in facts if row[0] == "svia"}
    above = [via for via in vias if re.search(r"M[89]|V[78]|Pad|VIA(78|89|9)", via)]
    check.expect(not above, f"no supply via above M7 ({' '.join(above[:3])})")

    # strap share of the M6 and M7 tracks
    core = next(boxes(row[1:5]) for row in facts if row[0] == "core")
    for name, vertical in (("M6", False), ("M7", True)):
        row = layers.get(name)
        pitch, spacing = float(row[4]), float(row[5])
        span = core[2] - core[0] if vertical else core[3] - core[1]
        covered = []
        for strap in (row for row in facts if row[0] == "strap" and row[2] == name and row[1] in ("VDD", "VSS")):
            box = boxes(strap[3:7])
            length = box[3] - box[1] if vertical else box[2] - box[0]
            full = core[3] - core[1] if vertical else core[2] - core[0]
            if length < 0.5 * full:
                continue
            low, high = (box[0], box[2]) if vertical else (box[1], box[3])
            covered.append((low - spacing, high + spacing))
        covered.sort()
        merged = []
        for low, high in covered:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        blocked = sum(int((high - low) / pitch) + 1 for low, high in merged)
        share = 100 * blocked / (span / pitch)
        check.expect(share <= STRAP_SHARE, f"{name} straps take {share:.1f}% of the tracks (at most {STRAP_SHARE:.0f}%)")


def check_scan(check, facts, settings):
    check.expect(any(re.fullmatch(r"DFFHQx4\S*", cell) for cell in settings["DONT_USE_CELLS"].split()),
                 "DFFHQx4 is in DONT_USE_CELLS")
    masters = {row[1]: row[2] for row in facts if row[0] == "cell"}
    inputs, outputs = {}, {}
    for row in facts:
        if row[0] == "conn":
            inputs[row[1]] = dict(item.split("=", 1) for item in (row[2].split(",") if len(row) > 2 and row[2] else []) if "=" in item)
            outputs[row[1]] = dict(item.split("=", 1) for item in (row[3].split(",") if len(row) > 3 and row[3] else []) if "=" in item)

    # A spare flop may stay off the chains while its D is tied and its QN open. Once a fix uses it, it counts.
    def spare(name):
        return (re.fullmatch(r"spare_\d+_dff_\d+", name) and re.fullmatch(r"spare_\d+_low", inputs.get(name, {}).get("D", ""))
                and not outputs.get(name))

    plain = sorted(name for name, master in masters.items() if master.startswith("DFFHQ"))
    unsynchronized = [name for name in plain if not re.search(r"_sync\.", name) and not spare(name)]
    spares = sum(1 for name in plain if spare(name))
    check.expect(not unsynchronized, f"every flop but the synchronizers' and {spares} unused spares is a scan flop ({len(unsynchronized)} plain: {' '.join(unsynchronized[:3])})")
    check.expect(not any(master.startswith("DFFHQx4") for master in masters.values()), "no DFFHQx4")

    loads = collections.defaultdict(list)
    for name, pins in inputs.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    port_net = {row[1]: row[4] for row in facts if row[0] == "pin"}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}

    def follow(net, seen):
        """The scan flops whose SI this net reaches, through buffers and inverters."""
        found = []
        for name, pin in loads.get(net, []):
            master = masters.get(name, "")
            if name in scan_flops and pin == "SI":
                found.append(name)
            elif re.match(r"(BUF|INV|HB)", master) and name not in seen:
                seen.add(name)
                for out in outputs.get(name, {}).values():
                    found += follow(out, seen)
        return found

    def reaches_port(net, port, seen):
        if port_net.get(port) == net:
            return True
        for name, _ in loads.get(net, []):
            # buffers, inverters and the scan_mode gate in front of each scan_out
            if re.match(r"(BUF|INV|AND2)", masters.get(name, "")) and name not in seen:
                seen.add(name)
                if any(reaches_port(out, port, seen) for out in outputs.get(name, {}).values()):
                    return True
        return False

    visited, lengths = set(), []
    for chain in range(CHAINS):
        start = port_net.get(f"scan_in[{chain}]")
        flops = follow(start, set()) if start else []
        length, broken = 0, ""
        while len(flops) == 1 and flops[0] not in visited:
            flop = flops[0]
            visited.add(flop)
            length += 1
            qn = outputs.get(flop, {}).get("QN")
            flops = follow(qn, set()) if qn else []
            last = qn
        if len(flops) > 1:
            broken = f"forks into {len(flops)}"
        elif flops:
            broken = "loops"
        elif length == 0 or not reaches_port(last, f"scan_out[{chain}]", set()):
            broken = "does not end at its scan_out"
        lengths.append(length)
        check.expect(not broken, f"chain {chain}: {length} flops{', ' + broken if broken else ''}")
    missing = scan_flops - visited
    check.expect(not missing, f"every scan flop is on a chain ({len(missing)} off)")
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) - min(lengths) <= 1, f"chains balanced ({min(lengths)}..{max(lengths)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="the flow's results folder")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--dont-use", required=True, help="DONT_USE_CELLS as given on make's command line")
    parser.add_argument("--stage", default="3_place", help="the placed database's stage name")
    parser.add_argument("--edit", help="a Tcl script applied to the placed database first (a deliberately bad case)")
    arguments = parser.parse_args()
    results = Path(arguments.results)
    for name in ("2_1_floorplan.odb", f"{arguments.stage}.odb"):
        if not (results / name).exists():
            sys.exit(f"FAIL: {results / name} is missing")
    settings = make_settings(arguments.config, arguments.dont_use)
    check = Check()

    print("settings")
    check.expect(settings["CORE_UTILIZATION"] is not None and float(settings["CORE_UTILIZATION"]) == UTILIZATION,
                 f"CORE_UTILIZATION = {settings['CORE_UTILIZATION']}")
    ratio = float(settings["CORE_ASPECT_RATIO"] or 0)
    check.expect(ratio > 0 and abs(1 / ratio - ASPECT) <= ASPECT_TOLERANCE, f"CORE_ASPECT_RATIO = {ratio} (height over width)")
    check.expect(settings["MACRO_ROWS_HALO_X"] is not None and float(settings["MACRO_ROWS_HALO_X"]) >= HALO
                 and float(settings["MACRO_ROWS_HALO_Y"]) >= HALO, f"macro halos of {HALO} um")

    print("floorplan")
    start = utilization(dump(results / "2_1_floorplan.odb"))
    check.expect(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE, f"starting utilization {start:.2f}% is about {UTILIZATION:.0f}%")

    print("placement")
    facts = dump(results / f"{arguments.stage}.odb", arguments.edit)
    core, die, macros = check_floorplan(check, facts, settings)
    print("pins")
    check_pins(check, facts, core, die, macros)
    print("layers")
    check_layers(check, facts, settings)
    print("scan")
    check_scan(check, facts, settings)

    print(f"check_floorplan: {'FAIL' if check.failures else 'PASS'} ({check.passes} passed, {len(check.failures)} failed)")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
