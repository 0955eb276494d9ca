#!/usr/bin/env python3
"""Faulty derived technology LEFs"""

import os
import re
import sys


def drop_block(text, kind, name):
    return re.sub(r"(?ms)^%s %s\b.*?^END %s\n" % (kind, name, name), "", text, count=1)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: make_bad_lef.py KIT_LEF DERIVED_LEF OUT_DIR")
    kit_path, derived_path, out_dir = sys.argv[1:]
    with open(kit_path) as handle:
        kit = handle.read()
    with open(derived_path) as handle:
        derived = handle.read()
    os.makedirs(out_dir, exist_ok=True)

    # remove one layer too many
    faults = {"extra_layer": drop_block(derived, "LAYER", "V6")}

    # keep a via that still names M8
    via = re.search(r"(?ms)^VIA VIA78 Default\n.*?^END VIA78\n", kit).group(0)
    faults["leftover_via"] = derived.replace("VIA VIA67 Default", via + "\nVIA VIA67 Default", 1)

    # change a kept value
    faults["edited_pitch"] = re.sub(r"(LAYER M7\n(?:.*\n)*? PITCH) 0\.064", r"\1 0.080", derived, count=1)

    for name, text in faults.items():
        if text == derived:
            sys.exit("make_bad_lef: fault %s changed nothing" % name)
        path = os.path.join(out_dir, name + ".lef")
        with open(path, "w") as handle:
            handle.write(text)
        print("make_bad_lef: wrote %s" % path)


if __name__ == "__main__":
    main()
