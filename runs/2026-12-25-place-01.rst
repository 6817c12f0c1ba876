======================================
First placement at 1.45 GHz (place-01)
======================================

The first pass of the flow through placement on the full design, without
clock gating, at LANES = 2 (commit ``7512629``): synthesis, floorplan with the
26 macros in two rows, scan flop swap, power grid, timing-driven global
placement, repair and detailed placement. Ideal clocks, scan flops, 5% OCV,
10% on the SRAMs and 20.7 ps of setup uncertainty are in.

=============================== ===========
figure                          value
=============================== ===========
core                            219.3 x 351.0 um (1.60)
utilization                     61.6%
cells after placement           133,857
worst setup slack (SS)          -90.4 ps
total negative slack            -38.0 ns
failing endpoints               1,754
global route overflow           0 (hottest tile 116%)
early grid drop (estimate)      1.04% VDD, 0.90% VSS at 58 mW
=============================== ===========

The failing paths are logic depth, not placement: the search tree compares
(25 to 33 gates from a tree key or the previous select into the next node),
the SRAM read of tree levels 5 to 7 followed by a 64-bit compare (240 ps read
and about 430 ps in about 20 gates), the host-state arbiter's credit and hold
logic, the update result's fan-out to all sixteen write buffers, and the first
builder stage reading the elastic buffer. The cells were 93% RVT, because the
leakage weight of synthesis kept the faster thresholds out.

Fix taken into the next run: clock gating in synthesis, LVT free and SLVT
limited, and RTL restructuring of the listed stages within the 27-cycle
latency.

The early drop figure rests on a vectorless power estimate and typical-only
SRAM models, so it is an estimate.
