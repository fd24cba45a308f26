# ----------------------------------------------------------------------
# macro_views.py
# SRAM Liberty views without power groups
# ----------------------------------------------------------------------

import os
import re
import sys

# Power groups and the leakage attribute of a cell. The kit's fake SRAM
# views carry made-up energies, while sign-off adds the specification's
# power at full access to each macro, so those figures are dropped here
# and every other line is kept as it is.
group_start = re.compile(r"^\s*(internal_power|leakage_power)\s*\(")
attribute   = re.compile(r"^\s*cell_leakage_power\s*:")


def strip_power(lines):
    kept = []
    removed = 0
    depth = 0
    for number, line in enumerate(lines, 1):
        if depth == 0 and attribute.match(line):
            removed += 1
            continue
        if depth == 0 and group_start.match(line):
            removed += 1
            depth = line.count("{") - line.count("}")
            if depth <= 0:
                sys.exit(f"macro_views: line {number}: power group does not open a block")
            continue
        if depth > 0:
            depth += line.count("{") - line.count("}")
            continue
        kept.append(line)
    if depth != 0:
        sys.exit("macro_views: a power group is not closed")
    return kept, removed


def main(arguments):
    if len(arguments) < 2:
        sys.exit("usage: macro_views.py OUT_DIR LIB...")
    out_dir = arguments[0]
    os.makedirs(out_dir, exist_ok=True)

    for source in arguments[1:]:
        with open(source, newline="") as channel:
            lines = channel.readlines()
        kept, removed = strip_power(lines)

        # A view without power figures means the kit has changed, and the
        # sign-off macro power would no longer stand alone.
        if removed == 0:
            sys.exit(f"macro_views: {source} has no power groups")
        leftover = [line for line in kept if "internal_power" in line or "leakage_power (" in line
                    or "leakage_power(" in line]
        if leftover:
            sys.exit(f"macro_views: {source} keeps a power group: {leftover[0].strip()}")

        target = os.path.join(out_dir, os.path.basename(source))
        with open(target, "w", newline="") as channel:
            channel.writelines(kept)
        print(f"macro_views: {os.path.basename(source)} without {removed} power entries, "
              f"{len(lines) - len(kept)} of {len(lines)} lines")


if __name__ == "__main__":
    main(sys.argv[1:])
