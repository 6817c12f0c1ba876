=============================================================
Second routed layout and sign-off of both variants (route-02)
=============================================================

Route-02 answers each failure of route-01's sign-off run, closes timing
again after the RTL changes that this needed, and is the layout on which
both variants were run through sign-off. The flow, RTL and configuration are
those of commit ``c48528b``; this record and the sign-off figures came after.

What route-01 left, and the fix
===============================

==================================== ==================================================================
route-01 failure                     fix
==================================== ==================================================================
reset crossing at ``u_config``       Synthesis had built the test bypass of the reset synchronizer as
                                     an OA222 with the consensus term (``rst_n`` and the synchronizer
                                     output), so with ``test_mode`` held low ``rst_n`` still reached
                                     493 flops. Each reset copy's select is now an AOI22 and an
                                     inverter in the RTL (commit ``409de3f``).
slew on constant nets (536 ps)       Case analysis holds ``scan_en`` and ``test_mode``, so timing sees
                                     no slew on their nets. The clock tree stage repairs them once with
                                     the case analysis lifted and a 20% slew margin.
``ahb_haddr[0]`` without a buffer    Setup repair had removed the port buffer. The repair settings now
                                     keep every port buffer.
IR drop 2.68% / 3.03%                M8 and M9 straps 2 um wide at 6 um (a third of each layer for each
                                     net), and feed points along the strap length under each 16 um pad.
latches, unread inputs               ``[[allow]]`` entries with their reasons.
gate simulation, shift run           The bench expected the resets to act in shift mode, which holds for
                                     the RTL but not once the flops shift scan data. It now leaves those
                                     checks out where ``scan_out`` shows stitched chains (``91ef438``).
==================================== ==================================================================

On route-01's own layout, the feed points alone took the VSS drop
from 3.03% to 2.20%: one point a strap at the pad's centre had added a
spreading drop in the strap that the pad does not have.

Timing closure
==============

With the new reset select, synthesis gave 94,644 cells against 96,231, and
the first routed trial missed setup by 51 ps. The trials below each ran the
whole flow, or the routing stage on the same tree, at full size. Slack is the
worst setup slack at SS after the routing stage.

==== ======================================================================== ============== ==========
try  change                                                                   routed WNS     TNS
==== ======================================================================== ============== ==========
1    port buffers made dont_touch, to keep them                               -50.9 ps       -1,584 ps
2    port nets made dont_touch instead, so that the buffers can be sized      -35.0 ps       -1,396 ps
3    repair settings: keep port buffers, close ends within reach, high        -38.4 ps       -780 ps
     effort, more area for period
4    RTL: ``rsp_ready`` selects between next values formed for both of its    -30.9 ps       -647 ps
     values (``48a528c``)
5    repair on the global routes before detailed routing                      -2.0 ps        -2.0 ps
6    ECO: a BUFx2 on the clock pin of the one failing register                +0.9 ps        0
==== ======================================================================== ============== ==========

The failing paths of tries 1 to 3 started at ``rsp*_ready``: synthesis had
put five gates between the port and the reply count, and a port path is timed
from the mean clock arrival, so the capture clock's derate and its place in
the tree cost it 55 to 66 ps. After the RTL change the worst paths ran from
``u_state.result_record`` to the bank write data and bypass registers, 100 to
200 um away, where the routes came out 60 ps slower than the placement
estimate (-64.7 ps at global route against -29.3 ps before the tree's repair).
Repair on the global routes took that to -14.0 ps before detailed routing, and
the repair on extracted wires to -2.0 ps, on ``u_egress.count[5]`` from
``rsp1_ready``.

Two side trials on try 5's tree changed nothing: the routed repair with
``-all_gains`` ended at -2.0 ps, and without the repair on global routes four
rounds of routed repair ended at -17.5 ps. A synthesis constraint that timed
``rsp*_ready`` 60 ps later was stopped at the tree (-30.5 ps at an egress clock
gate enable).

The ECO (``flow/eco.tcl``) gives a register that still misses setup a buffer
between its clock pin and its leaf net, where the paths it launches keep
20 ps and the hold of the paths into it 12 ps beyond a margin of 5 ps. A
first version gave HB1xp67 to six registers under a 3 ps target, and the
clock check then read 62.2 ps of skew at SS against 60, with one of them the
latest clock pin. The version kept takes only registers that miss, with a
BUFx2: ``u_egress.count[5]`` had 203 ps of launch slack and 24.6 ps of hold
slack, and after the buffer it is the latest clock pin at SS (339.2 ps, skew
54.6 ps).

Routed figures
==============

================================= ===================
figure                            route-02
================================= ===================
synthesized cells                 96,054
routed cells (taps, fillers out)  122,968
cell and macro area               47,434 um2 (63%)
core                              217.0 x 347.2 um
setup, routing stage (SS)         +0.9 ps
hold, routing stage               +9.3 ps
router violations                 0
SLVT cells                        3.52%
hold buffers                      3.86% of cell area
================================= ===================

The hold-buffer figure counts every cell that the repairs in the routing
stage added, setup buffers too, so it is an upper bound.

``make check_clock`` on the routed layout with extracted wires:

====== ============== ========== ==========
corner insertion (ps) mean (ps)  skew (ps)
====== ============== ========== ==========
SS     339.2          313.1      54.6
TT     260.8          239.5      38.2
FF     220.5          200.7      36.2
====== ============== ========== ==========

Sign-off
========

``signoff run signoff/viola_hpr.toml -j 8 --record --out build/signoff/full_func``
took 2 h 44 min and ended ``SIGNOFF FAIL``: 27 checks passed and one
failed. The recorded figures are in ``runs/signoff.csv``.

===================== =============================================================
check                 route-02, func variant
===================== =============================================================
slack                 setup +6.9 ps (func and capture at SS), hold +9.1 ps (every
                      mode at FF, shift included); 203,439 endpoints
ir                    1.60% VDD, 1.71% VSS at 214.3 mW (2.68% and 3.03% on route-01)
electrical            no pin over a limit (19 slew pins on route-01), every port
                      buffered
clocks                clock-pin slew 51.2 ps at TT (at most 60); port register skew
                      26.4 ps at SS (at most 34.5), at ``u_egress.count[5]``, the
                      register that took the ECO's buffer
crossings, structure  pass, with the reset select built from cells and the
                      ``[[allow]]`` entries
mutants, coverage     30 of 30 and 20 of 20 caught; 99.6% of lines, 99.2% of branches
routing, DRC, LVS     pass; no router violation
gatesim               23 of 24 items pass on both netlists from every start; the shift
                      run fails on the routed netlist
===================== =============================================================

The shift run of the bench failed on the routed netlist from every start
with a reply of scan data on port 0. When the shift ends the flops hold scan
data, and the bench raised ``rsp_ready`` before asserting the functional
reset, so it took a reply before the reset had acted (route-01's netlist
happened to end the shift with no reply valid, which is why a run by hand on
it had passed). Commit ``353529b`` keeps every ready low until the reset has
acted. Rebuilt from the sign-off run's own netlist and simulation command,
the shift run then passes from three random starts. No whole sign-off run
has been made with the mended bench.

A run of the shift variant's power and drop alone
(``--only power,ir``, ``build/signoff/shift_ir``) gave 1.46% on VDD and 1.55% on VSS at 175.7 mW.
That is not a shift-mode figure: with no activity window in the limits, the
shift variant took the functional workload's activity and only swapped in the
SRAM estimates for shift (214.3 mW less 38.6 mW). The shift-mode figure, with
every chain shifting random data, is in the closure record
(``runs/2026-12-26-closure.rst``).

The shift variant's whole run (``signoff run signoff/viola_hpr.toml -j 8 -D
variant=shift --record --out build/signoff/full_shift``), made with the
mended bench on the same layout, took 2 h 20 min and ended SIGNOFF PASS, with all 28 applicable checks passed. Gate simulation
passed all 24 items on both netlists from every start, and the drop in the
whole run equals that of the run alone.
