=================================================
First routed layout and sign-off run (route-01)
=================================================

The first pass through the clock tree, routing and GDS, on the placement
with stitched scan chains (placed WNS +13.3 ps at SS), followed by one whole
sign-off run of the func variant. The shift variant's run was started after
it and had not finished when this record was written. The flow files were on top of commit
``c2b1690``, not yet committed.

Clock tree
==========

The tree builder takes ``clk`` from the south pin through the four clock
muxes to 31,308 sinks, with SLVT buffers, a 40 ps skew bound and a 70 ps slew
aim at SS. It placed three of the muxes at the middle of their phase groups
(``u_clk_mux0`` at (30.8, 189.1), ``u_clk_mux2`` at (148.6, 172.7) and
``u_clk_mux3`` at (167.1, 178.6)) and left ``u_clk_mux1`` beside the pins at
(102.6, 4.2). The pin-to-mux trunk nets and the scan clock trunks (two
BUFx12f each) are held to M6 and M7.

The SRAM clock pins are taken off the clock nets before the tree is built and
get a buffer each afterwards, fed from the net of their own subtree whose
arrival plus one buffer comes nearest the registers' median. A first trial
that hung each SRAM straight on its nearest leaf net clocked the lane 1 range
memory at 538 ps against 314 ps for the registers around it. With the
buffers, the 26 SRAMs arrive within the registers' spread.

The builder reported latency 298 to 318 ps and skew 19.6 ps at SS. Hold repair
after the tree added 3,446 cells, almost all delay cells (HB1xp67 to
HB4xp67), and the routed repair another 4,198 HB1xp67.

On the routed layout with extracted wires (``make check_clock``, tree delays
without OCV):

====== ==================== ============ ==========
corner insertion (ps)       mean (ps)    skew (ps)
====== ==================== ============ ==========
SS     334.2                305.9        47.6
TT     254.9                233.1        37.6
FF     214.4                194.7        33.8
====== ==================== ============ ==========

Capture mode gives the same figures as func mode. Sign-off's clocks check
passes in every mode: clock-pin slew at TT 50.1 ps (limit 60), port register
skew 12.6 ps at SS (limit 34.5).

Timing
======

Worst slack in ps after the tree (estimated wires) and at sign-off on the
routed layout (extracted wires):

=============== ============= ============= ============= =============
mode, corner    tree setup    tree hold     routed setup  routed hold
=============== ============= ============= ============= =============
func SS         +1.3          +20.0         +3.8          +19.7
func FF         +165.0        +6.2          +167.8        +8.3
shift SS        +1534.5       +20.0         +1525.9       +19.7
shift FF        +1823.8       +6.2          +1825.5       +8.3
capture SS      not loaded    not loaded    +3.8          +19.7
capture FF      not loaded    not loaded    +167.8        +8.3
=============== ============= ============= ============= =============

The routing stage's own figures after its repair on extracted wires were
+3.5 ps setup and +8.5 ps hold, worst over func and shift at SS and FF.

TNS is zero everywhere. Hold at the fast corner in shift mode is +8.3 ps at
sign-off, the same as in func mode.

Routing
=======

Global routing ended without overflow (the first routes overflowed 29,888
tracks on 3,327 edges, and 1.0% of the die stays above 100% of what detailed
routing fills, tightest at (34.2, 241.7)). Detailed routing on M2 to M7 ended
with no violation, and sign-off's router check, DRC (beyond the 16 rules that
stock blocks break) and LVS pass.

The first attempt stopped in detailed routing (DRT-0073): 2,851 pins of the
north-row macros had no access point. Their orientation (S and FS) put every
pin between two M4 tracks, so the floorplan now lets ``place_macro`` put the
macros on the tracks and moves a macro down one track where that would lift
it past the core edge.

======== ======== ==========
stage    time (s) peak (MB)
======== ======== ==========
place    25       1,371
cts      193      7,438
route    129      7,645
GDS      40       1,543
======== ======== ==========

Sign-off
========

``signoff run signoff/viola_hpr.toml -j 4 --out build/signoff/full_func``
took 2 h 6 min and 15.8 GB (alongside other runs on the machine) and ended
``SIGNOFF FAIL``. Fourteen checks failed only because their pending rows had
nothing under them any more, and those rows are gone. The real failures are:

* ``ir``: 2.68% on VDD and 3.03% on VSS against 2.4%, at 214.7 mW, where the
  grid was sized for a 58 mW estimate. The worst points are the level-5 tree
  SRAMs of the two lanes.
* ``electrical``: 19 pins over the 320 ps slew limit at SS, worst 536 ps.
  They sit on the ``scan_en`` tree (INVx1 repeaters from setup repair) and on
  the clock mux select, which the tree spread across the die. Both nets are
  constant in every mode, so the later slew repair passes them over. One
  input, ``ahb_haddr[0]``, has no port buffer.
* ``structure``: the 12 lockup latches and 28 unread inputs have no
  ``[[allow]]``.
* ``crossings``: the first stage of a ``rst_n`` crossing in ``u_config`` feeds
  32 flops.
* ``gatesim``: every run fails on both netlists from random start states.
* ``record``: ``runs/signoff.csv`` has no row yet.

Short excerpts of the reports are in ``runs/excerpts``.
