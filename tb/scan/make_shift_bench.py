#!/usr/bin/env python3
"""Writes the shift testbench of every scan chain from the chain map, with the
netlist copy and the delay file that it runs on."""

import argparse
import collections
import csv
import os
import re

CHAINS = 32
CHAINS_PER_PHASE = 8
PHASES = CHAINS // CHAINS_PER_PHASE
# Bits shifted past a full load, so that every flop is read out once and then some
EXTRA_CYCLES = 16
# Shift cycles over which the scan flops' toggles are counted, once every chain
# is full, and the bounds of their mean rate per cycle
WINDOW_CYCLES = 256
TOGGLE_RATE_LOW = 0.40
TOGGLE_RATE_HIGH = 0.60
# Clock to output of every register. The clock tree and gates run at zero
# delay, so this is what keeps a register behind more buffers from taking the
# value that its neighbour launched on the same edge.
CLOCK_TO_OUTPUT_NS = 0.05

REGISTER_PATHS = {
    "SDFH": ["(posedge CLK) QN"],
    "DFFH": ["(posedge CLK) QN"],
    "DLL": ["D Q", "(negedge CLK) Q"],
}

# Output pin of each kind of chain element
CHAIN_OUTPUTS = {
    "SDFH": "QN",
    "DLL": "Q",
}

BENCH = """\
`timescale 1ns/1ps

// Shift mode through every chain of {top}, generated from {map_name}.
// Chain k shifts on scan_clk(k/8). The tester drives scan_in 1 ns after the
// chain's rising edge and strobes scan_out 1 ns after its falling edge.
module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int PHASES = {phases};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
  localparam int LOAD = {load};
  localparam int WINDOW = {window};
  localparam int FLOPS = {flops};
  localparam int LATCHES = {latches};

  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [PHASES-1:0] scan_clk  = '0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  int checked [CHAINS];
  int wrong [CHAINS];

  {top} dut (
    .clk       (1'b0),
    .hclk      (1'b0),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_clk0 (scan_clk[0]),
    .scan_clk1 (scan_clk[1]),
    .scan_clk2 (scan_clk[2]),
    .scan_clk3 (scan_clk[3]),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial $sdf_annotate("{sdf}", dut);

  // Toggle window. It opens 1 ns before the first rising edge after the load
  // of the longest chain, when every flop holds pattern bits and all four
  // phases shift, and it spans WINDOW whole cycles of each phase.
  localparam int LATCH_SLOTS = LATCHES > 0 ? LATCHES : 1;
  bit counting = 1'b0;
  int flop_toggles [FLOPS];
  int latch_toggles [LATCH_SLOTS];
  wire [FLOPS-1:0] flop_out;
  wire [LATCH_SLOTS-1:0] latch_out;

{outputs}

  initial begin
    #(10.0 * LOAD - 1.0);
    counting = 1'b1;
    #(10.0 * WINDOW);
    counting = 1'b0;
  end

  // Only changes between known values count
  for (genvar flop = 0; flop < FLOPS; flop++) begin : g_flop
    logic last;
    always @(flop_out[flop]) begin
      if (counting && !$isunknown({{last, flop_out[flop]}}) && flop_out[flop] != last) flop_toggles[flop]++;
      last = flop_out[flop];
    end
  end

  for (genvar latch = 0; latch < LATCHES; latch++) begin : g_latch
    logic last;
    always @(latch_out[latch]) begin
      if (counting && !$isunknown({{last, latch_out[latch]}}) && latch_out[latch] != last) latch_toggles[latch]++;
      last = latch_out[latch];
    end
  end

  // Chain and position of a flop, in map order
  function automatic string flop_place(int flop);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (flop < LENGTH[chain]) return $sformatf("chain %0d position %0d", chain, flop + 1);
      flop -= LENGTH[chain];
    end
    return "beyond the map";
  endfunction

  // Bit n of chain k's pattern
  function automatic bit pattern(int chain, int index);
    int unsigned value;
    value = (chain + 1) * 32'h9e3779b1 ^ (index + 1) * 32'h85ebca6b;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
    initial begin
      bit expected;
      #(2.5 * phase);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        scan_clk[phase] = 1'b1;
        #1;
        for (int chain = {per_phase} * phase; chain < {per_phase} * (phase + 1); chain++) begin
          scan_in[chain] = pattern(chain, cycle);
        end
        #4;
        scan_clk[phase] = 1'b0;
        #1;
        for (int chain = {per_phase} * phase; chain < {per_phase} * (phase + 1); chain++) begin
          if (cycle >= LENGTH[chain]) begin
            expected = pattern(chain, cycle - LENGTH[chain]) ^ INVERTED[chain];
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
              wrong[chain]++;
              if (wrong[chain] <= 3) begin
                $display("chain %0d: bit %0d comes out as %b in cycle %0d, expected %b",
                         chain, cycle - LENGTH[chain], scan_out[chain], cycle, expected);
              end
            end
          end
        end
        #4;
      end
    end
  end

  initial begin
    int failed;
    int bits;
    longint total;
    int lowest;
    int never;
    int flops_never;
    real rate;
    bit toggles_failed;
    #(10.0 * CYCLES + 10);
    failed = 0;
    bits = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d phase %0d length %4d: %4d bits out, %4d wrong", chain, chain / {per_phase},
               LENGTH[chain], checked[chain], wrong[chain]);
      bits += checked[chain];
      if (wrong[chain] != 0 || checked[chain] < LENGTH[chain]) failed++;
    end

    total = 0;
    lowest = WINDOW;
    never = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      total += flop_toggles[flop];
      if (flop_toggles[flop] < lowest) lowest = flop_toggles[flop];
      if (flop_toggles[flop] == 0) begin
        never++;
        if (never <= 5) $display("toggles: the flop at %s never toggles", flop_place(flop));
      end
    end
    rate = real'(total) / FLOPS / WINDOW;
    flops_never = never;
    toggles_failed = rate < {rate_low} || rate > {rate_high} || never != 0;
    $display("toggles: scan flops %0d, %0d shift cycles from %0.1f ns, mean %0.3f, lowest %0.3f, never toggled %0d",
             FLOPS, WINDOW, 10.0 * LOAD - 1.0, rate, real'(lowest) / WINDOW, never);

    total = 0;
    lowest = WINDOW;
    never = 0;
    for (int latch = 0; latch < LATCHES; latch++) begin
      total += latch_toggles[latch];
      if (latch_toggles[latch] < lowest) lowest = latch_toggles[latch];
      if (latch_toggles[latch] == 0) never++;
    end
    if (LATCHES != 0) begin
      $display("toggles: lockup latches %0d, mean %0.3f, lowest %0.3f, never toggled %0d", LATCHES,
               real'(total) / LATCHES / WINDOW, real'(lowest) / WINDOW, never);
    end

    if (toggles_failed) begin
      $error("SCAN FAIL: the scan flops toggle at %0.3f per shift cycle and %0d never, against {rate_low} to {rate_high}",
             rate, flops_never);
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains lose or change the pattern", failed, CHAINS);
    end else if (!toggles_failed) begin
      $display("SCAN PASS: %0d chains in %0d phases, %0d bits through them as mapped", CHAINS, PHASES, bits);
    end
    $finish;
  end

endmodule
"""


def read_chains(path):
    lengths = {}
    inverted = {}
    elements = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chain = int(row["chain"])
            if row["cell"] == "port" and row["instance"].startswith("scan_out["):
                inverted[chain] = row["polarity"] == "inverted"
            elif row["cell"] != "port":
                elements.append((chain, int(row["position"]), row["lockup"] == "yes", row["instance"], row["cell"]))
                if row["lockup"] == "no":
                    lengths[chain] = lengths.get(chain, 0) + 1
    missing = [chain for chain in range(CHAINS) if chain not in lengths or chain not in inverted]
    if missing:
        raise SystemExit(f"make_shift_bench: chains {missing} have no flops or no scan_out row in {path}")
    return lengths, inverted, sorted(elements)


def output_pin(cell):
    for prefix, pin in CHAIN_OUTPUTS.items():
        if cell.startswith(prefix):
            return pin
    raise SystemExit(f"make_shift_bench: no output pin known for chain cell {cell}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="chain and phase map")
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    parser.add_argument("--out", required=True, help="folder for the bench, the netlist copy and the delays")
    parser.add_argument("--top", default="viola_hpr")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    lengths, inverted, elements = read_chains(arguments.map)

    # The kit models one threshold only, and the others behave alike.
    netlist = open(arguments.netlist).read()
    netlist = re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", netlist)
    open(os.path.join(arguments.out, "netlist.v"), "w").write(netlist)

    cells = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", netlist, re.M)))
    entries = []
    for cell in cells:
        for prefix, paths in REGISTER_PATHS.items():
            if cell.startswith(prefix):
                delays = " ".join(f"(IOPATH {path} ({CLOCK_TO_OUTPUT_NS}) ({CLOCK_TO_OUTPUT_NS}))" for path in paths)
                entries.append(f'(CELL (CELLTYPE "{cell}") (INSTANCE *)\n  (DELAY (ABSOLUTE {delays})))')

    # Chain elements by hierarchical name, from the map's DEF names
    instances = set(re.findall(r"^\s*\w+_ASAP7_75t_R\s+(\\\S+|\w+)", netlist, re.M))
    outputs = []
    flops = 0
    latches = 0
    for chain, position, lockup, instance, cell in elements:
        name = instance.replace("\\", "")
        if name not in instances and "\\" + name not in instances:
            raise SystemExit(f"make_shift_bench: chain {chain} element {instance} is not in {arguments.netlist}")
        if lockup:
            target = f"latch_out[{latches}]"
            latches += 1
        else:
            target = f"flop_out[{flops}]"
            flops += 1
        outputs.append(f"  assign {target} = dut.\\{name} .{output_pin(cell)};")

    # Every chain, lockup latches included, holds pattern bits before the window opens
    stages = collections.Counter(element[0] for element in elements)
    load = max(stages.values()) + 1

    sdf_path = os.path.join(arguments.out, "shift.sdf")
    with open(sdf_path, "w") as handle:
        handle.write(f'(DELAYFILE\n(SDFVERSION "3.0")\n(DESIGN "{arguments.top}")\n(TIMESCALE 1ns)\n')
        handle.write("\n".join(entries) + "\n)\n")

    bench = BENCH.format(
        top=arguments.top,
        map_name=arguments.map,
        chains=CHAINS,
        phases=PHASES,
        per_phase=CHAINS_PER_PHASE,
        cycles=max(2 * max(lengths.values()) + EXTRA_CYCLES, load + WINDOW_CYCLES + EXTRA_CYCLES),
        load=load,
        window=WINDOW_CYCLES,
        flops=flops,
        latches=latches,
        outputs="\n".join(outputs),
        rate_low=f"{TOGGLE_RATE_LOW:.2f}",
        rate_high=f"{TOGGLE_RATE_HIGH:.2f}",
        lengths=", ".join(str(lengths[chain]) for chain in range(CHAINS)),
        inverted=", ".join("1'b1" if inverted[chain] else "1'b0" for chain in range(CHAINS)),
        sdf=os.path.abspath(sdf_path),
    )
    open(os.path.join(arguments.out, "shift_tb.sv"), "w").write(bench)
    print(f"make_shift_bench: {CHAINS} chains, {flops} flops and {latches} lockup latches, {len(entries)} register "
          f"cells timed, toggles counted over cycles {load} to {load + WINDOW_CYCLES - 1}, bench in {arguments.out}")


if __name__ == "__main__":
    main()
