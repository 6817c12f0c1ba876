=======================================
Placed timing closed at SS (place-02)
=======================================

Seven rounds took the placed design from -90.4 ps to +16.5 ps of setup slack
at SS in func mode (commit ``d7d454c``; ideal clocks, scan flops, clock gates,
5% OCV, 10% on the SRAMs, 20.7 ps uncertainty). Each round changed what the
worst paths of the previous one called for.

===== ======================================================= ========= ======== ======== ========== ===============
round change                                                  WNS (ps)  TNS (ns) failing  synthesis  LVT/RVT/SLVT %
                                                                                 ends     cells
===== ======================================================= ========= ======== ======== ========== ===============
0     place-01                                                -90.4     -38.0    1,716    103,673    5.0/92.3/2.7
1     clock gating; SE pins joined to scan_en                 -81.0     -61.2    2,453    87,734     5.1/92.1/2.8
2     search compares in 16-bit chunks, eviction block        -69.2     -55.2    2,003    96,503     4.0/93.9/2.1
      registered, elastic head registered
3     write buffers take registered results                   -25.5     -3.7     308      92,706     3.7/94.1/2.3
4     8-bit chunks, clock-gated egress slice, builder sums    -48.9     -2.2     143      95,328     3.4/95.4/1.2
5     one copy of the reset's last stage per unit             -30.4     -0.11    23       95,205     3.6/95.1/1.2
6     synthesis leakage weight 0.5 to 0.1                     -2.5      -0.006   4        94,747     5.4/91.8/2.8
7     synthesis at high effort                                +16.5     0        0        96,257     6.5/90.4/3.1
===== ======================================================= ========= ======== ======== ========== ===============

The main cause was in synthesis: when one path misses the clock by more than
about 15%, synthesis aims every path at the slower period it can reach and
builds even 16-bit comparators as ripple chains. Mending the paths that set
this off (the update result's fan-out to the sixteen write buffers in round 3,
the reset fan-out in round 5, the last 80 ps in round 6) gained more than the
restructuring itself. Round 4 lost on WNS but cut the failing ends by half.

Worst paths after round 7: update to elastic head +16.5 ps, range hit and
host +18.9 ps, egress counters from ``rsp_ready`` +19.3 ps, builder stage 1
+24.4 ps, arbitration +35 ps.

Figures of the final round: 108,737 placed cells (without taps), 41,877 um2
after synthesis including macros, 61.2% utilization, core 217.0 x 347.2 um
(1.60), SLVT 3.1% of cells. Placement repair added 14,710 cells, all at the
threshold of the cell they replaced. Global routing after placement has no
overflow, but the hottest tile at the die centre rose from 116% to 118% and
1.9% of the die is over 100%, which routing will show.

The bench, the unit smoke tests and the equivalence of the synthesized
netlist to the RTL pass after every round. Not checked: hold, which needs the
clock tree, and a sequential proof between the old and new RTL (the check ran
out of its 20-minute budget on registers that moved); the bench and smoke
tests stand in for it.
