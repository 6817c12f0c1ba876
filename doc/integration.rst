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

Hand-off views
==============

``make`` builds the views from the committed files. The list below gives each
view and its state at this revision.

================================ =================================================== ==========================
view                             file                                                state
================================ =================================================== ==========================
GDS                              ``build/flow/final/viola_hpr.gds``                  built (``make final``)
routed database (DEF)            ``build/flow/route/viola_hpr.def``                  built (``make route``)
netlist                          ``build/flow/route/viola_hpr.v``                    built (``make route``)
parasitics (SPEF)                ``build/flow/route/viola_hpr.spef``                 built by the flow; sign-off
                                                                                     extracts its own
constraints, func and shift      ``constraints/func.sdc``, ``constraints/shift.sdc`` committed
chain and phase map              ``build/flow/place/chains.tsv``                     built (``make chains``)
LEF abstract                     ``build/views/viola_hpr.lef``                       not yet built
Liberty timing model, per corner ``build/views/viola_hpr_{SS,TT,FF}.lib``            not yet built
================================ =================================================== ==========================

The block is not signed off; ``README.rst`` gives the open items.
