"""Presents a used spare flop to the equivalence job as the register it implements.

A change list builds a register from a spare DFFHQN whose D is the complement
of the register's next state, so the flop holds the complement. The
equivalence copy of the layout netlist gets, in its place, the same cell under
the synthesized register's name between two inverters, which holds the
register's own state and gives the same output. The layout is not touched.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("changes", help="the change list, whose connect line of a spare flop's CLK names it")
    parser.add_argument("synthesis", help="the netlist of the patched RTL")
    parser.add_argument("register", help="the RTL register, e.g. u_input.seen_start")
    args = parser.parse_args()

    flops = re.findall(r"^connect +(spare_\w+_dff\d+)/CLK ", open(args.changes).read(), re.M)
    if len(flops) != 1:
        sys.exit(f"FAIL equiv spare: {args.changes} clocks {len(flops)} spare flops, not one")
    flop = flops[0]
    names = set(re.findall(r"\\(" + re.escape(args.register) + r"\$\S+) ", open(args.synthesis).read()))
    if len(names) != 1:
        sys.exit(f"FAIL equiv spare: {len(names)} registers named {args.register} in {args.synthesis}")
    register = names.pop()

    text = open(args.netlist).read()
    found = re.search(r"(\n\s*)(DFFHQNx1_ASAP7_75t_\w+)\s+" + re.escape(flop) + r"\s*\((.*?)\);", text, re.S)
    if not found:
        sys.exit(f"FAIL equiv spare: no DFFHQNx1 {flop} in {args.netlist}")
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", found.group(3)))
    if set(pins) != {"CLK", "D", "QN"}:
        sys.exit(f"FAIL equiv spare: {flop} has pins {sorted(pins)}")
    lead, cell = found.group(1), found.group(2)
    cells = (f"{lead}INVx1_ASAP7_75t_L equiv_spare_d (.A({pins['D']}), .Y(equiv_spare_d));"
             f"{lead}{cell} \\{register}  (.CLK({pins['CLK']}), .D(equiv_spare_d), .QN(equiv_spare_qn));"
             f"{lead}INVx1_ASAP7_75t_L equiv_spare_qn (.A(equiv_spare_qn), .Y({pins['QN']}));")
    text = text[:found.start()] + cells + text[found.end():]
    text, wires = re.subn(r"\n(\s*)wire ", r"\n\1wire equiv_spare_d;\n\1wire equiv_spare_qn;\n\1wire ", text, count=1)
    if wires != 1:
        sys.exit(f"FAIL equiv spare: no wire declaration in {args.netlist}")
    open(args.out, "w").write(text)
    print(f"equiv spare: {flop} stands as {register} between two inverters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
