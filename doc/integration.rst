=================
Integration notes
=================

These notes are for the chip team that places two ``viola_hpr`` blocks beside
the generator's port parsers and frame editors. The ports and registers are in
``doc/interface.rst`` and the function in ``doc/spec.rst``.

Placement in the chip
=====================

The block is a rectangle of about 221 x 352 um; the outline follows the
measured area, and ``build/flow/floorplan`` gives the current one. Requests enter on the
west edge and replies leave on the east edge, grouped by port from north to
south in lane order (ports 0 and 1, then 2 and 3). AHB, clocks, resets and
test pins are on the south edge, with ``clk`` near the middle. Pins are on M4
(west and east) and M5 (south).

Signals use M1 to M7 inside the block. M8 and M9 carry only VDD and VSS, in
straps that expect the chip's bumps above them: VDD and VSS bumps alternate on
a 50 um grid, and the block's M9 straps line up under the bump pads at the
points listed in ``signoff/viola_hpr.sources.toml``. The chip's grid must land
its bumps on that grid; a shift of the block by a multiple of 50 um in x and y
keeps them aligned.

Clocks and resets
=================

``clk`` must arrive with the parsers' and frame editor's clock, since the port
budgets assume the block's insertion delay of at most 380 ps. ``hclk`` is
unrelated to ``clk``. The four scan clocks come from the test controller a
quarter period apart. The controller stops all clocks while ``scan_en``
changes, and holds ``test_mode`` and ``scan_en`` low in functional use.

Both resets are asynchronous at the pins. Hold ``rst_n`` low for at least 16
``clk`` cycles and ``hresetn`` for at least 8 ``hclk`` cycles, with the clocks
running. Either may be used alone; ``doc/interface.rst`` gives what each does
to the other side.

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

Host records may be read and written while traffic runs; tables may not.
A record written by software replaces the whole record, so a read, modify and
write by software loses any traffic update in between (see the specification).

Test
====

There are 32 scan chains, eight on each scan clock: chain k is on
``scan_clk``\ (k / 8), fed at ``scan_in[k]`` and read at ``scan_out[k]``. The
chain and phase map, with each chain's length, order, the polarity of each
flop (ASAP7 scan flops have only an inverting output) and the lockup latches,
is a hand-off view. The SRAMs are not on the chains and are disabled during
shift.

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
becomes 602.13 ps at SS, where ``clk`` reaches its reference register 326.13 ps
late. The arrivals differ with the corner, so the three files of a mode
differ only in their budgets. Each file names its reference registers in a
comment, and on route-02 the arrivals are (early and late, in ps):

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

At an output our timer also credits each path with the part of the tree that
its launching register shares with the reference register, as it removes
clock reconvergence pessimism. That credit changes from path to path, and a
number cannot carry it, so each output gets the credit of its own worst path
(on route-02 from 4 to 44 ps). Its worst slack is then the one that our files
give, and no path through it comes out below that. Where some outputs of an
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
inputs' setup budget is 10 ps later, and for that group alone. On route-02
every group agrees within 0.01 ps.

Hand-off views
==============

``make views`` writes the views from the routed database into
``build/views``, next to copies of the routed netlist and of the func and shift
constraints. ``make check_views`` reads the LEF and the Liberty models back. The
GDS, the DEF and the chain map stay where their stages write them. The list
below gives each view and its state at this revision.

================================ ============================================= ==============================
view                             file                                          state
================================ ============================================= ==============================
GDS                              ``build/flow/final/viola_hpr.gds``            built (``make final``)
routed database (DEF)            ``build/flow/route/viola_hpr.def``            built (``make route``)
netlist                          ``build/views/viola_hpr.v``                   built (``make views``)
parasitics (SPEF), per corner    ``build/views/viola_hpr_{SS,TT,FF}.spef``     built (``make views``)
constraints, func and shift      ``build/views/constraints/func.sdc``,         built (``make views``)
                                 ``shift.sdc`` and the files they source
chain and phase map              ``build/flow/place/chains.tsv``               built (``make chains``)
LEF abstract                     ``build/views/viola_hpr.lef``                 built (``make views``), read
                                                                               back (``make check_views``)
Liberty timing model, per corner ``build/views/viola_hpr_{SS,TT,FF}.lib``      built (``make views``), read
                                                                               back (``make check_views``)
================================ ============================================= ==============================

The LEF abstract closes M1 to M7 over the whole block. Signal pins sit on the
block edge, on M4 (west and east) and M5 (south). VDD and VSS are given by
their M8 and M9 straps alone, which is where the chip's grid joins them, and
the block has no other metal on those two layers.

The Liberty models are for functional mode, with ``test_mode`` and ``scan_en``
low. Each is written in a session that holds only its own corner's libraries
and parasitics, because with several corners loaded a fast model can take the
slow clock-to-output, which hides hold misses at the chip. The constraints are
``func.sdc`` without the driving cells of ``ports.sdc``, so that the chip's own
drivers count once. Setup and hold checks at the inputs include the block's
derates (5%, and 10% on the SRAMs). The clock-to-output and clock tree arcs
carry none, so the chip's timer derates them as it does any cell. The models
hold timing only, without power figures or supply pins. ``make check_views``
compares the pins of the LEF and of each model with the ports of the netlist,
and fails unless every output's clock-to-output, early and late, falls from SS
to TT to FF.

ASAP7 has one set of extraction rules, so the three SPEF files carry the same
values. The constraint copies keep their ``source`` lines and are read from
``build/views`` (``read_sdc constraints/func.sdc``). They also source
``/opt/signoff/sdc.tcl``, which sets the port budgets against the mean clock
arrival of the block's registers.

The block is not signed off; ``README.rst`` gives the open items.
