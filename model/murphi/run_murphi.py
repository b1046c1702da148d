#!/usr/bin/env python3
"""Build and run the Murphi models and their broken variants with rumur."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
MODELS = ["mce_queue", "mce_issue", "mce_take"]
TIME_LIMIT = 300


def parse_variants(path):
    variants = []
    current = None
    lines = path.read_text().splitlines()
    i = 0
    while i < len(lines):
        line = lines[i]
        words = line.split()
        if words[:1] in (["run"], ["fault"]):
            kind, name, base = words
            current = {"kind": kind, "name": name, "base": base, "expect": None,
                       "options": [], "edits": []}
            variants.append(current)
        elif words[:1] == ["expect"]:
            current["expect"] = line[len("expect "):].strip()
        elif words[:1] == ["option"]:
            current["options"] += words[1:]
        elif line == "<<<":
            find, replace = [], []
            i += 1
            while lines[i] != "===":
                find.append(lines[i])
                i += 1
            i += 1
            while lines[i] != ">>>":
                replace.append(lines[i])
                i += 1
            current["edits"].append(("".join(f + "\n" for f in find),
                                     "".join(r + "\n" for r in replace)))
        elif line.strip() and not line.startswith("#"):
            raise SystemExit(f"{path}:{i + 1}: cannot parse: {line}")
        i += 1
    for variant in variants:
        if not variant["edits"] or (variant["kind"] == "fault") != bool(variant["expect"]):
            raise SystemExit(f"variant {variant['name']} is incomplete")
    return variants


def run(cmd, log, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(cmd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        text = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        code = None
    log.write_text(text)
    return code, text, time.monotonic() - start


def build(source, out_dir, name, options, threads, max_errors):
    c_file = out_dir / f"{name}.c"
    binary = out_dir / name
    settings = {"--deadlock-detection": "stuck", "--pack-state": "off",
                "--threads": str(threads), "--max-errors": str(max_errors)}
    for flag, value in zip(options[::2], options[1::2]):
        settings[flag] = value
    command = ["rumur"]
    for flag, value in settings.items():
        command += [flag, value]
    subprocess.run(command + ["--output", str(c_file), str(source)],
                   check=True, stdout=subprocess.DEVNULL)
    # never -march=native, so the verifier runs on every machine of the team
    subprocess.run(["cc", "-O2", "-mcx16", "-pthread", str(c_file), "-o", str(binary)],
                   check=True)
    return binary


def outcome(text):
    states = re.search(r"(\d+) states, (\d+) rules fired in (\d+)s", text)
    errors = re.findall(r"The following is the error trace for the error:\n\n?\t(.*)", text)
    errors += re.findall(r"liveness property \"(.*)\" violated", text)
    errors += re.findall(r"cover \"(.*)\" not hit", text)
    clean = "No error found." in text
    return (states.group(1) if states else "?"), errors, clean


def derive(base_text, variant):
    text = base_text
    for find, replace in variant["edits"]:
        if text.count(find) != 1:
            raise SystemExit(f"{variant['name']}: an edit matches {text.count(find)} times")
        text = text.replace(find, replace)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/models")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--only", choices=["runs", "faults"], default=None)
    parser.add_argument("--name", action="append", default=[],
                        help="run only these models, runs or faults")
    args = parser.parse_args()

    if subprocess.run(["which", "rumur"], stdout=subprocess.DEVNULL).returncode != 0:
        print("MURPHI FAIL rumur is not installed (apt-get install rumur)")
        return 1

    out_dir = Path(args.out).resolve()
    (out_dir / "faults").mkdir(parents=True, exist_ok=True)
    sources = {model: (HERE / f"{model}.m").read_text() for model in MODELS}
    variants = parse_variants(HERE / "variants.txt")
    jobs = [{"kind": "run", "name": model, "text": sources[model], "options": [],
             "expect": None} for model in MODELS]
    for variant in variants:
        base = sources[variant["base"]] if variant["base"] in sources else None
        if base is None:
            parent = next(v for v in variants if v["name"] == variant["base"])
            base = derive(sources[parent["base"]], parent)
            variant["options"] = parent["options"] + variant["options"]
        text = derive(base, variant)
        if variant["kind"] == "run":
            sources[variant["name"]] = text
        jobs.append({"kind": variant["kind"], "name": variant["name"], "base": variant["base"],
                     "text": text, "options": variant["options"], "expect": variant["expect"]})

    report = []
    failed = 0
    for job in jobs:
        if args.only and job["kind"] != args.only.rstrip("s"):
            continue
        if args.name and job["name"] not in args.name:
            continue
        if job["kind"] == "run":
            tag, folder, max_errors = job["name"], out_dir, 1
        else:
            tag, folder, max_errors = f"{job['base']}_{job['name']}", out_dir / "faults", 20
        source = folder / f"{tag}.m"
        source.write_text(job["text"])
        binary = build(source, folder, tag, job["options"], args.threads, max_errors)
        code, text, seconds = run([str(binary)], folder / f"{tag}.log", TIME_LIMIT)
        states, errors, clean = outcome(text)
        if job["kind"] == "run":
            if code is None:
                line = f"RUN {tag} FAIL time-out after {TIME_LIMIT} s"
            elif clean and code == 0 and states != "?":
                line = f"RUN {tag} PASS {states} states in {seconds:.0f} s"
            else:
                line = f"RUN {tag} FAIL {'; '.join(errors) or 'no summary'} ({states} states)"
            ok = "PASS" in line
        else:
            hit = any(job["expect"] in error for error in errors)
            if hit:
                line = f"FAULT {tag} CAUGHT \"{job['expect']}\" in {seconds:.0f} s"
            elif code is None:
                line = f"FAULT {tag} FAIL time-out after {TIME_LIMIT} s"
            else:
                line = f"FAULT {tag} FAIL expected \"{job['expect']}\", got {sorted(set(errors)) or 'no error'}"
            ok = hit
        failed += not ok
        print(line, flush=True)
        report.append(line)

    if not report:
        print("murphi: nothing matched the selection")
        return 1
    (out_dir / "summary.txt").write_text("\n".join(report) + "\n")
    print(f"murphi: {len(report) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
