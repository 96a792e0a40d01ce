#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

FILES = {"placed": ["placed.def"], "final": ["final.def", "final.v"]}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_sums(path):
    sums, threads = {}, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("# threads "):
            threads = int(line.split()[2])
        elif line and not line.startswith("#"):
            words = line.split()
            if len(words) != 2 or len(words[0]) != 64:
                raise ValueError(f"{path} line {number} is no sum and file name: {line}")
            sums[words[1]] = words[0]
    if threads is None or not sums:
        raise ValueError(f"{path} names no thread count or no sums")
    return sums, threads


def main():
    parser = argparse.ArgumentParser(description="SHA-256 sums of a release's placed and final layout files.")
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--sums", required=True, help="the committed sums of the release")
    parser.add_argument("--threads", type=int, required=True, help="the thread count of the build")
    parser.add_argument("--write", action="store_true", help="write the sums of every file instead of checking")
    parser.add_argument("--release", help="release named in the written file")
    parser.add_argument("--stage", choices=sorted(FILES), action="append", help="stages to check")
    args = parser.parse_args()

    build = Path(args.build)
    if args.write:
        names = [name for stage in ("placed", "final") for name in FILES[stage]]
        lines = [f"# SHA-256 of release {args.release}'s layout files, written by scripts/layout_sums.py from {build}",
                 f"# threads {args.threads}"]
        lines += [f"{digest(build / name)}  {name}" for name in names]
        Path(args.sums).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0

    failures = 0
    sums, threads = read_sums(args.sums)
    if args.threads != threads:
        print(f"FAIL threads: the build ran at {args.threads} threads, the sums hold at {threads}")
        failures += 1
    stages = args.stage or sorted(FILES)
    for name in [name for stage in stages for name in FILES[stage]]:
        path = build / name
        if name not in sums:
            print(f"FAIL {name}: {args.sums} holds no sum of it")
            failures += 1
        elif not path.is_file():
            print(f"FAIL {name}: {path} is missing")
            failures += 1
        elif digest(path) != sums[name]:
            print(f"FAIL {name}: {path} differs from the release, sum {digest(path)[:16]} against {sums[name][:16]}")
            failures += 1
        else:
            print(f"PASS {name}: {path} equals the release, sum {sums[name][:16]}")
    if failures:
        print(f"layout_sums: FAIL, {failures} of the files or settings differ from {args.sums}")
        return 1
    print(f"layout_sums: PASS, {', '.join(stages)} layout equal to {args.sums} byte for byte")
    return 0


if __name__ == "__main__":
    sys.exit(main())
