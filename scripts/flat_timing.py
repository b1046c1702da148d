#!/usr/bin/env python3
"""Flat timing or clock report of mce_top with its partitions, one OpenSTA session per mode and corner."""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# ORFS names its Liberty lists after the kit's corners.
LIBERTY_LISTS = {"slow": "WC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}
# signoff names its parasitics after the kit's corners.
KIT_CORNERS = {"slow": "SS", "fast": "FF"}
SRAM_LIBERTY = "lib/NLDM/fakeregfile_128x64.lib"


def flow_settings(config, names):
    """Settings as ORFS's make sees them for the given configuration."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    with tempfile.TemporaryDirectory() as work:
        command = ["make", "--no-print-directory", "-C", flow_home, f"DESIGN_CONFIG={config}",
                   f"WORK_HOME={work}"] + [f"print-{name}" for name in names]
        run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"FLAT FAIL: make could not read {config}\n{run.stderr}")
    values = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.split()
    missing = [name for name in names if not values.get(name)]
    if missing:
        sys.exit(f"FLAT FAIL: make printed no {' '.join(missing)}")
    return values


def run_session(script, environment, folder, timeout):
    # Each session starts from an empty folder, so that no figure of an earlier run is read.
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    log = folder / "sta.log"
    with open(log, "w") as stream:
        try:
            run = subprocess.run(["sta", "-no_splash", "-exit", str(script)], env=environment, stdout=stream,
                                 stderr=subprocess.STDOUT, timeout=timeout)
            status = run.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, log


def read_results(path):
    values = {}
    if not path.exists():
        return None
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    return values


def failures_in(log):
    return [line for line in log.read_text(errors="replace").splitlines()
            if line.startswith(("FAIL ", "Error"))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", choices=["timing", "clocks"])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path, {corner} standing for slow or fast, {kit} for SS or FF")
    parser.add_argument("--channel-spef", required=True, help="path, {corner} standing for slow or fast, {kit} for SS or FF")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(LIBERTY_LISTS))
    parser.add_argument("--sdc", default=str(ROOT / "flow/flat/mce_block.{mode}.sdc"),
                        help="path, {mode} standing for the mode's name")
    parser.add_argument("--config", default=str(ROOT / "flow/channel/config.mk"),
                        help="an ORFS configuration whose Liberty lists are read")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="for a database without a clock tree; its figures are estimates")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--max-core-insertion", type=float, default=600)
    parser.add_argument("--max-divided-insertion", type=float, default=715)
    parser.add_argument("--max-partition-skew", type=float, default=80)
    parser.add_argument("--max-block-skew", type=float, default=100)
    args = parser.parse_args()

    settings = flow_settings(os.path.abspath(args.config), list(LIBERTY_LISTS.values()) + ["PLATFORM_DIR"])
    sram = os.path.join(settings["PLATFORM_DIR"][0], SRAM_LIBERTY)
    modes = args.modes if args.report == "timing" else ["func"]
    script = ROOT / "scripts" / ("flat_timing.tcl" if args.report == "timing" else "clock_report.tcl")

    sessions = []
    for mode in modes:
        for corner in args.corners:
            environment = dict(os.environ)
            environment.update(
                FLAT_LIBERTY=" ".join(settings[LIBERTY_LISTS[corner]] + [sram]),
                FLAT_TOP_NETLIST=os.path.abspath(args.top_netlist),
                FLAT_CHANNEL_NETLIST=os.path.abspath(args.channel_netlist),
                FLAT_TOP_SPEF=os.path.abspath(args.top_spef.format(corner=corner, kit=KIT_CORNERS[corner])),
                FLAT_CHANNEL_SPEF=os.path.abspath(args.channel_spef.format(corner=corner, kit=KIT_CORNERS[corner])),
                FLAT_SDC=os.path.abspath(args.sdc.format(mode=mode)),
                FLAT_CLOCK_TREE="0" if args.ideal_clocks else "1",
                FLAT_OUT=str((args.out / f"{mode}_{corner}").resolve()),
                FLAT_MODE=mode,
                FLAT_CORNER=corner,
                FLAT_MAX_CORE_INSERTION=f"{args.max_core_insertion:g}",
                FLAT_MAX_DIVIDED_INSERTION=f"{args.max_divided_insertion:g}",
                FLAT_MAX_PARTITION_SKEW=f"{args.max_partition_skew:g}",
                FLAT_MAX_BLOCK_SKEW=f"{args.max_block_skew:g}")
            sessions.append((mode, corner, environment))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda session: run_session(script, session[2], Path(session[2]["FLAT_OUT"]),
                                                         args.timeout), sessions))

    failed = 0
    enable = {"setup": [], "hold": []}
    clocks = "ideal clocks, estimate" if args.ideal_clocks else "propagated clocks"
    if args.report == "timing":
        columns = ["setup_wns", "setup_tns", "hold_wns", "unconstrained", "other_check_setup"]
        print(f"Flat timing of mce_top with 8 partitions ({clocks}), slack in ps")
        print(f"{'mode':6} {'corner':6} " + " ".join(f"{column:>17}" for column in columns) + "  verdict")
    for (mode, corner, environment), (status, log) in zip(sessions, runs):
        folder = Path(environment["FLAT_OUT"])
        verdict = "PASS" if status == 0 else "FAIL"
        if args.report == "timing":
            results = read_results(folder / "results.txt")
            if results is None:
                verdict = "FAIL"
                results = {}
            print(f"{mode:6} {corner:6} " + " ".join(f"{results.get(column, '-'):>17}" for column in columns)
                  + f"  {verdict}")
            ports = [key for key in results if key.endswith(("_setup", "_hold", "_pins")) and key not in columns]
            for key in ports:
                print(f"{'':14}{key:>30} {results[key]:>10}")
            if mode == "shift":
                for side in ("setup", "hold"):
                    enable[side].append((results.get(f"scan_enable_{side}", "none"), corner))
        else:
            print(f"Clock report, {mode} {corner} ({clocks}): {verdict}")
            report = folder / "clock_report.txt"
            if report.exists():
                print(report.read_text())
        if verdict == "FAIL":
            failed += 1
            reason = f"exit status {status}" if status != 0 else "no results file"
            print(f"  {mode} {corner} failed ({reason}), from {log}:")
            for line in failures_in(log)[:12]:
                print(f"    {line}")

    # scan_enable to every SE pin, apart from the shift mode's other paths
    enable_failed = 0
    if args.report == "timing" and "shift" in modes:
        for side, figures in enable.items():
            slacks = sorted((float(value), corner) for value, corner in figures if value != "none")
            if len(slacks) < len(figures):
                enable_failed += 1
                print(f"scan_enable {side}: no slack from {len(figures) - len(slacks)} of {len(figures)} shift sessions")
            elif slacks[0][0] < 0:
                enable_failed += 1
                print(f"scan_enable {side}: worst slack {slacks[0][0]:.1f} ps at {slacks[0][1]}, negative")
            else:
                print(f"scan_enable {side}: worst slack {slacks[0][0]:.1f} ps at {slacks[0][1]}")

    name = "FLAT TIMING" if args.report == "timing" else "CLOCK REPORT"
    print(f"{name} {'FAIL' if failed or enable_failed else 'PASS'}: {len(sessions) - failed} of {len(sessions)} sessions passed")
    sys.exit(1 if failed or enable_failed else 0)


if __name__ == "__main__":
    main()
