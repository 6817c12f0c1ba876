=================
Integration notes
=================

These notes are for the chip team that places two ``viola_hpr`` blocks beside
the generator's port parsers and frame editors. The ports and registers are in
``doc/interface.rst`` and the function in ``doc/spec.rst``. Every figure here
is from the routed layout route-02 and names the run or the view that gave it.
Release 1.1 adds spare cells to that layout and changes nothing else (`Spare
cells`_), and its clean sign-off run spares-2 reads the same power, drop,
clock and timing figures. Where a figure of the hand-off views differs in
release 1.1, both are given. Release 1.2 joins 19 of the spares to the host
interface in metal (`Metal-only changes`_). Its sign-off run eco-1 reads the
same power, drop, clock and hold figures, and setup +7.8 ps.

Placement in the chip
=====================

The block is a rectangle of 221.346 x 351.54 um with its origin at the lower
left corner, and its core is inset by 2.16 um on every side. Two macro rows
lie against the north and south edges, each with eight host-state banks and
one lane's range memory, and the logic and each lane's four tree SRAMs fill
the band between them. Requests enter on the west edge and replies leave on
the east edge, grouped by port in lane order from north to south. AHB, clock,
reset and test pins are on the south edge, in the pin channels of the south
macro row.

.. image:: ../runs/floorplan.png
   :width: 240
   :alt: floorplan of viola_hpr with its pins and its M8 and M9 straps

The picture (``make runs/floorplan.png``) shows the macros, the placed cells
and the pins of route-02 without their wires. It draws the M9 straps over the
west half and the M8 straps over the east half, VDD in red and VSS in blue.

Pins
----

Signal pins are 0.024 um wide and reach 0.084 um into the block. They are on
M4 on the west and east edges and on M5 on the south edge, 0.096 um apart
within a group except for a few wider gaps on the south edge. Each request
and reply port starts with ``valid`` and ``ready`` at its north end and runs
down to data bit 0. The south pins are not in bit order, and the LEF gives the
place of each. The spans below are in um from the block's origin and were
read from the LEF view ``build/views/viola_hpr.lef``.

===== ===== ================================================= ===== =====================
edge  layer pins                                              count span (um)
===== ===== ================================================= ===== =====================
west  M4    ``req0_*``                                        162   y 216.192 to 231.672
west  M4    ``req1_*``                                        162   y 200.640 to 216.120
west  M4    ``req2_*``                                        162   y 135.360 to 150.840
west  M4    ``req3_*``                                        162   y 119.808 to 135.288
east  M4    ``rsp0_*``                                        258   y 216.192 to 240.888
east  M4    ``rsp1_*``                                        258   y 191.424 to 216.120
east  M4    ``rsp2_*``                                        258   y 135.360 to 160.056
east  M4    ``rsp3_*``                                        258   y 110.592 to 135.288
south M5    ``scan_in[31:29]``                                3     x 44.256 to 44.472
south M5    ``scan_out[31:0]``                                32    x 51.840 to 55.224
south M5    ``ahb_haddr``, ``ahb_hrdata[26:0]``,              66    x 92.928 to 102.936
            ``ahb_hburst`` and ``ahb_hprot``
south M5    ``clk``, ``hclk``, ``hresetn``, ``rst_n``,        9     x 96.672 to 97.464
            ``scan_clk0`` to ``scan_clk3`` and ``test_mode``,
            in this order from west to east
south M5    ``scan_en``                                       1     x 103.968 to 103.992
south M5    the other 47 AHB pins                             47    x 141.696 to 149.112
south M5    ``scan_in[28:0]``                                 29    x 149.184 to 152.664
===== ===== ================================================= ===== =====================

The south pins use three channels of the south row, between banks 8 and 9
(x 43.2 to 56.3), 10 and 11 (x 91.9 to 105.0) and 12 and 13 (x 140.7 to
153.7). The clock and test pins sit among the first AHB group, so ``clk``
enters near x 96.7, 14 um west of the centre.

Signals use M1 to M7 inside the block, and the LEF closes those layers over
the whole outline. M8 and M9 carry only VDD and VSS. The LEF gives their
straps as pin shapes and not as obstructions, so the chip must keep its own
signals off M8 and M9 above the block, where only 1 um separates the straps.

Power grid and bumps
====================

The straps on M8 and M9 are 2 um wide and 6 um apart for each net, with 1 um
between neighbouring VDD and VSS straps, so each net takes a third of both
layers. M9 runs north to south and M8 west to east. The chip's grid joins them
at these positions, in um from the block's origin. They come from
``flow/pdn.tcl`` and the power grid settings in ``flow/settings.tcl`` and were
read back from the LEF view.

===== ========== ===== ====== ================ ================== ===================
layer direction  net   straps first strap      last strap         extent
===== ========== ===== ====== ================ ================== ===================
M9    vertical   VSS   36     x 3.16 to 5.16   x 213.16 to 215.16 y 3.16 to 347.16
M9    vertical   VDD   36     x 6.16 to 8.16   x 216.16 to 218.16 y 6.16 to 349.389
M8    horizontal VSS   58     y 3.16 to 5.16   y 345.16 to 347.16 x 2.888 to 219.186
M8    horizontal VDD   58     y 6.16 to 8.16   y 348.16 to 350.16 x 3.592 to 218.16
===== ========== ===== ====== ================ ================== ===================

The grid expects the chip's bumps directly above it. VDD and VSS bumps
alternate on a 50 um grid, and each bump is a 16 um pad that touches the M9
straps of its own net along the 16 um that it covers. Over the block the grid
has 5 columns and 7 rows centred on the outline, at x = 10.673 + 50 i and
y = 25.77 + 50 j (i from 0 to 4, j from 0 to 6). A bump is VDD where i + j is
even and VSS where it is odd, so the bump nearest the origin, at
(10.673, 25.77), is VDD. That makes 18 VDD and 17 VSS bumps, each over two or
three straps of its net.

Sign-off feeds each rail at points 2 um apart along the strap length under
each pad, 376 points on VDD and 352 on VSS, as listed in
``signoff/viola_hpr.sources.toml``. The drop figures below hold only where the
chip's bumps land on these sites. The chip's bump grid must therefore have a
VDD bump at (10.673, 25.77) in the block's coordinates. A move of 50 um along
one axis alone would put VSS bumps on the VDD sites, so the block may move
along the bump grid only by (50 a, 50 b) um with a + b even, for example
100 um along one axis or 50 um along both. Any other position needs a new
drop analysis with the chip's own feed points. The sites and their nets are
symmetric about both centre lines of the block, so a mirrored block keeps
them, though its pins then lie on the opposite edge.

Power and drop
==============

The block runs at 0.70 V at TT, and VDD and VSS carry the same current. Drop
is static, with ideal supplies at the feed points. The limit is 3% per rail at
1.25 times peak power, which is 2.4% at the window's own power.

====== ==================================== ======== ======== ================= ================= ======================
mode   activity window                      power    per rail drop on VDD       drop on VSS       run
====== ==================================== ======== ======== ================= ================= ======================
func   bench run ``workload`` from 5243.8   241.2 mW 345 mA   1.63% (11.4 mV)   1.74% (12.2 mV)   route-02, sign-off run
       to 6623.2 ns, both lanes at full                                                           ``pw_func``
       rate
shift  bench run ``shift`` from 18999.0 to  27.4 mW  39 mA    0.18% (1.28 mV)   0.20% (1.38 mV)   route-02, sign-off run
       21559.0 ns, 256 shift cycles with                                                          ``pw_shift``
       random data in every chain
====== ==================================== ======== ======== ================= ================= ======================

In the func window the worst VDD drop is at lane 1's level 5 SRAMs (x 45.9, y
97.6) and the worst VSS drop at lane 0's (x 56.9, y 254.0). Of the 241.2 mW,
148.6 mW are the SRAMs, whose share is the specification's per-macro estimate
(2.0, 0.9 and 0.4 mW at full rate for the three sizes, 0.1 mW each in shift),
so power and drop are estimates. The activity comes from a simulation without
cell delays, which leaves glitch power out.

The whole sign-off runs of route-02 were made before the power limits named
these windows, and reported 214.3 mW (``full_func``) and 175.7 mW
(``full_shift``). In ``full_shift`` the cells drew the same 67.6 mW as in
``full_func`` and only the SRAMs' share was lower, so its 175.7 mW and its
drop of 1.46% on VDD and 1.55% on VSS do not describe shifting. In the shift
window every scan flop toggles in half of the shift cycles (the shift
simulation of ``make scan_final`` counts a mean of 0.500 on the routed
netlist), and the 27.4 mW hold 13.0 mW of SRAM estimates. The worst drop of
both rails lies at lane 0's level 5 SRAM (x 56.9, y 254.0).

Clocks
======

``clk`` must reach the block's registers together with those of the parsers
and frame editors, so the chip's tree balances its clock at the ``clk`` pin
against the block's own tree. The port budgets allow that tree at most 380 ps
of insertion delay and 60 ps of skew at every corner. ``make check_clock``
reads on route-02, with extracted wires and nominal delays without derates
(``runs/excerpts/release-1.0/check-clock.txt``; spares-2 reads the same,
``runs/excerpts/release-1.1/check-clock.txt``):

====== =========== ========= ============= =========
corner latest (ps) mean (ps) earliest (ps) skew (ps)
====== =========== ========= ============= =========
SS     339.2       313.1     284.6         54.6
TT     260.8       239.5     222.6         38.2
FF     220.5       200.7     184.3         36.2
====== =========== ========= ============= =========

Capture mode has the same tree. The timing models also give the trees of
``clk`` and ``hclk`` as min and max clock tree path arcs, against the slew at
the pin, so a chip timer can balance on them directly.

``hclk`` is unrelated to ``clk``, and the four scan clocks come from the test
controller a quarter period apart. Sign-off's clock check gives the mean
arrival of each clock at its port registers (route-02, sign-off run
``full_func``):

=========== ======= ======= =======
clock       SS (ps) TT (ps) FF (ps)
=========== ======= ======= =======
clk         305.8   235.7   198.6
hclk        175.6   137.2   116.7
scan_clk0   345.3   253.3   203.6
scan_clk1   343.3   253.0   204.2
scan_clk2   330.6   243.2   196.0
scan_clk3   381.4   276.8   220.4
=========== ======= ======= =======

``scan_clk3`` also shifts the ``hclk`` registers, and it is the latest clock
of the block. The generated constraints count their port budgets from one
reference register of each clock instead, whose arrivals are given in
`Constraints for the chip`_.

Resets
======

Both resets are asynchronous and active low at the pins, and each enters a
synchronizer in its own domain. The clocks must run during a reset, and either
reset may be used alone.

=========== ============== =====================================================================
reset       minimum length a reset of this domain alone
=========== ============== =====================================================================
``rst_n``   16 ``clk``     Empties the core pipeline and its buffers. Requests in flight are
            cycles         lost without a reply, and so are host updates still in the write
                           buffers (at most one per bank). Tables, tree keys and host records
                           keep their contents, and ``CONTROL``, ``MAC_BASE``, ``NOW`` and the
                           counters return to their reset values. ``req*_ready`` and
                           ``rsp*_valid`` fall within 4 cycles of ``rst_n`` falling and stay
                           low until 2 to 6 cycles after it rises. AHB accesses that need the
                           core end with ERROR from 6 ``hclk`` cycles after the fall until the
                           rise, and work again 6 ``hclk`` and 6 ``clk`` cycles after it. An
                           access in flight when ``rst_n`` falls ends OKAY if the core finished
                           it before its reset. Otherwise it ends with ERROR, and a write may or
                           may not have taken effect, never in part.
``hresetn`` 8 ``hclk``     Returns the host interface to idle. A transfer whose address phase is
            cycles         sampled from the 3rd ``hclk`` edge after the fall to the 4th after the
                           rise (the 5th where the rise lies close to an edge) ends with the
                           two-cycle ERROR response and changes nothing. Transfers are taken
                           normally from the 5th edge after the rise (the 6th). Apart from that
                           response, ``ahb_hreadyout`` is high and
                           ``ahb_hresp`` OKAY from 4 cycles after the fall. An access in flight
                           when ``hresetn`` falls is carried out whole by the core or not at all,
                           never twice, and its result is not reported. Traffic on the request
                           and reply ports goes on.
=========== ============== =====================================================================

After both resets have ended and 6 cycles of each clock have passed, the
first AHB transfer and the first request are taken normally. In ``test_mode``
the synchronizers are bypassed and the pins act directly as synchronous
resets.

Software bring-up
=================

After reset the tables, tree keys and host records hold whatever the macros
held. A typical sequence is:

#. Set ``CONTROL.STOP`` and wait for ``STATUS.IDLE``.
#. Write ``MAC_BASE_HI`` and ``MAC_BASE_LO``, ``NOW`` and ``TICK_SHIFT``.
#. Write every tree key (31 flop keys, 32 + 64 + 128 SRAM keys) and every
   range record that a key can reach, through ``DATA0`` to ``DATA3`` and
   ``COMMAND``. Unused ranges get base 0xFFFF_FFFF_FFFF_FFFF and ``valid`` 0.
#. Write the host records that the ranges name, with ``enabled`` set.
#. Clear ``CONTROL.STOP``.

Host records may be read and written while traffic runs, but tables may not.
A record written by software replaces the whole record, so a read, modify and
write by software loses any traffic update in between (see the specification).

Test
====

There are 32 scan chains, eight on each scan clock. Chain k shifts on
``scan_clk``\ (k / 8), is fed at ``scan_in[k]`` and read at ``scan_out[k]``.
The chains hold 31,590 scan flops and 12 lockup latches, 988 flops in each of
chains 0 to 5 and 987 in the others. The SRAMs are not on the chains, and
their chip enables are held low in shift, so scan data never writes them.

The scan clocks have a 10 ns period and are high for 5 ns, each a quarter
period after the one before:

=========== ========= =========
clock       rise (ns) fall (ns)
=========== ========= =========
scan_clk0   0.0       5.0
scan_clk1   2.5       7.5
scan_clk2   5.0       10.0
scan_clk3   7.5       12.5
=========== ========= =========

The shift protocol is in full in the chain summary view,
``build/views/viola_hpr_chains.txt``. In short:

#. Stop every clock, then raise ``test_mode`` and ``scan_en``. Both change
   only while all clocks are stopped.
#. Hold ``rst_n`` and ``hresetn`` high through shift and capture.
#. Change ``scan_in[k]`` on the falling edge of the chain's own scan clock.
   The chain's first flop takes it on the next rising edge.
#. Strobe ``scan_out[k]`` 1.0 ns after that falling edge, which is 6.0 ns
   after the rise.
#. A bit driven in shift cycle n comes out in cycle n plus the chain's length.
   Chains of 988 flops return it unchanged and chains of 987 return it
   inverted, because the ASAP7 scan flops have only an inverting output.

A chain that begins with flops of the phase before reaches them through its
lockup latch, and it is still driven and strobed on its own scan clock. The
chain map view, ``build/views/viola_hpr_chains.tsv``, gives every chain in
shift order with each element's phase, instance, cell and polarity and marks
the lockup latches. Capture runs with ``test_mode`` high, ``scan_en`` low and
``clk`` and ``hclk`` at speed. In functional use the controller holds
``test_mode``, ``scan_en``, the scan clocks and ``scan_in`` low.

Constraints for the chip
========================

Our constraint files in ``constraints/`` source one another and a script of
our sign-off installation, and they set every port budget against the
clock's arrival at the register nearest the mean arrival of its tree, which
only the routed tree decides. A chip timer can read none of that. So
``make handoff_sdc`` writes one self-contained file for each mode and corner
into ``build/views``, named ``viola_hpr_<mode>_<corner>.sdc`` (func, shift and
capture at SS, TT and FF). Each file holds standard SDC commands alone, keeps
the comments and reasons of our files, and is read with the routed netlist
and the same corner's SPEF. Its first line names the script, the constraint
files and the routed database (by the sha256 of ``route.odb``) that it was
written from.

======= ======================================================================
mode    the file holds
======= ======================================================================
func    ``test_mode`` and ``scan_en`` low, ``clk`` (689.7 ps) and ``hclk``
        (2 ns) with their uncertainties, the budgets of the request, reply,
        AHB and scan ports, and the bounds between the two clocks and on the
        reset inputs
capture ``test_mode`` high, ``scan_en`` low and both resets held inactive,
        with the clocks and budgets of func
shift   both test pins high and both resets held inactive, the four scan
        clocks (10 ns, a quarter period apart) and a 4 ns budget at every
        port against the scan clock of the unit behind it
======= ======================================================================

Every file also holds the derates (5%, and 10% on the SRAMs), the driving
cells and loads, and ``set_propagated_clock`` on all clocks, since the budgets
count on the block's own tree.

In the generated files the clock's arrival at the reference register is a
number. It is added to each input delay and taken off each output delay, the
late arrival for setup at an input and for hold at an output, and the early
one otherwise. The request inputs' setup budget of 276 ps, for example,
becomes 602.13 ps at SS on route-02, where ``clk`` reaches its reference
register 326.13 ps late (605.01 ps and 329.01 ps in release 1.1). The arrivals
differ with the corner, so the three files of a mode differ only in their
budgets. Each file names its reference registers in a comment, and on
route-02 the arrivals are (early and late, in ps):

=========== ================ ================ ================
clock       SS               TT               FF
=========== ================ ================ ================
clk         281.39, 326.13   214.66, 251.78   181.06, 210.70
hclk        157.22, 183.54   122.74, 142.33   104.15, 120.37
scan_clk0   312.49, 365.16   229.60, 267.37   185.22, 214.22
scan_clk1   309.90, 363.77   229.55, 266.50   185.60, 214.01
scan_clk2   298.54, 350.43   219.39, 257.94   178.10, 206.51
scan_clk3   347.81, 401.18   252.10, 291.37   200.74, 231.89
=========== ================ ================ ================

The reference register is the one nearest the clock's mean arrival. With
some 31,600 registers on ``clk``, others lie close to it, each with its own
spread between early and late. In release 1.1 another register came out
nearest in nine of the eighteen places, with the midpoint of its early and
late arrival within 0.02 ps of route-02's reference everywhere, and
release 1.1's files give these arrivals where they differ from route-02's
(spares-2, early and late, in ps):

=========== ================ ================ ================
clock       SS               TT               FF
=========== ================ ================ ================
clk         278.51, 329.01   215.00, 251.45   (as route-02)
hclk        (as route-02)    122.75, 142.34   (as route-02)
scan_clk0   312.50, 365.17   229.62, 267.37   184.71, 214.73
scan_clk1   309.36, 364.31   (as route-02)    184.99, 214.63
scan_clk2   (as route-02)    219.26, 258.07   (as route-02)
scan_clk3   347.82, 401.18   (as route-02)    (as route-02)
=========== ================ ================ ================

Of these, ``clk`` at SS moves most: 2.88 ps earlier early and later late. Timed
against release 1.1's files, the request and reply inputs and outputs of
``clk`` keep 2.9 ps less setup margin than against release 1.0's (for
example 20.19 ps in place of 23.39 ps at the request inputs), and the reply
outputs 11.7 ps less (98.68 ps in place of 110.41 ps), since the new
reference shares less of the tree with the reply registers. The data paths
are the same to 0.01 ps (``runs/2026-12-27-spares.rst``).

At an output our timer also credits each path with the part of the tree that
its launching register shares with the reference register, as it removes
clock reconvergence pessimism. That credit changes from path to path, and a
number cannot carry it, so each output gets the credit of its own worst path
(on route-02 from 4 to 44 ps, in release 1.1 from 4 to 40 ps). Its worst
slack is then the one that our files give, and no path through it comes out below that. Where some outputs of an
interface have another credit than the rest, they follow the interface's line
with lines of their own.

The driving cells (``BUFx4_ASAP7_75t_R`` at every input) and the loads of
4 to 8 fF are those the block was closed with. The chip replaces them with its
own drivers and wires, and where it times the block in place, it replaces the
budgets with its own paths as well.

``make check_sdc`` times the routed netlist with the SS and FF parasitics,
once under each generated file and once, in a session of its own, under our
constraint files. It fails unless the worst slack of every port group
(requests, replies, AHB and scan, inputs and outputs apart, setup at SS and
hold at FF) agrees within 1 ps, or neither file gives the group a constrained
path. It must also refuse a copy of the func SS file in which the request
inputs' setup budget is 10 ps later, and for that group alone. On route-02,
on release 1.1's finished layout (spares-2,
``runs/excerpts/release-1.1/check-sdc.txt``) and on release 1.2's (eco-1,
``runs/excerpts/release-1.2/check-sdc.txt``), every group agrees within
0.01 ps.

SRAM models
===========

The 26 SRAMs are the kit's fakeram macros, whose Liberty views hold a typical
corner only. Sign-off times them at every corner from that view with a 10%
derate, so slack figures on paths through the SRAMs are estimates. A flop
stands between every port and every SRAM, so no arc of the timing models
passes through an SRAM. Their power is the specification's estimate per macro,
and the drop that it causes is an estimate too. The kit has no layout for
them, so the GDS holds them as empty cells, and the chip's GDS must supply
their layout.

Hand-off views
==============

``make views`` writes the views of the routed database into ``build/views``,
and every file that the chip needs is in that folder:

================================ ================================== ===========================================
view                             file                               written from
================================ ================================== ===========================================
layout                           ``viola_hpr.gds``                  the GDS of ``make final``, copied
abstract                         ``viola_hpr.lef``                  the routed database
netlist                          ``viola_hpr.v``                    the routed database, with the chain map
chain and phase map              ``viola_hpr_chains.tsv``           the routed database, with the netlist
chain summary and shift protocol ``viola_hpr_chains.txt``           the chain map and the shift models' clocks
spare cell map                   ``viola_hpr_spares.tsv``           the finished database
parasitics, per corner           ``viola_hpr_{SS,TT,FF}.spef``      the routed database
func timing models               ``viola_hpr_{SS,TT,FF}.lib``       netlist, parasitics and func constraints
shift timing models              ``viola_hpr_shift_{SS,FF}.lib``    netlist, parasitics and shift constraints
constraints per mode and corner  ``viola_hpr_<mode>_<corner>.sdc``  see `Constraints for the chip`_
manifest                         ``MANIFEST.tsv``                   the files above
================================ ================================== ===========================================

The abstract closes M1 to M7 over the whole block, places the signal pins on
the block edge and gives VDD and VSS by their M8 and M9 straps alone, without
the rails and vias below.

Each timing model is written in a session that holds only its own corner's
libraries and parasitics, because with several corners loaded a fast model
can take the slow clock-to-output, which hides hold misses at the chip. The
func models (SS, TT and FF) hold functional mode, with ``test_mode`` and
``scan_en`` low. The shift models hold shift mode with the four scan clocks
and the scan arcs of every chain, at SS and FF, the corners at which the
layout timed shift. Both read our mode constraints without the driving cells,
so that the chip's own drivers count once. Setup and hold checks at the inputs
include the block's derates (5%, and 10% on the SRAMs), while the
clock-to-output and clock tree arcs carry none, so the chip's timer derates
them as it does any cell. The model writer leaves out the supplies, so VDD and
VSS are added as supply pins afterwards, at 0.63, 0.70 and 0.77 V for SS, TT
and FF, and every signal pin names them as its supplies. The models hold
timing only, without power figures.

ASAP7 has one set of extraction rules, so the three SPEF files carry the same
values. The netlist and the chain map are written in one session, and
``make scan_final`` runs the chain check and the shift simulation on exactly
this pair (``doc/scan.rst``).

The manifest's first line names the commit of the work tree when the views
were written and says whether it had uncommitted changes, which the next
lines list. Then it gives each file with its kind, size in bytes and sha256,
so the chip can tell that a delivery is whole and from which revision.

``make check_views`` reads every view back. It compares the pins of the LEF
and of each model with the ports of the netlist, and checks that each model
has both supply pins and that every pin is related to them. It fails unless
every output's clock-to-output, early and late, falls from the slow to the
fast corner, the shift models carry the scan arcs of all 32 chains, the chain
map agrees with the netlist and the summary lists every chain, the spare map
agrees with the netlist and the DEF (`Spare cells`_), the GDS has the LEF's
top cell and outline, and every file matches its manifest row. It must also
refuse a copy of the views whose FF shift model has lost its ground pin, and
for that fault alone. On route-02 every view passes, and so does every view
of release 1.1 in spares-2 (``runs/excerpts/release-1.1/check-views.txt``).

Spare cells
===========

Release 1.1 adds 69 groups of spare cells to the routed layout, so that a late
fix can be made in the metal layers alone. The groups lie on a regular grid
over the standard-cell rows at a pitch of 32 um, centred on the core. A grid
point that falls on a macro or its halo moves to the nearest row, and each
group takes the free sites nearest its point. The spares stage measures every
fourth row at 1 um steps, and no point of them is more than 25 um from a group
centre (23.2 um at the farthest, at x 123.0, y 92.2). The spares take
197 um\ :sup:`2`, 0.98% of the 20,125 um\ :sup:`2` of cells in the routed
block. These figures are from the stage's log, ``build/flow/spares/spares.log``.

Every group holds the same 21 cells, all RVT. The reasons for the choice are
in the Spare cells section of ``doc/spec.rst``.

============== ============================================= =========
kind           cells                                         per group
============== ============================================= =========
inverters      ``INVx1`` (two), ``INVx4``                    3
buffers        ``BUFx2``, ``BUFx4``                          2
gates          ``NAND2x1`` (two), ``NOR2x1`` (two),          10
               ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
               ``OAI22x1``, ``XOR2x2``, ``XNOR2x2``
flops          ``DFFHQNx1`` (two), ``DFFASRHQNx1``           3
clock gate     ``ICGx1``                                     1
tie cells      ``TIEHIx1``, ``TIELOx1``                      2
============== ============================================= =========

The cells of group NN are named ``spare_gNN_<cell>_<k>``, with the cell's name
short of ``_ASAP7_75t_R`` and k counting from 0. Its tie cells
``spare_gNN_tie_high`` and ``spare_gNN_tie_low`` drive the nets
``spare_gNN_high`` and ``spare_gNN_low``. Every input of a spare is on its own
group's tie nets, ``RESETN`` and ``SETN`` on the high one and all others,
clock pins included, on the low one. The outputs are open, and every spare is
FIXED in the DEF.

The spare map view, ``build/views/viola_hpr_spares.tsv``, lists each spare and
tie cell with its cell, group, lower left corner in um, orientation and use,
as read from the finished database. The use is ``tie`` for a tie cell,
``used`` for a spare that an input off its group's tie net or a driven output
joins to the logic, and ``free`` otherwise. Its first line names the database,
by its sha256, and the script that wrote it. ``make check_views`` reads the
map back against the netlist view and the finished DEF. It fails unless every
row is an instance of its cell at its place and orientation in both, every
spare of the netlist and of the DEF is listed, every group holds the same
cells, each input of a free spare is on its own group's tie net, each tie net
has its own tie cell as its only driver and no loads outside the group, no
output of a free spare drives a net, every used spare has an input off its
tie net, and no clock pin of a free spare is on a clock net. It must also
refuse a map in which one spare flop sits a site east of its place, and one
that calls a tied-off spare used, each for that row alone. ``make
check_spares`` runs this part and its bad cases without the other views. On
release 1.2's finished layout the map passes with 1,449 cells: 1,292 free, 19
used and 138 tie cells.

Metal-only changes
------------------

A metal-only change joins spares to the logic through the routing layers and
their vias alone. Those are M1 wires outside the cells up to M7 and V0 to V6.
M8 and M9 carry the power grid and stay as they are, and so do the cells and
their places. Sign-off's frozen check, run with ``keep = base_layers`` against
the signed-off layout, proves that. The changed netlist must also be proved
equivalent to the changed RTL.

A spare flop or clock gate that a change uses needs its clock pin taken off
``spare_gNN_low`` and joined to a leaf of the clock tree near it. The spare
flops are not scan flops, so such a flop is outside the scan chains, and test
coverage of it is lost until the next full release puts it on a chain
(``doc/scan.rst``).

Release 1.2 is release 1.1 with one such change, the ECO ahb_reset
(``runs/2026-12-28-eco.rst``). Its RTL and bench change is
``eco/ahb_reset.patch``, applied by ``make eco_source`` to a copy of the
frozen sources in ``build/eco/source``, and ``flow/eco_ahb_reset.tcl`` makes it
in the layout with 19 combinational spares in groups 8, 13, 19, 20 and 21,
near the host interface's registers. It uses no spare flop or clock gate,
so the scan chains are release 1.1's. Sign-off's frozen check against release
1.1's layout, with ``keep = base_layers``, found no cell added, removed,
resized or moved and 57 nets rerouted, and the finished netlist is proved
equal to the patched RTL.

Sign-off
========

Release 1.2 is signed off. ``make signoff`` at commit ``5cf7a30`` rebuilt
every stage from an empty build, release 1.1's layout byte for byte and the
ECO on it, and ended with status 0: both variants of the ECO's configuration
SIGNOFF PASS, every own check passed, and sign-off's frozen check of the ECO
against release 1.1's layout passed (run eco-1, ``runs/2026-12-28-eco.rst``).
Its runs:

============== ======= ===================================== ==============================================
run            variant sources                               verdict
============== ======= ===================================== ==============================================
``full_func``  func    commit ``5cf7a30``, clean build       SIGNOFF PASS, 28 passed
``full_shift`` shift   commit ``5cf7a30``, clean build       SIGNOFF PASS, 28 passed
``frozen_eco`` func    the same build                        frozen check passed, 57 nets rerouted
============== ======= ===================================== ==============================================

Each variant passes timing in all three modes at SS, TT and FF (setup
+7.8 ps, hold +9.1 ps), clocks, crossings, structure, equivalence with the
ECO's synthesis and its RTL, gate simulation of the patched bench, electrical
limits, power and drop, placement, routing, grid, DRC and LVS. The kit gives
no antenna rules, so no antenna check was made. The views for the chip come
from that commit's ``make views``. Their ``MANIFEST.tsv`` names it and notes
three documents, this one among them, that were edited but not yet committed
during the run.

Release 1.1 (``34fe326``) and release 1.0 (``c1777b1``) were signed off the
same way (runs spares-2 and release-1.1, closure-2 and release-1.0), each with
a release run under the release bars from an empty build.

Open items and limits:

* Figures on paths through the SRAMs, their power and the drop are estimates
  (`SRAM models`_).
* LVS traced the GDS's metal and vias to the cells' pins, since ASAP7 has no
  LVS deck, and took the SRAMs as their LEF pins. DRC ran on 166 of the die's
  828 windows and left 15 rules unjudged that stock blocks also break.
  The chip's checks of the whole die cover the block there.
