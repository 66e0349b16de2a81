#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fit_layer_capacitance.py  Wire capacitance per layer from a routed build
# ----------------------------------------------------------------------------
# Fits the extracted capacitance of each signal net (a SPEF of the first
# routed extraction) to the lengths that the global route gave the net on
# each layer (the guide file that the detailed route followed), with a
# constant for each net's pin access. Only nets whose global route runs at
# least --min-length um are fitted. Prints the capacitance per um of each
# layer in pF, the form of layer_estimates in flow/setup.tcl, and the ratio
# of extracted to fitted capacitance over the nets in bands of length.
import argparse
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


class FitError(Exception):
    pass


def read_guides(path, gcell):
    """Returns {net: [um on each layer]} from a guide file: a net's name on
    a line, then '(' , boxes 'x1 y1 x2 y2 layer' in database units, ')'."""
    lengths = {}
    net = None
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        raise FitError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if net is None or inside:
                    raise FitError(f"{path}:{number}: '(' without a net")
                inside = True
            elif words == [")"]:
                if not inside:
                    raise FitError(f"{path}:{number}: ')' without '('")
                inside = False
                net = None
            elif len(words) == 1 and not inside:
                net = words[0].replace("\\", "")
                lengths[net] = [0.0] * len(LAYERS)
            elif len(words) == 5 and inside:
                try:
                    x1, y1, x2, y2 = (int(word) for word in words[:4])
                except ValueError:
                    raise FitError(f"{path}:{number}: cannot read '{line.strip()}'")
                if words[4] not in LAYERS:
                    continue
                run = max(x2 - x1, y2 - y1) - gcell
                if run > 0:
                    lengths[net][LAYERS.index(words[4])] += run
            else:
                raise FitError(f"{path}:{number}: cannot read '{line.strip()}'")
    if inside:
        raise FitError(f"{path}: ends inside a net")
    if not lengths:
        raise FitError(f"{path}: no net")
    return lengths


def read_spef_caps(path):
    """Returns {net: total capacitance in pF} from the D_NET lines."""
    names = {}
    caps = {}
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise FitError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                raise FitError(f"{path}:{number}: capacitance unit is not 1 PF")
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                words = line.split()
                if len(words) != 3:
                    raise FitError(f"{path}:{number}: cannot read '{line.strip()}'")
                name = names.get(words[1], words[1]).replace("\\", "")
                try:
                    caps[name] = float(words[2])
                except ValueError:
                    raise FitError(f"{path}:{number}: cannot read '{line.strip()}'")
                continue
            if section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                    continue
                section = None
    if not caps:
        raise FitError(f"{path}: no D_NET")
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--dbu", type=int, default=1000, help="database units per um")
    parser.add_argument("--gcell", type=float, default=7.2, help="global route cell (um)")
    parser.add_argument("--min-length", type=float, default=200.0)
    args = parser.parse_args()
    try:
        lengths = read_guides(args.guides, round(args.gcell * args.dbu))
        caps = read_spef_caps(args.spef)
        missing = [net for net in lengths if net not in caps]
        if len(missing) > 0.05 * len(lengths):
            raise FitError(f"{len(missing)} of {len(lengths)} routed nets have no extracted capacitance")
        rows = []
        targets = []
        for net, runs in lengths.items():
            um = [run / args.dbu for run in runs]
            if net in caps and sum(um) >= args.min_length:
                rows.append(um + [1.0])
                targets.append(caps[net])
        if len(rows) < 100:
            raise FitError(f"only {len(rows)} nets of {args.min_length} um or more")
        matrix = np.array(rows)
        targets = np.array(targets)
        solution, _, rank, _ = np.linalg.lstsq(matrix, targets, rcond=None)
        if rank < matrix.shape[1]:
            raise FitError("a layer carries no fitted net")
        if min(solution[:-1]) <= 0:
            raise FitError(f"a layer fits to no capacitance: {solution}")
    except FitError as error:
        print(f"fit_layer_capacitance: {error}", file=sys.stderr)
        return 1
    print(f"# {len(rows)} nets of {args.min_length:.0f} um or more, "
          f"{matrix[:, :-1].sum() / 1e6:.2f} m of global route")
    for layer, value, total in zip(LAYERS, solution, matrix[:, :-1].sum(axis=0)):
        print(f"{layer}  {value:.5e}  # pF/um, {total / 1e3:.0f} mm fitted")
    print(f"# pin access {solution[-1]:.5f} pF a net")
    fitted = matrix @ solution
    total_um = matrix[:, :-1].sum(axis=1)
    for low, high in ((200, 500), (500, 1000), (1000, 2000), (2000, 1e9)):
        band = (total_um >= low) & (total_um < high)
        if band.any():
            print(f"# {low:.0f} to {high:.0f} um: {band.sum()} nets, extracted/fitted "
                  f"{targets[band].sum() / fitted[band].sum():.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
