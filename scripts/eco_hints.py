#!/usr/bin/env python3
"""Writes the cell-level stages of the frozen synthesis with the change of
eco/ahb_reset.patch made at the four registers that it touches, as search
hints for the equivalence of the finished netlist with the ECO's RTL. The
word-level stages, which name registers by hash, are left out of the ladder.

The checker believes nothing in its hints, so a fault here can cost a proof,
never give one."""
import argparse
import os
import re
import shutil
import sys

STAGES = ("cells.v", "adders.v", "mapped.v")

# Next value of each register, from its old next value D while hrst is high
STATE = r"\u_ahb.state "
TERMS = {
    "take": f"ahb_hsel & ahb_hready & ahb_htrans[1] & ~{STATE}[1] & "
            f"(({STATE}[2] & {STATE}[0]) | (~{STATE}[2] & ~{STATE}[0]))",
    "error1": f"{STATE}[2] & ~{STATE}[1] & ~{STATE}[0]",
}
REGISTERS = {
    r"\u_ahb.hreadyout_q ": "{d} & ~({hrst} & \\eco$take )",
    r"\u_ahb.hresp_q ": "{d} | ({hrst} & (\\eco$take  | \\eco$error1 ))",
    f"{STATE}[2]": "{d} | ({hrst} & (\\eco$take  | \\eco$error1 ))",
    f"{STATE}[0]": "{d} | ({hrst} & \\eco$error1 )",
}
RESET_SELECT = re.compile(r"\\u_hrst_sync\.g_copy\[0\]\.u_select\s+\(\.Y\(([^()]+)\)")


def patch(text, name):
    select = RESET_SELECT.search(text)
    if not select:
        raise ValueError(f"{name}: no output of u_hrst_sync's select")
    reset = select.group(1).strip()
    wires = []
    lines = []
    for register, expression in REGISTERS.items():
        pattern = re.compile(r"\.D\(([^()]+)\),\.Q\(" + re.escape(register) + r"\)\);")
        found = pattern.findall(text)
        if len(found) != 1:
            raise ValueError(f"{name}: {len(found)} registers with Q {register.strip()}")
        wire = "\\eco$" + re.sub(r"\W", "_", register.strip().lstrip("\\")) + " "
        text = pattern.sub(lambda match: f".D({wire}),.Q({register}));", text)
        value = expression.format(d=found[0].strip(), hrst=reset)
        wires.append(f"  wire {wire};\n")
        lines.append(f"  assign {wire} = {value};\n")
    for term, expression in TERMS.items():
        wires.append(f"  wire \\eco${term} ;\n")
        lines.append(f"  assign \\eco${term}  = {expression};\n")

    # Wires go ahead of the first use, assigns at the end
    first = text.find("\n  wire ")
    end = text.rstrip().rfind("endmodule")
    if first < 0 or end < 0:
        raise ValueError(f"{name}: no wire declaration or no endmodule")
    return text[:first + 1] + "".join(wires) + text[first + 1:end] + "".join(lines) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", help="folder of the frozen synthesis's stages")
    parser.add_argument("out", help="folder to write")
    args = parser.parse_args()
    try:
        shutil.rmtree(args.out, ignore_errors=True)
        os.makedirs(args.out)
        shutil.copy(os.path.join(args.stages, "hints.lec"), args.out)
        for name in STAGES:
            text = open(os.path.join(args.stages, name)).read()
            open(os.path.join(args.out, name), "w").write(patch(text, name))
            print(f"eco_hints: {name} patched at {len(REGISTERS)} registers")

        # Ladder: these stages alone, and the record of the registers
        lines = open(os.path.join(args.stages, "ladder.txt")).read().splitlines(keepends=True)
        kept = [line for line in lines if not line.startswith("stage\t")]
        stages = [f"stage\t{name[:-2]}\t{name}\tviola_hpr\n" for name in STAGES]
        if len(kept) == len(lines) or not kept[0].startswith("#"):
            raise ValueError("ladder.txt has no stage lines or no title line")
        open(os.path.join(args.out, "ladder.txt"), "w").write("".join(kept[:1] + stages + kept[1:]))
    except (OSError, ValueError) as error:
        print(f"eco_hints: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
