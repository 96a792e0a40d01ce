#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run(case, commands, folder, timeout):
    command = shlex.split(commands[case["check"]]) + case["arguments"]
    problem = None
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output, status = error.stdout or "", None
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        problem = f"no verdict within {timeout} s"
    except OSError as error:
        output, status = str(error), None
        problem = f"cannot start: {error}"
    (folder / f"{case['case']}.log").write_text(output)

    lines = [line.strip() for line in output.splitlines()]
    seen = [next((line for line in lines if line.startswith(expected)), None) for expected in case["expected"]]
    missing = [expected for expected, line in zip(case["expected"], seen) if line is None]
    if problem:
        verdict = f"MISSED: {problem}"
    elif status == 0:
        verdict = "MISSED: the check passed"
    elif missing:
        verdict = f"MISSED: exit {status} without {', '.join(missing)}"
    else:
        verdict = seen[0][:110] if len(seen) == 1 else f"{seen[0][:80]}... and {len(seen) - 1} more expected"
    return verdict.startswith("MISSED"), f"{case['case']:<24} {case['check']:<10} {verdict[:120]}"


def main():
    parser = argparse.ArgumentParser(description="Run each check on its bad inputs and expect its own failure message.")
    parser.add_argument("cases", help="cases.json written by tests/cases/make_bad_inputs.py")
    parser.add_argument("--check", action="append", default=[], metavar="NAME=COMMAND", help="command of a check")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds per case")
    args = parser.parse_args()

    commands = dict(item.split("=", 1) for item in args.check)
    path = Path(args.cases)
    cases = json.loads(path.read_text())
    unknown = sorted({case["check"] for case in cases} - set(commands))
    if not cases or unknown:
        print(f"check_faults: no cases, or no command for {' '.join(unknown)}")
        return 1

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: run(case, commands, path.parent, args.timeout), cases))
    for _, line in results:
        print(line)
    missed = sum(1 for failed, _ in results if failed)
    print(f"check_faults: {len(cases) - missed} of {len(cases)} cases failed as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
