#!/usr/bin/env python3
"""Four-state reset simulation of the llc_tag RTL: no control output may be unknown once reset has acted."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import write_cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KIT_MACROS = ["fakeram7_256x256", "fakeram_256x128"]
OWN_MODELS = ["sim/fakeregfile_64x64.sv"]
CONTROL_OUTPUTS = ["req_credit", "resp_valid", "cmd_valid", "scan_out"]
SWEEP_CYCLES = 400


def fail(message):
    print(f"FAIL reset-xcheck: {message}")
    sys.exit(1)


def kit_macro_copy(source, target):
    """The kit's model ORs each write into the old row, which keeps an unknown row unknown after the sweep writes
    zeros, so the copy stores the written word. Its specify block is dropped because Icarus rejects it."""
    text = source.read_text()
    fixed = text.replace("(wd_in) | (mem[addr_in])", "wd_in")
    if fixed == text:
        fail(f"{source} no longer has the OR write that this copy corrects")
    fixed = re.sub(r"\bspecify\b.*?\bendspecify\b", "", fixed, flags=re.S)
    target.write_text(f"// run-time copy of {source} with plain writes\n" + fixed)


TESTBENCH = """`timescale 1ns/1ps
module reset_xcheck_tb;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // idle, known inputs
  logic req_valid = 1'b0;
  logic [11:0] req_txn = '0;
  logic [7:0] req_src = '0;
  logic [3:0] req_opcode = '0;
  logic [35:0] req_addr = '0;
  logic [3:0] req_parity = '0;
  logic resp_ready = 1'b1;
  logic fill_valid = 1'b0;
  logic [8:0] fill_set = '0;
  logic [3:0] fill_way = '0;
  logic [2:0] fill_state = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;

  logic req_credit;
  logic resp_valid;
  logic [11:0] resp_txn;
  logic resp_hit;
  logic resp_bypass;
  logic [3:0] resp_way;
  logic [2:0] resp_state;
  logic [26:0] resp_tag;
  logic cmd_valid;
  logic [8:0] cmd_set;
  logic [3:0] cmd_way;
  logic [1:0] cmd_kind;
  logic [7:0] cmd_src;
  logic cmd_writeback;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  llc_tag dut (.*);

  always #{clk_half} clk = ~clk;
  always #{reg_clk_half} reg_clk = ~reg_clk;

  // Checks start once each domain has taken its reset, at the third clock edge with the pin low. The two flops
  // behind each reset synchronizer have no reset of their own, so the internal reset is unknown before that.
  logic core_armed = 1'b0;
  logic reg_armed = 1'b0;
  integer core_reset_edges = 0;
  integer reg_reset_edges = 0;
  integer core_cycles = 0;
  integer reg_cycles = 0;
  integer unknown = 0;
  integer credits = 0;

  always @(posedge clk) if (!rst_n) begin
    core_reset_edges = core_reset_edges + 1;
    if (core_reset_edges >= 3) core_armed <= 1'b1;
  end
  always @(posedge reg_clk) if (!reg_rst_n) begin
    reg_reset_edges = reg_reset_edges + 1;
    if (reg_reset_edges >= 3) reg_armed <= 1'b1;
  end

  always @(negedge clk) begin
    if (core_armed) begin
      core_cycles = core_cycles + 1;
      credits = credits + (req_credit === 1'b1);
{core_checks}
    end
  end

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      reg_cycles = reg_cycles + 1;
      if ($isunknown(reg_ack)) begin
        unknown = unknown + 1;
        if (unknown <= 20) $display("UNKNOWN at %0.3f ns: reg_ack %b", $realtime, reg_ack);
      end
    end
  end

  task automatic core_cycles_wait(input integer count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reg_cycles_wait(input integer count);
    repeat (count) @(negedge reg_clk);
  endtask

  initial begin
    // Both resets fall before the first edge: a level at time zero gives the synchronizers no edge to act on.
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_cycles_wait(16);
    @(negedge reg_clk) reg_rst_n = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    core_cycles_wait({sweep});
    $display("PHASE both resets: %0d credits returned", credits);

    // register-port reset alone
    @(negedge reg_clk) reg_rst_n = 1'b0;
    reg_cycles_wait(4);
    reg_rst_n = 1'b1;
    core_cycles_wait(32);
    $display("PHASE reg_rst_n alone");

    // core reset alone, then the sweep again
    credits = 0;
    @(negedge clk) rst_n = 1'b0;
    core_cycles_wait(8);
    rst_n = 1'b1;
    core_cycles_wait({sweep});
    $display("PHASE rst_n alone: %0d credits returned", credits);

    $display("XCHECK_DONE core=%0d reg=%0d unknown=%0d", core_cycles, reg_cycles, unknown);
    $finish;
  end
endmodule
"""


def core_checks():
    lines = []
    for name in CONTROL_OUTPUTS:
        lines += [f"      if ($isunknown({name})) begin",
                  "        unknown = unknown + 1;",
                  f"        if (unknown <= 20) $display(\"UNKNOWN at %0.3f ns: {name} %b\", $realtime, {name});",
                  "      end"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=ROOT / "build/platform/asap7_7m", type=Path)
    parser.add_argument("--kit-verilog", default=None, type=Path,
                        help="folder of the kit's macro models; default the platform's verilog folder")
    parser.add_argument("--out", default=ROOT / "build/checks/reset_xcheck", type=Path)
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the RTL (a deliberately bad case)")
    arguments = parser.parse_args()
    start = time.monotonic()
    out = arguments.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    design = json.loads((ROOT / "design.json").read_text())
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    sources = [ROOT / name for name in design["files"]]
    missing = [str(path) for path in sources + [ROOT / name for name in OWN_MODELS] if not path.exists()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")

    # a patched copy of the RTL
    if arguments.patch:
        copy = out / "source"
        for path in sources:
            target = copy / path.relative_to(ROOT)
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(path, target)
        run = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(arguments.patch.resolve())],
                             capture_output=True, text=True)
        print(run.stdout, end="")
        if run.returncode != 0:
            fail(f"patch {arguments.patch} does not apply: {run.stdout}{run.stderr}")
        sources = [copy / path.relative_to(ROOT) for path in sources]

    # macro and cell models
    kit_verilog = arguments.kit_verilog or arguments.platform / "verilog"
    models = []
    for name in KIT_MACROS:
        if not (kit_verilog / f"{name}.v").exists():
            fail(f"no kit model {kit_verilog / (name + '.v')}")
        kit_macro_copy(kit_verilog / f"{name}.v", out / f"{name}.v")
        models.append(out / f"{name}.v")
    models += [ROOT / name for name in OWN_MODELS]
    kit_cells = sorted({found for path in sources
                        for found in re.findall(r"\b(\w+_ASAP7_75t_[A-Z]+)\s+\w+\s*\(", path.read_text())})
    try:
        write_cell_models(arguments.platform / "lib/NLDM", kit_cells, out / "cells.v")
    except (KeyError, ValueError) as error:
        fail(f"no Liberty model for {error}")
    print(f"cells from Liberty: {' '.join(kit_cells)}")

    (out / "reset_xcheck_tb.sv").write_text(TESTBENCH.format(
        clk_half=f"{clocks['clk'] / 2:.4f}", reg_clk_half=f"{clocks['reg_clk'] / 2:.4f}", sweep=SWEEP_CYCLES,
        core_checks=core_checks()))

    # Icarus elaborates immediate assertions only and rejects concurrent ones, which it skips here.
    build = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(out / "reset_xcheck.vvp"),
             "-s", "reset_xcheck_tb", str(out / "reset_xcheck_tb.sv"), str(out / "cells.v")]
    build += [str(path) for path in models + sources]
    print(" ".join(build))
    run = subprocess.run(build, capture_output=True, text=True)
    (out / "build.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"iverilog failed, see {out / 'build.log'}:\n{(run.stdout + run.stderr)[-1500:]}")
    run = subprocess.run(["vvp", "-n", str(out / "reset_xcheck.vvp")], capture_output=True, text=True, cwd=out,
                         timeout=1200)
    (out / "simulation.log").write_text(run.stdout + run.stderr)

    # results
    for line in run.stdout.splitlines():
        if line.startswith(("PHASE", "UNKNOWN")):
            print(f"  {line}")
    done = re.search(r"^XCHECK_DONE core=(\d+) reg=(\d+) unknown=(\d+)$", run.stdout, re.M)
    if run.returncode != 0 or not done:
        fail(f"the simulation did not finish, see {out / 'simulation.log'}")
    errors = re.findall(r"^(?:ERROR|FATAL).*$", run.stdout + run.stderr, re.M)
    if errors:
        fail(f"the simulation reported {len(errors)} errors, the first: {errors[0]}")
    macro_warnings = len(re.findall(r"^warning: ce_in=1", run.stdout, re.M))
    core_cycles, reg_cycles, unknown = (int(value) for value in done.groups())
    seconds = time.monotonic() - start
    summary = f"{core_cycles} clk and {reg_cycles} reg_clk cycles checked, {seconds:.0f} s"
    if unknown or macro_warnings:
        fail(f"{unknown} unknown control output samples and {macro_warnings} macro accesses with an unknown "
             f"address or write enable ({summary})")
    print(f"PASS reset-xcheck: {', '.join(CONTROL_OUTPUTS + ['reg_ack'])} known in every cycle ({summary})")


if __name__ == "__main__":
    main()
