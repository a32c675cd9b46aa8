#!/usr/bin/env python3
# Reset race runs

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

# Each case: name, plusargs
# Framer races are at the edge at which a channel's framer takes codeword k, and one
# edge after it; register races at each bus edge from the write's address phase on.
SCENARIOS = (
    [(f"framer ch0 take {take}", ["+case=framer", "+channel=0", f"+take={take}"]) for take in (1, 2, 3)]
    + [("framer ch0 take 2 +1", ["+case=framer", "+channel=0", "+take=2", "+offset=1"]),
       ("framer ch1 take 2", ["+case=framer", "+channel=1", "+take=2"])]
    + [(f"table edge {edge}", ["+case=table", f"+edge={edge}"]) for edge in range(6)]
    + [(f"control edge {edge}", ["+case=control", f"+edge={edge}"]) for edge in range(6)]
)

HEADER = re.compile(r"^reset race: case (\S+), (\d+) copies, mixes (\d+) to (\d+), seed (\d+)")
DIFFER = re.compile(r"^race: (\d+) registers differ$")
MIX = re.compile(r"^mix (\d+) \((.*?), (\d+) of (\d+) registers from the late copy\): (.*)$")
COPY = re.compile(r"^copy ([01]) \((early|late)\): (.*)$")
CONTROLS = re.compile(r"^race: the controls hold their copies' registers in (\d+) checks")
ASSERTION = re.compile(r"%Error: (.*?): Assertion failed in reset_race_tb\.g_copy\[(\d+)\]\.(.*)$")

# A design assertion in one copy must not end the run for the others
ERROR_LIMIT = "+verilator+error+limit+1000000"


def run_batch(bench, log_dir, index, name, plusargs, seed, first_mix, timeout):
    log = os.path.join(log_dir, f"case{index:02d}_mix{first_mix:04d}.log")
    command = [bench, *plusargs, f"+seed={seed}", f"+first_mix={first_mix}", ERROR_LIMIT]
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        text, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or b""
        text = output.decode() if isinstance(output, bytes) else output
        code = "timeout"
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + text)
    return parse(text, code, log, first_mix, time.time() - start)


# Read one run's log into a result; anything missing makes the run a failure to run
def parse(text, code, log, first_mix, seconds):
    result = {"log": log, "code": code, "seconds": seconds, "problems": [], "mixes": {}, "copies": {},
              "differ": None, "controls": None, "verdict": None, "assertions": {}}
    mixes_expected = None
    for line in text.splitlines():
        if match := HEADER.match(line):
            if int(match.group(3)) != first_mix:
                result["problems"].append(f"first mix {match.group(3)}, asked for {first_mix}")
            mixes_expected = range(int(match.group(3)), int(match.group(4)) + 1)
        elif match := DIFFER.match(line):
            result["differ"] = int(match.group(1))
        elif match := CONTROLS.match(line):
            result["controls"] = line
        elif match := MIX.match(line):
            result["mixes"][int(match.group(1))] = (match.group(2), match.group(5), line)
        elif match := COPY.match(line):
            result["copies"][int(match.group(1))] = match.group(3)
        elif line in ("RESET RACE PASS",) or line.startswith("RESET RACE FAIL"):
            result["verdict"] = line
        if match := ASSERTION.search(line):
            result["assertions"].setdefault(int(match.group(2)), f"{match.group(1)}: {match.group(3)}")

    # Count a design assertion against its copy: a mix fails, and a copy of the race fails the run
    for copy, message in result["assertions"].items():
        if copy < 2:
            result["copies"][copy] = f"FAIL design assertion {message}"
        elif first_mix + copy - 2 in result["mixes"]:
            plan, _, line = result["mixes"][first_mix + copy - 2]
            result["mixes"][first_mix + copy - 2] = (plan, f"FAIL, design assertion {message}", f"{line}; design assertion {message}")
    if mixes_expected is None:
        result["problems"].append("no header")
    elif sorted(result["mixes"]) != list(mixes_expected):
        result["problems"].append(f"verdicts for mixes {sorted(result['mixes'])}, expected {list(mixes_expected)}")
    if result["differ"] is None:
        result["problems"].append("no count of differing registers")
    if sorted(result["copies"]) != [0, 1]:
        result["problems"].append("no verdict for both copies")
    if result["verdict"] is None:
        result["problems"].append("no final verdict")
    elif (result["verdict"] == "RESET RACE PASS") != (code == 0) and not result["assertions"]:
        result["problems"].append(f"verdict {result['verdict']!r} with exit status {code}")
    if first_mix == 0 and result["controls"] is None:
        result["problems"].append("no check of the controls")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--random", type=int, default=16, help="random mixes after the single-register ones")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mixes", type=int, default=8, help="mixes in one run, as the bench was built")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--only", default="", help="run only the cases whose name contains this")
    args = parser.parse_args()

    if not os.access(args.bench, os.X_OK):
        print(f"reset race: bench {args.bench} is missing")
        sys.exit(1)
    os.makedirs(args.log_dir, exist_ok=True)
    scenarios = [(index, name, plusargs) for index, (name, plusargs) in enumerate(SCENARIOS) if args.only in name]
    start = time.time()
    results = {index: [] for index, _, _ in scenarios}

    # Run each case's first batch, which counts the differing registers, then the rest
    # A case needs two controls, each differing register alone from either copy, and the random mixes.
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        first = {pool.submit(run_batch, args.bench, args.log_dir, index, name, plusargs, args.seed, 0, args.timeout): index
                 for index, name, plusargs in scenarios}
        rest = {}
        for future in concurrent.futures.as_completed(first):
            index = first[future]
            result = future.result()
            results[index].append(result)
            name, plusargs = SCENARIOS[index]
            differ = result["differ"] or 0
            needed = 2 + 2 * differ + args.random
            print(f"reset race: {name}: {differ} registers differ, {needed} mixes in "
                  f"{-(-needed // args.mixes)} runs", flush=True)
            for first_mix in range(args.mixes, needed, args.mixes):
                rest[pool.submit(run_batch, args.bench, args.log_dir, index, name, plusargs, args.seed, first_mix,
                                 args.timeout)] = index
        for future in concurrent.futures.as_completed(rest):
            results[rest[future]].append(future.result())

    # Tabulate each case
    failed_cases = 0
    unrun = 0
    print(f"{'case':<24} {'differ':>6} {'mixes':>6} {'apart':>6} {'copies':>7} {'runs':>5}  verdict")
    for index, name, _ in scenarios:
        batches = sorted(results[index], key=lambda result: min(result["mixes"]) if result["mixes"] else -1)
        problems = [f"{os.path.basename(result['log'])}: {problem}" for result in batches for problem in result["problems"]]
        differ = {result["differ"] for result in batches}
        if len(differ) != 1:
            problems.append(f"runs count {sorted(d for d in differ if d is not None)} differing registers")
        mixes = {number: verdict for result in batches for number, verdict in result["mixes"].items()}
        apart = [verdict for verdict in mixes.values() if verdict[1].startswith("FAIL")]
        copies_bad = [f"copy {copy}: {text}" for result in batches for copy, text in result["copies"].items()
                      if text.startswith("FAIL")]
        if problems:
            verdict = "NOT RUN"
            unrun += 1
        elif apart or copies_bad:
            verdict = "FAIL"
            failed_cases += 1
        else:
            verdict = "PASS"
        print(f"{name:<24} {next(iter(differ)) if len(differ) == 1 else '?':>6} {len(mixes):>6} {len(apart):>6} "
              f"{len(set(copies_bad)):>7} {len(batches):>5}  {verdict}")
        for problem in problems[:3]:
            print(f"    {problem}")
        for text in sorted(set(copies_bad))[:2]:
            print(f"    {text}")
        for _, _, line in sorted(apart, key=lambda verdict: int(verdict[2].split()[1]))[:3]:
            print(f"    {line[:240]}")

    print(f"reset race: {len(scenarios)} cases, {failed_cases} failed, {unrun} not run, "
          f"{time.time() - start:.0f} s with {args.jobs} jobs, logs in {args.log_dir}")
    if not scenarios or failed_cases or unrun:
        print("UNIT RESET RACE FAIL")
        sys.exit(1)
    print("UNIT RESET RACE PASS")


if __name__ == "__main__":
    main()
