#!/usr/bin/env python3
"""Derive the seven-metal ASAP7 platform from the installed kit.

M8 and M9 go with their vias V7, V8 and V9. V9 joins M9 to the bump layer Pad, so Pad goes too: with them left in,
V9 would sit on M7 without a via definition, and the detailed router stops on M7 straps (segmentation fault in
track assignment). Nothing else changes.
"""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

REMOVED = ("M8", "M9", "V7", "V8", "V9", "Pad")
REMOVED_LEVELS = (8, 9, 10)
NAMES = re.compile(r"\b(" + "|".join(REMOVED) + r")\b")

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TRACKS = "openRoad/make_tracks.tcl"
SET_RC = "setRC.tcl"
RCX_RULES = "rcx_patterns.rules"
LAYER_MAP = "KLayout/asap7.lyt"

# read by the flow and free of the removed layers, so they stay as shipped
UNCHANGED_SETUP = ("config.mk", "fastroute.tcl", "openRoad/tapcell.tcl")


def lef_blocks(text):
    """Split a LEF into top-level pieces: ('LAYER', name, text), ('VIA', ...), ('VIARULE', ...) or ('TEXT', None, text)."""
    pieces, position = [], 0
    opening = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)[^\n]*\n", re.M)
    while True:
        found = opening.search(text, position)
        if not found:
            pieces.append(("TEXT", None, text[position:]))
            return pieces
        pieces.append(("TEXT", None, text[position:found.start()]))
        closing = re.compile(r"^END\s+" + re.escape(found[2]) + r"\b[^\n]*\n", re.M).search(text, found.end())
        if not closing:
            raise SystemExit(f"{found[1]} {found[2]} has no END")
        pieces.append((found[1], found[2], text[found.start():closing.end()]))
        position = closing.end()


def touches_removed(kind, name, body):
    if kind == "LAYER":
        return name in REMOVED
    return any(NAMES.search(line) for line in body.splitlines() if line.strip().startswith("LAYER"))


def derive_tech_lef(text):
    kept = [body for kind, name, body in lef_blocks(text) if kind == "TEXT" or not touches_removed(kind, name, body)]
    return "".join(kept)


def drop_lines(text, pattern):
    return "".join(line for line in text.splitlines(keepends=True) if not re.search(pattern, line))


def derive_tracks(text):
    return drop_lines(text, r"^\s*make_tracks\s+(M8|M9|Pad)\b")


def derive_set_rc(text):
    return drop_lines(text, r"^\s*set_layer_rc\s+-(layer|via)\s+(M8|M9|V7|V8|V9|Pad)\b")


def derive_rcx(text):
    """Drop every table of M8, M9 or Pad and every table that has one of them as a neighbour."""
    total = int(re.search(r"^LayerCount\s+(\d+)", text, re.M)[1])
    result, skipping = [], False
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["LayerCount"]:
            result.append(f"LayerCount {total - len(REMOVED_LEVELS)}\n")
        elif words[:1] == ["Metal"] and len(words) >= 3:
            levels = [int(word) for word in words[1:] if word.isdigit()]
            skipping = any(level in REMOVED_LEVELS for level in levels)
            if not skipping:
                result.append(line)
        elif words[:2] == ["END", "DensityModel"]:
            skipping = False
            result.append(line)
        elif not skipping:
            result.append(line)
    return "".join(result)


def derive_layer_map(text):
    text = re.sub(r"'(M8|M9|V7|V8|V9)(\.\w+)? : \d+/\d+';", "", text)
    text = drop_lines(text, r"<connection>[^<]*\b(M8|M9|V7|V8|V9|Pad)\b")
    return drop_lines(text, r"<symbols>(M8|M9|V7|V8|V9|Pad)=")


DERIVED = {
    TECH_LEF: derive_tech_lef,
    TRACKS: derive_tracks,
    SET_RC: derive_set_rc,
    RCX_RULES: derive_rcx,
    LAYER_MAP: derive_layer_map,
}


def link_tree(kit, target):
    """Mirror the kit by links, with real folders only on the way to a derived file."""
    folders = {Path(path).parent for path in DERIVED}
    needed = set()
    for folder in folders:
        while str(folder) != ".":
            needed.add(folder)
            folder = folder.parent

    def walk(relative):
        for entry in sorted((kit / relative).iterdir()):
            inside = relative / entry.name
            if str(inside) in DERIVED:
                continue
            if inside in needed:
                (target / inside).mkdir()
                walk(inside)
            else:
                os.symlink(entry, target / inside)

    walk(Path("."))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--out", default="build/platform/asap7_7m")
    arguments = parser.parse_args()
    kit, target = Path(arguments.kit).resolve(), Path(arguments.out)

    if not (kit / TECH_LEF).is_file():
        sys.exit(f"no ASAP7 kit at {kit}")
    for name in UNCHANGED_SETUP:
        if NAMES.search((kit / name).read_text()):
            sys.exit(f"{kit / name} names a removed layer; it needs a derivation rule")

    if target.is_symlink() or target.is_file():
        target.unlink()
    elif target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    link_tree(kit, target)

    for name, derive in DERIVED.items():
        original = (kit / name).read_text()
        derived = derive(original)
        if derived == original:
            sys.exit(f"{name}: nothing was removed")
        (target / name).write_text(derived)
        print(f"{name}: {len(original.splitlines())} -> {len(derived.splitlines())} lines")

    (target / "KIT").write_text(f"{kit}\n")
    print(f"platform in {target}")


if __name__ == "__main__":
    main()
