#!/usr/bin/env python3
"""Write a copy of a SPEF with every capacitance scaled by one factor.

The kit's extraction rules are nominal only, and sign-off times its slow
corner with the extracted capacitance times 1.12 and its fast corner with it
times 0.88 (the note that its parasitics check prints). The ECO reads copies
of the flow's nominal extraction scaled in the same way, so that it repairs
what sign-off will see. Resistance is left as extracted.

Scaled: the total of each *D_NET and the last field of every line of its
*CAP section (ground and coupling capacitance). Everything else is copied.
A line of a *CAP section that does not parse stops the script.

    spef_corner.py IN.spef OUT.spef FACTOR
"""
import sys


def scale(value, factor):
    return "%.6g" % (float(value) * factor)


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    source, target, factor = argv[1], argv[2], float(argv[3])
    if not 0.5 < factor < 2.0:
        sys.exit("spef_corner.py: factor %g is outside 0.5 to 2.0" % factor)
    nets = caps = 0
    in_cap = False
    seen_unit = False
    with open(source) as spef, open(target + ".part", "w") as out:
        for number, line in enumerate(spef, 1):
            if in_cap:
                if line.startswith("*"):
                    in_cap = False
                else:
                    fields = line.split()
                    if not fields:
                        out.write(line)
                        continue
                    if len(fields) not in (3, 4):
                        sys.exit("spef_corner.py: %s line %d: not a capacitance: %s"
                                 % (source, number, line.rstrip()))
                    fields[-1] = scale(fields[-1], factor)
                    out.write(" ".join(fields) + "\n")
                    caps += 1
                    continue
            if line.startswith("*C_UNIT"):
                seen_unit = True
                if line.split()[1:] != ["1", "PF"]:
                    sys.exit("spef_corner.py: %s: unexpected unit %s" % (source, line.strip()))
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit("spef_corner.py: %s line %d: unexpected net header: %s"
                             % (source, number, line.rstrip()))
                fields[2] = scale(fields[2], factor)
                out.write(" ".join(fields) + "\n")
                nets += 1
                continue
            if line.startswith("*CAP"):
                in_cap = True
            out.write(line)
    if not seen_unit or nets == 0 or caps == 0:
        sys.exit("spef_corner.py: %s: no unit, nets or capacitances read" % source)
    import os
    os.replace(target + ".part", target)
    print("spef_corner.py: %s -> %s: %d nets, %d capacitances times %g"
          % (source, target, nets, caps, factor))


if __name__ == "__main__":
    main(sys.argv)
