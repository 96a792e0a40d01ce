#!/usr/bin/env python3
import argparse
import pathlib
import sys

# The compressor writes an even window's row alone, upper half zero, and again with the odd window after it.
# Each copy breaks the lone write, which only the row of an output's last window keeps when that window is even.
FAULTS = {
    "pair": ("prefix_we <= {pack_store & output_buf, pack_store & ~output_buf};",
             "prefix_we <= {pack_store & stored_windows[0] & output_buf, pack_store & stored_windows[0] & ~output_buf};"),
    "upper": ("prefix_wdata <= {32'd0, pack_pattern};",
              "prefix_wdata <= {even_pattern, pack_pattern};"),
}
WORDS = {
    "pair": "prefix row written only with the odd window",
    "upper": "lone even row written with the previous even word above it",
}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the compressor that breaks the prefix write of "
                                                 "an even window.")
    parser.add_argument("--rtl", required=True, help="rtl/cbuf_compress.sv")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS), help="which prefix write to break")
    parser.add_argument("--out", required=True, help="the copy to write")
    args = parser.parse_args()
    text = pathlib.Path(args.rtl).read_text()
    old, new = FAULTS[args.fault]
    if text.count(old) != 1:
        sys.exit(f"{args.rtl}: '{old}' is not found once, so no copy was made")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text.replace(old, new))
    print(f"{out}: {WORDS[args.fault]}")


if __name__ == "__main__":
    main()
