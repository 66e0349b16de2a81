#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scale_spef.py  Scale every capacitance of a SPEF file by one factor
# ----------------------------------------------------------------------------
"""Write a copy of a SPEF file with every capacitance multiplied by a factor.

The kit's extraction rules hold one, nominal, model. Sign-off times the slow
corner with the extracted capacitance times 1.12 and the fast corner with
0.88, so the layout stages time their corners on copies scaled the same way.
Resistances are kept. Scaled are the total of each *D_NET line and the last
field of each line of a *CAP section, ground and coupling capacitances alike.

    scale_spef.py FACTOR IN.spef OUT.spef
    scale_spef.py --selftest

A line that cannot be read stops the script with an error.
"""

import os
import sys
import tempfile


def scale_value(text, factor, where):
    try:
        value = float(text)
    except ValueError:
        raise SystemExit(f"scale_spef: {where}: '{text}' is not a number")
    return f"{value * factor:.6g}"


def scale(factor, source, target):
    section = None
    nets = 0
    caps = 0
    for number, line in enumerate(source, 1):
        where = f"line {number}"
        stripped = line.strip()
        if stripped.startswith("*D_NET"):
            fields = stripped.split()
            if len(fields) != 3:
                raise SystemExit(f"scale_spef: {where}: unread *D_NET line: {stripped}")
            target.write(f"*D_NET {fields[1]} {scale_value(fields[2], factor, where)}\n")
            nets += 1
            section = None
            continue
        if stripped.startswith("*"):
            keyword = stripped.split()[0]
            if keyword in ("*CAP", "*RES", "*CONN", "*END", "*INDUC"):
                section = keyword
            target.write(line)
            continue
        if section == "*CAP" and stripped:
            fields = stripped.split()
            if len(fields) not in (3, 4):
                raise SystemExit(f"scale_spef: {where}: unread capacitance line: {stripped}")
            fields[-1] = scale_value(fields[-1], factor, where)
            target.write(" ".join(fields) + "\n")
            caps += 1
            continue
        target.write(line)
    if nets == 0:
        raise SystemExit("scale_spef: no *D_NET found")
    return nets, caps


SAMPLE = """*SPEF "ieee 1481-1999"
*C_UNIT 1 PF
*NAME_MAP
*1 net_a
*D_NET *1 0.0100
*CONN
*I *5:Y O *D sg13g2_inv_1
*I *6:A I *D sg13g2_inv_1
*CAP
1 *5:Y 0.0040
2 *1:1 *7:2 0.0010
3 *6:A 0.0050
*RES
1 *5:Y *1:1 12.5
2 *1:1 *6:A 20
*END
"""


def selftest():
    """Scales a small sample, and fails on a line that cannot be read."""
    with tempfile.TemporaryDirectory() as folder:
        good_in = os.path.join(folder, "good.spef")
        good_out = os.path.join(folder, "good_scaled.spef")
        with open(good_in, "w") as handle:
            handle.write(SAMPLE)
        with open(good_in) as source, open(good_out, "w") as target:
            nets, caps = scale(1.12, source, target)
        text = open(good_out).read()
        expected = ["*D_NET *1 0.0112", "1 *5:Y 0.00448", "2 *1:1 *7:2 0.00112",
                    "3 *6:A 0.0056", "1 *5:Y *1:1 12.5", "2 *1:1 *6:A 20"]
        missing = [line for line in expected if line not in text.splitlines()]
        if (nets, caps) != (1, 3) or missing:
            raise SystemExit(f"scale_spef: self-test: scaled sample is wrong: {missing}")

        bad_in = os.path.join(folder, "bad.spef")
        with open(bad_in, "w") as handle:
            handle.write(SAMPLE.replace("3 *6:A 0.0050", "3 *6:A 0.0050 extra field"))
        try:
            with open(bad_in) as source, open(os.path.join(folder, "bad_out.spef"), "w") as target:
                scale(1.12, source, target)
        except SystemExit as error:
            print(f"scale_spef: self-test: bad sample refused ({error})")
        else:
            raise SystemExit("scale_spef: self-test: a bad capacitance line was accepted")
    print("scale_spef: self-test passed")


def main(argv):
    if argv[1:] == ["--selftest"]:
        selftest()
        return
    if len(argv) != 4:
        raise SystemExit(__doc__)
    factor = float(argv[1])
    with open(argv[2]) as source, open(argv[3], "w") as target:
        nets, caps = scale(factor, source, target)
    print(f"scale_spef: {nets} nets, {caps} capacitances times {factor} into {argv[3]}")


if __name__ == "__main__":
    main(sys.argv)
