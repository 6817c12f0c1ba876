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

First make signoff (spares-1)
=============================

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

Setup gained 1.4 ps, and not in the layout (the paths were read after the
run, from its reports and release 1.0's). Release 1.0's worst path, from
``rsp0_ready`` to the enable of reply slice 0's clock gate, has the same
data and capture clock delays to 0.2 ps in both, but its input budget counts
from another register: sign-off takes the register nearest the clock's mean
arrival as the reference of the port budgets, and that was
``u_state.g_lane[1].u_elastic.storage[4][42]`` at 332.9 ps in release 1.0
and ``u_state.g_lane[0].stage[298]`` at 331.2 ps here, so the path gained
1.7 ps (+6.9 to +8.6 ps). The worst path is now an internal one of lane 1's
update stage (``update_record[60]`` to the elastic buffer, +8.3 ps; +8.4 ps
in release 1.0). Against release 1.0's reference register, the worst setup
slack would still be +6.9 ps. Many registers lie close to the mean, so a
change as small as that of the rerouted tie nets' neighbours can make
another one the nearest (`Reference registers`_).
The shift variant's second run ended SIGNOFF PASS with 29 checks, the frozen
check among them, with the same slacks and a shift-window drop of 0.18% on
VDD and 0.20% on VSS at 27.4 mW, as in release 1.0, and recorded its figures
too. Both variants therefore pass on this layout, but in two starts of
``make signoff`` rather than one.

The frozen check now runs once, by itself, after the variants (``make
frozen``, ``signoff/viola_hpr_frozen.toml``), so that the variants carry the
memory that they carried in release 1.0's clean runs. Run spares-2 below is
the clean ``make signoff`` with that change.

Clean make signoff (spares-2)
=============================

``make signoff THREADS=8`` ran at commit ``34fe326``, alone on the machine,
and ended with exit status 0 after 2 h 39 min (9,536 s). Its excerpts are in
``runs/excerpts/release-1.1`` (written by ``scripts/signoff_excerpts.py``).

* The flow rebuilt every stage from synthesis to the spares stage in
  14 minutes, with release 1.0's routed DEF (``c4736e7b``) and the finished
  DEF of spares-1 (``48f2c8fc``) again. Release 1.0's layout was already in
  ``build/release-1.0`` from an earlier ``make base_release``.
* Every own check passed: clock insertion and skew (339.2 / 260.8 /
  220.5 ps and 54.6 / 38.2 / 36.2 ps at SS / TT / FF), cells (SLVT 3.52%,
  hold buffers 3.86%, spares apart), floorplan (utilization 63.2% on the
  finished layout), the four-state check, the views with the spare map and
  their read-back, the constraints per mode, and the chain check and shift
  simulation on the finished netlist (31,816 registers in their classes,
  32,154 bits through the chains as mapped).
* The func variant ended SIGNOFF PASS after 2 h 18 min and the shift variant
  after 2 h 20 min, 28 checks each (the frozen check is no longer in the
  variants, so it is not applicable there), and both recorded their figures:
  ``runs/signoff.csv`` came out byte for byte as spares-1 wrote it, so every
  figure equals spares-1's (setup +8.3 ps, hold +9.1 ps, 241.2 mW and
  1.63 / 1.74% in func, 27.4 mW and 0.18 / 0.20% in shift, utilization
  63.2%, cell area 20,321.9 um\ :sup:`2`, wire 1,478,811 um).
* ``make frozen`` then ran the frozen check alone in 237 s: pins, pin order,
  outline and placement with 0 changes, 1,449 cells added, none removed,
  resized or moved, 321 nets rerouted.

No process was stopped this time. The machine's used memory, read four
times in the first 90 minutes, was at most 35 GB of 47 GB; the peak itself
was not measured.

Release run (release-1.1)
=========================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran at commit ``34fe326``
in a clean clone with an empty build, alone on the machine, and ended with
exit status 0 after 2 h 11 min (7,845 s). It rebuilt release 1.0's routed
layout from commit ``c1777b1`` (DEF ``c4736e7b``), then the flow (routed DEF
``c4736e7b``, finished DEF ``48f2c8fc``), and every own check passed. Both
variants ended SIGNOFF PASS under the release bars, 29 checks each with the
record check among them (24 of 24 figures within 2% of ``runs/signoff.csv``;
every slack, power and drop figure equal to spares-2's), and the frozen check
that ran after them passed again (229 s); see
``runs/excerpts/release-1.1/signoff-release-verdict.txt``. Release 1.1 is declared at ``34fe326``;
release 1.0 stays buildable from ``c1777b1``.

Reference registers
===================

The constraints count every port budget from one register of each clock,
the one nearest the clock's mean arrival, which sign-off's SDC helpers find
at each corner (``constraints/functional.sdc``, ``constraints/shift.sdc``).
The hand-off SDC files name it with its early and late arrival. Those of
spares-2 name another register than release 1.0's in nine of the eighteen
places (six clocks at three corners), while the midpoint of each
reference's early and late arrival stays within 0.02 ps of release 1.0's:
the nearest register is one of many close to the mean (how many lie within
a hundredth of a picosecond was not counted), and the spread between its
early and late arrival decides the budgets. At SS, ``clk`` moved from ``u_config.xrdata_wide_q[31]`` (281.39 ps
early, 326.13 ps late) to ``g_lane[1].u_builder.s2_fields[0]`` (278.51 ps,
329.01 ps).

Our own check of the hand-off SDC (``make check_sdc``) times the port groups
under both files. Against release 1.0's figures (run closure-2), the ``clk``
port groups lost 2.9 ps at SS (request inputs 23.39 to 20.19 ps, reply
inputs 10.31 to 7.43 ps, request outputs 200.93 to 198.04 ps, scan 3 to
4 ps), and the reply outputs 11.7 ps (110.41 to 98.68 ps). Timing the reply
outputs under both layouts' views with the same script showed the same
launch and data path to 0.01 ps (``rsp1_data[100]`` from slice 1's
``data[100]``, 552.93 ps); only the reference differs, 2.9 ps later and with
8.9 ps less clock reconvergence credit, since the new reference register
shares less of the tree with the reply slices. The ``hclk`` groups moved by
0.3 ps or less. No group comes near its limit, but the budgets that the chip
receives move by up to 2.9 ps, and the output credits by up to 9 ps, with a
change that is not in the paths. The integration notes give both sets of
arrivals. Counting from the mean itself, or from a fixed register, would
keep them still; neither was tried.


What failed or went unchecked
=============================

* spares-1 did not run both variants to the end in one ``make signoff``;
  spares-2 did.
* The cause of the reference registers' change was read from the paths and
  the hand-off files, but which change of the layout moved the mean by the
  hundredth of a picosecond that picked another register was not traced.
* The placed way's sign-off timing was not measured (its run was stopped).
* The grid's 25 um distance is measured on samples of every fourth row at
  1 um steps, not on every point of the rows.
* The spare map check takes every spare to be unused, so it will refuse the
  first layout after a metal-only change until the change's spares are
  listed.
