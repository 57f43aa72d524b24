#!/usr/bin/env python3
# =============================================================================
# fourstate_sim.py -- four-state start-up simulation in Icarus
# =============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

ROOT = netlist_sim.ROOT
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

# Icarus warns on every constant part-select in an always_* block and makes
# the block sensitive to the whole vector, which changes no result.
BENIGN_SORRY = "constant selects in always_* processes are not fully supported"

# Throwaway edits for the failure demonstration, applied to a copy
BREAKS = {
    "grant-count": ("rtl/pae_grant_port.sv", "      count           <= 3'd0;\n", ""),
}

CONTROL_OUTPUTS = ["grant_ready", "result_valid", "ring_out_valid", "scan_out"]
GRANT_ONU = 5


class SimError(Exception):
    pass


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

def check_tools(tools):
    for tool in tools:
        if not shutil.which(tool):
            raise SimError(f"{tool} not found on PATH")


# The benches use SystemVerilog that older Icarus releases refuse
def check_icarus():
    check_tools(["iverilog", "vvp"])
    banner = subprocess.run(["iverilog", "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)", banner)
    if not match or int(match.group(1)) < 13:
        raise SimError(f"Icarus Verilog 13 or later needed, {shutil.which('iverilog')} is "
                       f"{match.group(0) if match else 'of unknown version'}")


def own_models():
    cells = sorted(os.path.join(ROOT, "tb/cells", name) for name in os.listdir(os.path.join(ROOT, "tb/cells")))
    macros = sorted(os.path.join(ROOT, "tb/macros", name)
                    for name in os.listdir(os.path.join(ROOT, "tb/macros")) if name.endswith(".sv"))
    return cells + macros


# netlist_sim reports its own failures with sys.exit
def liberty_models(work):
    try:
        return netlist_sim.write_models(work)
    except SystemExit:
        raise SimError(f"cell models from Liberty failed, see {work}/yosys.log")


def rtl_files(work, break_name=None, breaks=BREAKS):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    files = [os.path.join(ROOT, name) for name in design["files"]]
    for name in files:
        if not os.path.isfile(name):
            raise SimError(f"missing RTL file {name}")
    if break_name:
        relative, old, new = breaks[break_name]
        text = open(os.path.join(ROOT, relative)).read()
        if text.count(old) != 1:
            raise SimError(f"break {break_name}: the edited text occurs {text.count(old)} times in {relative}")
        broken = os.path.join(work, os.path.basename(relative))
        open(broken, "w").write(text.replace(old, new))
        files = [broken if name == os.path.join(ROOT, relative) else name for name in files]
        print(f"  broken copy {broken} ({break_name})")
    return files


def netlist_file(netlist, work):
    if not os.path.isfile(netlist):
        raise SimError(f"missing netlist {netlist}")
    if netlist.endswith(".odb"):
        check_tools(["openroad"])
        written = os.path.join(work, "from_odb.v")
        log = os.path.join(work, "write_verilog.log")
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1",
                                 os.path.join(ROOT, "scripts/scan_shift.tcl")],
                                stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=600,
                                env=dict(os.environ, INPUT_DB=os.path.abspath(netlist), OUTPUT_VERILOG=written))
        if result.returncode != 0 or not os.path.isfile(written):
            raise SimError(f"openroad wrote no netlist from {netlist}, see {log}")
        netlist = written
    text = open(netlist).read()
    try:
        text = netlist_sim.rewrite_dividers(text)
    except SystemExit:
        raise SimError("divider flops not found in the netlist")
    return text


# Cells with no logic (taps, fillers, decaps) get empty modules here
def physical_stubs(text, work, model_files):
    defined = set()
    for name in model_files:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(name).read(), re.MULTILINE))
    defined.add("pae")
    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.MULTILINE)) - {"module", "input", "output",
                                                                             "wire", "assign"}
    missing = sorted(used - defined)
    stubs = [cell for cell in missing if PHYSICAL_CELLS.match(cell)]
    unknown = [cell for cell in missing if not PHYSICAL_CELLS.match(cell)]
    if unknown:
        raise SimError(f"no model for cells {' '.join(unknown[:8])}")
    path = os.path.join(work, "physical_cells.v")
    with open(path, "w") as stream:
        stream.write("// Generated by scripts/fourstate_sim.py: cells with no logic\n")
        for cell in stubs:
            stream.write(f"module {cell}; endmodule\n")
    return path


# -----------------------------------------------------------------------------
# Probes
# -----------------------------------------------------------------------------

def instance_pins(text, instance):
    match = re.search(r"\\" + re.escape(instance) + r"\s+\(([^;]*)\);", text)
    if not match:
        raise SimError(f"instance {instance} not in the netlist")
    return dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)", match.group(1)))


def reference(net):
    return "dut." + net.strip() + (" " if net.startswith("\\") else "")


# A register bit of the netlist, read from the QN or Q pin of its flop
def flop_value(text, register):
    escaped = re.escape(register).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
    names = re.findall(r"\\(" + escaped + r"(?:\$\S*)?)\s+\(", text)
    if len(names) != 1:
        return None
    pins = instance_pins(text, names[0])
    if "QN" in pins:
        return "~" + reference(pins["QN"])
    if "Q" in pins:
        return reference(pins["Q"])
    return None


def write_probes(work, netlist_text, wanted):
    lines = ["// Generated by scripts/fourstate_sim.py: probes into dut"]
    defines = []
    if netlist_text is None:
        rtl = {"clk_half": "dut.clk_half", "clk_quarter": "dut.clk_quarter",
               "time_base": "dut.u_clock_control.time_base", "sync_error": "dut.u_clock_control.sync_error"}
        for name in wanted:
            lines.append(f"assign probe_{name} = {rtl[name]};")
    else:
        for name in wanted:
            if name in ("clk_half", "clk_quarter"):
                mux = "u_clock_control.u_{}_mux.u_mux".format(name.split("_")[1])
                pins = instance_pins(netlist_text, mux)
                if "Y" not in pins:
                    raise SimError(f"{mux} has no Y connection")
                lines.append(f"assign probe_{name} = {reference(pins['Y'])};")
            elif name == "sync_error":
                value = flop_value(netlist_text, "u_clock_control.sync_error")
                if value is None:
                    raise SimError("flop u_clock_control.sync_error not in the netlist")
                lines.append(f"assign probe_{name} = {value};")
            elif name == "time_base":
                bits = [flop_value(netlist_text, f"u_clock_control.time_base[{bit}]") for bit in range(32)]
                if None in bits:
                    print("  time base flops not all found in the netlist, time base not probed")
                    defines.append("NO_TIME_BASE")
                    continue
                lines.append("assign probe_time_base = {" + ", ".join(reversed(bits)) + "};")
    path = os.path.join(work, "pae_probes.svh")
    open(path, "w").write("\n".join(lines) + "\n")
    print(f"  probes in {path}")
    return defines


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

def prepare(work, netlist, break_name, bench, probes, breaks=BREAKS):
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    check_icarus()
    check_tools(["yosys"])
    bench_file = os.path.join(ROOT, "tb", bench + ".sv")
    if not os.path.isfile(bench_file):
        raise SimError(f"missing bench {bench_file}")
    models = [liberty_models(work)] + own_models()
    defines = []
    if netlist:
        text = netlist_file(netlist, work)
        netlist_copy = os.path.join(work, "netlist.v")
        open(netlist_copy, "w").write(text)
        design = [physical_stubs(text, work, models), netlist_copy]
        defines = ["NETLIST"] + write_probes(work, text, probes)
    else:
        design = rtl_files(work, break_name, breaks)
        defines = write_probes(work, None, probes)
    executable = os.path.join(work, bench + ".vvp")
    command = ["iverilog", "-g2012", "-o", executable, "-s", bench, "-I", work] + \
              [f"-D{define}" for define in defines] + models + design + [bench_file]
    open(os.path.join(work, "compile.cmd"), "w").write(" ".join(command) + "\n")
    log = os.path.join(work, "compile.log")
    started = time.time()
    try:
        result = subprocess.run(command, cwd=work, stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=900)
    except subprocess.TimeoutExpired:
        raise SimError(f"iverilog timed out, see {log}")
    lines = open(log, errors="replace").read().splitlines()
    serious = [line for line in lines
               if re.search(r"(?i)\berror\b|\bsorry\b", line) and BENIGN_SORRY not in line]
    if result.returncode != 0 or serious or not os.path.isfile(executable):
        raise SimError(f"iverilog failed (exit {result.returncode}): {serious[0] if serious else ''} see {log}")
    print(f"  compiled in {time.time() - started:.1f} s")
    return executable


# Error lines from the design, the bench or the simulator are returned apart,
# so that the run is still judged and both show in the verdict
def simulate(executable, plusargs, log, timeout):
    command = ["vvp", "-n", executable] + plusargs
    open(log + ".cmd", "w").write(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=os.path.dirname(executable), stdout=open(log, "w"),
                                stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimError(f"vvp timed out after {timeout} s, see {log}")
    lines = open(log, errors="replace").read().splitlines()
    if result.returncode != 0:
        raise SimError(f"vvp failed (exit {result.returncode}), see {log}")
    errors = [line.strip() for line in lines if re.search(r"(?i)\berror\b|\bfatal\b|\bassert", line)]
    return lines, errors


def error_failures(errors):
    if not errors:
        return []
    return [f"{len(errors)} error lines in the simulation, the first: {errors[0]}"]


# One line of each kind, with its fields as key and value pairs after the label
def parse_lines(lines, patterns):
    found = {}
    for key, pattern in patterns.items():
        matches = [re.fullmatch(pattern, line.strip()) for line in lines]
        matches = [match for match in matches if match]
        if len(matches) != 1:
            raise SimError(f"expected one line '{key}' in the simulation output, found {len(matches)}")
        found[key] = matches[0].groupdict()
    return found


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------

NUMBER = r"-?\d+"
PATTERNS = {
    "mode": r"MODE (?P<mode>rtl|netlist) sync (?P<sync>sent|withheld)",
    "end": r"END (?P<reason>\w+) at (?P<time>\d+)",
    "tie": rf"TIE scan_out value 0 off_tie (?P<off_tie>{NUMBER})",
    "result": rf"DATA result_data results (?P<results>{NUMBER}) unknown (?P<unknown>{NUMBER}) "
              r"status (?P<status>\w+) onu (?P<onu>\w+)",
    "ring": rf"DATA ring_out_data flits (?P<flits>{NUMBER}) unknown (?P<unknown>{NUMBER}) "
            rf"ring_errors (?P<errors>{NUMBER})",
}
for clock in ("clk_half", "clk_quarter"):
    PATTERNS[clock + " before"] = rf"DIVIDED {clock} before_sync samples (?P<samples>{NUMBER}) " \
                                  rf"unknown (?P<unknown>{NUMBER})"
    PATTERNS[clock + " after"] = rf"DIVIDED {clock} after_sync from_ns (?P<start>{NUMBER}) " \
                                 rf"samples (?P<samples>{NUMBER}) unknown (?P<unknown>{NUMBER}) " \
                                 rf"first_unknown_ns (?P<first>{NUMBER})"
for port in CONTROL_OUTPUTS:
    PATTERNS[port] = rf"OUTPUT {port} clock (?P<clock>\w+) from_ns (?P<start>{NUMBER}) " \
                     rf"samples (?P<samples>{NUMBER}) in_reset (?P<in_reset>{NUMBER}) " \
                     rf"after_release (?P<after>{NUMBER}) first_unknown_ns (?P<first>{NUMBER}) " \
                     rf"first_known_ns (?P<known>{NUMBER})"


def judge(found, netlist):
    rows = []
    failures = []

    def row(item, window, samples, unknown, verdict, failure=None):
        rows.append((item, window, str(samples), str(unknown), verdict))
        if failure:
            failures.append(failure)

    for clock in ("clk_half", "clk_quarter"):
        before = {key: int(value) for key, value in found[clock + " before"].items()}
        shown = before["samples"] > 0 and before["unknown"] == before["samples"]
        row(f"{clock} before sync", "0 ns to the sync pulse", before["samples"], before["unknown"],
            "unknown as expected" if shown else "FAIL",
            None if shown else f"{clock} known before the sync pulse ({before['samples'] - before['unknown']} "
                               f"of {before['samples']} samples), so the start is not four-state")
    for clock in ("clk_half", "clk_quarter"):
        after = {key: int(value) for key, value in found[clock + " after"].items()}
        good = after["samples"] > 0 and after["unknown"] == 0
        row(f"{clock} after sync", f"{after['start']} ns to the end", after["samples"], after["unknown"],
            "known" if good else "FAIL",
            None if good else f"{clock} unknown after the sync pulse ({after['unknown']} of {after['samples']} "
                              f"samples, first at {after['first']} ns)")

    for port in CONTROL_OUTPUTS:
        fields = found[port]
        samples, in_reset, after = int(fields["samples"]), int(fields["in_reset"]), int(fields["after"])
        window = f"{fields['start']} ns to the end ({fields['clock']})"
        if port == "scan_out" and netlist:
            row(port, window, samples, in_reset + after, "not judged on a netlist")
            continue
        good = samples > 0 and in_reset + after == 0
        failure = None
        if samples == 0:
            failure = f"{port} never checked"
        elif not good:
            failure = (f"{port} unknown from {fields['first']} ns ({in_reset} samples before the release, "
                       f"{after} after, of {samples})")
        row(port, window, samples, in_reset + after, "known" if good else "FAIL", failure)

    if not netlist:
        off_tie = int(found["tie"]["off_tie"])
        row("scan_out tied value", "as scan_out", found["scan_out"]["samples"], "-",
            "0 throughout" if off_tie == 0 else "FAIL",
            None if off_tie == 0 else f"scan_out left its tied value 0 in {off_tie} samples")

    result = found["result"]
    good = (int(result["results"]) >= 1 and int(result["unknown"]) == 0 and result["onu"] == str(GRANT_ONU)
            and result["status"].isdigit())
    row("result_data while valid", "grant result", result["results"], result["unknown"],
        f"status {result['status']}, ONU {result['onu']}" if good else "FAIL",
        None if good else (f"result of the grant missing or unknown ({result['results']} results, "
                           f"{result['unknown']} unknown, status {result['status']}, ONU {result['onu']})"))
    ring = found["ring"]
    good = int(ring["flits"]) >= 4 and int(ring["unknown"]) == 0 and int(ring["errors"]) == 0
    row("ring_out_data while valid", "four ring responses", ring["flits"], ring["unknown"],
        "known, as expected" if good else "FAIL",
        None if good else (f"ring responses missing, wrong or unknown ({ring['flits']} flits, {ring['unknown']} "
                           f"unknown, {ring['errors']} errors)"))

    if found["end"]["reason"] != "done":
        failures.append(f"bench ended by its {found['end']['reason']} at {found['end']['time']} ns")
    return rows, failures


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--break", dest="break_name", choices=sorted(BREAKS))
    parser.add_argument("--withhold-sync", action="store_true")
    parser.add_argument("--timeout", type=int, default=120)
    arguments = parser.parse_args()
    if arguments.netlist and arguments.break_name:
        parser.error("--break edits the RTL and cannot be given with --netlist")

    began = time.time()
    work = os.path.abspath(arguments.work)
    flavour = "netlist " + arguments.netlist if arguments.netlist else "RTL"
    report = [f"Four-state start-up simulation of pae, {flavour}",
              "Written by scripts/fourstate_sim.py with tb/fourstate_tb.sv in Icarus Verilog (iverilog -g2012).", ""]
    if arguments.break_name:
        report.append(f"Broken input: {arguments.break_name} ({BREAKS[arguments.break_name][0]} edited in a copy).")
    if arguments.withhold_sync:
        report.append("Broken input: the sync pulse is withheld.")
    print(f"fourstate_sim: {flavour}")
    verdict = "FOURSTATE FAIL"
    try:
        executable = prepare(work, arguments.netlist, arguments.break_name, "fourstate_tb",
                             ["clk_half", "clk_quarter"])
        plusargs = ["+sync_withheld"] if arguments.withhold_sync else []
        log = os.path.join(work, "fourstate.log")
        lines, errors = simulate(executable, plusargs, log, arguments.timeout)
        found = parse_lines(lines, PATTERNS)
        if (found["mode"]["mode"] == "netlist") != bool(arguments.netlist):
            raise SimError("the bench was built for the other flavour")
        rows, failures = judge(found, bool(arguments.netlist))
        failures += error_failures(errors)
        report += ["Every flop and memory starts at X. All four resets are asserted from 0 ns, the first sync",
                   "pulse is sampled at 16.5 ns, later ones every 64 core cycles, and the resets are released",
                   "at 48 ns. After the release the bench reads the ID register, writes the context word of",
                   "ONU 5 over the ring, sends one grant with zero samples and reads STATUS (sync phase error",
                   "bit clear) once the result is sent. Each control output is checked from the sixth rising edge of its own clock",
                   "after the sync pulse, or from the release if that comes first, to the end of the run. It is",
                   "sampled at every clk_core falling edge and watched for any change to X or Z in between.", ""]
        report += table(rows, ("Signal", "Window", "Samples", "Unknown", "Result"))
        report.append("")
        for line in lines:
            if line.startswith(("RING", "GRANT")):
                report.append(line)
        report.append(f"Simulated to {found['end']['time']} ns in {time.time() - began:.1f} s "
                      f"(log {log}).")
        verdict = "FOURSTATE PASS" if not failures else "FOURSTATE FAIL " + "; ".join(failures)
    except SimError as error:
        verdict = f"FOURSTATE FAIL {error}"
    except (OSError, ValueError, KeyError) as error:
        verdict = f"FOURSTATE FAIL {type(error).__name__}: {error}"
    report += ["", verdict]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[3:]))
    sys.exit(0 if verdict == "FOURSTATE PASS" else 1)


if __name__ == "__main__":
    main()
