=========================
Viola-HPR scan chains
=========================

Every flop of ``viola_hpr`` except the synchronizer first stages becomes an
``SDFH`` scan flop at the floorplan (``flow/scan_swap.tcl``), and the flops
are stitched into 32 chains right after the first global placement
(``flow/scan_stitch.tcl``, sourced by ``flow/place.tcl``). The placement then
carries on with repair and legalization, so the chain wires are timed and
buffered like any other net. The rules the chains follow are in the Scan
section of ``doc/spec.rst``; this note tells how the stitching meets them and
how they are checked.

Stitching
=========

The stitching script finds each flop's phase in the database. It walks back
from the clock pin through buffers and clock gates to a clock mux, an AO22
whose test input comes from port ``scan_clk``\ N; that N is the phase. The
mux's functional input gives the flop's clock domain (``clk`` or ``hclk``), so
the ``hclk`` flops land in phase 3, as they shift on ``scan_clk3``.

The groups are not equal, so the chain lengths are set first (the flop count
over 32, one more for the first few chains) and then each boundary in firing
order passes the surplus on its left across it: group 0 hands its flops
nearest to group 1 to phase 1 chains, and so on. Flops only ever move to a
neighbouring phase. A group that would have to pass on more than it owns
stops the script with an error, since balancing it would need a crossing
between phases that are not neighbours (review R6).

Within a phase, the flops are cut west to east into eight bands of equal
count, one for each chain. Each band is run up its west half and down its
east half, in rows as tall as the flop density makes the links shortest, so
that both ends lie at the bottom of the band. The flops handed over from a
neighbour form runs of at most half a chain, each joined to the nearest band
through a lockup latch (``DLLx1_ASAP7_75t_R``) clocked from the launching
flop's clock net. A run from the phase before goes at the start of the chain
and a run from the phase after at its end, so that the tester can drive
``scan_in`` and strobe ``scan_out`` on the chain's own phase.

The scan ports are timed against ``clk`` in func and capture mode with 40% of
the period outside the block, and they sit together in two channels of the
south macro row. Each chain therefore enters and leaves through a ``clk``
flop picked nearest its own port. The long links run from these end flops to
the band, where they have the whole clock period. Each port starts with a
``BUFx4_ASAP7_75t_R`` at its pin, which the repair may size or remove, and
the tie cell that held ``scan_out`` low in the RTL is removed.

Phase 3 holds both clock domains. The ``hclk`` flops of a band stay together
in one run, so a chain changes tree at most once.

Chain map
=========

``make chains`` traces the chains from the placed database and writes the
map to ``build/flow/place/chains.tsv``, with the netlist beside it. The map
is tab-separated, one row a chain element, in shift order from ``scan_in``
to ``scan_out``.

============ ==============================================================
column       content
============ ==============================================================
chain        0 to 31
phase        phase of the element's clock; for the port rows, chain / 8
position     shift stage: 0 for ``scan_in``, 1 to the length for the flops,
             length + 1 for ``scan_out``; a lockup latch has the number of
             the flop before it
instance     instance name as in the DEF, or the port
cell         cell, or ``port``
polarity     ``true`` or ``inverted``: the value the flop holds (the value
             at the port for ``scan_out``) against the bit shifted in
lockup       ``yes`` for a lockup latch
============ ==============================================================

``SDFHx1`` has only QN, so the polarity alternates along a chain. A chain of
even length returns the shifted bits unchanged. A lockup latch neither
inverts nor adds a shift stage.

For example, a phase 1 chain of 987 flops whose first 468 come from phase 0
reads ``scan_in`` into a phase 0 flop, passes through its lockup latch
(clocked on phase 0, position 468) into its phase 1 flops, and returns each
bit at ``scan_out`` inverted, 987 cycles after it went in.

Checks
======

``make check_chains`` reads the map and the placed DEF
(``scripts/check_chains.py``, also run by ``scripts/check_floorplan.py
--chains``). It traces every chain again from the DEF, independently of the
database walk that wrote the map, and fails unless:

* there are 32 chains, chain k from ``scan_in[k]`` to ``scan_out[k]``,
* eight chains belong to each phase, chain k to phase k / 8: at least half
  its flops are of that phase, flops of the phase before only lead and flops
  of the phase after only trail,
* the longest chain is at most 2% longer than the shortest,
* every change of phase is between neighbours in firing order, through
  exactly one lockup latch on the launching phase,
* the chains hold scan flops and lockup latches only, and no synchronizer
  first stage (a flop on an ungated clock that samples logic of the other
  clock's registers and feeds one flop of its own clock),
* every register of the layout is in exactly one class: a scan flop or
  lockup latch on a chain, a synchronizer first stage, a stage of a reset
  synchronizer (``DFFASRHQNx1``, which has no scan twin), or a spare flop
  listed in the spare map with its cell (``--spares``), and a layout with
  ``spare_*`` instances but no map fails,
* the map agrees with the layout link by link, in phase and polarity.

``make scan_sim`` shifts through every chain in gate simulation, on the
netlist that belongs to the map, with the kit's cell models and the
project's macro models. The testbench is written from the map
(``tb/scan/make_shift_bench.py``). It holds ``test_mode`` and ``scan_en``
high, runs the four scan clocks at 100 MHz a quarter period apart, drives a
pseudo-random pattern into each chain 1 ns after its rising edge, and strobes
``scan_out`` 1 ns after its falling edge. Every chain must return its pattern,
with the mapped polarity, exactly its mapped length later, for a full load
and unload. ``make scan_final`` runs the chain check on the routed database,
after the ECO, and the simulation on the chain map and netlist that the
hand-off views carry (``build/views/viola_hpr_chains.tsv`` and
``viola_hpr.v``), so that the map the chip receives is the one simulated.

The simulation runs the clock tree at zero delay, so each register gets
50 ps from clock to output in a generated delay file. Without it, a flop
behind more clock buffers than its neighbour could take the value that the
neighbour launched on the same edge.

The same simulation measures how often the scan flops toggle in shift, which
is what the shift power depends on. It counts the output changes of every
scan flop and lockup latch over 256 shift cycles, from 1 ns before the first
rising edge of ``scan_clk0`` after the longest chain (lockup latch included)
is full. A flop that shifts random data toggles in about half of the cycles.
The simulation fails unless the mean over the scan flops lies between 0.40
and 0.60 per shift cycle and every scan flop toggles at least once. The
lockup latches are reported apart and are not bounded. On the routed netlist
the mean is 0.500 and the lowest flop toggles in 0.402 of the cycles.

``make scan_cases`` shows that both checks refuse bad inputs. One map gets
a 0 to 3 crossing, written by ``tests/cases/chain_crossing_0_3.py``, and the
chain check must fail on it with ``crossings``. One netlist copy has two
chain links swapped, written by ``tests/cases/swapped_links.py``, and the
shift simulation must fail on both chains. In another copy the first flop of
chain 13 takes its scan input from a tie low
(``tests/cases/tied_scan_in.py``), so the chain's flops never toggle, and the
shift simulation must fail on the toggle count.

``make chains_cases`` shows that the register classes refuse bad inputs: a
spare map without one spare flop, a finished DEF in which a spare flop has
been renamed, and the finished layout checked without its map each fail on
``spares`` and ``coverage``.

A later stage is checked the same way, with ``SCAN_DB``, ``SCAN_DEF`` and
``CHAIN_MAP`` pointing at its database, DEF and a map of its own.

Spare flops
===========

Each of the 69 spare groups holds two ``DFFHQNx1`` and one ``DFFASRHQNx1``
(the Spare cells section of ``doc/spec.rst``). They are plain flops with the
clock pin tied low, so they are in no chain and no clock tree, and the chain
check accounts for them by the spare map rather than as scan flops.

A metal-only fix that uses a spare flop joins its clock pin to a leaf net of
the clock tree nearby and its D pin to the new logic. The flop is then a
functional register that scan can neither load nor observe, so the stuck-at
faults in its input cone and of the flop itself are not tested, and the
logic that it drives is controlled only through functional cycles in capture.
The fix should therefore use as few spare flops as it can, and the next full
release swaps them into scan flops and stitches them in. The new clock load
also changes the leaf net's delay by a few picoseconds, so the fix is timed
again in every mode, and the chain check and shift simulation are run on the
changed netlist, which must still pass, since the chains are not touched.

Shift power window
==================

The shift power is measured on the testbench's ``shift`` run, between the
two times that it prints as ``FIGURE shift_power_start_ns`` and
``FIGURE shift_power_end_ns``. After its functional part, the run waits for
the next whole microsecond and then shifts random data into all 32 chains.
The load takes 1100 shift cycles, well above the longest chain (988 flops, or
987 and a lockup latch), so that a restitched layout still fits. The window
then spans 256 shift cycles. It opens 1 ns before the first rising edge of
``scan_clk0`` after the load, when all four phases are shifting, so each
phase has exactly 256 rising edges inside it.

==================== ======= ================================================
figure               ns      moment
==================== ======= ================================================
shift_start_ns       8000.0  first rising edge of ``scan_clk0``
shift_power_start_ns 18999.0 1 ns before the first rising edge after the load
shift_power_end_ns   21559.0 256 shift cycles later
shift_end_ns         21567.5 end of the last ``scan_clk3`` cycle
==================== ======= ================================================

The functional part takes the same clock cycles on the RTL and on every
netlist, and the start is rounded up to a whole microsecond, so these times
are the same on all of them. The run shifts 1356 cycles by default. The
plusarg ``+shift_cycles=N`` makes it longer, and a shorter value is an error.

On a netlist with stitched chains, the run records the bits that it drives
into each chain and the ``scan_out`` bit at every falling edge of the chain's
own phase. It then looks for the delay at which ``scan_out`` repeats
``scan_in`` over the window, in either polarity, which is the chain's flop
count. The run fails if a chain shows no such delay or a delay longer than
the load. On the routed netlist all 32 chains return their bits 987 or 988
cycles later. The RTL ties ``scan_out`` low, so there the run says that it
skips the check.
