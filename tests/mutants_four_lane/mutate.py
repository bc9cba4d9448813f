#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import sys

# Each mutant is the smallest source edit that gives the netlist change of the
# mutation run. The copy goes to OUT/rtl under build/ and is never committed.
MUTANTS = {
    # capture stuck at 0 where out_unsettled loads, in every lane
    "chase_unsettled_capture": ("tpd_chase_lane.sv", [(
        "out_unsettled <= capture & ((capture_syndrome != 6'd0) | capture_parity);",
        "out_unsettled <= 1'b0 & ((capture_syndrome != 6'd0) | capture_parity);")]),
}

# The same change in one lane alone, as the mutation run makes it. The lane's
# out_unsettled then stays 0 from its first reset on, which is what the
# scheduler sees of the mutated flop. Lane 2 is the survivor, the other three
# serve the top-level test as bad inputs.
for lane in range(4):
    MUTANTS[f"unsettled_lane{lane}"] = ("molding_tpd.sv", [
        ("    for (genvar j = 0; j < LANES; j++) begin : lane\n        tpd_chase_lane u_lane (\n",
         "    for (genvar j = 0; j < LANES; j++) begin : lane\n        logic reported;\n\n"
         "        tpd_chase_lane u_lane (\n"),
        ("            .out_unsettled (lane_unsettled[j])\n        );\n    end\n",
         "            .out_unsettled (reported)\n        );\n\n"
         f"        assign lane_unsettled[j] = (j == {lane}) ? 1'b0 : reported;\n    end\n")])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out")
    parser.add_argument("--rtl", default="rtl")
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
    print(target)


if __name__ == "__main__":
    main()
