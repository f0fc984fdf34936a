"""Writes a layout netlist without its register copies.

Each copy made by the placement stage (``NAME_copyN$_SUFFIX_``, the source
``NAME$_SUFFIX_``) is taken out, and its output net is replaced by the
source's wherever it is read. Every register of the layout netlist goes to a
list with its register in the new netlist (itself, or a copy's source), one
pair a line, for the equivalence check that compares the two netlists.
"""

import argparse
import re
import sys

COPY = re.compile(r"^(.*)_copy\d+(\$_[A-Za-z0-9_]+_)$")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
TOKEN = re.compile(r"\\\S+ |[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("single")
    parser.add_argument("pairs")
    args = parser.parse_args()

    text = open(args.netlist).read()
    statements = text.split(";")

    # instances and their output nets
    outputs = {}
    copies = {}
    registers = []
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        name = plain(match.group(2))
        pins = dict(PIN.findall(statement))
        if "QN" in pins:
            outputs[name] = pins["QN"]
        if "CLK" in pins and ("QN" in pins or "Q" in pins) and not match.group(1).startswith("ICG"):
            registers.append(name)
        if COPY.match(name):
            copies[name] = index

    renames = {}
    pairs = []
    for name in registers:
        if name not in copies:
            pairs.append(f"{name} {name}")
            continue
        head, suffix = COPY.match(name).groups()
        source = head + suffix
        if source not in outputs or name not in outputs:
            sys.exit(f"FAIL single netlist: copy {name} has no source {source} with an output")
        renames[outputs[name]] = outputs[source]
        pairs.append(f"{name} {source}")

    # copies out, their nets read as the sources'
    dropped = set(copies.values())
    kept = []
    for index, statement in enumerate(statements):
        if index in dropped:
            continue
        words = statement.split(None, 1)
        if len(words) == 2 and words[0] == "wire":
            declared = words[1].strip()
            if declared in renames or declared + " " in renames:
                continue
        kept.append(TOKEN.sub(lambda match: renames.get(match.group(0), match.group(0)), statement))

    with open(args.single, "w") as handle:
        handle.write(";".join(kept))
    with open(args.pairs, "w") as handle:
        handle.write("".join(pair + "\n" for pair in pairs))
    if not registers:
        sys.exit(f"FAIL single netlist: no registers found in {args.netlist}")
    print(f"single netlist: {len(copies)} register copies of {len(registers)} registers taken out of {args.netlist}")


if __name__ == "__main__":
    main()
