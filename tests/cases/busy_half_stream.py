#!/usr/bin/env python3
import argparse
import pathlib
import sys

# The stream unit with index half 1 counted busy whenever a run is active, as the sign-off's mutant of
# active_halves[1] stuck at 1 does. A WRITE_INDEX to half 1 then waits for a run that reads only half 0.
BUSY = "assign busy_halves = (run_active ? active_halves : 2'b00)"
STUCK = "assign busy_halves = (run_active ? (active_halves | 2'b10) : 2'b00)"


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the stream unit whose active run always "
                                                 "counts index half 1 as busy.")
    parser.add_argument("--rtl", required=True, help="rtl/cbuf_stream.sv")
    parser.add_argument("--out", required=True, help="the copy to write")
    args = parser.parse_args()
    text = pathlib.Path(args.rtl).read_text()
    if text.count(BUSY) != 1:
        sys.exit(f"{args.rtl}: '{BUSY}' is not found once, so no copy was made")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text.replace(BUSY, STUCK))
    print(f"{out}: index half 1 busy whenever a run is active")


if __name__ == "__main__":
    main()
