#!/usr/bin/env python3
# =============================================================================
# phase_sim.py -- divider phase at every reset release offset
# =============================================================================

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import textwrap
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fourstate_sim import ROOT, SimError, error_failures, parse_lines, prepare, simulate, table  # noqa: E402

# Bench plan, as in tb/phase_tb.sv
FIRST_SYNC = 20
SYNC_PERIOD = 16
DOMAIN_LENGTH = 32
TIME_EDGE = 600

# Interface specification, section 3: the core edge two after the sampled
# sync pulse is a common rising edge of clk_half and clk_quarter.
COMMON_EDGE = 2
EXPECTED = {"clk_half": "0,2", "clk_quarter": "2"}

RUNS = [(f"offset {offset}", offset, "none") for offset in range(SYNC_PERIOD)] + \
       [(f"{domain} alone", 8, domain) for domain in ("core", "half", "quarter")]

# Throwaway edit for the failure demonstration: the dividers load while the
# common reset lasts instead of at the sync pulse, so they start at the release
BREAKS = {
    "divider-load": ("rtl/pae_clock_control.sv",
                     "    .load                (load),",
                     "    .load                (clock_reset),"),
}

NUMBER = r"-?\d+"
LIST = r"none|\d(?:,\d)*"
PATTERNS = {
    "run": rf"RUN mode (?P<mode>rtl|netlist) offset (?P<offset>{NUMBER}) domain (?P<domain>\w+) "
           rf"release (?P<release>{NUMBER}) domain_edges (?P<domain_edges>{NUMBER},{NUMBER}) "
           rf"first_sync (?P<first_sync>{NUMBER}) last_load (?P<last_load>{NUMBER}) "
           rf"sent (?P<sent>{NUMBER}) left_out (?P<left_out>{NUMBER})",
    "misplaced": rf"MISPLACED (?P<count>{NUMBER})",
    "domain": rf"DOMAIN pins_low (?P<pins_low>{NUMBER}) ready_before (?P<ready_before>{NUMBER}) "
              rf"ready_low_during (?P<ready_low>{NUMBER})",
    "time_base": rf"TIMEBASE edge (?P<edge>{NUMBER}) value (?P<value>\w+)",
    "sync_error": r"SYNC_ERROR (?P<value>[01xz])",
    "end": r"END done",
}
for clock in ("clk_half", "clk_quarter"):
    PATTERNS[clock] = rf"CLOCK {clock} rises (?P<rises>{NUMBER}) first (?P<first>{NUMBER}) " \
                      rf"all (?P<all>{LIST}) after_release (?P<after_release>{LIST}) " \
                      rf"irregular (?P<irregular>{NUMBER}) after_pulse (?P<after_pulse>{LIST})"


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def one_run(executable, work, name, offset, domain, timeout):
    log = os.path.join(work, name.replace(" ", "_") + ".log")
    lines, errors = simulate(executable, [f"+offset={offset}", f"+domain_reset={domain}"], log, timeout)
    found = parse_lines(lines, PATTERNS)
    run = found["run"]
    failures = error_failures(errors)
    if int(run["offset"]) != offset or run["domain"] != domain:
        raise SimError(f"{name}: the bench ran offset {run['offset']} domain {run['domain']}")

    # Own checks of the run
    for clock, period in (("clk_half", 2), ("clk_quarter", 4)):
        fields = found[clock]
        if int(fields["rises"]) == 0:
            failures.append(f"{clock} never rose")
            continue
        if int(fields["irregular"]) != 0:
            failures.append(f"{clock} has {fields['irregular']} periods other than {period} core cycles")
        if fields["all"] != fields["after_release"]:
            failures.append(f"{clock} rises at {fields['all']} mod 4 in all, {fields['after_release']} after the release")
        if int(fields["first"]) != FIRST_SYNC + COMMON_EDGE:
            failures.append(f"{clock} first rose at edge {fields['first']}, not {FIRST_SYNC + COMMON_EDGE}")
    if int(found["misplaced"]["count"]) != 0:
        failures.append(f"{found['misplaced']['count']} divided edges off the clk_core edges")
    if found["sync_error"]["value"] != "0":
        failures.append(f"sync phase error bit is {found['sync_error']['value']}")

    # The time base after edge TIME_EDGE - 1 counts clk_quarter cycles from
    # edge 2 of the last pulse taken in reset
    last_load = int(run["last_load"])
    model = (TIME_EDGE - 1 - (last_load + COMMON_EDGE)) // 4
    value = found["time_base"]["value"]
    if value == "none":
        time_base = "not probed"
    elif not value.isdigit():
        time_base = value
        failures.append(f"time base is {value}")
    else:
        time_base = f"{value} ({int(value) - model:+d})"
        if int(value) != model:
            failures.append(f"time base {value} at edge {TIME_EDGE}, {model} counted from edge {last_load}")

    # A domain reset must reach the pins and, for clk_half and clk_quarter,
    # the grant port
    domain_fields = {key: int(number) for key, number in found["domain"].items()}
    if domain != "none":
        if domain_fields["pins_low"] != DOMAIN_LENGTH:
            failures.append(f"rst_{domain}_n low for {domain_fields['pins_low']} cycles, not {DOMAIN_LENGTH}")
        if domain in ("half", "quarter") and not (domain_fields["ready_before"] and domain_fields["ready_low"]):
            failures.append(f"grant_ready did not fall in the {domain} reset")
    elif domain_fields["pins_low"] != 0:
        failures.append("a reset pin fell after the release")

    release = int(run["release"])
    row = (name, str(release), str((release - FIRST_SYNC) % SYNC_PERIOD), str((release - FIRST_SYNC) % 4),
           run["last_load"], run["left_out"], found["clk_half"]["after_release"],
           found["clk_quarter"]["after_release"], found["clk_quarter"]["after_pulse"], time_base,
           found["sync_error"]["value"], "pass" if not failures else "FAIL")
    measured = (found["clk_half"]["all"], found["clk_quarter"]["all"], found["clk_quarter"]["after_pulse"])
    record = {"run": name, "offset": offset, "domain": domain, "release": release,
              "phase": (release - FIRST_SYNC) % SYNC_PERIOD,
              "clk_half": found["clk_half"]["after_release"], "clk_quarter": found["clk_quarter"]["after_release"],
              "half_after_pulse": found["clk_half"]["after_pulse"],
              "quarter_after_pulse": found["clk_quarter"]["after_pulse"],
              "result": "pass" if not failures else "FAIL"}
    return row, measured, [f"{name}: {failure}" for failure in failures], record


# -----------------------------------------------------------------------------
# All runs
# -----------------------------------------------------------------------------

def simulate_all(arguments, parser):
    if arguments.netlist and arguments.break_name:
        parser.error("--break edits the RTL and cannot be given with --netlist")

    began = time.time()
    work = os.path.abspath(arguments.work)
    flavour = "netlist " + arguments.netlist if arguments.netlist else "RTL"
    data_path = os.path.splitext(arguments.report)[0] + ".json"
    if os.path.exists(data_path):
        os.remove(data_path)
    report = [f"Divider phase simulation of pae, {flavour}",
              "Written by scripts/phase_sim.py with tb/phase_tb.sv in Icarus Verilog (iverilog -g2012).", ""]
    if arguments.break_name:
        report.append(f"Broken input: {arguments.break_name} ({BREAKS[arguments.break_name][0]} edited in a copy).")
        report.append("")
    print(f"phase_sim: {flavour}")
    verdict = "PHASE FAIL"
    records = []
    try:
        executable = prepare(work, arguments.netlist, arguments.break_name, "phase_tb",
                             ["clk_half", "clk_quarter", "time_base", "sync_error"], BREAKS)
        with concurrent.futures.ThreadPoolExecutor(max(1, min(arguments.jobs, 4))) as pool:
            results = list(pool.map(lambda run: one_run(executable, work, *run, arguments.timeout), RUNS))
        records = [record for _, _, _, record in results]

        failures = [failure for _, _, run_failures, _ in results for failure in run_failures]
        phases = {measured for _, measured, _, _ in results}
        if len(phases) > 1:
            quarter = sorted({measured[1] for measured in phases})
            failures.insert(0, f"clk_quarter phase differs between runs (rises at {' or '.join(quarter)} mod 4 "
                               f"from the sync pulse)")
        for clock, index in (("clk_half", 0), ("clk_quarter", 1)):
            seen = sorted({measured[index] for measured in phases})
            if seen != [EXPECTED[clock]]:
                failures.append(f"{clock} rises at {' or '.join(seen)} mod 4 from the sync pulse, "
                                f"the interface specification gives {EXPECTED[clock]}")

        report += [
            "Sync pulses lie on a grid of 16 clk_core cycles, from the pulse sampled at core edge 20. The four",
            "resets are asserted from 0 ns and released together at edge 68 + K for every offset K from 0 to",
            "15, so the release meets every phase of the sync interval. A grid pulse within four edges of",
            "a reset edge, four included, is left out, which keeps the keep-out and leaves every interval a",
            "multiple of four. The last three runs release at offset 8 and then hold one reset pin alone",
            "low from edge 268 for 32 cycles. Each run lasts 640 core cycles.", "",
            "Residues are rising edges of the divided clock counted in clk_core edges from the first sync",
            "pulse, modulo 4. The interface specification puts a common rising edge of clk_half and",
            "clk_quarter on edge 2 after every sampled sync pulse. The time base is read at edge 600 and",
            "compared with a count of clk_quarter cycles from edge 2 of the last pulse taken in reset.", ""]
        header = ("Run", "Release", "Mod 16", "Mod 4", "Last load", "Left out", "clk_half",
                  "clk_quarter", "Pulse to clk_quarter", "Time base", "Sync error", "Result")
        report.append("Measured phase of every run:")
        report.append("")
        report += table([row for row, _, _, _ in results], header)
        report += ["", f"{len(RUNS)} runs in {time.time() - began:.1f} s, logs in {work}."]
        verdict = "PHASE PASS" if not failures else "PHASE FAIL " + "; ".join(failures[:12])
        if len(failures) > 12:
            verdict += f"; {len(failures) - 12} more"
    except SimError as error:
        verdict = f"PHASE FAIL {error}"
    except (OSError, ValueError, KeyError) as error:
        verdict = f"PHASE FAIL {type(error).__name__}: {error}"
    report += ["", verdict]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    open(arguments.report, "w").write("\n".join(report) + "\n")

    # Runs and verdict for the result document
    source = {"flavour": "netlist" if arguments.netlist else "RTL",
              "design": os.path.abspath(arguments.netlist) if arguments.netlist else rtl_identity(),
              "broken": arguments.break_name, "runs": records, "verdict": verdict}
    json.dump(source, open(data_path, "w"), indent=1)
    print("\n".join(report[3:]))
    sys.exit(0 if verdict == "PHASE PASS" else 1)


# Commit of the RTL, and the files that differ from it. Only read-only git
# commands are used, and a tree that is no git checkout is named as such.
def rtl_identity():
    design = json.load(open(os.path.join(ROOT, "design.json")))
    try:
        commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = []
        for name in design["files"]:
            listed = subprocess.run(["git", "-C", ROOT, "ls-tree", "HEAD", name], capture_output=True,
                                    text=True, check=True).stdout.split()
            current = subprocess.run(["git", "-C", ROOT, "hash-object", name], capture_output=True,
                                     text=True, check=True).stdout.strip()
            if len(listed) < 3 or listed[2] != current:
                changed.append(name)
    except (OSError, subprocess.CalledProcessError):
        return "files of design.json, no git commit found"
    if changed:
        return f"commit {commit} with local changes to {', '.join(changed)}"
    return f"commit {commit}"


# -----------------------------------------------------------------------------
# Result document
# -----------------------------------------------------------------------------

def write_result(arguments):
    sources = []
    for path in arguments.sources:
        if not os.path.isfile(path):
            print(f"PHASE ERROR: no simulation data {path}")
            sys.exit(2)
        try:
            sources.append(json.load(open(path)))
        except ValueError as error:
            print(f"PHASE ERROR: cannot read {path}: {error}")
            sys.exit(2)
    flavours = [source["flavour"] for source in sources]
    if flavours.count("RTL") != 1 or flavours.count("netlist") > 1 or len(flavours) > 2:
        print(f"PHASE ERROR: one RTL and at most one netlist run expected, got {', '.join(flavours)}")
        sys.exit(2)
    sources.sort(key=lambda source: source["flavour"] != "RTL")
    rtl = sources[0]
    netlist = sources[1] if len(sources) > 1 else None

    # Every run of every flavour, and the same phase in all of them
    failures = []
    for source in sources:
        if source["broken"]:
            failures.append(f"the {source['flavour']} run used the broken input {source['broken']}")
        if len(source["runs"]) != len(RUNS):
            failures.append(f"the {source['flavour']} simulation gave {len(source['runs'])} of {len(RUNS)} runs")
        if source["verdict"] != "PHASE PASS":
            failures.append(f"the {source['flavour']} simulation failed: {source['verdict'][11:]}")
    measured = {(record["clk_half"], record["clk_quarter"], record["half_after_pulse"],
                 record["quarter_after_pulse"]) for source in sources for record in source["runs"]}
    if len(measured) > 1:
        failures.append(f"the divided clocks land in {len(measured)} different phases")

    rows = []
    netlist_runs = {record["run"]: record for record in netlist["runs"]} if netlist else {}
    for record in rtl["runs"]:
        other = netlist_runs.get(record["run"])
        row = [record["run"], str(record["release"]), str(record["phase"])] + \
            [record[name].replace(",", ", ") for name in ("clk_half", "clk_quarter", "quarter_after_pulse")]
        if netlist:
            row += [other[name].replace(",", ", ") for name in ("clk_half", "clk_quarter", "quarter_after_pulse")] \
                if other else ["-", "-", "-"]
        row.append("pass" if record["result"] == "pass" and (not netlist or (other and other["result"] == "pass"))
                   else "FAIL")
        rows.append(row)

    names = ["clk_half", "clk_quarter", "pulse"]
    if netlist:
        names = [f"RTL {name}" for name in names] + [f"Netlist {name}" for name in names]
    else:
        names = ["clk_half", "clk_quarter", "Pulse"]
    header = ["Run", "Release edge", "Release phase"] + names + ["Result"]

    if failures:
        verdict = "PHASE FAIL " + "; ".join(failures)
    elif netlist:
        verdict = "PHASE PASS on the RTL and the netlist, every run in the same phase"
    else:
        verdict = "PHASE PASS on the RTL, every run in the same phase (netlist not simulated)"

    if netlist and arguments.run:
        netlist_name = f"the final netlist of run {arguments.run} ({os.path.basename(netlist['design'])})"
    elif netlist:
        netlist_name = f"the netlist {netlist['design']}"
    generated = f".. Generated by scripts/phase_sim.py from the RTL at {rtl['design']}"
    if netlist:
        generated += f" and {netlist_name}"
    title = "Sichuan-PAE divider phase simulation"

    def paragraph(words):
        return textwrap.wrap(" ".join(words.split()), 76) + [""]

    text = [generated + ".", "", "=" * len(title), title, "=" * len(title), "",
            "1. Simulation", "=============", ""]
    text += paragraph(f"""
        The phase testbench drives sync pulses on a grid of {SYNC_PERIOD} clk_core cycles, from the
        pulse sampled at core edge {FIRST_SYNC}, and holds the four reset pins asserted from time
        zero. They are released together at edge 68 + K for every offset K from 0 to 15,
        which puts the release at every phase of the sync interval. A grid pulse within
        four edges of a reset edge, the fourth included, is left out, as the chip must
        do. Three more runs release at offset 8 and then reset one core-derived domain
        alone for {DOMAIN_LENGTH} cycles from edge 268. Each run lasts 640 clk_core cycles in
        Icarus Verilog. The divider flops of a netlist are modelled as in the bench runs
        on the netlist.""")
    simulated = f"The RTL is taken at {rtl['design']}."
    simulated += f" The netlist is {netlist_name}." if netlist else " No netlist was simulated for this result."
    text += paragraph(simulated)
    text += ["2. Phase at each release", "========================", ""]
    text += paragraph(f"""
        Each rising edge of a divided clock after the release is counted in clk_core
        edges from the sync pulse, modulo 4. The interface specification puts a common
        rising edge of clk_half and clk_quarter on edge {COMMON_EDGE} after every sampled pulse,
        so clk_half must rise at 0 and 2, clk_quarter at 2, and the first clk_quarter
        edge after each pulse must come {COMMON_EDGE} edges after it (pulse columns). The release
        phase is the release edge counted from the sync grid, modulo {SYNC_PERIOD}. The measured
        phases are given below.""")
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text += [rule, "", "3. Result", "=========", ""]
    text += paragraph("""
        The check passes when every run passes its own checks (period, first rise, time
        base, sync error bit) and all runs of every design simulated give the same phases. The
        verdict is given below.""")
    text += ["::", "", "    " + verdict]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.result)), exist_ok=True)
    open(arguments.result + ".new", "w").write("\n".join(text) + "\n")
    os.replace(arguments.result + ".new", arguments.result)
    print(f"phase_sim: wrote {arguments.result}")
    print(verdict)
    sys.exit(0 if verdict.startswith("PHASE PASS") else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work")
    parser.add_argument("--report")
    parser.add_argument("--netlist")
    parser.add_argument("--break", dest="break_name", choices=sorted(BREAKS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--result", help="write the result document from the data of earlier simulations")
    parser.add_argument("--sources", nargs="+", help="data files of the RTL and the netlist simulation")
    parser.add_argument("--run", help="run that wrote the netlist")
    arguments = parser.parse_args()
    if arguments.result:
        if not arguments.sources:
            parser.error("--result needs --sources")
        write_result(arguments)
    if not arguments.work or not arguments.report:
        parser.error("--work and --report are needed to simulate")
    simulate_all(arguments, parser)


if __name__ == "__main__":
    main()
