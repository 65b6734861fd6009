#!/usr/bin/env python3
"""Hold the final llc_tag layout to the specification's layer, threshold-voltage, outline and strap targets."""

import argparse
import bisect
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parent.parent
REMOVED_LAYERS = ["M8", "M9", "V7", "V8", "V9"]
SLVT_SHARE = 25.0
STRAP_SHARE = 30.0
STRAP_LAYERS = ["M6", "M7"]
ASPECT = 1.5
ASPECT_TOLERANCE = 0.1
START_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 3.0
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

# Facts from one database, one per line, in microns.
DUMP = r"""
proc um {value} { return [expr {double($value) / $::um}] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }
read_db $::env(CHECK_ODB)
if {$::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::um [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CHECK_OUT) w]
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  puts $out "master $name [$master getType] [$master isBlock] [um [$master getWidth]] [um [$master getHeight]] $count"
}

foreach name $::env(CHECK_LAYERS) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { continue }
  set direction [$layer getDirection]
  puts $out "layer $name $direction [um [$layer getPitch]] [um [$layer getWidth]]"
  foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] ne $layer} { continue }
    set coordinates [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    puts $out "tracks $name [join [lmap value $coordinates {um $value}]]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} { continue }
        set width [expr {$direction eq "HORIZONTAL" ? [$wire getDY] : [$wire getDX]}]
        puts $out "strap [$net getName] $name [box $wire] [um [$layer getSpacing $width]]"
      }
    }
  }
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


def fail(message):
    print(f"FAIL check-layout: {message}")
    sys.exit(1)


def dump(odb, edit=None):
    with tempfile.TemporaryDirectory() as folder:
        script, out = Path(folder) / "dump.tcl", Path(folder) / "facts.txt"
        script.write_text(DUMP)
        environment = dict(os.environ, CHECK_ODB=str(odb), CHECK_OUT=str(out), CHECK_EDIT=str(edit or ""),
                           CHECK_LAYERS=" ".join(STRAP_LAYERS))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                             env=environment, capture_output=True, text=True, timeout=900)
        if run.returncode != 0 or not out.exists():
            fail(f"openroad could not read {odb}:\n{run.stdout[-2000:]}\n{run.stderr[-2000:]}")
        return [line.split() for line in out.read_text().splitlines()]


def numbers(values):
    return [float(value) for value in values]


# layers in the GDS

def kit_layer_map(lyt):
    """Layer names of the kit's LEF/DEF map, by GDS layer number."""
    text = Path(lyt).read_text()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        fail(f"{lyt} has no LEF/DEF layer map")
    names = {}
    for entry in re.findall(r"'([^']+)'", found[1]):
        name, layer = (part.strip() for part in entry.split(":"))
        number, datatype = (int(part) for part in layer.split("/"))
        names.setdefault(number, set()).add(name.split(".")[0])
    return names


def check_gds(check, gds, lyt, top_name):
    names = kit_layer_map(lyt)
    removed = {number for number, layer_names in names.items() if layer_names & set(REMOVED_LAYERS)}
    if len(removed) != len(REMOVED_LAYERS):
        fail(f"{lyt} does not map each of {' '.join(REMOVED_LAYERS)}")
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    check.expect(tops == [top_name], f"one top cell {top_name} ({' '.join(tops)})")

    # shapes on each layer, every cell of the file counted once
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if total:
            counts[(info.layer, info.datatype)] = counts.get((info.layer, info.datatype), 0) + total
    metals = sorted({name for (number, _) in counts for name in names.get(number, ())
                     if re.fullmatch(r"M\d", name)}, key=lambda name: int(name[1:]))
    print(f"  metal layers with shapes: {' '.join(metals)} ({len(metals)})")
    for name in REMOVED_LAYERS:
        number = next(number for number, layer_names in names.items() if name in layer_names)
        shapes = sum(count for (layer, _), count in counts.items() if layer == number)
        check.expect(shapes == 0, f"no shape on {name} (GDS layer {number}): {shapes} found")
    check.expect(metals and max(int(name[1:]) for name in metals) <= 7, f"top metal with shapes is {metals[-1] if metals else 'none'}")


# cells, outline and straps in the database

def check_cells(check, facts):
    masters = [row for row in facts if row[0] == "master"]
    logic = [(row[1], int(row[6])) for row in masters if row[3] == "0" and row[2] not in PHYSICAL_TYPES
             and not re.match(r"(DECAP|FILL)", row[1])]
    total = sum(count for _, count in logic)
    slvt = sum(count for name, count in logic if name.endswith("_SL"))
    flavours = {}
    for name, count in logic:
        flavour = name.rsplit("_", 1)[-1]
        flavours[flavour] = flavours.get(flavour, 0) + count
    print(f"  standard cells without taps, fill and decaps: {total} "
          f"({', '.join(f'{flavour} {count}' for flavour, count in sorted(flavours.items()))})")
    check.expect(total > 0, "the database holds standard cells")
    share = 100 * slvt / total if total else 100
    check.expect(share <= SLVT_SHARE, f"SLVT cells {slvt}, {share:.2f}% of the cells (at most {SLVT_SHARE:.0f}%)")


def check_outline(check, facts, start_facts):
    die = numbers(next(row[1:5] for row in facts if row[0] == "die"))
    core = numbers(next(row[1:5] for row in facts if row[0] == "core"))
    width, height = core[2] - core[0], core[3] - core[1]
    print(f"  die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {width:.3f} x {height:.3f} um")
    check.expect(abs(width / height - ASPECT) <= ASPECT_TOLERANCE, f"core aspect {width / height:.3f} is about 3:2")
    start_die = numbers(next(row[1:5] for row in start_facts if row[0] == "die"))
    start_core = numbers(next(row[1:5] for row in start_facts if row[0] == "core"))
    check.expect(die == start_die and core == start_core, "die and core are the floorplan's")

    # Taps, fill and decaps are left out, as at the floorplan.
    used = 0.0
    for row in facts:
        if row[0] == "master" and row[2] not in PHYSICAL_TYPES and not re.match(r"(DECAP|FILL)", row[1]):
            used += float(row[4]) * float(row[5]) * int(row[6])
    utilization = 100 * used / (width * height)
    floor = START_UTILIZATION - UTILIZATION_TOLERANCE
    check.expect(utilization >= floor, f"final utilization {utilization:.2f}% (cells and macros over the core; "
                 f"{START_UTILIZATION:.0f}% at the start, so at least {floor:.0f}%)")


def check_straps(check, facts):
    """Share of the track length inside the core that a supply strap blocks: a track is blocked where its centre
    lies closer to a strap than the strap's spacing plus half a minimum wire."""
    core = numbers(next(row[1:5] for row in facts if row[0] == "core"))
    for name in STRAP_LAYERS:
        layer = next((row for row in facts if row[0] == "layer" and row[1] == name), None)
        tracks = next((numbers(row[2:]) for row in facts if row[0] == "tracks" and row[1] == name), None)
        if layer is None or not tracks:
            check.expect(False, f"{name} has a track grid")
            continue
        horizontal = layer[2] == "HORIZONTAL"
        half_wire = float(layer[4]) / 2
        across_low, across_high = (core[1], core[3]) if horizontal else (core[0], core[2])
        along_low, along_high = (core[0], core[2]) if horizontal else (core[1], core[3])
        tracks = sorted(track for track in tracks if across_low <= track <= across_high)
        blocked = [[] for _ in tracks]
        straps = 0
        for row in facts:
            if row[0] != "strap" or row[2] != name:
                continue
            straps += 1
            box, spacing = numbers(row[3:7]), float(row[7])
            low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
            start, end = (box[0], box[2]) if horizontal else (box[1], box[3])
            start, end = max(start, along_low), min(end, along_high)
            if end <= start:
                continue
            first = bisect.bisect_right(tracks, low - spacing - half_wire)
            last = bisect.bisect_left(tracks, high + spacing + half_wire)
            for index in range(first, last):
                blocked[index].append((start, end))
        length = 0.0
        for spans in blocked:
            spans.sort()
            reach = along_low
            for start, end in spans:
                if end > reach:
                    length += end - max(start, reach)
                    reach = end
        share = 100 * length / (len(tracks) * (along_high - along_low))
        touched = sum(1 for spans in blocked if spans)
        check.expect(share <= STRAP_SHARE, f"{name}: {straps} strap shapes block {share:.2f}% of the track length "
                     f"({touched} of {len(tracks)} tracks touched; at most {STRAP_SHARE:.0f}%)")


def main():
    results = ROOT / "build/flow/results/asap7/llc_tag/base"
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", default=results / "6_final.gds", type=Path)
    parser.add_argument("--odb", default=results / "6_final.odb", type=Path)
    parser.add_argument("--floorplan", default=results / "2_1_floorplan.odb", type=Path)
    parser.add_argument("--kit-lyt", default=flow_home / "platforms/asap7/KLayout/asap7.lyt", type=Path)
    parser.add_argument("--top", default="llc_tag")
    parser.add_argument("--edit", help="a Tcl script applied to the database first (a deliberately bad case)")
    arguments = parser.parse_args()
    missing = [str(path) for path in (arguments.gds, arguments.odb, arguments.floorplan, arguments.kit_lyt)
               if not path.exists()]
    if missing:
        fail(f"missing {' '.join(missing)}")
    check = Check()

    print(f"layers in {arguments.gds}")
    check_gds(check, arguments.gds, arguments.kit_lyt, arguments.top)

    facts = dump(arguments.odb, arguments.edit)
    start_facts = dump(arguments.floorplan)
    print(f"cells in {arguments.odb}")
    check_cells(check, facts)
    print("outline and utilization")
    check_outline(check, facts, start_facts)
    print("supply straps")
    check_straps(check, facts)

    verdict = "FAIL" if check.failures else "PASS"
    print(f"{verdict} check-layout: {check.passes} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
