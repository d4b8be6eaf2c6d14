#!/usr/bin/env python3
"""Writes a logic-stage report from a [frozen] table of the ECO'd top.

python3 tests/cases/eco_table/report_from_table.py TABLE.toml > REPORT.rpt

The table lists the cells that the sweep removed and the new registers
together; the registers are the names given with --register (the three
scan flops that the patched synthesis adds). The report holds only the
lines that scripts/eco_frozen.tcl reads: the counts and the names.
"""
import argparse
import re
import sys

REGISTERS = [
    "u_burst_log.drop_pending$_SDFF_PN0_",
    "u_regs.drop_clear$_SDFF_PN0_",
    "u_regs.drop_enable$_SDFFE_PN0P_",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--register", action="append", default=None)
    parser.add_argument("--note", default="")
    args = parser.parse_args()
    registers = args.register or REGISTERS
    text = open(args.table).read()
    start = text.find("except = [")
    if start < 0:
        sys.exit(f"{args.table}: no except list")
    end = text.find("]", start + len("except = ["))
    names = re.findall(r'"((?:[^"\\]|\\.)*)"', text[start:end])
    missing = [name for name in registers if name not in names]
    if missing:
        sys.exit(f"{args.table}: registers not listed: {', '.join(missing)}")
    removed = sorted(name for name in names if name not in registers)
    if args.note:
        print(f"# {args.note}")
    print(f"cells removed {len(removed)}")
    for name in removed:
        print(f"  removed {name}")
    print(f"new registers {len(registers)}")
    for name in sorted(registers):
        print(f"  register {name}")


if __name__ == "__main__":
    main()
