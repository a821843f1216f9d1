#!/usr/bin/env python3
"""Runs every run of the second bench that the sign-off configurations list, at each grade's period."""
import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import tomllib


def bench_runs(config):
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    runs = []
    for bench in data.get("extra_bench", []):
        for plusargs in bench["plusargs"]:
            runs.append((bench["top"], bench["files"], plusargs))
    return runs


def run_one(command, top, files, plusargs, period, log):
    words = shlex.split(command) + files + ["--top", top] + shlex.split(plusargs) + [f"+period_ns={period}"]
    with open(log, "w") as out:
        result = subprocess.run(words, stdout=out, stderr=subprocess.STDOUT, timeout=600)
    with open(log) as handle:
        lines = handle.read().splitlines()
    passed = result.returncode == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines
    return passed, result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    command = os.environ.get("SIM_BENCH")
    if not command:
        sys.exit("SIM_BENCH is not set: no simulator command")
    runs = bench_runs(args.config)
    if not runs:
        sys.exit(f"{args.config} lists no second bench")
    os.makedirs(args.out, exist_ok=True)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for top, files, plusargs in runs:
            for period in args.periods:
                name = "_".join(word.lstrip("+").replace("=", "-") for word in shlex.split(plusargs))
                log = os.path.join(args.out, f"{name}_{period}.log")
                jobs[pool.submit(run_one, command, top, files, plusargs, period, log)] = (plusargs, period, log)

    failed = 0
    for future, (plusargs, period, log) in sorted(jobs.items(), key=lambda item: item[1]):
        try:
            passed, code = future.result()
        except subprocess.TimeoutExpired:
            passed, code = False, "timeout"
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {plusargs:60s} {period:>7s} ns  exit {code}  {log}")
    print(f"second bench: {len(jobs) - failed} of {len(jobs)} runs passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
