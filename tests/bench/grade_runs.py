#!/usr/bin/env python3
"""Every run of the project's benches at a core period, as the sign-off runs them.

    grade_runs.py OUT --period 8.68 [--period 7.233] [--bench main ...]
                  [--root DIR] [--plusarg +afe_period_ns=26.04] [--jobs N]

The benches are those that the sign-off configurations name, read from
ROOT (default: the working folder):

    main        design.json's bench on design.json's RTL
    eco2        eco/eco2_design.json's bench (the patched one) on the ECO 2 RTL
    extra       signoff/maladeta.toml's [[extra_bench]] on design.json's RTL
    extra_eco2  signoff/maladeta_eco2.toml's [[extra_bench]] on the ECO 2 RTL

Each is built once with Verilator --binary --timing, with the options and
the RAM models of the sign-off's bench check, and runs from ROOT once for
each plusargs entry, with +period_ns=P added last (after any --plusarg).
A run's log is OUT/BENCH/P/RUN.log, RUN named after its plusargs as the
sign-off names it ("test=workload"). A run passes when its last line, Verilator's
own report after $finish aside, is BENCH PASS and it printed no BENCH FAIL; the script prints one line per run
and exits 1 if any failed, unless --expect-fail, which inverts that for
every run.
"""
import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time
import tomllib

SRAM_MACROS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist",
               "RM_IHPSG13_1P_512x64_c2_bm_bist"]
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000"]


def ram_models():
    """The kit's model of each RAM, else the flow platform's, and the shared core model."""
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/verilog")
    models = []
    for macro in SRAM_MACROS:
        kit = os.path.join(sram, macro + ".v")
        models.append(kit if os.path.exists(kit) else os.path.join(platform, macro + ".v"))
    models.append(os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    for model in models:
        if not os.path.exists(model):
            sys.exit(f"grade_runs: no RAM model {model}")
    return models


# the kit's pad, mux and clock-gate cells that the RTL instantiates, modelled
# as the sign-off's bench check models them
CELL_MODELS = """`timescale 1ns/1ps
module sg13g2_IOPadIOVdd();
endmodule
module sg13g2_IOPadIOVss();
endmodule
module sg13g2_IOPadVdd();
endmodule
module sg13g2_IOPadVss();
endmodule
module sg13g2_IOPadIn(output wire p2c, input wire pad);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA(output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadTriOut16mA(output wire pad, input wire c2p, input wire c2p_en);
  assign pad = ~c2p_en ? 1'bz : c2p;
endmodule
module sg13g2_mux2_2(output wire X, input wire A0, input wire A1, input wire S);
  assign X = ((~S & A0) | (S & A1));
endmodule
module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic statet;
  always_latch if (~CLK) statet = GATE | SCE;
  assign GCLK = (CLK & statet);
endmodule
"""


def benches(root):
    """name -> (top, files, plusargs), paths relative to root."""
    base = json.load(open(os.path.join(root, "design.json")))
    found = {"main": (base["bench"]["top"], base["files"] + base["bench"]["files"], base["bench"]["plusargs"])}
    eco2_design = os.path.join(root, "eco/eco2_design.json")
    eco2 = json.load(open(eco2_design)) if os.path.exists(eco2_design) else None
    if eco2:
        found["eco2"] = (eco2["bench"]["top"], eco2["files"] + eco2["bench"]["files"], eco2["bench"]["plusargs"])
    for name, config, design in (("extra", "signoff/maladeta.toml", base), ("extra_eco2", "signoff/maladeta_eco2.toml", eco2)):
        path = os.path.join(root, config)
        if design is None or not os.path.exists(path):
            continue
        extra = tomllib.load(open(path, "rb")).get("extra_bench", [])
        if extra:
            found[name] = (extra[0]["top"], design["files"] + extra[0]["files"], extra[0]["plusargs"])
    return found


def build(root, out, name, top, files):
    obj = os.path.join(out, name, "obj")
    os.makedirs(obj, exist_ok=True)
    log = os.path.join(out, name, "build.log")
    cells = os.path.join(out, name, "cells.sv")
    with open(cells, "w") as handle:
        handle.write(CELL_MODELS)
    command = VERILATOR + ["--Mdir", obj, "--top-module", top, "-o", "bench", "--build-jobs", "4"] + \
        ram_models() + [cells] + [os.path.join(root, f) for f in files]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return f"{name}: build failed, see {log}"
    return None


def simulator_line(line):
    """Verilator's own report after $finish, which the verdict does not count."""
    return line.startswith("- ") and ("Verilator" in line or "S i m u l a t i o n" in line or "Verilog $finish" in line)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run(root, out, name, plusargs, extra, period):
    folder = os.path.join(out, name, period)
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, run_name(plusargs) + ".log")
    command = [os.path.abspath(os.path.join(out, name, "obj", "bench"))] + plusargs.split() + extra + \
        [f"+period_ns={period}"]
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.monotonic() - start
    lines = [line for line in open(log, errors="replace").read().splitlines() if not simulator_line(line)]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and not any(v.startswith("BENCH FAIL") for v in verdicts)
    return name, period, run_name(plusargs), passed, seconds, status, log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out")
    parser.add_argument("--root", default=".")
    parser.add_argument("--period", action="append", required=True)
    parser.add_argument("--bench", action="append", help="main, eco2, extra, extra_eco2 (default: all that exist)")
    parser.add_argument("--test", action="append", help="only the runs with these plusargs entries")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run before +period_ns")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    found = benches(root)
    names = args.bench or list(found)
    for name in names:
        if name not in found:
            sys.exit(f"grade_runs: no bench {name} in {root}")

    with concurrent.futures.ThreadPoolExecutor(max(1, args.jobs // 4)) as pool:
        failures = [f for f in pool.map(lambda n: build(root, out, n, found[n][0], found[n][1]), names) if f]
    if failures:
        print("\n".join(failures))
        sys.exit(1)

    jobs = [(name, plusargs, period) for name in names for period in args.period for plusargs in found[name][2]
            if not args.test or plusargs in args.test]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda j: run(root, out, j[0], j[1], args.plusarg, j[2]), jobs))
    bad = 0
    for name, period, run_label, passed, seconds, status, log in results:
        verdict = "pass" if passed else "FAIL"
        print(f"{name:<11} {period:<7} {run_label:<22} {verdict}  {seconds:6.1f} s  exit {status}")
        if passed == args.expect_fail:
            bad += 1
    for name in names:
        for period in args.period:
            total = sum(r[4] for r in results if r[0] == name and r[1] == period)
            print(f"{name} at {period} ns: {total:.1f} s of runs together")
    if bad:
        print(f"grade_runs: {bad} runs {'passed' if args.expect_fail else 'failed'}")
        sys.exit(1)


if __name__ == "__main__":
    main()
