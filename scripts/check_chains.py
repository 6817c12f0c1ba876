#!/usr/bin/env python3
"""Holds the chain and phase map, the DEF and its spare map to the scan chain targets."""

import argparse
import csv
import os
import re
import sys
from collections import Counter

CHAINS = 32
CHAINS_PER_PHASE = 8
LENGTH_SPREAD = 0.02
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_MUX = re.compile(r"^AO22")
RESET_FLOP = re.compile(r"^DFFASRHQN")
TIE_HIGH = re.compile(r"^TIEHI")
RESET_PORTS = ("rst_n", "hresetn")
SPARE = re.compile(r"^spare_")
SPARE_NAME = re.compile(r"^spare_g(\d+)_\w+$")
MAP_COLUMNS = ["chain", "phase", "position", "instance", "cell", "polarity", "lockup"]
SPARE_MAP_HEADER = "# instance cell group x_um y_um"


def plain(name):
    return name.replace("\\", "")


def read_pin_directions(lef_dir):
    directions = {}
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        macro = pin = None
        for line in open(os.path.join(lef_dir, name)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"]:
                directions[(macro, pin)] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


class Layout:
    """Instances, ports and nets of a DEF, with the walks the targets need."""

    def __init__(self, def_path, directions):
        text = open(def_path).read()
        self.master = {}
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        self.ports_on = {}
        self.port_net = {}
        self.port_direction = {}
        self.clock_cache = {}
        self.inputs = {}
        self.outputs = {}

        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            if words[:1] == ["-"]:
                self.master[plain(words[1])] = words[2]
        for statement in self.section(text, "PINS"):
            words = statement.split()
            if words[:1] == ["-"]:
                port = plain(words[1])
                self.port_net[port] = plain(words[words.index("NET") + 1])
                self.port_direction[port] = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        for statement in self.section(text, "NETS"):
            words = statement.split()
            if words[:1] != ["-"]:
                continue
            net = plain(words[1])
            loads = self.loads.setdefault(net, [])
            # Connections come before the first option, and routed wires after it.
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0]):
                if inst == "PIN":
                    port = plain(pin)
                    self.ports_on.setdefault(net, []).append(port)
                    if self.port_direction.get(port) == "INPUT":
                        self.driver[net] = ("PIN", port)
                    continue
                inst = plain(inst)
                self.net_of[(inst, pin)] = net
                direction = directions.get((self.master.get(inst), pin), "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.outputs.setdefault(inst, []).append(pin)
                else:
                    loads.append((inst, pin))
                    self.inputs.setdefault(inst, []).append(pin)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1).split(";") if match else []

    def input_net(self, inst, pin):
        return self.net_of.get((inst, pin))

    def port_behind(self, net):
        """Port reached from a net backwards through repeaters, or None."""
        while net is not None:
            driver = self.driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            if not REPEATER.match(self.master[inst]):
                return None
            net = self.input_net(inst, "A")
        return None

    def driver_master(self, net):
        driver = self.driver.get(net)
        return self.master.get(driver[0], "") if driver and driver[0] != "PIN" else ""

    def source_behind(self, net):
        """First driver of a net that is not a repeater, as (instance, pin), or None."""
        for _ in range(1000):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not REPEATER.match(self.master[driver[0]]):
                return driver
            net = self.input_net(driver[0], "A")
        return None

    def clock(self, net):
        """(phase, domain, gated) of a clock net, traced back to its clock mux."""
        if net in self.clock_cache:
            return self.clock_cache[net]
        self.clock_cache[net] = None
        result = None
        driver = self.driver.get(net)
        if driver and driver[0] != "PIN":
            inst = driver[0]
            master = self.master[inst]
            if REPEATER.match(master):
                result = self.clock(self.input_net(inst, "A"))
            elif CLOCK_GATE.match(master):
                upstream = self.clock(self.input_net(inst, "CLK"))
                result = upstream and (upstream[0], upstream[1], True)
            elif CLOCK_MUX.match(master):
                test_port = self.port_behind(self.input_net(inst, "B1")) or ""
                func_port = self.port_behind(self.input_net(inst, "A1"))
                match = re.fullmatch(r"scan_clk(\d)", test_port)
                if match and func_port:
                    result = (int(match.group(1)), func_port, False)
        self.clock_cache[net] = result
        return result

    def clock_of(self, inst):
        return self.clock(self.input_net(inst, "CLK"))

    def functional_loads(self, net):
        """Loads of a net through repeaters, scan inputs and lockups aside; a port is a load too."""
        loads = [("PIN", port) for port in self.ports_on.get(net, [])
                 if self.port_direction.get(port) == "OUTPUT" and not port.startswith("scan_out[")]
        for inst, pin in self.loads.get(net, []):
            master = self.master[inst]
            if (pin == "SI" and SCAN_FLOP.match(master)) or LOCKUP.match(master):
                continue
            if REPEATER.match(master):
                output = self.net_of.get((inst, "Y"))
                if output:
                    loads += self.functional_loads(output)
            else:
                loads.append((inst, pin))
        return loads

    def cone_registers(self, net, depth):
        """Registers in the fan-in cone of a net, through at most depth cells."""
        registers = set()
        front = [net]
        seen = set()
        for _ in range(depth + 1):
            following = []
            for net in front:
                if net is None or net in seen:
                    continue
                seen.add(net)
                driver = self.driver.get(net)
                if driver is None or driver[0] == "PIN":
                    continue
                inst = driver[0]
                if REGISTER.match(self.master[inst]):
                    registers.add(inst)
                    continue
                following += [self.net_of.get((inst, pin)) for pin in self.inputs.get(inst, [])]
            front = following
        return registers

    def is_first_stage(self, inst):
        """A synchronizer's first stage: an ungated clock, logic of the other functional
        clock's registers at its input, and one register of its own clock as its only load."""
        own = self.clock_of(inst)
        if own is None or own[2]:
            return False
        loads = [load for pin in self.outputs.get(inst, []) for load in self.functional_loads(self.net_of[(inst, pin)])]
        if len(loads) != 1 or loads[0][0] == "PIN" or loads[0][1] != "D":
            return False
        following = loads[0][0]
        if not re.match(r"^(SDF|DFF)", self.master[following]) or (self.clock_of(following) or (None, None))[1] != own[1]:
            return False
        for source in self.cone_registers(self.input_net(inst, "D"), 8):
            other = self.clock_of(source)
            if other and other[1] != own[1]:
                return True
        return False

    def reset_port(self, inst):
        port = self.port_behind(self.input_net(inst, "RESETN"))
        return port if port in RESET_PORTS else None

    def is_reset_synchronizer(self, inst):
        """A stage of a reset synchronizer: a set-reset flop on an ungated clock, reset
        from a reset port, its set tied high, and its D tied high or taken from the
        previous stage's QN."""
        port = self.reset_port(inst)
        clock = self.clock_of(inst)
        if not RESET_FLOP.match(self.master[inst]) or port is None or clock is None or clock[2]:
            return False
        if not TIE_HIGH.match(self.driver_master(self.input_net(inst, "SETN"))):
            return False
        data = self.input_net(inst, "D")
        if TIE_HIGH.match(self.driver_master(data)):
            return True
        source = self.source_behind(data)
        return bool(source and source[0] != "PIN" and source[1] == "QN" and RESET_FLOP.match(self.master[source[0]])
                    and self.reset_port(source[0]) == port)

    def scan_loads(self, net, inverted):
        """Scan inputs and scan_out ports reached from a net through repeaters."""
        found = []
        for port in self.ports_on.get(net, []):
            if port.startswith("scan_out[") and self.port_direction.get(port) == "OUTPUT":
                found.append(("PIN", port, inverted))
        for inst, pin in self.loads.get(net, []):
            master = self.master[inst]
            if REPEATER.match(master):
                output = self.net_of.get((inst, "Y"))
                if output:
                    found += self.scan_loads(output, inverted ^ bool(INVERTER.match(master)))
            elif (pin == "SI" and SCAN_FLOP.match(master)) or (pin == "D" and LOCKUP.match(master)):
                found.append((inst, pin, inverted))
        return found

    def trace(self, chain):
        """Chain as laid out: rows like the map's, from scan_in to the port it reaches."""
        port = f"scan_in[{chain}]"
        rows = [dict(chain=chain, phase=chain // CHAINS_PER_PHASE, position=0, instance=port, cell="port",
                     polarity=False, lockup=False)]
        net = self.port_net.get(port)
        inverted = False
        position = 0
        while net is not None:
            loads = self.scan_loads(net, inverted)
            if len(loads) != 1:
                return rows, f"after position {position} the chain reaches {len(loads)} scan inputs"
            inst, pin, inverted = loads[0]
            if inst == "PIN":
                rows.append(dict(chain=chain, phase=chain // CHAINS_PER_PHASE, position=position + 1, instance=pin,
                                 cell="port", polarity=inverted, lockup=False))
                return rows, None
            clock = self.clock_of(inst)
            latch = bool(LOCKUP.match(self.master[inst]))
            if not latch:
                position += 1
            rows.append(dict(chain=chain, phase=clock[0] if clock else None, position=position, instance=inst,
                             cell=self.master[inst], polarity=inverted, lockup=latch))
            if latch:
                net = self.net_of.get((inst, "Q"))
            else:
                net = self.net_of.get((inst, "QN"))
                inverted = not inverted
            if position > 100000:
                return rows, "the chain does not end"
        return rows, f"after position {position} the chain stops at an unconnected pin"


def read_map(path):
    chains = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != MAP_COLUMNS:
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {MAP_COLUMNS}")
        for record in reader:
            row = dict(chain=int(record["chain"]), phase=int(record["phase"]), position=int(record["position"]),
                       instance=plain(record["instance"]), cell=record["cell"],
                       polarity=record["polarity"] == "inverted", lockup=record["lockup"] == "yes")
            chains.setdefault(row["chain"], []).append(row)
    return chains


def read_spare_map(path):
    """Cell and group of each spare instance, from the spare map of the layout stage."""
    spares = {}
    with open(path) as handle:
        header = handle.readline().strip()
        if header != SPARE_MAP_HEADER:
            raise ValueError(f"{path}: header {header!r}, expected {SPARE_MAP_HEADER!r}")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if not words:
                continue
            match = SPARE_NAME.match(words[0]) if len(words) == 5 else None
            try:
                group = int(words[2])
                float(words[3])
                float(words[4])
            except (IndexError, ValueError):
                match = None
            if not match or int(match.group(1)) != group:
                raise ValueError(f"{path} line {number}: {line.strip()!r} is not a spare of its group")
            if words[0] in spares:
                raise ValueError(f"{path} line {number}: {words[0]} listed twice")
            spares[words[0]] = (words[1], group)
    return spares


def check_chains(map_path, def_path, spares_path=None, lef_dir=None):
    """Returns (name, passed, detail) for each target."""
    lef_dir = lef_dir or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    results = []

    def verdict(name, passed, detail):
        results.append((name, bool(passed), detail))

    chains = read_map(map_path)
    layout = Layout(def_path, read_pin_directions(lef_dir))

    # Chains and their ports
    problems = []
    for chain in range(CHAINS):
        rows = chains.get(chain, [])
        if len(rows) < 3 or rows[0]["instance"] != f"scan_in[{chain}]" or rows[-1]["instance"] != f"scan_out[{chain}]":
            problems.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
    extra = sorted(set(chains) - set(range(CHAINS)))
    verdict("count", not problems and not extra,
            f"{len(chains)} chains in the map, {CHAINS} wanted, each from scan_in[k] to scan_out[k]"
            + (f"; {problems[0]}" if problems else "") + (f"; extra chains {extra}" if extra else ""))
    chains = {chain: rows for chain, rows in chains.items() if chain in range(CHAINS) and len(rows) >= 3}

    # Phases: chain k holds mostly flops of phase k / 8. Flops of the phase before
    # may only lead, and those of the phase after only trail, so that scan_in
    # and scan_out work on the chain's own phase.
    per_phase = Counter()
    wrong = []
    for chain, rows in sorted(chains.items()):
        flops = [row for row in rows[1:-1] if not row["lockup"]]
        own = chain // CHAINS_PER_PHASE
        counts = Counter(row["phase"] for row in flops)
        if (flops and flops[0]["phase"] in (own - 1, own) and flops[-1]["phase"] in (own, own + 1)
                and 2 * counts[own] >= len(flops)):
            per_phase[own] += 1
        else:
            wrong.append(f"chain {chain} runs from phase {flops[0]['phase'] if flops else None} to "
                         f"{flops[-1]['phase'] if flops else None} with {dict(sorted(counts.items()))}")
    verdict("phases", not wrong and all(per_phase[phase] == CHAINS_PER_PHASE for phase in range(CHAINS // CHAINS_PER_PHASE)),
            f"chains per phase {[per_phase[phase] for phase in range(CHAINS // CHAINS_PER_PHASE)]}, {CHAINS_PER_PHASE} wanted"
            + (f"; {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))

    # Lengths
    lengths = {chain: sum(1 for row in rows[1:-1] if not row["lockup"]) for chain, rows in chains.items()}
    shortest = min(lengths.values(), default=0)
    longest = max(lengths.values(), default=0)
    verdict("lengths", shortest > 0 and longest <= (1 + LENGTH_SPREAD) * shortest,
            f"{shortest} to {longest} flops, {sum(lengths.values())} in all"
            + (f", spread {100 * (longest - shortest) / shortest:.2f}% of the shortest, at most {100 * LENGTH_SPREAD:.0f}%" if shortest else ""))

    # Crossings: neighbours in firing order, through one lockup on the launching phase
    crossings = Counter()
    bad = []
    idle_lockups = 0
    for chain, rows in sorted(chains.items()):
        previous = None
        latches = []
        for row in rows[1:-1]:
            if row["lockup"]:
                latches.append(row)
                continue
            if previous is not None:
                if row["phase"] != previous["phase"]:
                    where = f"chain {chain} at position {row['position']}, phase {previous['phase']} to {row['phase']}"
                    if abs(row["phase"] - previous["phase"]) != 1:
                        bad.append(f"{where}: the phases are not neighbours in firing order")
                    elif len(latches) != 1:
                        bad.append(f"{where}: {len(latches)} lockup latches between them")
                    elif latches[0]["phase"] != previous["phase"]:
                        bad.append(f"{where}: the lockup {latches[0]['instance']} is on phase {latches[0]['phase']}, not the launching one")
                    crossings[tuple(sorted((previous["phase"], row["phase"])))] += 1
                elif latches:
                    idle_lockups += len(latches)
            previous = row
            latches = []
    verdict("crossings", not bad,
            f"{sum(crossings.values())} crossings ("
            + ", ".join(f"{low} and {high}: {count}" for (low, high), count in sorted(crossings.items()))
            + f"), {idle_lockups} lockups on links within a phase"
            + (f"; {len(bad)} refused, first {bad[0]}" if bad else ""))

    # Cells on the chains, and synchronizer first stages kept off them
    first_stages = {inst for inst, master in layout.master.items() if REGISTER.match(master) and layout.is_first_stage(inst)}
    wrong_cells = []
    on_chain_first = []
    for chain, rows in sorted(chains.items()):
        for row in rows[1:-1]:
            master = layout.master.get(row["instance"], "")
            if not (LOCKUP if row["lockup"] else SCAN_FLOP).match(master):
                wrong_cells.append(f"{row['instance']} ({master or 'not in the layout'}) in chain {chain}")
            if row["instance"] in first_stages:
                on_chain_first.append(f"{row['instance']} in chain {chain}")
    verdict("cells", not wrong_cells,
            "scan flops and lockup latches only" + (f"; {len(wrong_cells)} others, first {wrong_cells[0]}" if wrong_cells else ""))
    verdict("first_stages", not on_chain_first,
            f"{len(first_stages)} synchronizer first stages in the layout, none on a chain"
            if not on_chain_first else f"{len(on_chain_first)} on chains, first {on_chain_first[0]}")

    # Spares, by their map
    spares = {}
    spare_problems = []
    if spares_path:
        try:
            spares = read_spare_map(spares_path)
        except (OSError, ValueError) as error:
            spare_problems.append(str(error))
    named = sorted(inst for inst in layout.master if SPARE.match(inst))
    on_chains = {row["instance"] for rows in chains.values() for row in rows[1:-1]}
    if named and not spares_path:
        spare_problems.append(f"{len(named)} spare_* instances in the layout and no spare map, first {named[0]}")
    elif spares_path:
        unlisted = [inst for inst in named if inst not in spares]
        absent = sorted(inst for inst in spares if inst not in layout.master)
        recast = sorted(f"{inst} is {layout.master[inst]}, map {cell}" for inst, (cell, group) in spares.items()
                        if inst in layout.master and layout.master[inst] != cell)
        chained = sorted(inst for inst in spares if inst in on_chains)
        for count, what, first in ((len(unlisted), "in the layout but not in the map", unlisted[:1]),
                                   (len(absent), "in the map but not in the layout", absent[:1]),
                                   (len(recast), "of another cell than mapped", recast[:1]),
                                   (len(chained), "on a chain", chained[:1])):
            if count:
                spare_problems.append(f"{count} spares {what}, first {first[0]}")
    if spare_problems:
        detail = "; ".join(spare_problems)
    elif spares_path:
        flops = sum(1 for cell, group in spares.values() if REGISTER.match(cell))
        detail = (f"{len(spares)} spares in {len({group for cell, group in spares.values()})} groups, {flops} of them "
                  f"flops, each in the layout with its mapped cell and on no chain")
    else:
        detail = "no spare map, and no spare_* instance in the layout"
    verdict("spares", not spare_problems, detail)

    # Every register in exactly one class
    # Scan flops and lockup latches are on the chains, and the scan swap keeps
    # the synchronizer first stages plain. DFFASRHQNx1 has no scan twin, so the
    # reset synchronizers stay plain as well, known by their reset from a port.
    # Spare flops are plain too, and only the spare map may account for them.
    mapped = Counter(row["instance"] for rows in chains.values() for row in rows[1:-1] if not row["lockup"])
    latched = Counter(row["instance"] for rows in chains.values() for row in rows[1:-1] if row["lockup"])
    classes = {name: [] for name in ("scan", "lockup", "first", "reset", "spare", "none")}
    for inst, master in sorted(layout.master.items()):
        if not REGISTER.match(master):
            continue
        if inst in mapped and SCAN_FLOP.match(master):
            kind = "scan"
        elif inst in latched and LOCKUP.match(master):
            kind = "lockup"
        elif inst in first_stages:
            kind = "first"
        elif layout.is_reset_synchronizer(inst):
            kind = "reset"
        elif spares.get(inst, ("",))[0] == master and inst not in on_chains:
            kind = "spare"
        else:
            kind = "none"
        classes[kind].append(f"{inst} ({master})")
    twice = sorted(inst for inst, count in (mapped + latched).items() if count > 1)
    registers = sum(len(members) for members in classes.values())
    verdict("coverage", not classes["none"] and not twice,
            f"{registers} registers in the layout: {len(classes['scan'])} scan flops and {len(classes['lockup'])} "
            f"lockup latches on the chains, {len(classes['first'])} synchronizer first stages, "
            f"{len(classes['reset'])} reset synchronizer stages, {len(classes['spare'])} spare flops"
            + (f"; {len(classes['none'])} in no class, first {classes['none'][0]}" if classes["none"] else "")
            + (f"; {len(twice)} on two chains, first {twice[0]}" if twice else ""))

    # The map must be the layout's own
    differences = []
    for chain, rows in sorted(chains.items()):
        traced, problem = layout.trace(chain)
        if problem:
            differences.append(f"chain {chain}: {problem}")
            continue
        fields = ("phase", "position", "instance", "cell", "polarity", "lockup")
        for index, (mapped_row, laid_row) in enumerate(zip(rows, traced)):
            changed = [field for field in fields if mapped_row[field] != laid_row[field]]
            if changed:
                differences.append(f"chain {chain} row {index}: map has {mapped_row['instance']} "
                                   f"{[mapped_row[field] for field in changed]}, layout {laid_row['instance']} "
                                   f"{[laid_row[field] for field in changed]}")
                break
        else:
            if len(rows) != len(traced):
                differences.append(f"chain {chain}: {len(rows)} rows in the map, {len(traced)} in the layout")
    verdict("map", not differences,
            f"map agrees with the layout, link by link, in phase and polarity" if not differences
            else f"{len(differences)} chains differ from the layout, first {differences[0]}")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="chain and phase map")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--spares", help="spare map of the layout, required once it has spare_* instances")
    arguments = parser.parse_args()

    failures = 0
    for name, passed, detail in check_chains(arguments.map, arguments.def_path, arguments.spares):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failures += not passed
    print(f"{failures} failed" if failures else "chain targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
