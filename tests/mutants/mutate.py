#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys

# Each mutant is the smallest source edit that gives the netlist change of the
# mutation run. The copy goes to OUT/rtl under build/ and is never committed.
MUTANTS = {
    # inverted condition of the a_equal mux only
    "decode_listed_equal": ("tpd_lane_decode.sv", [(
        "        if (magnitude_listed) begin\n"
        "            metric_a_next = magnitude_listed_metric;\n"
        "            a_less = magnitude_listed_less;\n"
        "            a_equal = magnitude_listed_equal;\n"
        "        end else begin\n"
        "            metric_a_next = {1'b0, magnitude_sum_a} + {3'b000, read_magnitude};\n"
        "            a_less = magnitude_above || (magnitude_within && (read_magnitude < magnitude_threshold));\n"
        "            a_equal = magnitude_within && (read_magnitude == magnitude_threshold);\n",
        "        if (magnitude_listed) begin\n"
        "            metric_a_next = magnitude_listed_metric;\n"
        "            a_less = magnitude_listed_less;\n"
        "            a_equal = magnitude_within && (read_magnitude == magnitude_threshold);\n"
        "        end else begin\n"
        "            metric_a_next = {1'b0, magnitude_sum_a} + {3'b000, read_magnitude};\n"
        "            a_less = magnitude_above || (magnitude_within && (read_magnitude < magnitude_threshold));\n"
        "            a_equal = magnitude_listed_equal;\n")]),

    # The HOLD label of the case compares with BETWEEN in the logic of
    # pass_first alone, so pass_first takes the HOLD term in BETWEEN and the
    # default term in HOLD.
    "demapper_hold_first": ("tpd_demapper.sv", [(
        "        endcase\n    end\n\n    assign pass_last",
        "        endcase\n"
        "        pass_first = (state == BETWEEN) ? (!copy_pending && !pair_full[fill_pair]) : (accepted && capture_sof);\n"
        "    end\n\n    assign pass_last")]),

    # every reader of stage_valid sees 1
    "decode_stage_valid": ("tpd_lane_decode.sv", [
        ("result_valid <= stage_valid && (stage_slot == 3'd7);",
         "result_valid <= 1'b1 && (stage_slot == 3'd7);"),
        (".enable    (stage_valid),", ".enable    (1'b1),"),
        (".enable    (stage_valid && !stage_slot[0]),", ".enable    (1'b1 && !stage_slot[0]),"),
        ("class_write[q] = stage_valid && stage_slot[0]", "class_write[q] = 1'b1 && stage_slot[0]")]),

    # bit 7 of the register inverted at its only reader
    "decode_second_metric7": ("tpd_lane_decode.sv", [(
        "fresh_metric[1] = second_metric;",
        "fresh_metric[1] = second_metric ^ 9'h080;")]),

    # entry 1 always counts in found_next of position 2 of the beat
    "emit_found_hit1": ("tpd_lane_emit.sv", [(
        "                        competitor_next[k] = competitor_next[k] | position_competitor[l][8:0];\n"
        "                    end\n"
        "                end\n",
        "                        competitor_next[k] = competitor_next[k] | position_competitor[l][8:0];\n"
        "                    end\n"
        "                end\n"
        "                if (k == 2) begin\n"
        "                    found_next[k] = found_next[k] | position_competitor[1][9];\n"
        "                end\n")]),

    # read_done[1] stuck at 1 where it leaves its flop
    "chan_read_done1": ("tpd_chan_buffer.sv", [
        ("    logic [3:0]       enable_q;\n",
         "    logic [3:0]       enable_q;\n    logic [3:0]       done_q;\n"),
        ("            read_done <= 4'd0;", "            done_q <= 4'd0;"),
        ("            read_done <= enable_q & ~write_q;", "            done_q <= enable_q & ~write_q;"),
        ("    tpd_sram_256x32 ch0 (",
         "    assign read_done = done_q | 4'b0010;\n\n    tpd_sram_256x32 ch0 (")]),

    # not a survivor: a change that the demapper's outputs show, for the
    # proof's check on a bad input
    "demapper_drop_step": ("tpd_demapper.sv", [(
        "frames_dropped <= frames_dropped + 16'd1;",
        "frames_dropped <= frames_dropped + 16'd3;")]),

    # the emit beat counter adds 0
    "emit_beat_step": ("tpd_lane_emit.sv", [(
        "emit_beat <= emit_beat + 4'd1;",
        "emit_beat <= emit_beat + 4'd0;")]),

    # not a survivor: each position of a beat takes its neighbour's parity-check
    # column, for the lane invariant check's bad input
    "receive_column_lane": ("tpd_lane_receive.sv", [(
        "beat_column[k] = beat_column[k] | COLUMN[6*(4*c+k) +: 6];",
        "beat_column[k] = beat_column[k] | COLUMN[6*(4*c+(k^1)) +: 6];")]),

    # not a survivor: decode reads its magnitudes from the other bank, for the
    # lane invariant check's bad input
    "buffer_decode_bank": ("tpd_lane_buffer.sv", [(
        "decode_entry <= {decode_bank, decode_position[1:0]};",
        "decode_entry <= {!decode_bank, decode_position[1:0]};")]),

    # not a survivor: decode gets the list without the last beat, for the
    # lane invariant check's bad input
    "receive_list_held": ("tpd_lane_receive.sv", [(
        "            capture_position[6*r +: 6] = merged_position[r];\n"
        "            capture_magnitude[6*r +: 6] = merged_magnitude[r];\n"
        "            capture_column[6*r +: 6] = merged_column[r];\n",
        "            capture_position[6*r +: 6] = list_position[r];\n"
        "            capture_magnitude[6*r +: 6] = list_magnitude[r];\n"
        "            capture_column[6*r +: 6] = list_column[r];\n")]),

    # not a survivor: emit reads its soft inputs from the other bank, for the
    # lane invariant check's bad input
    "buffer_emit_bank": ("tpd_lane_buffer.sv", [(
        "emit_bank_read <= emit_bank;",
        "emit_bank_read <= !emit_bank;")]),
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
