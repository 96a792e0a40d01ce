#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# The gate's enable, held open for every cycle or missing the cycles that write. The macro keeps its
# ce_in, so the open gate changes no data, and only the clock check can see it.
ENABLE = re.compile(r"(\.enable\s*\()ce(\s*\))")
ENABLES = {
    "open": "1'b1",
    "drop": "ce & ~we",
}
WORDS = {
    "open": "gate held open in every cycle",
    "drop": "gate shut in the cycles that write",
}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the 256x64 memory wrapper whose macro clock "
                                                 "gate has a wrong enable.")
    parser.add_argument("--rtl", required=True, help="rtl/cbuf_sram_256x64.sv")
    parser.add_argument("--fault", required=True, choices=sorted(ENABLES), help="enable tied high, or without writes")
    parser.add_argument("--out", required=True, help="the copy to write")
    args = parser.parse_args()
    text = pathlib.Path(args.rtl).read_text()
    text, count = ENABLE.subn(lambda match: match.group(1) + ENABLES[args.fault] + match.group(2), text)
    if count != 1:
        sys.exit(f"{args.rtl}: {count} gate enables read '.enable (ce)', so no copy was made")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"{out}: {WORDS[args.fault]}")


if __name__ == "__main__":
    main()
