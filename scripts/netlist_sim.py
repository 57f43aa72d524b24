#!/usr/bin/env python3
# =============================================================================
# netlist_sim.py -- bench runs on a gate-level netlist
# =============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIB_GROUPS = ["AO_{}_TT_nldm_211120.lib.gz", "INVBUF_{}_TT_nldm_220122.lib.gz",
              "OA_{}_TT_nldm_211120.lib.gz", "SIMPLE_{}_TT_nldm_211120.lib.gz",
              "SEQ_{}_TT_nldm_220123.lib"]
DIVIDER_SCOPE = "u_clock_control.u_divider"
DIVIDER_FLOPS = ["half_divider", "quarter_divider[0]", "quarter_divider[1]"]
DIVIDER_MODELS = {"DFFHQN": "pae_divider_flop", "SDFH": "pae_divider_scan_flop"}
STARTS = [("seed1", ["+verilator+rand+reset+2", "+verilator+seed+1"]),
          ("seed2", ["+verilator+rand+reset+2", "+verilator+seed+2"]),
          ("seed3", ["+verilator+rand+reset+2", "+verilator+seed+3"]),
          ("ones",  ["+verilator+rand+reset+1"])]
INVERSE = {"INV": "BUFx2", "BUF": "INVx1"}
ACTIVITY_START = "seed1"


def fail(message):
    print(f"netlist_sim: {message}")
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        fail(f"{command[0]} failed (exit {result.returncode}), see {log}")


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def write_models(out):
    libraries = [os.path.join(LIB_DIR, "asap7sc7p5t_" + group.format(vt))
                 for vt in ("LVT", "RVT", "SLVT") for group in LIB_GROUPS]
    for library in libraries:
        if not os.path.isfile(library):
            fail(f"missing Liberty file {library}")
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    models = os.path.join(out, "cells.v")
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"],
        os.path.join(out, "yosys.log"))
    return models


# -----------------------------------------------------------------------------
# Netlist rewrite
# -----------------------------------------------------------------------------

# Only the divider flops change cell. Their instance names keep the RTL
# register names, with a suffix from synthesis and escaped brackets from
# OpenROAD.
def rewrite_dividers(text):
    for register in DIVIDER_FLOPS:
        escaped = re.escape(register).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
        pattern = re.compile(r"^(\s*)(\S+)(\s+\\" + re.escape(DIVIDER_SCOPE + ".") + escaped + r"(?:\$\S*)?\s*\()",
                             re.MULTILINE)
        matches = pattern.findall(text)
        if len(matches) != 1:
            fail(f"expected one flop for {DIVIDER_SCOPE}.{register}, found {len(matches)}")
        cell = matches[0][1]
        model = next((model for prefix, model in DIVIDER_MODELS.items() if cell.startswith(prefix)), None)
        if not model:
            fail(f"{DIVIDER_SCOPE}.{register} is a {cell}, which has no divider model")
        text = pattern.sub(lambda match: match.group(1) + model + match.group(3), text)
        print(f"  {DIVIDER_SCOPE}.{register:20s} {cell} -> {model}")
    return text


# Throwaway edit for the failure demonstration: the gate driving one net
# becomes its inverse.
def invert_driver(text, net):
    pattern = re.compile(r"^(\s*)((INV|BUF)x\w+?_ASAP7_75t_(\w+))(\s+\S+\s*\(\s*\.A\([^)]*\),\s*\.Y\("
                         + re.escape(net) + r"\)\s*\);)", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        fail(f"no inverter or buffer drives {net}")
    inverse = f"{INVERSE[match.group(3)]}_ASAP7_75t_{match.group(4)}"
    print(f"  driver of {net}: {match.group(2)} -> {inverse}")
    return text[:match.start()] + match.group(1) + inverse + match.group(5) + text[match.end():]


# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

# Verilator leaves out names that start with an underscore, which most cell
# instances of the netlist have, unless --trace-underscore is given. The
# dump sits in a module bound into the bench, so the bench stays as it is.
def write_activity_dump(out, bench_top, saif):
    path = os.path.join(out, "activity_dump.sv")
    with open(path, "w") as stream:
        stream.write("module pae_activity_dump;\n"
                     "  initial begin\n"
                     f"    $dumpfile(\"{saif}\");\n"
                     "    $dumpvars;\n"
                     "  end\n"
                     "endmodule\n\n"
                     f"bind {bench_top} pae_activity_dump activity_dump ();\n")
    return path


def activity_run(entries, wanted):
    names = [",".join(word.lstrip("+") for word in entry.split()) for entry in entries]
    if wanted:
        matches = [entry for entry, name in zip(entries, names) if name == wanted]
    else:
        matches = [entry for entry, name in zip(entries, names) if "workload" in name] or entries[:1]
    if len(matches) != 1:
        fail(f"no single bench run named {wanted or '*workload*'}")
    return matches[0]


# -----------------------------------------------------------------------------
# Bench runs
# -----------------------------------------------------------------------------

# Verilator's own closing lines start with "- "
def judge(log):
    lines = [line.rstrip() for line in open(log, errors="replace")]
    printed = [line for line in lines if line and not line.startswith("- ")]
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    if any(re.search(r"%Error|%Fatal|Assertion failed", line) for line in lines):
        return "error"
    if not printed or printed[-1] != "BENCH PASS":
        return "no BENCH PASS"
    return "PASS"


def bench_run(bench, name, arguments, out, timeout):
    log = os.path.join(out, "runs", name + ".log")
    with open(log + ".cmd", "w") as stream:
        stream.write(f"cd {ROOT} && {bench} {' '.join(arguments)}\n")
    start = time.time()
    with open(log, "w") as stream:
        try:
            returncode = subprocess.run([bench] + arguments, cwd=ROOT, stdout=stream,
                                        stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            returncode = "timeout"
    verdict = judge(log) if returncode == 0 else f"exit {returncode}"
    return name, verdict, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--invert-driver", metavar="NET")
    parser.add_argument("--activity", metavar="SAIF",
                        help="run one bench run from one start and write its activity")
    parser.add_argument("--activity-run", metavar="NAME",
                        help="bench run for --activity (default: the run named *workload*)")
    arguments = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    if not os.path.isfile(arguments.netlist):
        fail(f"missing netlist {arguments.netlist}")
    design = json.load(open(os.path.join(ROOT, "design.json")))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    out = os.path.abspath(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(os.path.join(out, "runs"))
    began = time.time()

    print(f"models from Liberty, netlist {arguments.netlist}")
    models = write_models(out)
    text = rewrite_dividers(open(arguments.netlist).read())
    if arguments.invert_driver:
        text = invert_driver(text, arguments.invert_driver)
    netlist = os.path.join(out, "netlist.v")
    open(netlist, "w").write(text)

    # Build
    own_cells = sorted(os.path.join(ROOT, "tb/cells", name)
                       for name in os.listdir(os.path.join(ROOT, "tb/cells")))
    macros = sorted(os.path.join(ROOT, "tb/macros", name)
                    for name in os.listdir(os.path.join(ROOT, "tb/macros")) if name.endswith(".sv"))
    sources = [models] + own_cells + macros + [netlist] + [os.path.join(ROOT, name)
                                                           for name in bench["files"]]
    tracing = []
    if arguments.activity:
        saif = os.path.abspath(arguments.activity)
        os.makedirs(os.path.dirname(saif), exist_ok=True)
        if os.path.exists(saif):
            os.remove(saif)
        sources.append(write_activity_dump(out, bench["top"], saif))
        tracing = ["--trace-saif", "--trace-underscore"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "--x-initial", "unique", "--x-assign", "unique"] + tracing + [
               "--top-module", bench["top"], "--Mdir", os.path.join(out, "obj"), "-o", "bench",
               "-j", str(arguments.jobs)] + sources
    with open(os.path.join(out, "build.cmd"), "w") as stream:
        stream.write(" ".join(command) + "\n")
    build_start = time.time()
    run(command, os.path.join(out, "build.log"), cwd=ROOT)
    print(f"build {time.time() - build_start:.0f} s")

    # Runs
    executable = os.path.join(out, "obj", "bench")
    entries = bench["plusargs"]
    starts = STARTS
    if arguments.activity:
        entries = [activity_run(entries, arguments.activity_run)]
        starts = [start for start in STARTS if start[0] == ACTIVITY_START]
    jobs = []
    for entry in entries:
        name = ",".join(word.lstrip("+") for word in entry.split())
        for start, start_arguments in starts:
            jobs.append((f"{name}.{start}", start_arguments + entry.split() + [f"+period_ns={period}"]))
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda job: bench_run(executable, job[0], job[1], out,
                                                      arguments.timeout), jobs))

    failures = 0
    with open(os.path.join(out, "summary.txt"), "w") as summary:
        for name, verdict, seconds in results:
            line = f"{verdict:14s} {seconds:6.1f} s  {name}"
            print(line)
            summary.write(line + "\n")
            failures += verdict != "PASS"
        line = f"{len(results) - failures} of {len(results)} runs pass, {time.time() - began:.0f} s in all"
        print(line)
        summary.write(line + "\n")
        if arguments.activity and not failures:
            if not os.path.isfile(saif) or os.path.getsize(saif) == 0:
                line = f"no activity written to {saif}"
                failures += 1
            else:
                line = f"activity of {jobs[0][0]} in {saif} ({os.path.getsize(saif) / 1e6:.1f} MB)"
            print(line)
            summary.write(line + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
