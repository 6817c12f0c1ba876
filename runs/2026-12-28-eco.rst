======================================================
Release 1.2: the ECO ahb_reset in metal on release 1.1
======================================================

A transfer whose address phase the AHB slave sampled while its reset was
still held after ``hresetn`` rose ended OKAY without being done. The
synchronizer holds ``hrst`` through the 4th ``hclk`` edge after the rise, and
the slave's response registers are reset by it, so the address phase was
dropped and the data phase ended with the reset values of ``ahb_hreadyout``
(high) and ``ahb_hresp`` (OKAY). A DATA0 write was lost, a CONTROL write with
STOP set left STOP clear, a STATUS read returned the ID value and a COMMAND
host read did nothing. Release 1.1 was signed off with spare cells for such a
fix, so it is made as a metal-only ECO on release 1.1's layout.

The fix
=======

``eco/ahb_reset.patch`` adds one branch under ``hrst`` in ``hpr_ahb``: a
transfer taken in its address phase goes to ERROR1 with ``ahb_hreadyout`` low
and ``ahb_hresp`` high, and ERROR1 goes on to ERROR2, so the transfer ends with
the two-cycle ERROR response and changes nothing. The same holds while
``hresetn`` is low, from the 3rd edge after the fall, where a master offering
a transfer got an OKAY before. The patch also extends the bench's reset_ahb
run: a DATA0 write, a CONTROL write, a STATUS read and a COMMAND host read,
each after its own minimum-length reset, with the address phase at each edge
from the 2nd to the 6th after the rise, each read back, and the CONTROL write
that the run offers during ``hresetn`` now expects the ERROR. On release 1.1's
RTL the run failed with 55 errors (the first: ``AHB write of 020 at edge 2
after hresetn rose ended with OKAY, expected ERROR``); on the patched RTL it
passes in the simulator (seeds 1 to 9) and in Verilator, and so do ahb,
reset_core and reset_both.

``flow/eco_ahb_reset.tcl`` makes the change on release 1.1's database. Only
the next value under ``hrst`` of ``hreadyout_q``, ``hresp_q``, ``state[2]``
and ``state[0]`` changes, so each keeps its next-state logic and gets two
gates in front of its D pin. Nineteen spares build it: 8 NAND2 (one of them
an AOI21 with its third input on the tie-low net), 5 NOR2, 5 inverters (one
of them an INVx4) and an XOR2. Only wires and vias are added, and the 35
nets touched (tie nets, the registers' old D nets, the state, reset and bus
nets that gain loads, and the new nets) are routed again.

Layout trials
=============

Each trial ran the stage on the spares layout of ``34fe326`` (routed DEF
``c4736e7b``, spares DEF ``48f2c8fc``, both rebuilt byte for byte on this
machine) at eight threads, in 35 to 40 s.

========= ============================================ ================================================
trial     spares chosen                                result
========= ============================================ ================================================
eco-a     nearest free spare of each cell type to the  ``hreadyout_q`` -97.5 ps (hclk, from
          registers; inputs through seven gates        ``ahb_htrans[1]``, 965 ps of gates and wires)
eco-b     as eco-a; logic rewritten so that the bus    ``state[0]`` -97.2 ps: its inverter and gate
          inputs pass at most four gates               landed in groups 63 um apart
eco-c     nearest spare to the mean place of the       timing met; ``state[1]``'s QN net at 341 ps of
          gate's loads                                 slew against 320 ps, 22 pins over
eco-d     mean place of the loads and of the inputs'   met, no slew, capacitance or fanout violator
          drivers (committed)
========= ============================================ ================================================

In eco-d the four registers keep hclk setup slack of +160.6 ps
(``hreadyout_q``), +78.9 ps (``hresp_q``), +144.6 ps (``state[2]``) and
+93.0 ps (``state[0]``) at SS after extraction; before the ECO their old
next-state logic had +268.2, +176.1, +253.5 and +192.8 ps. Every other figure
of the stage is release 1.1's: setup +0.9 ps and hold +9.3 ps over all
scenes, no router DRC, antenna or wiring fault, 47,631 um\ :sup:`2` at 63%.

Sign-off
========

``make signoff THREADS=8`` at ``5cf7a30`` (run eco-1) rebuilt everything
from an empty build: the flow gave release 1.1's routed and spares DEFs byte
for byte (``c4736e7b``, ``48f2c8fc``) and the ECO's DEF ``5933b61f``. Both
variants of ``signoff/viola_hpr_eco.toml`` ended SIGNOFF PASS with 28
checks each, every own check passed, and the frozen check, run alone
afterwards, passed. The run took 2 h 57 min. For part of it the
equivalence trials below ran beside it at four to six threads each, so that
time is not comparable with spares-2's.

::

    signoff func: SIGNOFF PASS viola_hpr_eco-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff shift: SIGNOFF PASS viola_hpr_eco-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       4 of 4 items passed, 250 s
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=57
    PASS  equiv        6 of 6 items passed, 684 s
    PASS  rtl          6 of 6 items passed, 765 s

========================================= ================= =================
figure                                    release 1.1       release 1.2
                                          (spares-2)        (eco-1)
========================================= ================= =================
setup, worst over modes (SS)              +8.3 ps           +7.8 ps
hold, worst over modes (FF)               +9.1 ps           +9.1 ps
AHB inputs, hold at func FF (own SDC)     +21.7 ps          +9.1 ps
clk insertion SS / TT / FF                339 / 261 / 221   339 / 261 / 221
clk skew SS / TT / FF                     55 / 38 / 36      55 / 38 / 36
func power, drop VDD / VSS                241.2 mW,         241.2 mW,
                                          1.63% / 1.74%     1.63% / 1.74%
shift power, drop VDD / VSS               27.4 mW,          27.4 mW,
                                          0.18% / 0.20%     0.18% / 0.20%
placed cells, of them spares              124,417, 1,449    124,417, 1,449
spares used                               0                 19
synthesized cells (sign-off's reference)  96,028            90,384
========================================= ================= =================

The worst setup path is now ``rsp0_ready`` to reply slice 0's clock gate
(+8.6 ps in release 1.1), far from the ECO's spares; the clock arrivals
that the port budgets count from agree to 0.01 ps, so the 0.9 ps came from
the wires, but which of the 57 rerouted nets moved it was not traced.  The
AHB inputs' hold margin at func FF under our own constraints fell to
+9.1 ps, at the level of the block's worst hold; the ECO gives three AHB
inputs new paths into four registers, but the path was not read. The ECO's synthesis, sign-off's reference for its equiv check, kept
the other effort's build and has 90,384 cells. Its excerpts are in
``runs/excerpts/release-1.2``; the views' manifest of this run notes three
documents that were edited but not committed while it ran.

Not run: a release run of release 1.2 (``make signoff
SIGNOFF_FLAGS=--release``).

Equivalence
===========

Sign-off's equiv check (the finished netlist against a synthesis of the
ECO's RTL) and rtl check (against the ECO's RTL) passed in both variants of
eco-1. The project's own proof in CI (``make equiv_eco``) took more work.
The checker builds its proof along a ladder of the synthesis's stages, and
the frozen synthesis's stages lack the ECO:

===================================================== ==================== =========
hints                                                 verdict              time
===================================================== ==================== =========
frozen synthesis's stages                             no answer (exit 2)   11 min
stages of a synthesis of the ECO's RTL                no answer (exit 2)   16 min
the same, built after the frozen synthesis's choices  no answer (exit 2)   17 min
both of the last two sets                             no answer (exit 2)   16 min
frozen cell-level stages with the ECO written in      equivalent (exit 0)  16 s
===================================================== ==================== =========

A synthesis of the ECO's RTL keeps the other effort's build (90,410 cells
against the frozen 96,054) or, built after the frozen one's choices, still
draws about 300 cells anew, so its stages are far from the routed netlist.
``scripts/eco_hints.py`` writes the frozen synthesis's cells, adders and
mapped stages with the ECO's next values at its four registers and a ladder
of those three stages alone. The checker believes nothing in its hints. With
the same hints and one ECO gate's input moved from ``reset_error1`` to
``reset_take``, the proof ended without an answer (exit 2), so the step
fails on it. ``make equiv_route`` proves release 1.1's routed netlist
against the frozen RTL as before (31 s).
