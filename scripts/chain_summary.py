#!/usr/bin/env python3
"""Writes the readable half of the chain map: the shift protocol and one line a chain."""

import argparse
import csv
import os
import sys
from collections import defaultdict

CHAINS = 32
CHAINS_PER_PHASE = 8
# The shift constraints give scan_out an output budget of 4 ns before the
# next rising edge, which a strobe 1 ns after the falling edge keeps.
STROBE_AFTER_FALL_NS = 1.0


def read_clocks(path):
    clocks = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            clocks[row["clock"]] = tuple(float(row[key]) / 1000 for key in ("period", "rise", "fall"))
    names = [f"scan_clk{phase}" for phase in range(CHAINS // CHAINS_PER_PHASE)]
    missing = [name for name in names if name not in clocks]
    if missing:
        sys.exit(f"chain_summary: {path} has no {missing}")
    periods = {clocks[name][0] for name in names}
    if len(periods) != 1:
        sys.exit(f"chain_summary: the scan clocks have periods {sorted(periods)} ns")
    return {name: clocks[name] for name in names}


def read_chains(path):
    chains = defaultdict(list)
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains[int(row["chain"])].append(row)
    summary = []
    for chain in range(CHAINS):
        rows = chains.get(chain, [])
        ports = [row for row in rows if row["cell"] == "port"]
        if len(ports) != 2 or ports[0]["instance"] != f"scan_in[{chain}]" or ports[1]["instance"] != f"scan_out[{chain}]":
            sys.exit(f"chain_summary: chain {chain} of {path} does not run from scan_in[{chain}] to scan_out[{chain}]")
        flops = [row for row in rows if row["cell"] != "port" and row["lockup"] == "no"]
        lockups = [row for row in rows if row["lockup"] == "yes"]
        summary.append({
            "chain": chain,
            "phase": chain // CHAINS_PER_PHASE,
            "length": len(flops),
            "polarity": ports[1]["polarity"],
            "lockups": [(row["instance"], int(row["position"]), int(row["phase"])) for row in lockups],
        })
    return summary


def format_ns(value):
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="chain and phase map (TSV)")
    parser.add_argument("--clocks", required=True, help="scan clocks as the timer read them from the shift constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="viola_hpr")
    arguments = parser.parse_args()

    clocks = read_clocks(arguments.clocks)
    chains = read_chains(arguments.map)
    period = next(iter(clocks.values()))[0]
    flops = sum(chain["length"] for chain in chains)
    lockups = sum(len(chain["lockups"]) for chain in chains)

    # Edges of one period
    edges = defaultdict(list)
    for name, (_, rise, fall) in clocks.items():
        edges[round(rise % period, 3)].append(f"{name} rises")
        edges[round(fall % period, 3)].append(f"{name} falls")
    own_clock = clocks["scan_clk0"]
    high = own_clock[2] - own_clock[1]
    strobe = high + STROBE_AFTER_FALL_NS

    lines = [
        f"{arguments.top} scan chains and shift protocol",
        "",
        f"The routed netlist {arguments.top}.v has {CHAINS} scan chains with {flops} scan flops and {lockups} lockup",
        f"latches. Chain k runs from scan_in[k] to scan_out[k] and shifts on scan_clk(k/{CHAINS_PER_PHASE}). The order",
        f"of every chain is in {os.path.basename(arguments.map)}, one row an element from scan_in to scan_out.",
        "",
        "Shift protocol",
        "",
        f"The four scan clocks run at a period of {format_ns(period)} ns, each high for {format_ns(high)} ns. Their edges",
        "in one period are:",
        "",
        "  time (ns)  edges",
    ]
    for time in sorted(edges):
        lines.append(f"  {format_ns(time):<9}  {', '.join(sorted(edges[time], key=lambda edge: 'falls' in edge))}")
    lines += [
        "",
        "1. Stop every clock (scan_clk0 to scan_clk3 low, clk and hclk held), then set test_mode and",
        "   scan_en to 1. Both change only while all clocks are stopped.",
        "2. Hold rst_n and hresetn at 1, inactive, through shift and capture.",
        "3. Change scan_in[k] from the rising edge of the chain's own scan clock to 4 ns after it,",
        "   the shift constraints' input budget. The chain's first flop takes it on the next rising edge.",
        f"4. Strobe scan_out[k] {format_ns(STROBE_AFTER_FALL_NS)} ns after the falling edge of the chain's own scan clock "
        f"({format_ns(strobe)} ns",
        "   after its rising edge).",
        "5. A bit driven in shift cycle n is strobed at scan_out[k] in cycle n + length, inverted where",
        "   the polarity below says so.",
        "",
        "A chain that begins with flops of the phase before reaches them through a lockup latch on",
        "that phase. It is still driven and strobed on its own scan clock.",
        "",
        "Chains",
        "",
        "  chain  phase  clock      scan_in       scan_out       length  polarity  lockup latches",
    ]
    for chain in chains:
        latches = "; ".join(f"{name} after flop {position} (scan_clk{phase})" for name, position, phase in chain["lockups"])
        lines.append(f"  {chain['chain']:<5}  {chain['phase']:<5}  scan_clk{chain['phase']:<2} "
                     f"{'scan_in[%d]' % chain['chain']:<13} {'scan_out[%d]' % chain['chain']:<14} "
                     f"{chain['length']:<6}  {chain['polarity']:<8}  {latches or 'none'}")
    lines += [
        "",
        "Polarity is the value at scan_out against the bit shifted in. The scan flops have an",
        "inverting output only, so a chain of odd length inverts.",
        "",
        f"Columns of {os.path.basename(arguments.map)}:",
        "",
        "  chain     0 to 31",
        "  phase     phase of the element's clock, for the port rows chain / 8",
        "  position  0 for scan_in, 1 to the length for the flops, length + 1 for scan_out,",
        "            and for a lockup latch the number of the flop before it",
        "  instance  instance name as in the DEF, or the port",
        "  cell      cell, or port",
        "  polarity  true or inverted, the value the element holds against the bit shifted in",
        "  lockup    yes for a lockup latch",
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"chain_summary: {arguments.out}, {CHAINS} chains, {flops} flops, {lockups} lockup latches, "
          f"period {format_ns(period)} ns")


if __name__ == "__main__":
    main()
