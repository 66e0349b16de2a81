#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_reset.py  RTL copy with the reset taken off one register
# ----------------------------------------------------------------------------
"""Copy one RTL file with the reset value of one register replaced by the
register itself, so that it keeps its unknown start through reset. The
reset check must fail on a design built with the copy."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    name = re.escape(arguments.register)
    # Reset assignments are those inside the branch that tests reset_n.
    matches = []
    for branch in re.finditer(r"if\s*\(\s*!\s*reset_n\s*\)\s*(begin\b.*?\bend\b|[^;]*;)", text, re.S):
        for assignment in re.finditer(r"\b" + name + r"\s*<=\s*([^;]+);", branch.group(1)):
            matches.append((branch.start(1) + assignment.start(1), branch.start(1) + assignment.end(1)))
    if len(matches) != 1:
        print(f"remove_reset: {arguments.register} has {len(matches)} reset assignments "
              f"in {arguments.source}, expected one")
        return 1

    first, last = matches[0]
    old = text[first:last]
    text = text[:first] + arguments.register + text[last:]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.copy)), exist_ok=True)
    with open(arguments.copy, "w") as out:
        out.write(text)
    print(f"remove_reset: {arguments.register} <= {old} replaced by "
          f"{arguments.register} <= {arguments.register} in {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
