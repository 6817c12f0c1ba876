=====================================================
Release 1.1: spare cells in release 1.0's layout
=====================================================

Release 1.0 had no spare cells, so any fix after the base layers go to masks
would have needed a new set of all masks. Release 1.1 adds 69 groups of 21
spare cells (the Spare cells section of ``doc/spec.rst``) and changes nothing
else in the design, its ports or its outline. This record covers the choice
of where the groups go, the figures before and after, and the sign-off runs.

Grid
====

``flow/spares.tcl`` reads the rows, the macros and their halos from the
database. It starts from a square grid at the pitch at which a plain grid
would just reach every point (35 um for a 25 um distance), moves each grid
point that falls on a macro, a halo or a gap to the nearest row, and lowers
the pitch a micron at a time until no sampled row point lies more than 23 um
from a point. Two microns are kept in hand because a group spreads around
its point. The rows are sampled every fourth row, at 1 um steps.

======== ======== ============================
pitch    groups   farthest row point (um)
======== ======== ============================
35 um    62       24.6
34 um    67       24.5
33 um    69       23.7
32 um    69       22.8
======== ======== ============================

At 32 um the 69 groups take 197.2 um\ :sup:`2`, 0.98% of the 20,125 um\
:sup:`2` of standard cells in the routed block. Measured from the centres of
the placed groups, the farthest row point is 23.2 um away, at
(123.0, 92.2) um, next to the level-6 SRAM of lane 1.

Two ways of placing them
========================

Both ways were run from release 1.0's synthesized netlist and floorplan at
eight threads, with the same grid and groups.

* Placed: the groups go in after the scan chains are stitched and before
  repair and detailed placement (``flow/place.tcl``, trial change left
  uncommitted), are legalized with the rest, and are fixed from then on. The
  tree, routing, repairs and ECO run as for release 1.0.
* Filler space: the groups go into the free sites nearest their points in
  release 1.0's routed layout, the fillers under them give way, and only the
  138 tie nets are routed (``flow/spares.tcl``, the committed stage).

=============================================== ============== ============== ==============
figure                                          release 1.0    placed         filler space
=============================================== ============== ============== ==============
setup slack after placement                     +1.5 ps        +2.2 ps        n/a
tree skew, estimated wires                      24.7 ps        25.1 ps        unchanged
hold cells added by the tree's repair           3,774          3,361          unchanged
global routes, setup / hold before repair       -64.7 / -5.1   -57.5 / -2.5   unchanged
global routes, setup / hold after repair        -14.0 / +7.1   +3.5 / +8.6    unchanged
routing stage, setup / hold                     +0.9 / +9.3    +8.3 / +7.6    +0.9 / +9.3
ECO clock delays                                1              0              1 (release 1.0's)
clk insertion / skew, func SS                   339.2 / 54.6   336.6 / 53.0   see sign-off
clk insertion / skew, func FF                   221 / 36.2     217.3 / 35.3   see sign-off
cells moved from release 1.0                    n/a            every one      0
=============================================== ============== ============== ==============

The filler way costs release 1.0 nothing. Its cells, clock tree and repairs
are release 1.0's, and the router rerouted 321 nets (the 138 tie nets and
183 neighbours), with no violation left after five passes. The stage's own
timing of the extracted layout reads release 1.0's +0.9 ps of setup and
+9.3 ps of hold to the tenth of a picosecond.

The placed way is a new layout. Its setup at global route came out 17 ps
better, and at the routing stage +8.3 ps against +0.9 ps, with no ECO needed,
but its hold fell 1.7 ps to +7.6 ps. The spares change nothing on the
critical paths, so these differences are the placer's spread between two
runs with slightly different inputs, not a gain that the spares bring. A
sign-off timing run of the placed layout (``--only slack,clocks``) was
stopped before it ended, since the clean sign-off run below needed the
memory, so its sign-off figures are not known.

We chose the filler space. It keeps the layout that was signed off as
release 1.0, cell for cell, so release 1.0's margins hold as they were
measured, and sign-off's frozen check can show that no cell moved. The placed
way would trade 1.7 ps of hold for a setup figure that another placement run
could take back.

Frozen check
============

The variants' configuration gives sign-off a ``[frozen]`` table whose start is
release 1.0's routed DEF, rebuilt from commit ``c1777b1`` by ``make
base_release`` in ``build/release-1.0``. That rebuild gave the DEF of
release 1.0 byte for byte (sha256 ``c4736e7b``), and so did the routing
stage of this flow. A first run of the check alone
(``build/signoff/try_b_frozen``) listed the fillers as an exception, which
the check refused because no change matched it: it does not count fillers
as placed cells. Without the exception:

========== ======= =========================================
item       result  detail
========== ======= =========================================
pins       pass    0 changes
pin_order  pass    0 changes
outline    pass    0 changes
placement  pass    0 changes
========== ======= =========================================

It counted 1,449 cells added, none removed, resized or moved, and 321 nets
rerouted. There is no exception to list.

Own checks on the finished layout
=================================

The project's checks now read the finished layout with its spares:

* ``check_floorplan`` measures utilization on the finished DEF, with every
  cell but the fillers counted as sign-off counts it (62.95% on release 1.0's
  routed DEF), and allows one point. The finished layout reads 63.2%. The
  placed figure, 61.3%, is printed as a report. A copy of the finished layout
  without one 256x128 bank (61.3%) fails (``make floorplan_cases``). Before,
  the check measured only the placed DEF and allowed four points.
* ``check_chains`` puts every register in one class: 31,590 scan flops and
  12 lockup latches on the chains, 3 synchronizer first stages, 4 reset
  synchronizer stages and 207 spare flops. A register in no class fails, and
  so does a spare map without one flop, a DEF with a renamed spare flop, or
  a layout with spares and no map (``make chains_cases``).
* ``check_cells`` reports the 1,449 spares (197.2 um\ :sup:`2`) apart and
  judges SLVT and hold buffers without them (3.52% and 3.86%), with the
  figures that include them printed but not judged (3.48% and 3.83%).
  Three bad spare maps or DEFs fail (``make cells_cases``).
* The views gain the spare cell map, which ``make check_views`` reads back
  against the netlist and DEF. A map with one flop a site off fails
  (``make check_spares``).

The routed netlist with the spares is equivalent to the RTL (the flow's
equivalence check, exit 0, with 853,888 fillers and taps dropped). The
spares have no load, so the check has nothing of theirs to compare.

Clean make signoff
==================

``make signoff THREADS=8`` ran at commit ``06d6b12`` (run spares-1). The flow
rebuilt every stage from synthesis in 12 minutes, with the routed DEF of
release 1.0 again (``c4736e7b``) and the finished DEF of the spares stage
(``48f2c8fc``, the same as a run at four threads). Every own check passed:
clock insertion and skew at every corner and mode (339.2 / 260.8 /
220.5 ps and 54.6 / 38.2 / 36.2 ps, as release 1.0), cells, floorplan, the
four-state check, the views with the spare map and their read-back, the
constraints per mode, and the chain check and shift simulation on the
finished netlist (32 chains, 32,154 bits through them as mapped).

The run was not clean. Both times that it ran, the kernel stopped one
variant for lack of memory about 15 minutes into sign-off (the func variant
in the first start, the shift variant in the second), while the own checks
ran beside the two variants. Each variant's sign-off process held 14.5 GB
once its frozen check had read the two layouts, and the two variants with
their timing audits alone used 38 GB of the 47. Release 1.0's clean runs,
with the same own checks and no frozen check, had run to the end. The killed shift variant was started again by
hand with the same command, beside the func variant's remaining run and with
nothing else running (``build/signoff/full_shift_rerun``).

The func variant ended SIGNOFF PASS with 29 checks, the frozen check among
them, and recorded its figures in ``runs/signoff.csv``:

============================== ============== ==============
figure                         release 1.0    spares-1
============================== ============== ==============
setup slack, every mode, SS    +6.9 ps        +8.3 ps
hold slack, every mode, FF     +9.1 ps        +9.1 ps
power, full-rate window        241.2 mW       241.2 mW
drop, VDD / VSS                1.63 / 1.74%   1.63 / 1.74%
utilization                    62.9%          63.2%
cell area                      20,125 um2     20,322 um2
wire length                    1,477,920 um   1,478,811 um
============================== ============== ==============

Setup gained 1.4 ps. The paths were not read in this run, so the cause is
not known. The only change near a path is the rerouting of 183 neighbours of
the tie nets. The shift variant's second run ended SIGNOFF PASS with 29 checks, the frozen
check among them, with the same slacks and a shift-window drop of 0.18% on
VDD and 0.20% on VSS at 27.4 mW, as in release 1.0, and recorded its figures
too. Both variants therefore pass on this layout, but in two starts of
``make signoff`` rather than one.

The frozen check now runs once, by itself, after the variants (``make
frozen``, ``signoff/viola_hpr_frozen.toml``), so that the variants carry the
memory that they carried in release 1.0's clean runs. That change and a
clean ``make signoff`` with it are left for the next run, and release 1.1's
release run after it.

What failed or went unchecked
=============================

* No single ``make signoff`` ran both variants to the end, as said above, so
  release 1.1 is not declared and release 1.0 stays the signed-off release.
* The placed way's sign-off timing was not measured (its run was stopped).
* The grid's 25 um distance is measured on samples of every fourth row at
  1 um steps, not on every point of the rows.
* The spare map check takes every spare to be unused, so it will refuse the
  first layout after a metal-only change until the change's spares are
  listed.
