===========================================
First synthesis and the choice of ``LANES``
===========================================

The first synthesis of the complete RTL (commit ``d8b0141``, every unit, all
26 macros at two lanes) was run at the slow corner with the locked ``clk``
period, registers kept by name. The sizing rule is to set ``LANES`` to
whichever of 1 or 2 comes nearest 85,000 cells, without padding or cutting
the function.

Four netlists were made, with and without inferred clock gates (ICG cells for
enabled registers of 16 bits or more):

======== ============== ========= =========== ============
LANES    clock gating   cells     registers   area (um2)
======== ============== ========= =========== ============
2        none           103,673   31,144      42,805
1        none            81,865   23,443      36,559
2        16 bits up      87,734   31,144      41,320
1        16 bits up      70,380   23,443      35,517
======== ============== ========= =========== ============

(Area includes the 26,998 um2 of macros at two lanes and 22,479 um2 at one.)

Without gating, most enabled registers carry a 2:1 multiplexer in front of the
flop, one cell a bit. The plan already clocks the lanes through ICG cells, and
gating the other enabled registers also lowers clock power, which the IR-drop
limit is measured at. With gating, two lanes come nearest the plan's size, so
``LANES`` stays 2 and the flow synthesizes with clock gating from now on.

The register count is over three times the plan's estimate of about 9,000
flops. Most of it is the request descriptor and time stamp carried along each
lane (194 bits over 22 stages), the host-state unit's bank output registers,
write buffers and elastic buffers, and the 4 x 4 reply buffers of 256 bits.
The cell count with gating is still within 4% of the plan's, since registers replace
combinational cells that the estimate had assumed.

Cells by unit, two lanes, no gating (the first netlist):

===================== ======== ======= ======
unit                  cells    regs    macros
===================== ======== ======= ======
u_state               45,611   12,436  16
u_egress              14,745    5,166   0
u_search (lane 0, 1)  13,024    4,523   8
u_ingress              6,288    1,955   0
u_tree_keys            5,964    1,984   0
u_builder (lane 0, 1)  5,933    1,658   0
u_range (lane 0, 1)    6,426    2,295   2
u_config               4,470      830   0
u_ahb                  1,131      297   0
===================== ======== ======= ======

Not checked here: the cells added by scan, the clock tree and repair, which
the later runs count.
