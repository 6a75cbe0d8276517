#!/usr/bin/env python3
# ============================================================================
# break_copy.py : deliberately wrong copies of asu_softmax.v
# ============================================================================
"""Write a copy of the unit with one known fault, to show the bench fails."""

import os
import sys

FAULTS = {
    # padding rows keep their exponential instead of +0
    "padding": [("= valid_mask[weight_row] ? exp_y : 32'd0;", "= exp_y;")],
    # a later equal score replaces the running maximum
    "tie": [("wire [31:0] running_next = running_gt ? score_value_q : running_hold;",
             "wire running_below;\n"
             "asu_fp_greater u_tie (.a(score_value_q), .b(running_max), .gt(running_below));\n"
             "wire [31:0] running_next = ~running_below ? score_value_q : running_hold;")],
}


def main():
    fault, source, target = sys.argv[1:4]
    text = open(source).read()
    for old, new in FAULTS[fault]:
        if text.count(old) != 1:
            sys.exit("break_copy.py: pattern for fault %s not found once in %s" % (fault, source))
        text = text.replace(old, new)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
