#!/usr/bin/env python3
"""Divider phase check of mce_top in Icarus: the sixteen forwarded clocks against the bond-side dividers."""

import argparse
import datetime
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time

# No bytecode cache in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_flush  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tb", "divider_phase_tb.sv")
DESIGN = os.path.join(ROOT, "designs", "mce_top.json")
CLOCK_REPORT = os.path.join(ROOT, "build", "measure", "clock_report")
SIGNOFF_NETLISTS = {"top": os.path.join(ROOT, "build", "signoff", "mce_top", "layout", "final.v"),
                    "channel": os.path.join(ROOT, "build", "signoff", "mce_channel", "layout", "final.v")}
FAULTS = {"model-late": "model_late", "drop-sync": "drop_sync"}
EVENTS = 11
CHANNELS = 8


class Failure(Exception):
    pass


def kit_cell_models():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not paths:
        raise Failure(f"no ASAP7 cell models in {folder}")
    return folder, paths


def cell_delays(paths):
    """Path delays in the kit's specify blocks, and any other delay, as (paths, nonzero, other)."""
    specify = re.compile(r"\bspecify\b(.*?)\bendspecify\b", re.DOTALL)
    path_delay = re.compile(r"[=*]>[^;]*\)\s*=\s*\(?([^;]*?)\)?\s*;")
    gate_delay = re.compile(r"^\s*\w+\s*#\s*[(\d]", re.MULTILINE)
    found = 0
    nonzero = 0
    other = 0
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
        for block in specify.findall(text):
            for values in path_delay.findall(block):
                found += 1
                if any(value.strip() not in ("0", "0.0", "") for value in values.split(",")):
                    nonzero += 1
        other += len(gate_delay.findall(specify.sub("", text)))
    return found, nonzero, other


def rtl_sources():
    with open(DESIGN) as handle:
        design = json.load(handle)
    sources = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not matches:
            raise Failure(f"{DESIGN}: {pattern} matches no file")
        sources += matches
    return sources


def netlist_sources(top_netlist, channel_netlist, out):
    """The final netlists on the cell models of scripts/scan_flush.py, flops with their clock-to-output."""
    for path in (top_netlist, channel_netlist):
        if not os.path.isfile(path):
            raise Failure(f"no netlist {path}")
    try:
        modules, texts = scan_flush.read_netlists([top_netlist, channel_netlist])
    except scan_flush.NetlistError as error:
        raise Failure(f"netlist: {error}")
    for name in ("mce_top", "mce_channel"):
        if name not in modules:
            raise Failure(f"no module {name} in the netlists")
    partitions = sum(1 for instance in modules["mce_top"].instances if instance.master == "mce_channel")
    if partitions != CHANNELS:
        raise Failure(f"mce_top holds {partitions} mce_channel instances, not {CHANNELS}")
    cells = sum(len(module.instances) for module in modules.values())
    try:
        sources, _ = scan_flush.simulation_netlists(modules, texts, None, out, None)
    except scan_flush.Miss as miss:
        raise Failure(str(miss))
    return sources, cells


def run_tool(command, log, timeout, what):
    start = time.time()
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{what} ran past {timeout} s")
    except OSError as error:
        raise Failure(f"{what} did not start: {error}")
    output = run.stdout + run.stderr
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    if run.returncode != 0:
        print("\n".join(output.splitlines()[-20:]))
        raise Failure(f"{what} exited with {run.returncode} (see {log})")
    return output, time.time() - start


# Icarus has only partial support for some of the RTL's always_comb code and for the
# kit's timing checks, and says so in these lines, which do not change the function.
KNOWN_NOTES = re.compile(r"sorry: constant selects in always_\* processes"
                         r"|warning: A for statement step must be a simple binary"
                         r"|sorry: ifnone with an edge-sensitive path")


def compile_image(level, sources, cell_models, out, timeout):
    image = os.path.join(out, "divider_phase.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "divider_phase_tb"]
    if level == "rtl":
        command.append("-gsupported-assertions")
    command += [TESTBENCH] + sources
    for path in cell_models:
        command += ["-l", path]
    log = os.path.join(out, "compile.log")
    output, seconds = run_tool(command, log, timeout, "iverilog")
    unexpected = [line for line in output.splitlines()
                  if re.search(r"warning|sorry|error", line, re.IGNORECASE) and not KNOWN_NOTES.search(line)]
    if unexpected:
        print("\n".join(unexpected[:20]))
        raise Failure(f"iverilog gave {len(unexpected)} warnings (see {log})")
    return image, seconds


def read_simulation(output):
    verdicts = [line for line in output.splitlines() if line.startswith("DIVIDER TB ")
                and line.split()[2] in ("PASS", "FAIL")]
    events = [line for line in output.splitlines() if line.startswith("DIVIDER EVENT ")]
    summary = [line for line in output.splitlines() if line.startswith("DIVIDER SUMMARY ")]
    traffic = [line for line in output.splitlines() if line.startswith("DIVIDER TRAFFIC ")]
    errors = [line for line in output.splitlines() if line.startswith("DIVIDER ERROR ")]
    # The RTL's own assertions and runtime errors of vvp
    alarms = [line for line in output.splitlines()
              if re.match(r"(ERROR|FATAL|Assertion|.*assertion failed)", line, re.IGNORECASE)
              and not line.startswith("DIVIDER")]
    return verdicts, events, summary, traffic, errors, alarms


def judge(output):
    verdicts, events, summary, traffic, errors, alarms = read_simulation(output)
    if len(verdicts) != 1:
        return f"the testbench gave {len(verdicts)} verdict lines", None
    mismatches = None
    if summary:
        found = re.search(r", (\d+) mismatches,", summary[0])
        mismatches = int(found.group(1)) if found else None
    if mismatches is None:
        return "no summary line with a mismatch count", None
    if mismatches:
        first = errors[0].split(": ", 1)[1] if errors else "not printed"
        return f"{mismatches} clock mismatches against the bond-side model, first: {first}", mismatches
    if alarms:
        return f"{len(alarms)} assertion or runtime errors, first: {alarms[0]}", 0
    if verdicts[0].split()[2] != "PASS":
        first = errors[0].split(": ", 1)[1] if errors else verdicts[0]
        return f"{len(errors)} testbench errors, first: {first}", 0
    if len(events) != EVENTS:
        return f"{len(events)} events checked, {EVENTS} planned", 0
    if not traffic:
        return "no traffic line", 0
    return None, 0


def delay_note(level, cell_folder, cell_models, top_netlist, channel_netlist):
    found, nonzero, other = cell_delays(cell_models)
    lines = []
    if nonzero or other:
        lines.append(f"cell models: {nonzero} of {found} specify path delays are not 0 and {other} gates "
                     f"carry a delay, in {cell_folder}; Icarus applies neither without -gspecify and SDF")
    else:
        lines.append(f"cell models carry no delay: all {found} specify path delays in {len(cell_models)} files "
                     f"of {cell_folder} are 0, and no gate has a delay")
    if level == "rtl":
        lines.append("delays: none in the RTL, so edges are checked in core cycles only")
        return lines
    lines.append("delays: none from the cells, no SDF read and Icarus run without -gspecify; every flop "
                 "gets 50 ps clock-to-output (scripts/scan_flush.py), so this run checks edges and phase "
                 "in core cycles, not skew")
    lines.append("stand-in for skew and insertion: make clock-report (scripts/flat_timing.py clocks)")
    same = all(os.path.isfile(SIGNOFF_NETLISTS[key]) and os.path.isfile(path)
               and digest(SIGNOFF_NETLISTS[key]) == digest(path)
               for key, path in (("top", top_netlist), ("channel", channel_netlist)))
    for corner in ("slow", "fast"):
        report = os.path.join(CLOCK_REPORT, f"func_{corner}", "clock_report.txt")
        if not os.path.isfile(report):
            lines.append(f"  no {os.path.relpath(report, ROOT)}: the clock report was not run here")
            continue
        with open(report) as handle:
            text = handle.read()
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(report)).strftime("%Y-%m-%d %H:%M")
        origin = "the same netlists" if same else "netlists other than these"
        lines.append(f"  {os.path.relpath(report, ROOT)} ({stamp}, from {origin}):")
        for row in text.splitlines():
            fields = row.split()
            if fields[:1] == ["block"] and fields[1] in ("clk_core", "clk_col", "clk_row", "all"):
                lines.append(f"    {row.strip()}")
        spans = [re.findall(r"-?\d+\.\d+", row)[:2] for row in text.splitlines()
                 if re.match(r"u_channel_\d+\s+\d+\s+\d+\s+-?\d", row)]
        if spans:
            low = min(float(span[0]) for span in spans)
            high = max(float(span[1]) for span in spans)
            lines.append(f"    clk_core to divided clocks at the command registers: {low:+.1f} to {high:+.1f} ps "
                         f"in {len(spans)} partitions")
    return lines


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def run_level(level, arguments, cell_folder, cell_models):
    label = level if not arguments.fault else f"{level}, fault {arguments.fault}"
    out = os.path.join(arguments.out, level if not arguments.fault else f"{level}_{arguments.fault}")
    os.makedirs(out, exist_ok=True)
    lines = []
    start = time.time()
    mismatches = None
    try:
        if level == "rtl":
            sources = rtl_sources()
            lines.append(f"sources: {len(sources)} RTL files from designs/mce_top.json")
        else:
            read_start = time.time()
            sources, cells = netlist_sources(arguments.top_netlist, arguments.channel_netlist, out)
            lines.append(f"netlists: {arguments.top_netlist} and {arguments.channel_netlist}, "
                         f"{cells} instances read in {time.time() - read_start:.0f} s")
        lines += delay_note(level, cell_folder, cell_models, arguments.top_netlist, arguments.channel_netlist)
        image, compile_seconds = compile_image(level, sources, cell_models, out, arguments.timeout)
        plusargs = [f"+seed={arguments.seed}"]
        if arguments.fault:
            plusargs.append(f"+fault={FAULTS[arguments.fault]}")
        output, simulate_seconds = run_tool(["vvp", "-n", image] + plusargs, os.path.join(out, "simulate.log"),
                                            arguments.timeout, "vvp")
        _, events, summary, traffic, errors, alarms = read_simulation(output)
        lines.append(f"compiled in {compile_seconds:.0f} s, simulated in {simulate_seconds:.0f} s "
                     f"(vvp {' '.join(plusargs)})")
        lines += events + traffic + summary + errors[:4] + alarms[:4]
        reason, mismatches = judge(output)
    except Failure as failure:
        reason = str(failure)
    seconds = time.time() - start
    lines.append(f"run time {seconds:.0f} s")
    verdict = "PASS" if reason is None else f"FAIL ({reason})"
    lines.append(f"DIVIDER PHASE {label}: {verdict}")
    for line in lines:
        print(line)
    return label, reason, mismatches, lines


def header(arguments):
    def git(*command):
        run = subprocess.run(["git", "-C", ROOT] + list(command), capture_output=True, text=True)
        return run.stdout.rstrip() if run.returncode == 0 else ""
    commit = git("rev-parse", "--short", "HEAD") or "unknown"
    changed = [line[3:] for line in git("status", "--porcelain", "--", "rtl", "tb", "scripts", "designs",
                                        "Makefile").splitlines() if line.strip()]
    text = f"Written by scripts/divider_phase.py (make divider-phase) at commit {commit}"
    if changed:
        more = f" and {len(changed) - 8} more" if len(changed) > 8 else ""
        text += f", with local changes to {', '.join(changed[:8])}{more}"
    lines = [text + "."]
    if "netlist" in arguments.level:
        for path in (arguments.top_netlist, arguments.channel_netlist):
            stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M") \
                if os.path.isfile(path) else "missing"
            short = digest(path)[:12] if os.path.isfile(path) else "-"
            lines.append(f"Netlist {path} ({stamp}, sha256 {short}).")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", choices=["rtl", "netlist"],
                        help="rtl, netlist or both (repeated); rtl when not given")
    parser.add_argument("--top-netlist", default="build/top/results/asap7/mce_top/base/6_final.v")
    parser.add_argument("--channel-netlist", default="build/channel/results/asap7/mce_channel/base/6_final.v")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="model-late puts every realignment of the bond-side model one core cycle late; "
                             "drop-sync keeps the phase-0 pulse of the phase sweep from the design")
    parser.add_argument("--expect-fail", action="store_true",
                        help="with --fault, pass only when the fault shows up as clock mismatches")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compiling and for simulating")
    parser.add_argument("--record", help="file for a short excerpt of the runs")
    parser.add_argument("--append", action="store_true", help="add to the record rather than start it")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    arguments.level = arguments.level or ["rtl"]
    if arguments.expect_fail and not arguments.fault:
        parser.error("--expect-fail needs --fault")

    try:
        cell_folder, cell_models = kit_cell_models()
    except Failure as failure:
        print(f"DIVIDER PHASE {' and '.join(arguments.level)}: FAIL ({failure})")
        sys.exit(1)

    record = [] if arguments.append else header(arguments)
    failed = 0
    for level in arguments.level:
        label, reason, mismatches, lines = run_level(level, arguments, cell_folder, cell_models)
        record += [""] + lines
        if arguments.expect_fail:
            caught = reason is not None and mismatches
            verdict = "the fault was caught" if caught else "FAIL (the fault was not caught as clock mismatches)"
            line = f"DIVIDER PHASE {label}: expected to fail, {verdict}"
            print(line)
            record.append(line)
            failed += 0 if caught else 1
        elif reason is not None:
            failed += 1

    if arguments.record:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.record)), exist_ok=True)
        with open(arguments.record, "a" if arguments.append else "w") as handle:
            handle.write("\n".join(record) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
