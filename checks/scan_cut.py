#!/usr/bin/env python3
"""Copy of a netlist in which some scan inputs of one module drive nothing.

Each use of a listed bit of the module's scan_in port becomes the constant 0,
while the port itself stays, so that an equivalence check of the copy against
the netlist as built asks whether those inputs can change any register or
output. Written for the scan setup proof (make scan-setup-proof).
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--bits", required=True, help="the scan_in bits to cut, as 0-11,13")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    bits = set()
    for part in arguments.bits.split(","):
        low, _, high = part.partition("-")
        bits.update(range(int(low), int(high or low) + 1))

    text = open(arguments.netlist).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(arguments.module), text, re.M)
    if not start:
        sys.exit(f"scan cut: no module {arguments.module} in {arguments.netlist}")
    end = text.index("endmodule", start.start())
    body = text[start.start():end]
    uses = {}

    def cut(match):
        bit = int(match.group(1))
        if bit not in bits:
            return match.group(0)
        uses[bit] = uses.get(bit, 0) + 1
        return "(1'b0)"

    body = re.sub(r"\(\s*scan_in\s*\[\s*(\d+)\s*\]\s*\)", cut, body)
    missing = sorted(bits - set(uses))
    if missing:
        sys.exit(f"scan cut: scan_in bits {missing} of {arguments.module} drive no pin in {arguments.netlist}")
    if re.search(r"\bscan_in\s*\[\s*(%s)\s*\]" % "|".join(str(bit) for bit in sorted(bits)),
                 re.sub(r"^\s*input\b.*$", "", body, flags=re.M)):
        sys.exit(f"scan cut: a use of a cut scan_in bit of {arguments.module} was not understood")
    open(arguments.out, "w").write(text[:start.start()] + body + text[end:])
    print(f"scan cut: {len(bits)} scan_in bits of {arguments.module} cut at {sum(uses.values())} pins")


if __name__ == "__main__":
    main()
