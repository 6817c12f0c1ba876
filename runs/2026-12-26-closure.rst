=====================================================================
Closure: drop at the stated activity, margin, and a clean sign-off
=====================================================================

Route-02 met every target, but its two drop figures did not rest on the
activity that the specification states, and no single clean ``make signoff``
had passed both variants. This record covers the power windows, the shift
activity, an attempt at more timing margin, and the clean run. The layout is
route-02's throughout: the clean rebuild gave the same routed DEF byte for
byte.

Functional drop at full rate
============================

The limits now take the func variant's power from the workload run between
its figures ``workload_start_ns`` and ``workload_end_ns`` (5,243.8 to
6,623.2 ns, 2,000 ``clk`` cycles with both lanes taking a request every
cycle). Before, power was averaged over the whole run, table loading and the
drain included. A run of power and drop alone on route-02
(``--only power,ir``, ``build/signoff/pw_func``) gave:

================== ===================== ==========================
figure             whole workload run    window at full rate
================== ===================== ==========================
power              214.3 mW              241.2 mW
of it, SRAMs       146.7 mW              148.6 mW
drop on VDD        1.60%                 1.63% (11.4 mV)
drop on VSS        1.71%                 1.74% (12.2 mV)
================== ===================== ==========================

Both rails stay under the 2.4% limit, so the grid and feed are unchanged.
The worst points lie on tree SRAMs of the west third
(``g_lane[1].u_search.u_level5_high`` for VDD, ``g_lane[0].u_search.u_level5_low``
for VSS), where SRAM current dominates. The logic adds only 25 mW at full
rate, so the drop hardly moves.

Shift drop at shift activity
============================

Route-02's shift figure of 175.7 mW was the functional workload's power with
the SRAM estimates for shift, not a shift figure. The limits now take the
shift variant's power from the bench's shift run between
``shift_power_start_ns`` and ``shift_power_end_ns``. The bench loads every
chain with random data for 1,100 shift cycles (the longest chain has 988
flops, and a chain that begins on the previous phase adds a lockup latch),
then opens a window of 256 cycles while all four phases shift. The window
lies at 18,999 to 21,559 ns on the RTL and on every netlist. On a netlist
with chains the bench finds, for each chain, the delay at which ``scan_out``
repeats ``scan_in``. On the routed netlist all 32 chains return their input
987 or 988 cycles later (26 inverted), inside the load. A copy of the bench
with a load of 900 cycles failed on all 32 chains.

The shift simulation through every chain (``make scan_final``) counts the
toggles of every scan flop over such a window on the routed netlist:

======================== ========= ========== ========= ===============
element                  count     mean rate  lowest    never toggled
======================== ========= ========== ========= ===============
scan flops               31,590    0.500      0.402     0
lockup latches           12        0.504      0.445     0
======================== ========= ========== ========= ===============

A netlist with one chain's first flop tied low fails this check.

Power and drop of the shift window alone (``build/signoff/pw_shift``): 27.4 mW,
of which 13.0 mW is the SRAMs' share. Sign-off annotated 100% of the 501,737
pins from the simulation. The drop is 0.18% on VDD and 0.20% on VSS, both at
``g_lane[0].u_search.u_level5_low``.

Timing margin
=============

We read the 20 worst setup paths at SS and hold paths at FF in every mode of
route-02's sign-off run. Setup binds in func and capture mode alone (shift
mode keeps 1.5 ns at SS); hold is the same in all three modes.

* Setup, +6.9 ps: ``rsp0_ready`` to the enable of the reply slice's clock
  gate ``u_egress.g_slice[0].u_clock_gate.u_icg``. The port budget counts from
  the mean ``clk`` arrival at the registers (332.9 ps at SS), but the tree
  builder put the slice's gates one buffer below the egress branch point, so
  the gate's clock arrives at 178.6 ps, 154 ps early. The logic itself takes
  124 ps. Next come ``u_egress.read_pointer`` and the sent counters from the
  same ports (8.0 to 11.1 ps), and in lane 1 ``update_record[60]`` to the
  elastic buffer (8.4 to 12.1 ps, 17 gates, launched from the latest leaf at
  338 ps into a gated leaf at 278 ps). Seven endpoints are under 10 ps.
* Hold, +9.1 ps: scan paths inside the reply slices, ``QN`` of one flop to
  ``SI`` of the next. 86 endpoints are under 10 ps.

The worst paths of the route-02 record, from ``u_state.result_record`` to
the bank write data, had been repaired before sign-off. In the trials below
they came back as the worst setup path once the repair had more to do.

Three trials ran the whole flow from synthesis at eight threads, each with
its settings on top of commit ``56b1aee`` and left uncommitted (margin-1 to
margin-3 in the run table). Each was timed in sign-off (``--only
slack,clocks``, stopped once the timing tables were written), and their
overflow and router violations were not read:

==== ================================================ =========== =========== =========== ===========
try  change                                           GR WNS      routing     sign-off    sign-off
                                                      (ps)        setup/hold  setup (ps)  hold (ps)
==== ================================================ =========== =========== =========== ===========
base route-02                                         -64.7       +0.9/+9.3   +6.9        +9.1
1    setup margin 5 ps in every repair after the      -42.0       +2.0/+7.9   +6.5        +7.3
     tree, hold margin 7 ps
2    as 1, and the 1,558 update-loop registers        -75.4       stopped     n/a         n/a
     (``result_record``, ``history_record``, the
     lanes' update and select registers) in a region
     of 60 x 50 um between the mouths of the two
     macro rows
3    as 1, with hold margin 11 ps                     -45.3       +1.6/+9.7   +7.3        +6.0
==== ================================================ =========== =========== =========== ===========

The region (try 2) cost setup from the start: placement read -0.6 ps against
+1.5 ps, and the tree's repair began at -40.1 ps against -29.3 ps. The
placer had already put these registers in the middle band (y from 139 to
212 um), and the box only packed them tighter against the lanes' update
logic. Global routing read -75.4 ps against -42.0 ps, so the run was stopped
there.

The margins (tries 1 and 3) moved the limit elsewhere without gaining. In
try 1 sign-off's worst setup path was ``result_record[98]`` to bank 12's write
data (+6.5 ps), and hold fell to +7.3 ps on the slice scan paths. In try 3
the clock gate's enable read +7.3 ps and the next path +12.7 ps, but the ECO
delayed the clock of ``u_egress.count[5]``. That cost its hold from
``rsp1_ready`` 17.6 ps at FF, 5.6 ps more than the ECO's upper bound for a
BUFx2, and it read +6.0 ps. No try improved both slacks, so the flow stays as
it closed route-02.

Sign-off's setup margin is bounded by the reply slices' clock gates: their
enables come from ``rsp*_ready`` and the gates sit 154 ps ahead of the mean
clock arrival that the port budget counts from. Lifting that bound needs the
gates lower in the tree, with a shorter gated branch below them, or an enable
that does not come straight from the port. Both are outside this closure.

A fourth trial (margin-4, settings on top of commit ``a681260``, left
uncommitted) tried the first of these. The tree builder's own option for
copying clock gates left the tree as it was (same skew, same gate arrival),
so the copies were made by a script ahead of the tree. Every clock gate over
64 registers, the most that a leaf of the tree drives, was copied once for
each group of up to 64 registers that lie together, and each copy was placed
at the centre of its group. That made 148 copies, of the lanes' search, range
and builder gates and of the request and reply slices' gates. The placement
came out as route-02's (the same DEF), the tree and routing stages ran with
route-02's settings at eight threads (ten minutes together), and sign-off
timed the result (``--only slack,clocks``,
``build/signoff/t4_slack``). The clock figures are the project's own check.

=============================================== ============== ==============
figure                                          route-02       margin-4
=============================================== ============== ==============
clock gates ahead of the last register (tree)   173.3 ps       125.2 ps
tree skew, estimated wires                      24.7 ps        34.5 ps
setup slack on global routes, before repair     -64.7 ps       -48.2 ps
setup / hold slack at the routing stage         +0.9 / +9.3    +7.0 / +7.0
sign-off setup, SS                              +6.9 ps        +14.3 ps
sign-off hold, FF                               +9.1 ps        +5.3 ps
clk insertion / skew at SS                      339.2 / 54.6   345.4 / 63.1
equivalence of the routed netlist               proved         no verdict
=============================================== ============== ==============

The copies did what they were meant to do. The reply slices' enables no
longer bind, and sign-off's worst setup path is plain logic in lane 1's
builder (``g_lane[1].u_builder.s2_sum[17]``, +14.3 ps), above the 10 ps aim.
The trial was not kept, because it cost three things:

* Skew at SS rose to 63.1 ps, over the 60 ps target. The copies' branches
  already came out further apart in the tree, and the ECO still had to delay
  the clock of ``u_egress.count[5]`` (5.2 ps short at the routing stage),
  which made that pin the latest at 345.4 ps.
* Hold fell to +5.3 ps at bank 13's output registers (``fetch_record``),
  just above the hold repair's 5 ps margin. Route-02's +9.1 ps had been
  above that margin by chance, so a 10 ps hold aim needs a larger margin in
  the repairs whatever the tree.
* The equivalence check of the routed netlist ended without a verdict
  (exit 2), with 244 clock gates among the 783 registers that it could not
  pair. The routed netlist ended the same way with the check allowed to
  pair registers behind copies of their gate. So did the netlist written
  straight after the tree, before any repair, also with the gates read as
  enables. The copies are therefore the cause, and CI would fail on them
  until they have a proof.

So the setup bound is where the gates sit in the tree, as read from the
paths. Keeping the split needs a tree that balances the copies within the
skew target, a hold margin near 10 ps in the repairs, and an equivalence
set-up that pairs each copy with its gate.

Clean make signoff
==================

``make signoff THREADS=8`` ran at commit ``b1ba18a`` in a fresh checkout with
an empty ``build/`` (run closure-1). It rebuilt every stage to GDS, the ECO included, in
11 minutes, then ran the two variants side by side (``-j 7`` each,
``--record``) and the project's own checks beside them.

The rebuild reproduced route-02: the routed DEF has the same sha256
(``c4736e7b``) as the one that closed, and so do the synthesized netlist and
the placed and clock-tree DEFs. The GDS differs only in the time stamps of
its structures.

===================== ======================================================
check                 result
===================== ======================================================
func variant          SIGNOFF PASS, 28 passed, in 2 h 28 min
shift variant         killed after 13 checks had passed; made again by hand
                      on the same build: SIGNOFF PASS, 28 passed, in 2 h 28 min
check_clock           pass: clk insertion 339.2 / 260.8 / 220.5 ps, skew
                      54.6 / 38.2 / 36.2 ps at SS / TT / FF
check_cells           pass: SLVT 3.52%, hold buffers at most 3.86% of cell area
check_floorplan       pass, chains included
xcheck                pass
check_views           pass, and the model without its ground pin refused
check_sdc             pass, every port group within 0.01 ps, and the request
                      budget 10 ps later refused
scan_final            pass: 32 chains, 32,154 bits through them as mapped,
                      scan flops toggling 0.500 a shift cycle
===================== ======================================================

The func variant's figures equal route-02's wherever the layout decides them
(setup +6.9 ps at SS, hold +9.1 ps at FF, port-register skew 26.4 ps against
34.5, clock slew 51.2 ps), and its power and drop are those of the window
above (241.2 mW, 1.63% and 1.74%).

The shift variant's run was killed by the kernel's out-of-memory killer
about 26 minutes in, with 13 checks passed. The two sign-off runs, the own checks
and a CI run in a clean clone (flow and bench at four threads) had been
started together and needed more than the machine's 47 GB. So ``make
signoff`` ended with status 2. The shift variant was started again by hand
on the same build and commit, alone beside the end of the func run, with the
same command and ``-j 8``.

That run ended SIGNOFF PASS with all 28 applicable checks passed. Gate
simulation passed all 24 items on both netlists from every start, and its
power and drop are those of the shift window: 27.4 mW with every one of the
501,737 pins annotated, 0.18% on VDD and 0.20% on VSS. Its timing, clocks and
layout figures equal the func run's, as the two variants share everything
but power.

So both variants passed sign-off on one clean build of commit ``b1ba18a``,
and every own check passed in the same ``make signoff``, but that ``make
signoff`` ended with status 2.

End-to-end run at c1777b1
=========================

``make signoff THREADS=8`` ran again at commit ``c1777b1`` (run closure-2; the commits
since ``b1ba18a`` touch documents, run records and the README only), in a
fresh checkout with an empty ``build/``, and with nothing else on the
machine. It ended with status 0 after 3 h 05 min:

===================== ======================================================
check                 result
===================== ======================================================
flow to GDS           routed DEF sha256 ``c4736e7b`` again, so route-02's
                      layout
func variant          SIGNOFF PASS, 28 passed, in 2 h 44 min
shift variant         SIGNOFF PASS, 28 passed, in 2 h 52 min
own checks            every one passed, with the figures of the table above
===================== ======================================================

Every figure in both variants' reports equals the run at ``b1ba18a``, and so
does every check item's text, except the RTL simulation time and the build
paths. ``runs/signoff.csv`` came out unchanged. The largest process peaked at
16.8 GB, and the machine's used memory reached about 35 GB of 47 GB with the
two variants and the own checks together. The excerpts in
``runs/excerpts/release-1.0`` come from this run.

Release runs
============

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran next on the same
commit, again from an empty ``build/`` and alone on the machine (run
release-1.0). Sign-off refuses ``--release`` together with ``--record``,
since a release compares its figures with the recorded ones; a first attempt
at ``b1ba18a`` gave both flags at once and ended in SIGNOFF ERROR for both
variants. This time the flow rebuilt the same routed DEF (``c4736e7b``), and
``make signoff`` ended with status 0 after 3 h 07 min:

===================== ======================================================
check                 result
===================== ======================================================
func variant          SIGNOFF PASS, 29 passed, release bars, in 2 h 54 min
shift variant         SIGNOFF PASS, 29 passed, release bars, in 2 h 53 min
record                24 of 24 figures within 2% of ``runs/signoff.csv``,
                      in both variants
own checks            every one passed, scan flops toggling 0.500 a shift
                      cycle (lowest 0.402) as before
===================== ======================================================

Nothing stands in ``signoff/pending``, so nothing was open. Release 1.0 is
commit ``c1777b1``.

What failed or went unchecked
=============================

* The first ``make signoff`` at ``b1ba18a`` (status 2, shift variant killed
  by the out-of-memory killer beside a CI run). The run at ``c1777b1`` passed
  end to end.
* The 10 ps aim for setup and hold; sign-off keeps +6.9 ps and +9.1 ps.
* The overflow, router violations and clock figures of margin-1 to margin-3
  were not read, since none was kept. Margin-4's router left no violation,
  and its clock figures are in the table above.
* The generated constraints match ours at the outputs only through a credit
  per output taken from our own timing (``doc/integration.rst``).
