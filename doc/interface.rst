=========================
Viola-HPR interface
=========================

This is what is seen at the ports and registers of ``viola_hpr``. The
descriptor, reply and record layouts and the protocol update are in
``doc/spec.rst``; this document gives the signals, the handshakes, the
register map and the outcome wherever two requests can meet on one host, bank,
table entry or port.

Ports
=====

All ports of the ``clk`` domain are sampled and driven on the rising edge of
``clk``; AHB ports on the rising edge of ``hclk``.

================================= ===== ======= ========= ===================================================
port                              dir   width   clock     meaning
================================= ===== ======= ========= ===================================================
``clk``                           in    1                 core clock, 1.45 GHz
``rst_n``                         in    1                 core reset, asynchronous, active low
``hclk``                          in    1                 AHB clock, 500 MHz, asynchronous to ``clk``
``hresetn``                       in    1                 AHB reset, asynchronous, active low
``req``\ p\ ``_valid``            in    1       clk       request p (0 to 3) is offered
``req``\ p\ ``_data``             in    160     clk       request descriptor
``req``\ p\ ``_ready``            out   1       clk       the block accepts request p this cycle
``rsp``\ p\ ``_valid``            out   1       clk       reply p (0 to 3) is offered
``rsp``\ p\ ``_data``             out   256     clk       reply descriptor
``rsp``\ p\ ``_ready``            in    1       clk       the frame editor accepts reply p this cycle
``ahb_hsel``                      in    1       hclk      AHB-Lite slave select
``ahb_haddr``                     in    32      hclk      address; bits 11:0 decoded
``ahb_htrans``                    in    2       hclk      IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``                    in    1       hclk      write
``ahb_hsize``                     in    3       hclk      must be 2 (word)
``ahb_hburst``                    in    3       hclk      ignored
``ahb_hprot``                     in    4       hclk      ignored
``ahb_hwdata``                    in    32      hclk      write data, in the data phase
``ahb_hready``                    in    1       hclk      the bus's HREADY
``ahb_hrdata``                    out   32      hclk      read data
``ahb_hreadyout``                 out   1       hclk      the slave's HREADYOUT
``ahb_hresp``                     out   1       hclk      0 OKAY, 1 ERROR
``test_mode``                     in    1                 test mode (0 in functional use)
``scan_en``                       in    1                 scan shift enable
``scan_clk0`` to ``scan_clk3``    in    1 each            shift clocks, four phases a quarter period apart
``scan_in``                       in    32      scan_clk  chain inputs; chain k on phase k/8
``scan_out``                      out   32      scan_clk  chain outputs; tied low in the RTL
================================= ===== ======= ========= ===================================================

In functional use ``test_mode`` and ``scan_en`` are 0 and the scan clocks and
``scan_in`` are held low. ``hclk`` may stop between AHB transfers. The core
does not need it.

Request and reply ports
=======================

A transfer happens on each rising edge of ``clk`` at which ``valid`` and
``ready`` are both high. ``ready`` does not depend on ``valid`` in the same
cycle (it is registered), and a sender may raise ``valid`` without waiting for
``ready``. Once raised, ``req``\ p\ ``_valid`` and its data must stay until
the transfer; ``rsp``\ p\ ``_valid`` and its data likewise stay until the
frame editor takes them.

* Every accepted request produces exactly one reply, on the reply port with
  the request's port number.
* Replies on one port leave in the order of that port's requests. Between
  ports the order is free.
* The two ports of a lane share it: when both offer requests, the lane takes
  them alternately, so each gets half the lane's rate. Which port goes first
  after reset is free. A reply port that is not ready holds its lane's
  builder, and so, after the buffers fill, both request ports of that lane.
  The other lane is not held.
* While ``CONTROL.STOP`` is set, or the core is in reset, every
  ``req``\ p\ ``_ready`` is low. Requests already accepted are still answered.

With no contention and the reply port ready, a request transferred at clock
edge t has its reply transferred at edge t + 27. With spread hosts (see ``doc/spec.rst``) the ports accept
four requests every two cycles, 2.0 a cycle.

AHB-Lite slave
==============

The slave takes single transfers and bursts; ``ahb_hburst`` and
``ahb_hprot`` are ignored. A transfer is taken in its address phase when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Only word
transfers (``ahb_hsize`` = 2) at word-aligned addresses are allowed; any other
size, an address not in the map below, a write to a read-only register, or a
refused access ends with the two-cycle ERROR response and changes nothing.

Registers in the ``hclk`` domain answer with no wait states. Registers in the
core domain, and writes of ``COMMAND``, hold ``ahb_hreadyout`` low while the
access crosses into ``clk`` and back. A read of ``COMMAND`` has no wait state,
also during ``rst_n``. There is no combinational path from any AHB input to
any AHB output.

Register map
------------

Offsets are in ``ahb_haddr[11:0]``; upper address bits are ignored. Bits that
the map does not name read 0 and are ignored when written.

======= ==================== ====== ====== ===============================================================
offset  register             access domain meaning
======= ==================== ====== ====== ===============================================================
0x000   ``ID``               RO     hclk   0x4850_5231
0x004   ``CONTROL``          RW     clk    bit 0 ``STOP``: stop admission; bit 1 ``CLEAR``: write 1 to clear
                                           all counters (reads 0); bits 12:8 ``TICK_SHIFT``. Reset 0.
0x008   ``STATUS``           RO     clk    bit 0 ``IDLE``: ``STOP`` is set and no request is in the lanes'
                                           admission, search, range or host-state stages; bit 1 ``STOP``
0x00C   ``MAC_BASE_HI``      RW     clk    host MAC bits 47:16. Reset 0.
0x010   ``MAC_BASE_LO``      RW     clk    bits 3:0: host MAC bits 15:12. Reset 0. A reply takes
                                           ``MAC_BASE`` as it stands when the reply is built, so
                                           replies of requests in flight during a write may carry the
                                           old or the new value, or a mix while only one half is
                                           written.
0x014   ``NOW``              RW     clk    time counter, see below. Reset 0.
0x020   ``DATA0``            RW     hclk   staging bits 31:0
0x024   ``DATA1``            RW     hclk   staging bits 63:32
0x028   ``DATA2``            RW     hclk   staging bits 95:64
0x02C   ``DATA3``            RW     hclk   staging bits 127:96
0x030   ``COMMAND``          RW     both   a write starts an access (below); a read returns the last
                                           command that ended OKAY. Reset 0.
0x040   ``REQ_COUNT0``       RO     clk    requests accepted on port 0; 0x044 to 0x04C ports 1 to 3
0x050   ``RSP_COUNT0``       RO     clk    replies sent on port 0; 0x054 to 0x05C ports 1 to 3
0x060   ``MISS_COUNT``       RO     clk    replies with action miss
0x064   ``UNEXPECTED_COUNT`` RO     clk    replies with action unexpected
0x068   ``CONFLICT_COUNT``   RO     clk    lane-cycles in which a lane's head hit was not granted its bank
======= ==================== ====== ====== ===============================================================

Counters are 32 bits and wrap. ``CONFLICT_COUNT`` adds one for each lane
whose head request is a hit that holds a credit and is not granted (another
requester won, or the bank was held for an eviction); both lanes losing in one
cycle add two. They reset to 0 and ``CONTROL.CLEAR`` clears
them all in one cycle. ``DATA0`` to ``DATA3`` are not reset: after
``hresetn`` their value is undefined until written.

``NOW`` advances by one once every ``2^TICK_SHIFT`` cycles of ``clk``,
counted by a free-running prescaler. A write sets it; the prescaler is not
changed. A request's time stamp is ``NOW`` in the cycle in which the request
is accepted at its port. With ``TICK_SHIFT`` = 31, ``NOW`` is effectively
constant between writes, which tests use.

Table and host access
---------------------

``COMMAND`` has these fields:

======== =======================================================================
bits     field
======== =======================================================================
31:28    target: 0 tree key (flops), 1 level 5, 2 level 6, 3 level 7, 4 range record, 5 host record
24       1 write, 0 read
11:0     index
others   ignored and read back as written
======== =======================================================================

================== ============ ==================================================================
target             index range  data
================== ============ ==================================================================
0 tree key         0 to 30      64-bit key in ``DATA1:DATA0``; level l node n at 2^l - 1 + n
1 level 5          0 to 31      64-bit key in ``DATA1:DATA0``
2 level 6          0 to 63      64-bit key in ``DATA1:DATA0``
3 level 7          0 to 127     64-bit key in ``DATA1:DATA0``
4 range record     0 to 255     128-bit record in ``DATA3:DATA0``
5 host record      0 to 4095    128-bit record in ``DATA3:DATA0``
================== ============ ==================================================================

A write of ``COMMAND`` with the write bit set stores ``DATA3:DATA0`` (or
``DATA1:DATA0`` for keys) into the entry in one access. With the write bit
clear it reads the whole entry into ``DATA3:DATA0`` in one access; for keys,
``DATA3`` and ``DATA2`` read 0. The AHB transfer that writes ``COMMAND``
completes (``ahb_hreadyout`` high) only when the access is done, so software
writes the staging words, then ``COMMAND``, then reads the staging words. A
record is never seen or written in part.

The access ends with an AHB error, and changes nothing, when the target is 6
or more, the index is out of range, the core is in reset, or the target is a
table (0 to 4) while ``STATUS.IDLE`` is 0. An access that is under way when
``rst_n`` falls may still have taken effect, as `Resets`_ describes. A table
write goes to both lanes' copies; a table read returns lane 0's copy.

Where requests meet
===================

================================================ ==========================================================================
case                                             outcome
================================================ ==========================================================================
two requests of one lane for one host            Applied in the lane's order; the second sees the first's update, however
                                                 close they are (back to back included).
requests of both lanes for one host              Applied one at a time in grant order, which is free (arrival and the
                                                 alternating priority decide). Each sees every update granted before it,
                                                 so the final record equals that of some serial order that keeps each
                                                 lane's order. ``seq`` values in the replies show the order taken.
both lanes want one bank in one cycle            One is granted, the other waits a cycle (and counts a conflict). One
                                                 priority serves all banks: the lane that lost the last contention on
                                                 any bank wins the next one.
software host access against traffic             Applied at its grant, in a free order against the lanes; whole record at
                                                 once. A read returns the record with all updates granted before it. It is
                                                 granted within 20 ``clk`` cycles of reaching the arbiter, even against
                                                 a flood of requests for one bank.
software table access against traffic            Refused with an AHB error unless ``STATUS.IDLE`` is 1. While idle no
                                                 request is searching, so no request sees a partly changed table.
``CONTROL`` write against requests               ``STOP`` takes effect within 2 cycles of the ``CONTROL`` write reaching
                                                 ``clk``; a request accepted before that is answered normally.
two replies for one reply port                   Leave in request order.
counter read against counting                    The value of one cycle; increments in that cycle may or may not be in it.
``CLEAR`` against counting                       Increments in the clearing cycle are lost.
``NOW`` write against requests                   Requests accepted up to the write's cycle carry the old time, later ones
                                                 the new time.
================================================ ==========================================================================

Resets
======

================== ================= ===========================================================================
reset              minimum length    seen at the ports
================== ================= ===========================================================================
``rst_n``          16 ``clk``        ``req*_ready`` and ``rsp*_valid`` fall within 4 cycles of ``rst_n`` falling
                   cycles            and stay low until 2 to 6 cycles after ``rst_n`` rises. Requests accepted
                                     before then and not yet answered are lost without a reply. AHB accesses
                                     that need the core end with ERROR from 6 ``hclk`` cycles after ``rst_n``
                                     falls until it rises. An access in flight when ``rst_n`` falls ends OKAY
                                     if the core finished it before its reset. Otherwise it ends with ERROR,
                                     and a write may or may not have taken effect, never in part. In the 6
                                     ``hclk`` and 6 ``clk`` cycles after the rise an access may end either way;
                                     after them it works. Tables, tree keys and host records keep their
                                     contents, except for host updates still in the write buffers (at most one
                                     per bank). ``CONTROL``, ``MAC_BASE``, ``NOW`` and counters are reset.
``hresetn``        8 ``hclk``        A transfer whose address phase is sampled from the 3rd ``hclk`` edge after
                   cycles            ``hresetn`` falls to the 4th edge after it rises (the 5th where the rise
                                     lies close to an edge) ends with the two-cycle ERROR response and changes
                                     nothing. Transfers are taken normally from the 5th edge after the rise
                                     (the 6th). Apart from such an ERROR response, ``ahb_hreadyout`` is high
                                     and ``ahb_hresp`` OKAY from 4 cycles after ``hresetn`` falls. An access in flight when ``hresetn`` falls is
                                     carried out whole by the core or not at all, never twice, and its result
                                     is not reported. Traffic on the request and reply ports continues.
both               both lengths      As both rows. Once both have ended and 6 cycles of each clock have passed,
                                     the first AHB transfer and the first request are taken normally.
================== ================= ===========================================================================

The port values given for reset assume the clocks run during it. In
``test_mode`` the reset synchronizers are bypassed, and ``rst_n`` and
``hresetn`` act directly as synchronous resets.
