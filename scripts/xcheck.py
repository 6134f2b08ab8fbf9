#!/usr/bin/env python3
"""Four-state reset check of art_top in Icarus: no control output is unknown after reset.

Usage: xcheck.py [--out FOLDER] [--cycles N] NETLIST.v | --rtl

Every flip-flop starts unknown, both resets are held for their minimum lengths with both clocks
running and idle inputs, and lookup_ready, result_valid, node_wr_ready, axi_arvalid, axi_rready and
ring_out_valid (and ring_in_ready, where the top has it) must be known in every cycle after each
reset ends. Cell models come from the kit's Liberty (scripts/cell_models.py). Exits with 1 on an
unknown output and on anything that cannot be built, read or run.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

BENCH = "tb/art_xcheck_tb.sv"
CONTROLS = ["lookup_ready", "result_valid", "node_wr_ready", "axi_arvalid", "axi_rready", "ring_out_valid"]
TIME_LIMIT = 1800


def fail(message):
    print("xcheck: FAIL " + message)
    sys.exit(1)


def top_outputs(sources):
    """Output ports of art_top, from whichever source defines it."""
    for path in sources:
        text = open(path).read()
        match = re.search(r"^\s*module\s+art_top\b(.*?)^\s*endmodule", text, re.M | re.S)
        if match:
            body = match.group(1)
            return set(re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
    fail("no module art_top in " + " ".join(sources))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?", help="synthesized or final netlist of art_top")
    parser.add_argument("--rtl", action="store_true", help="check the RTL of design.json instead of a netlist")
    parser.add_argument("--out", default="build/art_top/checks", help="folder for models and simulation files")
    parser.add_argument("--cycles", type=int, default=600, help="clk cycles checked after the core reset ends")
    arguments = parser.parse_args()
    if bool(arguments.netlist) == arguments.rtl:
        parser.error("give a netlist or --rtl")
    if not os.path.exists(BENCH):
        fail(f"no {BENCH}; run from the repository root")

    # sources
    started = time.time()
    models = cell_models.build(arguments.out)
    macros = sorted(os.path.join("tb", "macros", name) for name in os.listdir("tb/macros") if name.endswith(".v"))
    if arguments.rtl:
        design = json.load(open("design.json"))["files"]
        label = "rtl"
        extra = []
    else:
        if not os.path.exists(arguments.netlist):
            fail("no netlist " + arguments.netlist)
        design = [arguments.netlist]
        label = os.path.basename(arguments.netlist)
        extra = [cell_models.check_netlist(arguments.netlist, models, arguments.out)]
    outputs = top_outputs(design)
    missing = [name for name in CONTROLS if name not in outputs]
    if missing:
        fail("art_top has no output " + " ".join(missing))
    defines = ["-DRING_IN_READY"] if "ring_in_ready" in outputs else []
    checked = CONTROLS + (["ring_in_ready"] if defines else [])

    # build
    # The bench comes first, so that its timescale also covers the models, which have none.
    image = os.path.join(arguments.out, f"xcheck_{label}.vvp")
    log = os.path.join(arguments.out, f"xcheck_{label}.log")
    command = ["iverilog", "-g2012", "-s", "art_xcheck_tb", "-o", image] + defines
    command += [BENCH] + design + macros + [models] + extra
    build = subprocess.run(command, capture_output=True, text=True)
    built = time.time()
    if build.returncode != 0:
        errors = [line for line in build.stderr.splitlines() if "error" in line.lower()]
        fail("iverilog: " + (errors[0] if errors else build.stderr.strip()[-300:]))

    # simulate
    try:
        run = subprocess.run(["vvp", "-n", image, f"+cycles={arguments.cycles}"], capture_output=True, text=True,
                             timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"vvp did not finish within {TIME_LIMIT} s")
    finished = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + build.stderr + run.stdout + run.stderr)

    figures = dict(re.findall(r"^XCHECK figure (\w+) (-?\d+)$", run.stdout, re.M))
    for line in run.stdout.splitlines():
        if line.startswith("XCHECK FAIL") or line.startswith("XCHECK values"):
            print(line)
    needed = ["checked_clk_cycles", "checked_ring_clk_cycles", "core_known_from_cycle", "ring_known_from_cycle",
              "lookup_ready_rise_cycle", "unknown_samples"]
    absent = [name for name in needed if name not in figures]
    if run.returncode != 0 or absent:
        fail(f"the simulation ended without its figures (exit {run.returncode}, missing {' '.join(absent)}), see {log}")
    for name in needed:
        print(f"{name} {figures[name]}")
    print(f"build_s {built - started:.1f}")
    print(f"simulation_s {finished - built:.1f}")
    passed = "XCHECK PASS" in run.stdout.splitlines() and int(figures["unknown_samples"]) == 0
    verdict = "pass" if passed else "FAIL"
    print(f"xcheck: {verdict} {label}, {len(checked)} control outputs, {figures['unknown_samples']} unknown samples "
          f"in {figures['checked_clk_cycles']} clk and {figures['checked_ring_clk_cycles']} ring_clk cycles after reset")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
