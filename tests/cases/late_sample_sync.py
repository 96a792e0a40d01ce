#!/usr/bin/env python3
import argparse
import pathlib
import sys

# The first stage samples d half a ps after the clock edge instead of at it. A change that the
# other clock launches on a shared edge has landed by then, so the copy takes it one edge early,
# as a race between the two clock processes would.
ON_EDGE = """  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end
"""
LATE = """  always @(posedge clk) begin
    q <= first;
    #0.0005 first <= d;
  end
"""


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the synchronizer whose first stage samples "
                                                 "half a ps after the edge.")
    parser.add_argument("--rtl", required=True, help="rtl/cbuf_sync.sv")
    parser.add_argument("--out", required=True, help="the copy to write")
    args = parser.parse_args()
    text = pathlib.Path(args.rtl).read_text()
    if text.count(ON_EDGE) != 1:
        sys.exit(f"{args.rtl}: the synchronizer's registers are not written as expected, so no copy was made")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("`timescale 1ns/1ps\n" + text.replace(ON_EDGE, LATE))
    print(f"{out}: first stage samples d 0.5 ps after the edge")


if __name__ == "__main__":
    main()
