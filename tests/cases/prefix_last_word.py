#!/usr/bin/env python3
import argparse
import pathlib
import sys

# The 1.2 GHz levels' compressor writes an even window's row alone, upper half zero, and again with the odd
# window after it (g_row). The 1.333 GHz grade's holds the even word until the odd window is stored, or flushes
# it when the output closes (g_pair), and its decompressor takes an odd window's word from the row read for
# the even one. Each copy breaks one of these in the file named, by edits that must each match once.
PAIR_CE = """      assign prefix_ce[0] = launch & ~launch_buf & ~launch_window[0];
      assign prefix_ce[1] = launch & launch_buf & ~launch_window[0];
"""
COUNTED_CE = """      logic launch_odd;
      logic size_odd;

      always_ff @(posedge clk) begin
        if (!rst_n || prime) begin
          launch_odd <= 1'b0;
        end else if (launch) begin
          launch_odd <= ~launch_odd;
        end
      end

      always_ff @(posedge clk) begin
        if (launch) begin
          size_odd <= launch_odd;
        end
      end

      assign prefix_ce[0] = launch & ~launch_buf & ~launch_odd;
      assign prefix_ce[1] = launch & launch_buf & ~launch_odd;
"""
PAIR_PATTERN = """      assign size_pattern = ({32{size_select[0]}} & prefix_rdata0[31:0])
                          | ({32{size_select[2]}} & prefix_rdata1[31:0])
                          | ({32{size_select[1] | size_select[3]}} & held_word);
"""
COUNTED_PATTERN = """      assign size_pattern = size_odd ? held_word : size_buf ? prefix_rdata1[31:0] : prefix_rdata0[31:0];
"""
HELD_WORD = "held_word <= size_select[2] ? prefix_rdata1[63:32] : prefix_rdata0[63:32];"
FLUSH = "assign prefix_flush = close_count == 3'd3 && stored_windows[0];"

FAULTS = {
    "pair": ("cbuf_compress.sv", "prefix row written only with the odd window", [
        ("prefix_we <= {pack_store & output_buf, pack_store & ~output_buf};",
         "prefix_we <= {pack_store & stored_windows[0] & output_buf, pack_store & stored_windows[0] & ~output_buf};"),
    ]),
    "upper": ("cbuf_compress.sv", "lone even row written with the previous even word above it", [
        ("prefix_wdata <= {32'd0, pack_pattern};", "prefix_wdata <= {even_pattern, pack_pattern};"),
    ]),
    "held": ("cbuf_compress.sv", "even word held and flushed at the close, as with the cut", [
        ("if (cbuf_grade::PREFIX_PAIR) begin : g_pair", "if (1'b1) begin : g_pair"),
    ]),
    "noflush": ("cbuf_compress.sv", "held even word never flushed", [
        (FLUSH, "assign prefix_flush = 1'b0;"),
    ]),
    "stale": ("cbuf_compress.sv", "flushed row with the last accepted window's word above it", [
        ("prefix_wdata <= {prefix_flush ? 32'd0 : pack_pattern, even_pattern};",
         "prefix_wdata <= {pack_pattern, even_pattern};"),
    ]),
    "dropped": ("cbuf_compress.sv", "no flush once an overflow has dropped a window", [
        (FLUSH, "assign prefix_flush = close_count == 3'd3 && stored_windows[0] && !dropping;"),
    ]),
    "late": ("cbuf_compress.sv", "held even word flushed two cycles late, as closed rises", [
        (FLUSH, "assign prefix_flush = close_count == 3'd1 && stored_windows[0];"),
    ]),
    "lone": ("cbuf_compress.sv", "lone even row written at once, as without the cut", [
        ("if (cbuf_grade::PREFIX_PAIR) begin : g_pair", "if (1'b0) begin : g_pair"),
    ]),
    "half": ("cbuf_decompress.sv", "held word taken from the lower half of the row", [
        (HELD_WORD, "held_word <= size_select[2] ? prefix_rdata1[31:0] : prefix_rdata0[31:0];"),
    ]),
    "restart": ("cbuf_decompress.sv", "window parity counted over the run, so a pass after an odd W reads no row", [
        (PAIR_CE, COUNTED_CE),
        ("enable    (size_valid & (size_select[0] | size_select[2])),", "enable    (size_valid & ~size_odd),"),
        (HELD_WORD, "held_word <= size_buf ? prefix_rdata1[63:32] : prefix_rdata0[63:32];"),
        (PAIR_PATTERN, COUNTED_PATTERN),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the compressor or the decompressor that breaks "
                                                 "a prefix row's write or read.")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS), help="which prefix access to break")
    parser.add_argument("--rtl", required=True, help="the RTL file that the fault edits")
    parser.add_argument("--out", required=True, help="the copy to write")
    args = parser.parse_args()
    name, words, edits = FAULTS[args.fault]
    if pathlib.Path(args.rtl).name != name:
        sys.exit(f"the {args.fault} fault edits {name}, not {args.rtl}")
    text = pathlib.Path(args.rtl).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"{args.rtl}: '{old.strip()}' is not found once, so no copy was made")
        text = text.replace(old, new)
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"{out}: {words}")


if __name__ == "__main__":
    main()
