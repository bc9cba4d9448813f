#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys

# Each mutant is the smallest source edit that gives the netlist change of the
# mutation run. The copy goes to OUT/rtl under build/ and is never committed.
MUTANTS = {
    # the load condition of mask bit 38 of sv0 inverted, so that the bit loads
    # in every cycle without a write and holds during writes
    "soft_mask_hold": ("tpd_soft_store.sv", [(
        "                    if (write_select[i]) begin\n"
        "                        mask_q[i][b] <= write_mask[i][b];\n",
        "                    if (write_select[i] ^ (i == 0 && b == 38)) begin\n"
        "                        mask_q[i][b] <= write_mask[i][b];\n")]),

    # not a survivor: mask bit 38 of sv0 loads inverted, which a write shows
    # at the pin, for the proof's check on a bad input
    "soft_mask_invert": ("tpd_soft_store.sv", [(
        "                        mask_q[i][b] <= write_mask[i][b];\n",
        "                        mask_q[i][b] <= write_mask[i][b] ^ (i == 0 && b == 38);\n")]),

    # the second entry of the slot's pair also takes the third place when it
    # comes before the held first entry
    "decode_take_second": ("tpd_lane_decode.sv", [(
        "take_new = ((r == j) || !new_first[(r-j-1) % 3][j]) && ((r - j == 3) || new_first[(r-j) % 3][j]);",
        "take_new = ((r == j) || !new_first[(r-j-1) % 3][j] || (r == 2 && j == 1))"
        " && ((r - j == 3) || new_first[(r-j) % 3][j]);")]),

    # not a survivor: the pair's first entry also takes the third place when
    # it comes before the held second entry, for the proof's check on a bad
    # input
    "decode_take_first": ("tpd_lane_decode.sv", [(
        "take_new = ((r == j) || !new_first[(r-j-1) % 3][j]) && ((r - j == 3) || new_first[(r-j) % 3][j]);",
        "take_new = ((r == j) || !new_first[(r-j-1) % 3][j] || (r == 2 && j == 0))"
        " && ((r - j == 3) || new_first[(r-j) % 3][j]);")]),

    # bit 2 of the third place's pattern cleared when the pair's second entry
    # takes that place
    "decode_third_pattern2": ("tpd_lane_decode.sv", [(
        "                    best_pattern_next[r] = best_pattern_next[r] | fresh_pattern[j];\n",
        "                    best_pattern_next[r] = best_pattern_next[r] | fresh_pattern[j];\n"
        "                    if (r == 2 && j == 1) begin\n"
        "                        best_pattern_next[r][2] = 1'b0;\n"
        "                    end\n")]),

    # not a survivor: bit 2 of the second place's pattern cleared when the
    # pair's first entry takes that place, for the proof's check on a bad input
    "decode_second_pattern2": ("tpd_lane_decode.sv", [(
        "                    best_pattern_next[r] = best_pattern_next[r] | fresh_pattern[j];\n",
        "                    best_pattern_next[r] = best_pattern_next[r] | fresh_pattern[j];\n"
        "                    if (r == 1 && j == 0) begin\n"
        "                        best_pattern_next[r][2] = 1'b0;\n"
        "                    end\n")]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--rename", action="append", default=[], metavar="MODULE",
                        help="call this module mutant_MODULE in the copy, so that a proof can hold both")
    args = parser.parse_args()

    source = pathlib.Path(args.rtl)
    target = pathlib.Path(args.out) / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)

    name, edits = MUTANTS[args.mutant]
    text = (source / name).read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"{args.mutant}: {name} holds {count} copies of the text to change, not 1")
        text = text.replace(old, new)
    (target / name).write_text(text)

    for path in sorted(target.glob("*.sv")):
        renamed = path.read_text()
        for module in args.rename:
            renamed = re.sub(r"\b{}\b".format(module), "mutant_" + module, renamed)
        path.write_text(renamed)
    print(target)


if __name__ == "__main__":
    main()
