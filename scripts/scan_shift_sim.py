#!/usr/bin/env python3
"""Scan shift simulation of the llc_tag netlist through all eight chains."""

import argparse
import gzip
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
SHIFT_PERIOD_NS = 10
ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"FAIL scan-shift: {message}")
    sys.exit(1)


# Liberty reading

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')
BRACE = re.compile(r"[{}]")


class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_statements(tokens, position, group):
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        # A simple attribute has one value, and its semicolon may be missing.
        if tokens[position] == ":":
            group.attributes[name] = unquote(tokens[position + 1])
            position += 2
            if tokens[position] == ";":
                position += 1
            continue
        if tokens[position] != "(":
            raise ValueError(f"unexpected Liberty token {tokens[position]!r} after {name}")
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            child = Group(name, arguments)
            position = parse_statements(tokens, position + 1, child)
            position += 1
            group.groups.append(child)
        elif position < len(tokens) and tokens[position] == ";":
            position += 1
    return position


def read_liberty_cells(liberty_dir, wanted):
    """Parse only the wanted cells out of the TT Liberty files of every flavour."""
    cells, wanted = {}, set(wanted)
    files = sorted(Path(liberty_dir).glob("*_TT_*.lib*"))
    if not files:
        raise ValueError(f"no TT Liberty files in {liberty_dir}")
    for path in files:
        if not wanted - cells.keys():
            break
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for found in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M):
            name = found[1]
            if name not in wanted or name in cells:
                continue
            depth, end = 0, None
            for brace in BRACE.finditer(text, found.end() - 1):
                depth += 1 if brace[0] == "{" else -1
                if depth == 0:
                    end = brace.end()
                    break
            body = text[found.end():end - 1]
            body = re.sub(r"/\*.*?\*/", " ", body, flags=re.S).replace("\\\n", " ")
            cell = Group("cell", [name])
            parse_statements(LIBERTY_TOKEN.findall(body), 0, cell)
            cells[name] = cell
    return cells


# Liberty Boolean functions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


class Expression:
    """Recursive descent over Liberty's operators: ' and ! first, then ^, then * & and juxtaposition, then + |."""

    def __init__(self, text):
        self.tokens = [token for token in EXPRESSION_TOKEN.findall(text)]
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ValueError(f"cannot read Liberty function {text!r}")
        self.position = 0
        self.tree = self.disjunction()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read Liberty function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def conjunction(self):
        factors = [self.exclusive()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")", "^")):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def exclusive(self):
        operands = [self.negation()]
        while self.peek() == "^":
            self.take()
            operands.append(self.negation())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def negation(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.negation()])
        token = self.take()
        if token == "(":
            node = self.disjunction()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis in Liberty function")
        elif token in ("0", "1"):
            node = ("const", token)
        else:
            node = ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def verilog(self, node=None):
        node = self.tree if node is None else node
        kind, value = node
        if kind == "const":
            return f"1'b{value}"
        if kind == "pin":
            return value
        if kind == "not":
            return f"~{self.verilog(value[0])}"
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + operator.join(self.verilog(item) for item in value) + ")"

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind, value = node
        if kind == "const":
            return value == "1"
        if kind == "pin":
            return values[value]
        if kind == "not":
            return not self.evaluate(values, value[0])
        results = [self.evaluate(values, item) for item in value]
        if kind == "and":
            return all(results)
        if kind == "or":
            return any(results)
        return sum(results) % 2 == 1


# cell models

class Cell:
    """Pins, functions and state of one Liberty cell, with its Verilog model."""

    def __init__(self, group):
        self.name = group.arguments[0]
        self.inputs, self.outputs, self.functions = [], [], {}
        for pin in group.find("pin"):
            name = pin.arguments[0]
            direction = pin.attributes.get("direction")
            if direction == "input":
                self.inputs.append(name)
            elif direction == "output":
                self.outputs.append(name)
                function = pin.attributes.get("function") or pin.attributes.get("state_function")
                if function is None or "three_state" in pin.attributes:
                    raise ValueError(f"{self.name}/{name} has no plain function")
                self.functions[name] = Expression(function)
            elif direction != "internal":
                raise ValueError(f"{self.name}/{name} has direction {direction}")
        if group.find("bus") or group.find("bundle"):
            raise ValueError(f"{self.name} has bus pins")
        self.flops, self.latches, self.tables = group.find("ff"), group.find("latch"), group.find("statetable")

    def state_output(self, pin):
        """For a scan flop: the inversion from SI to this output, from next_state and the output function."""
        flop = self.flops[0]
        state, complement = flop.arguments
        next_state = Expression(flop.attributes["next_state"])
        results = []
        for scan_in in (False, True):
            values = {name: False for name in self.inputs}
            values.update({"SE": True, "SI": scan_in})
            stored = next_state.evaluate(values)
            values.update({state: stored, complement: not stored})
            results.append(self.functions[pin].evaluate(values))
        if results[0] == results[1]:
            return None
        return results[1] is False

    def verilog(self):
        ports = self.inputs + self.outputs
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  input {name};" for name in self.inputs]
        lines += [f"  output {name};" for name in self.outputs]
        for flop in self.flops:
            lines += flop_model(flop)
        for latch in self.latches:
            lines += latch_model(latch)
        for table in self.tables:
            lines += table_model(table)
        for name in self.outputs:
            lines.append(f"  assign {name} = {self.functions[name].verilog()};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


PRESET_VALUE = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}


def flop_model(flop):
    state, complement = flop.arguments
    attributes = flop.attributes
    clock = Expression(attributes["clocked_on"]).verilog()
    next_state = Expression(attributes["next_state"]).verilog()
    lines = [f"  reg {state}, {complement};", f"  wire {state}_clock = {clock};"]
    events = [f"posedge {state}_clock"]
    clear = attributes.get("clear")
    preset = attributes.get("preset")
    if clear:
        lines.append(f"  wire {state}_clear = {Expression(clear).verilog()};")
        events.append(f"posedge {state}_clear")
    if preset:
        lines.append(f"  wire {state}_preset = {Expression(preset).verilog()};")
        events.append(f"posedge {state}_preset")
    lines.append(f"  always @({' or '.join(events)}) begin")
    if clear and preset:
        both = (PRESET_VALUE.get(attributes.get("clear_preset_var1", "X"), "1'bx"),
                PRESET_VALUE.get(attributes.get("clear_preset_var2", "X"), "1'bx"))
        lines.append(f"    if ({state}_clear === 1'b1 && {state}_preset === 1'b1) begin {state} <= {both[0]}; "
                     f"{complement} <= {both[1]}; end else")
    if clear:
        lines.append(f"    if ({state}_clear === 1'b1) begin {state} <= 1'b0; {complement} <= 1'b1; end else")
    if preset:
        lines.append(f"    if ({state}_preset === 1'b1) begin {state} <= 1'b1; {complement} <= 1'b0; end else")
    unknown = [f"{state}_{kind} !== 1'b0" for kind, present in (("clear", clear), ("preset", preset)) if present]
    if unknown:
        lines.append(f"    if ({' || '.join(unknown)}) begin {state} <= 1'bx; {complement} <= 1'bx; end else")
    lines.append(f"    begin {state} <= {next_state}; {complement} <= ~({next_state}); end")
    lines.append("  end")
    return lines


def latch_model(latch):
    state, complement = latch.arguments
    attributes = latch.attributes
    if "clear" in attributes or "preset" in attributes:
        raise ValueError("latch with clear or preset")
    enable = Expression(attributes["enable"]).verilog()
    data = Expression(attributes["data_in"]).verilog()
    return [f"  reg {state}, {complement};",
            "  always_latch begin",
            f"    if ({enable} === 1'b1) begin {state} = {data}; {complement} = ~({data}); end",
            f"    else if ({enable} !== 1'b0) begin {state} = 1'bx; {complement} = 1'bx; end",
            "  end"]


TABLE_INPUT = {"L": "0", "H": "1", "-": "?"}


def merged_cubes(cubes):
    """Cubes that differ in one input only are merged, so that an unknown on an input that does not matter still
    gives a known result."""
    cubes, changed = set(cubes), True
    while changed:
        changed = False
        for first in list(cubes):
            for second in list(cubes):
                different = [index for index in range(len(first)) if first[index] != second[index]]
                if len(different) == 1 and {first[different[0]], second[different[0]]} == {"0", "1"}:
                    merged = first[:different[0]] + ("?",) + first[different[0] + 1:]
                    if merged not in cubes:
                        cubes.add(merged)
                        changed = True
    return sorted(cubes)


def cube_expression(cubes, inputs):
    terms = []
    for cube in cubes:
        literals = [name if value == "1" else f"~{name}" for name, value in zip(inputs, cube) if value != "?"]
        terms.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
    return " | ".join(terms) if terms else "1'b0"


def table_model(table):
    """A latch from a Liberty statetable with one output: rows giving L or H load it, rows giving N hold it."""
    inputs, outputs = table.arguments[0].split(), table.arguments[1].split()
    if len(outputs) != 1:
        raise ValueError("statetable with several outputs")
    loads, highs = [], []
    for row in table.attributes["table"].split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"] or fields[2][0] not in "LHN":
            raise ValueError(f"statetable row {row.strip()!r}")
        cube = tuple(TABLE_INPUT[value] for value in fields[0])
        if fields[2][0] in "LH":
            loads.append(cube)
        if fields[2][0] == "H":
            highs.append(cube)
    state = outputs[0]
    load = cube_expression(merged_cubes(loads), inputs)
    value = cube_expression(merged_cubes(highs), inputs)
    return [f"  reg {state};",
            "  always_latch begin",
            f"    if (({load}) === 1'b1) {state} = {value};",
            f"    else if (({load}) !== 1'b0) {state} = 1'bx;",
            "  end"]


def write_cell_models(liberty_dir, names, path):
    groups = read_liberty_cells(liberty_dir, names)
    missing = sorted(set(names) - groups.keys())
    if missing:
        raise KeyError(" ".join(missing))
    cells = {name: Cell(groups[name]) for name in sorted(names)}
    Path(path).write_text("// cell models from Liberty\n\n" + "\n".join(cell.verilog() for cell in cells.values()))
    return cells


# macro stubs from LEF

def macro_stub(lef_path, name):
    text = Path(lef_path).read_text()
    found = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.S | re.M)
    if not found:
        raise KeyError(name)
    buses = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", found[1], re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin[2])
        if use and use[1] in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", pin[2])[1].lower()
        bus = re.fullmatch(r"(.+)\[(\d+)\]", pin[1])
        base, index = (bus[1], int(bus[2])) if bus else (pin[1], None)
        entry = buses.setdefault(base, [direction, set()])
        if index is not None:
            entry[1].add(index)
    lines = [f"module {name} ({', '.join(buses)});"]
    for base, (direction, indices) in buses.items():
        width = f" [{max(indices)}:{min(indices)}]" if indices else ""
        lines.append(f"  {direction}{width} {base};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# netlist reading

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+)", text)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, a flat netlist has one")
        self.top = modules[0]
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.instances, self.aliases = {}, []
        for statement in body.split(";"):
            tokens = NETLIST_TOKEN.findall(statement)
            if not tokens or tokens[0] in ("input", "output", "inout", "wire", "reg"):
                continue
            if tokens[0] == "assign":
                equal = tokens.index("=")
                left, right = self.nets(tokens[1:equal]), self.nets(tokens[equal + 1:])
                if len(left) != len(right):
                    fail(f"assign of unequal widths: {' '.join(tokens)}")
                self.aliases += list(zip(left, right))
                continue
            master, name = tokens[0], tokens[1].lstrip("\\")
            pins, position = {}, 3
            while position < len(tokens) and tokens[position] == ".":
                pin = tokens[position + 1]
                depth, start = 0, position + 2
                for position in range(start, len(tokens)):
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    if depth == 0:
                        break
                pins[pin] = self.nets(tokens[start + 1:position])
                position += 1
                if position < len(tokens) and tokens[position] == ",":
                    position += 1
            self.instances[name] = (master, pins)

    @staticmethod
    def nets(tokens):
        """Bits of a connection, most significant first."""
        bits, position = [], 0
        tokens = [token for token in tokens if token not in ("{", "}", ",")]
        while position < len(tokens):
            token = tokens[position]
            if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
                width, value = token.split("'")
                digits = value[1:].replace("_", "").zfill(int(width))[-int(width):]
                bits += [f"1'b{digit}" for digit in digits]
                position += 1
                continue
            name = token.lstrip("\\")
            if tokens[position + 1:position + 2] == ["["]:
                bits.append(f"{name}[{tokens[position + 2]}]")
                position += 4
            else:
                bits.append(name)
                position += 1
        return bits


# chain tracing

def trace_chains(netlist, cells):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        parent[root(left)] = root(right)

    loads = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        for pin, bits in pins.items():
            if cell and pin in cell.inputs and len(bits) == 1:
                loads.setdefault(root(bits[0]), []).append((name, pin))

    buffers, scan_flops = {}, {}
    for name, cell in cells.items():
        if len(cell.inputs) == 1 and len(cell.outputs) == 1 and not (cell.flops or cell.latches or cell.tables):
            function = cell.functions[cell.outputs[0]]
            buffers[name] = not function.evaluate({cell.inputs[0]: True})
        elif cell.flops and "SI" in cell.inputs and "SE" in cell.inputs:
            scan_flops[name] = {pin: cell.state_output(pin) for pin in cell.outputs}

    outputs = {root(f"scan_out[{index}]"): index for index in range(CHAINS)}
    scan_mode = root("scan_mode")

    def gated(master, pins, pin):
        """A gate whose other inputs all sit on scan_mode passes the chain in scan test: its inversion, or None."""
        cell = cells[master]
        others = [other for other in cell.inputs if other != pin]
        if cell.flops or cell.latches or cell.tables or len(cell.outputs) != 1 or not others:
            return None
        if any(other not in pins or root(pins[other][0]) != scan_mode for other in others):
            return None
        function = cell.functions[cell.outputs[0]]
        high = function.evaluate({pin: True, **{other: True for other in others}})
        low = function.evaluate({pin: False, **{other: True for other in others}})
        return None if high == low else not high

    def reach(net, inverted):
        """Scan inputs and scan_out ports reached from a net through buffers, inverters and scan_mode gates."""
        found, stack, seen = [], [(root(net), inverted)], set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", outputs[net], inverted))
            for instance, pin in loads.get(net, []):
                master, pins = netlist.instances[instance]
                if master in buffers:
                    output = cells[master].outputs[0]
                    if output in pins:
                        stack.append((root(pins[output][0]), inverted ^ buffers[master]))
                elif master in scan_flops and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif (inverts := gated(master, pins, pin)) is not None:
                    output = cells[master].outputs[0]
                    if output in pins:
                        stack.append((root(pins[output][0]), inverted ^ inverts))
        return found

    chains, used = [], set()
    for index in range(CHAINS):
        net, inverted, flops = f"scan_in[{index}]", False, []
        while True:
            found = reach(net, inverted)
            next_flops = [item for item in found if item[0] == "flop"]
            ports = [item for item in found if item[0] == "port"]
            where = f"chain {index} after {flops[-1] if flops else 'scan_in'}"
            if len(next_flops) > 1 or (next_flops and ports):
                fail(f"{where}: the scan path fans out to {len(found)} scan inputs or ports")
            if ports:
                if ports[0][1] != index:
                    fail(f"{where}: the chain ends at scan_out[{ports[0][1]}]")
                chains.append((flops, ports[0][2]))
                break
            if not next_flops:
                fail(f"{where}: the chain is cut (no scan input or scan_out reached)")
            flop = next_flops[0][1]
            if flop in used:
                fail(f"{where}: {flop} is reached a second time")
            used.add(flop)
            flops.append(flop)
            master, pins = netlist.instances[flop]
            routes = [(pin, scan_flops[master][pin]) for pin in cells[master].outputs
                      if pin in pins and scan_flops[master][pin] is not None]
            if len(routes) != 1:
                fail(f"{where}: {flop} drives {len(routes)} scan outputs")
            pin, flop_inverts = routes[0]
            net, inverted = pins[pin][0], next_flops[0][2] ^ flop_inverts

    unchained = [name for name, (master, _) in netlist.instances.items() if master in scan_flops and name not in used]
    if unchained:
        fail(f"{len(unchained)} scan flops on no chain, for example {unchained[0]}")
    return chains


# stimulus and testbench

def patterns(index, length, cycles):
    """A walking 1 placed by chain, an alternating run and a pseudo-random run, so that crossed or shortened
    chains show at the wrong cycle."""
    walking = [0] * (length + 8)
    walking[index + 1] = 1
    alternating = [(position + index) % 2 for position in range(length + 8)]
    state, random = 0xACE1 ^ (index * 0x1F3D), []
    while len(walking) + len(alternating) + len(random) < cycles:
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        random.append(state & 1)
    return walking + alternating + random


TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  reg [7:0] stimulus [0:{last}];
  integer cycle;

  {top} dut (
{connections}
  );

  always #{half} clk = ~clk;

  initial begin
    $readmemb("{stimulus}", stimulus);
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      @(posedge clk);
      @(negedge clk);
      $display("OUT %0d %b", cycle, scan_out);
    end
    $finish;
  end
endmodule
"""


def port_connections(netlist_path, top):
    text = Path(netlist_path).read_text()
    header = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;",
                              text[header.start():], re.M)
    held = {"clk": "clk", "scan_in": "scan_in", "scan_out": "scan_out", "scan_en": "1'b1", "scan_mode": "1'b1",
            "rst_n": "1'b1", "reg_rst_n": "1'b1"}
    lines = []
    for direction, width, name in declarations:
        if direction == "output":
            value = held.get(name, "")
        else:
            value = held.get(name, "'0")
        lines.append(f"    .{name}({value})")
    if {"scan_in", "scan_out", "scan_en", "scan_mode", "clk"} - {name for _, _, name in declarations}:
        fail(f"{top} lacks a scan or clock port")
    return ",\n".join(lines)


# default netlist

def default_netlist(results, out):
    final, placed = results / "6_final.v", results / "3_place.odb"
    if final.exists() and (not placed.exists() or final.stat().st_mtime >= placed.stat().st_mtime):
        return final
    if not placed.exists():
        fail(f"neither {final} nor {placed} exists")
    netlist = out / "3_place.v"
    if not netlist.exists() or netlist.stat().st_mtime < placed.stat().st_mtime:
        script = out / "write_netlist.tcl"
        script.write_text(f"read_db {placed}\nwrite_verilog {netlist}\n")
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                             capture_output=True, text=True, timeout=600)
        if run.returncode != 0 or not netlist.exists():
            fail(f"openroad could not write the netlist of {placed}:\n{run.stdout[-1500:]}{run.stderr[-1500:]}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="flat netlist; default the newer of 6_final.v and 3_place.odb")
    parser.add_argument("--results", default=ROOT / "build/flow/results/asap7/llc_tag/base", type=Path)
    parser.add_argument("--platform", default=ROOT / "build/platform/asap7_7m", type=Path)
    parser.add_argument("--out", default=ROOT / "build/checks/scan_shift", type=Path)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--edit", help="Python script that edits the netlist text (a deliberately bad case)")
    arguments = parser.parse_args()
    start = time.monotonic()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    netlist_path = Path(arguments.netlist) if arguments.netlist else default_netlist(arguments.results, out)
    if not netlist_path.exists():
        fail(f"no netlist {netlist_path}")
    if arguments.edit:
        edited = out / f"edited_{netlist_path.name}"
        run = subprocess.run([sys.executable, arguments.edit, str(netlist_path), str(edited)], text=True,
                             capture_output=True)
        print(run.stdout, end="")
        if run.returncode != 0:
            fail(f"edit {arguments.edit} failed: {run.stderr[-1500:]}")
        netlist_path = edited
    print(f"netlist {netlist_path}")
    netlist = Netlist(netlist_path)

    # cell models and macro stubs
    masters = {master for master, _ in netlist.instances.values()}
    lef_dir = arguments.platform / "lef"
    macros = {master for master in masters if (lef_dir / f"{master}.lef").exists()}
    # Taps and fill have no pins in the netlist and no Liberty.
    physical = masters - {master for master, pins in netlist.instances.values() if pins}
    try:
        cells = write_cell_models(arguments.platform / "lib/NLDM", masters - macros - physical, out / "cells.v")
        stubs = "".join(macro_stub(lef_dir / f"{name}.lef", name) for name in sorted(macros))
        stubs += "".join(f"module {name} ();\nendmodule\n" for name in sorted(physical))
    except (KeyError, ValueError) as error:
        fail(f"no model for {error}")
    (out / "macros.v").write_text("// macros as black boxes\n\n" + stubs)

    # chains and their expected streams
    chains = trace_chains(netlist, cells)
    longest = max(len(flops) for flops, _ in chains)
    cycles = 3 * longest + 32
    streams = [patterns(index, longest, cycles) for index in range(CHAINS)]
    (out / "stimulus.mem").write_text(
        "".join("".join(str(streams[index][cycle]) for index in reversed(range(CHAINS))) + "\n"
                for cycle in range(cycles)))
    for index, (flops, inverted) in enumerate(chains):
        print(f"chain {index}: {len(flops)} flops, {'inverting' if inverted else 'non-inverting'}")

    # simulation
    (out / "scan_shift_tb.v").write_text(TESTBENCH.format(
        top=netlist.top, last=cycles - 1, half=SHIFT_PERIOD_NS // 2, stimulus=out / "stimulus.mem",
        connections=port_connections(netlist_path, netlist.top)))
    sources = [str(out / name) for name in ("scan_shift_tb.v", "cells.v", "macros.v")] + [str(netlist_path)]
    if arguments.simulator == "verilator":
        # The C++ is compiled without optimization: that halves the build, and the model still runs in a second.
        build = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--x-initial", "unique",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                 "--Mdir", str(out / "obj_dir"), "--top-module", "scan_shift_tb", "-o", "scan_shift"] + sources
        shutil.rmtree(out / "obj_dir", ignore_errors=True)
        simulate = [str(out / "obj_dir/scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+11"]
    else:
        build = ["iverilog", "-g2012", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb"] + sources
        simulate = ["vvp", "-n", str(out / "scan_shift.vvp")]
    print(" ".join(build))
    run = subprocess.run(build, capture_output=True, text=True)
    (out / "build.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"{arguments.simulator} failed, see {out / 'build.log'}:\n{(run.stdout + run.stderr)[-1500:]}")
    try:
        run = subprocess.run(simulate, capture_output=True, text=True, cwd=out, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past 30 minutes: {' '.join(simulate)}")
    (out / "simulation.log").write_text(run.stdout + run.stderr)
    observed = {}
    for line in run.stdout.splitlines():
        found = re.fullmatch(r"OUT (\d+) ([01xzXZ]{8})", line.strip())
        if found:
            observed[int(found[1])] = found[2][::-1]
    if run.returncode != 0 or len(observed) != cycles:
        fail(f"the simulation stopped after {len(observed)} of {cycles} cycles, see {out / 'simulation.log'}")

    # comparison: after cycle k the last flop of a chain of n holds what entered at cycle k - n + 1
    failures = 0
    for index, (flops, inverted) in enumerate(chains):
        length = len(flops)
        wrong = []
        for cycle in range(length - 1, cycles):
            expected = str(streams[index][cycle - length + 1] ^ int(inverted))
            if observed[cycle][index] != expected:
                wrong.append((cycle, expected, observed[cycle][index]))
        checked = cycles - length + 1
        if wrong:
            failures += 1
            cycle, expected, seen = wrong[0]
            print(f"  FAIL  chain {index}: {len(wrong)} of {checked} shifted bits wrong, first at cycle {cycle} "
                  f"(expected {expected}, saw {seen})")
        else:
            print(f"  ok    chain {index}: {checked} shifted bits as expected")

    seconds = time.monotonic() - start
    flops = sum(len(flops) for flops, _ in chains)
    if failures:
        print(f"FAIL scan-shift: {failures} of {CHAINS} chains wrong ({flops} flops, {cycles} cycles, {seconds:.0f} s)")
        sys.exit(1)
    print(f"PASS scan-shift: {CHAINS} chains, {flops} flops, {cycles} cycles at {SHIFT_PERIOD_NS} ns "
          f"({arguments.simulator}, {seconds:.0f} s)")


if __name__ == "__main__":
    main()
