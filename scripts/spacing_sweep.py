#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
import gen_cases  # noqa: E402

SPACINGS = range(3125, 7001, 125)      # release of the first core reset to the fall of the second, ps


# Each pulse of the case that the bench can time at this spacing. The bench drops the second reset no
# sooner than four NoC cycles after the edge before the first, so short spacings need late, long pulses.
def write_case(folder, spacing):
    pulses = []
    for low in gen_cases.PAIR_LOWS_PS:
        for fall in gen_cases.PAIR_FALLS_PS:
            try:
                gen_cases.spaced_timing(fall, low, spacing)
            except gen_cases.ModelError:
                continue
            pulses.append((fall, low))
    name = f"spacing_{spacing}"
    case = gen_cases.Case(name, 1701)
    host = gen_cases.Host(case)
    gen_cases.second_resets_in_hold(case, host, [spacing] * len(pulses), spaced=True, pulses=pulses)
    (folder / f"{name}.hex").write_text(gen_cases.render(gen_cases.encode(case)))
    return name, len(pulses)


def run(bench, name, seed, folder, period, log):
    options = [] if seed is None else [f"+jitter_seed={seed}"]
    with open(log, "w") as out:
        status = subprocess.run([bench, f"+test={name}", f"+case_dir={folder}", *options, f"+period_ns={period}"],
                                stdout=out, stderr=subprocess.STDOUT, timeout=600).returncode
    lines = [line.strip() for line in open(log) if line.startswith("BENCH ")]
    if status == 0 and lines == ["BENCH PASS"]:
        return "pass"
    if lines == ["BENCH FAIL"]:
        return "fail"
    return "no verdict"


def main():
    parser = argparse.ArgumentParser(description="Pairs of core resets at each spacing, on each bench.")
    parser.add_argument("--bench", action="append", nargs=2, metavar=("NAME", "PATH"), required=True)
    parser.add_argument("--merging", action="append", default=[], metavar="NAME",
                        help="a bench that must fail at some spacing below the interface's")
    parser.add_argument("--period", required=True)
    parser.add_argument("--seeds", type=int, default=6)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    names = {}
    pairs = {}
    for spacing in SPACINGS:
        names[spacing], pairs[spacing] = write_case(folder, spacing)

    # RUNS
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for bench, path in args.bench:
            seeds = [None] if bench == "plain" else list(range(1, args.seeds + 1))
            for spacing, name in names.items():
                for seed in seeds:
                    log = folder / f"{name}_{bench}_{'plain' if seed is None else seed}.log"
                    jobs[bench, spacing, seed] = pool.submit(run, path, name, seed, folder, args.period, log)
    results = {key: job.result() for key, job in jobs.items()}

    # TABLE
    benches = [bench for bench, _ in args.bench]
    print("spacing ps   pairs  " + "  ".join(f"{bench:>14s}" for bench in benches) + "   (failing runs of all)")
    faults = []
    for spacing in SPACINGS:
        cells = []
        for bench in benches:
            verdicts = [verdict for (name, at, _), verdict in results.items() if name == bench and at == spacing]
            failing = sum(verdict != "pass" for verdict in verdicts)
            cells.append(f"{failing:>8d} of {len(verdicts):<3d}")
            if "no verdict" in verdicts:
                faults.append(f"{bench} at {spacing} ps: a run without a verdict")
            if spacing >= gen_cases.RESET_SPACING_PS and failing:
                faults.append(f"{bench} at {spacing} ps: {failing} runs fail at or above the spacing")
        print(f"{spacing:>10d}  {4 * pairs[spacing]:>6d}  " + "  ".join(cells))
    for bench in args.merging:
        if not any(verdict == "fail" for (name, at, _), verdict in results.items()
                   if name == bench and at < gen_cases.RESET_SPACING_PS):
            faults.append(f"{bench}: no spacing below {gen_cases.RESET_SPACING_PS} ps fails, so the pairs miss the merge")
    for fault in faults:
        print(fault)
    if faults:
        sys.exit(1)
    print(f"every run passes from {gen_cases.RESET_SPACING_PS} ps, and each merging bench fails below it")


if __name__ == "__main__":
    main()
