#!/usr/bin/env python3
# =============================================================================
# phase_sim.py -- divider phase at every reset release offset
# =============================================================================

import argparse
import concurrent.futures
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fourstate_sim import SimError, error_failures, parse_lines, prepare, simulate, table  # noqa: E402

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
                     "    if (load) begin\n      half_divider    = 1'b0;",
                     "    if (clock_reset) begin\n      half_divider    = 1'b0;"),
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
    return row, measured, [f"{name}: {failure}" for failure in failures]


# -----------------------------------------------------------------------------
# All runs
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--break", dest="break_name", choices=sorted(BREAKS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    arguments = parser.parse_args()
    if arguments.netlist and arguments.break_name:
        parser.error("--break edits the RTL and cannot be given with --netlist")

    began = time.time()
    work = os.path.abspath(arguments.work)
    flavour = "netlist " + arguments.netlist if arguments.netlist else "RTL"
    report = [f"Divider phase simulation of pae, {flavour}",
              "Written by scripts/phase_sim.py with tb/phase_tb.sv in Icarus Verilog (iverilog -g2012).", ""]
    if arguments.break_name:
        report.append(f"Broken input: {arguments.break_name} ({BREAKS[arguments.break_name][0]} edited in a copy).")
        report.append("")
    print(f"phase_sim: {flavour}")
    verdict = "PHASE FAIL"
    try:
        executable = prepare(work, arguments.netlist, arguments.break_name, "phase_tb",
                             ["clk_half", "clk_quarter", "time_base", "sync_error"], BREAKS)
        with concurrent.futures.ThreadPoolExecutor(max(1, min(arguments.jobs, 4))) as pool:
            results = list(pool.map(lambda run: one_run(executable, work, *run, arguments.timeout), RUNS))

        failures = [failure for _, _, run_failures in results for failure in run_failures]
        phases = {measured for _, measured, _ in results}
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
        report += table([row for row, _, _ in results], header)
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
    print("\n".join(report[3:]))
    sys.exit(0 if verdict == "PHASE PASS" else 1)


if __name__ == "__main__":
    main()
