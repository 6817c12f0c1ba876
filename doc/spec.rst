=====================================
Viola-HPR block specification
=====================================

Viola-HPR is the emulated-host protocol responder of a 400GbE traffic
generator. It takes request descriptors from four port parsers, finds the
emulated host that each one addresses, updates that host's state and emits one
reply descriptor for every request. Two blocks serve the generator's eight
ports, so each block answers ARP, IPv6 neighbor discovery, DHCP and echo for
four ports and 4,096 emulated hosts.

The block is ``viola_hpr``, one flat ASAP7 level clocked at 1.45 GHz, with
about 85,000 cells and 26 SRAM macros at two lanes. Ports and registers are
specified in ``doc/interface.rst``. This document covers the function, the
pipeline, the memories, clocking, resets, scan, the floorplan and the power
grid, and derives the main sizes and margins.

.. contents::
   :local:
   :depth: 1

Data flow
=========

A request enters on one of four valid/ready ports (``req0`` to ``req3``) on
the west edge. Ports 0 and 1 feed lane 0 and ports 2 and 3 feed lane 1. With
``LANES`` = 1 all four ports feed lane 0. Each lane accepts at most one request
a cycle and alternates (round robin) between its ports when both have one.
Which port goes first after reset is free.

In its lane a request goes through these units in order:

#. ``hpr_search`` finds the range that holds the request's key. It walks an
   eight-level binary tree of 255 keys. Levels 0 to 4 (31 keys) are flops in
   ``hpr_tree_keys``, shared by both lanes; levels 5, 6 and 7 are in the
   lane's own SRAMs.
#. ``hpr_range`` reads the range record and turns the key into a host index,
   or reports a miss.
#. ``hpr_state`` arbitrates for the host's state bank, reads the 128-bit host
   record, forwards newer updates into it, and runs the protocol update in the
   lane's ``hpr_update``. The record is written back through the bank's write
   buffer.
#. ``hpr_builder`` forms the 256-bit reply descriptor.
#. ``hpr_egress`` buffers the reply and sends it on the reply port with the
   request's own number (``rsp0`` to ``rsp3``) on the east edge.

``hpr_ahb`` and ``hpr_config`` give software a 32-bit AHB-Lite port on
``hclk`` for tables, host state, configuration and counters.

Every request produces exactly one reply on the port with its own number, and
replies on a port leave in the order in which that port's requests were
accepted. A request that needs no frame still gets a reply descriptor, whose
action says so.

Request descriptor
==================

A request descriptor is 160 bits.

======== ===== ===================================================================
bits     width field
======== ===== ===================================================================
159:156  4     ``opcode`` (table below)
155:92   64    ``key``: VLAN ID in bits 63:52, address in bits 51:0
91:44    48    ``sender_mac``: source MAC address of the received frame
43:12    32    ``xid``: DHCP transaction ID, or ICMP identifier and sequence
11:0     12    ``param``: DHCP lease time in ticks (ACK), otherwise carried only
======== ===== ===================================================================

The parser forms the key from the VLAN ID and the target protocol address
(IPv4 zero-extended, or the low 52 bits of an IPv6 target). Keys compare as
unsigned 64-bit numbers.

====== ================ =====================================================
code   name             sent by
====== ================ =====================================================
0x1    ``ARP_REQUEST``  a peer asks for an emulated host's MAC
0x2    ``ARP_REPLY``    a peer answers an emulated host's ARP request
0x3    ``NS``           IPv6 neighbor solicitation for an emulated host
0x4    ``NA``           IPv6 neighbor advertisement to an emulated host
0x5    ``DHCP_OFFER``   a DHCP server offers a lease
0x6    ``DHCP_ACK``     a DHCP server grants the requested lease
0x7    ``DHCP_NAK``     a DHCP server refuses the request
0x8    ``ECHO_REQUEST`` ICMP or ICMPv6 echo request to an emulated host
0x9    ``LEASE_TICK``   the generator's scheduler, to start or refresh DHCP
others                  unexpected
====== ================ =====================================================

Reply descriptor
================

A reply descriptor is 256 bits.

======== ===== ====================================================================
bits     width field
======== ===== ====================================================================
255:252  4     ``action``: 0 send, 1 consumed, 2 miss, 3 unexpected
251:248  4     ``template``: 0 none, 1 ARP reply, 2 NA, 3 DHCP discover, 4 DHCP request, 5 echo reply
247:244  4     ``opcode`` of the request
243:242  2     ``port``: the request's port number
241:230  12    ``host``: host index (0 on a miss)
229:182  48    ``dst_mac``
181:134  48    ``src_mac``
133:70   64    ``key`` of the request
69:38    32    ``xid``
37:28    10    ``seq``: the host's reply sequence number after this request
27:16    12    ``param`` of the request
15:0     16    ``csum``: checksum adjustment
======== ===== ====================================================================

For the actions consumed, miss and unexpected, ``template``, ``dst_mac``,
``src_mac``, ``seq`` and ``csum`` are zero, ``host`` is the host index (zero on
a miss), and ``xid`` is the request's. For the action send:

* ``src_mac`` is the host's MAC, ``{MAC_BASE[47:12], host}``.
* ``dst_mac`` is the request's ``sender_mac`` for ARP reply, NA and echo
  reply, and the broadcast address ``FF:FF:FF:FF:FF:FF`` for DHCP discover and
  DHCP request.
* ``xid`` is the host record's transaction ID after the update for the DHCP
  templates, and the request's ``xid`` otherwise.
* ``seq`` is the record's ``seq`` after the update. The frame editor uses it
  as the IPv4 identification.
* ``csum`` is the one's complement of the one's-complement sum (16-bit words,
  end-around carry) of these eight words: ``key[31:16]``, ``key[15:0]``,
  ``xid[31:16]``, ``xid[15:0]``, ``{6'b0, seq}``, ``src_mac[47:32]``,
  ``src_mac[31:16]`` and ``src_mac[15:0]``, with ``xid`` and ``src_mac`` as they
  stand in the reply. For example the words 0x0A00, 0x0005, 0, 0x1234, 0x0001,
  0x0200, 0, 0x0065 sum to 0x1E9F, so ``csum`` is 0xE160. The frame editor adds
  it to the template's stored checksum.

Host record
===========

Each emulated host has a 128-bit record in the host-state banks.

======== ===== =============================================================
bits     width field
======== ===== =============================================================
127:80   48    ``gw_mac``: MAC address of the host's gateway or last peer
79:48    32    ``lease``: lease expiry, in ticks of ``NOW``
47:16    32    ``xid``: current DHCP transaction ID
15       1     ``enabled``: the host exists; a request for a disabled host is a miss
14:12    3     ``dhcp``: 0 init, 1 selecting, 2 requesting, 3 bound (4 to 7 act as init)
11:10    2     ``nbr``: 0 none, 1 incomplete, 2 reachable, 3 stale
9:0      10    ``seq``: reply sequence number, incremented (mod 1024) on each send
======== ===== =============================================================

Protocol update
===============

The update takes the host record as it stands after every earlier update of
that host, the request, and the request's time stamp ``now`` (the value of
``NOW`` in the cycle in which the request was accepted at its port). It gives
the new record and the reply's action and template. Fields that a row does not
name keep their value. ``seq`` is incremented by one on every send and on
nothing else. "xid match" means that the request's ``xid`` equals the record's.
"Expired" means that ``now - lease``, taken as a signed 32-bit number, is zero
or positive.

=============== ============================================ =============================================== ========== =================
opcode          condition                                    record change                                   action     template
=============== ============================================ =============================================== ========== =================
ARP_REQUEST     always                                       ``gw_mac`` := sender_mac, ``nbr`` := reachable  send       ARP reply
NS              always                                       ``gw_mac`` := sender_mac, ``nbr`` := reachable  send       NA
ARP_REPLY, NA   ``nbr`` = incomplete                         ``gw_mac`` := sender_mac, ``nbr`` := reachable  consumed   none
ARP_REPLY, NA   otherwise                                    none                                            unexpected none
DHCP_OFFER      ``dhcp`` = selecting and xid match           ``dhcp`` := requesting                          send       DHCP request
DHCP_ACK        ``dhcp`` = requesting and xid match          ``dhcp`` := bound, ``lease`` := now + param     consumed   none
DHCP_NAK        ``dhcp`` = requesting and xid match          ``dhcp`` := selecting, ``xid`` := xid + 1       send       DHCP discover
DHCP_*          otherwise                                    none                                            unexpected none
ECHO_REQUEST    always                                       none                                            send       echo reply
LEASE_TICK      ``dhcp`` = init (or 4 to 7)                  ``dhcp`` := selecting, ``xid`` := xid + 1       send       DHCP discover
LEASE_TICK      ``dhcp`` = bound and expired                 ``dhcp`` := selecting, ``xid`` := xid + 1       send       DHCP discover
LEASE_TICK      ``dhcp`` = bound, not expired                none                                            consumed   none
LEASE_TICK      ``dhcp`` = selecting                         none (retransmission)                           send       DHCP discover
LEASE_TICK      ``dhcp`` = requesting                        none (retransmission)                           send       DHCP request
other codes     always                                       none                                            unexpected none
=============== ============================================ =============================================== ========== =================

``now + param`` and ``xid + 1`` wrap at 32 bits. Every update reads and
writes the whole record, including the rows that change nothing. A request
whose key finds no host is a miss: it takes no grant, no record is read or
written, and the reply's action is miss. A request for a host whose record has
``enabled`` = 0 is a miss too, but it has already taken its grant, so its
record is read and written back unchanged like any other result. It must be:
a request for the same host granted in the next three cycles skips its read
and starts from that result.

Misses and unexpected requests are counted (``MISS_COUNT``,
``UNEXPECTED_COUNT``). Software decides what to do with a host whose DHCP
exchange has stalled; the block only retransmits on ``LEASE_TICK``.

Search tree and range records
=============================

Software keeps 256 ranges sorted by base key, ``B[0]`` to ``B[255]``. The
tree holds 255 of the bases: level ``l`` (0 to 7) node ``n`` (0 to
``2^l - 1``) holds ``B[(2n + 1) * 2^(7 - l)]``. The search starts at node 0 of
level 0 and at each level goes to node ``2n + 1`` if the key is greater than or
equal to the node's key, else to ``2n``. After level 7 the node number is the
range index ``r`` (0 to 255), so that ``B[r] <= key < B[r + 1]`` for a
correctly sorted tree. Unused ranges are filled with base
0xFFFF_FFFF_FFFF_FFFF and ``valid`` = 0.

Levels 0 to 4 are in flops, in heap order (level ``l`` node ``n`` at table
index ``2^l - 1 + n``). Level 5 (32 keys) is in a pair of 32x46 SRAMs per lane,
key bits 31:0 in the first and 63:32 in the second. Level 6 (64 keys) uses
rows 0 to 63 of a 128x64 SRAM and level 7 (128 keys) all of a second one.

A range record is 128 bits:

======== ===== ===============================================
bits     width field
======== ===== ===============================================
127:64   64    ``base``
63:58    6     ``stride``: log2 of the key step between hosts
57:42    16    ``count``: number of hosts in the range
41:30    12    ``first``: host index of the first host
29       1     ``valid``
28:0     29    ignored, read back as written
======== ===== ===============================================

With ``offset = key - base``, the request hits host
``(first + (offset >> stride)) mod 4096`` when all of these hold:
``valid`` = 1, ``key >= base``, the ``stride`` low bits of ``offset`` are zero,
and ``offset >> stride`` is less than ``count``. Otherwise it is a miss.
The alignment rule means that an address between two emulated hosts is a miss.
For example a range with base 10.0.0.0, stride 2 (a step of 4), count 16 and
first host 100 answers 10.0.0.4 as host 101 but 10.0.0.5 as a miss.

Host state and ordering
=======================

Sixteen banks hold the 4,096 host records, interleaved by host index: host
``h`` is in bank ``h[3:0]``, row ``h[11:4]``. Each bank is a single-port
256x128 macro with one access (read or write) a cycle, a one-entry write
buffer, and one grant a cycle.

Timing of one access
--------------------

Cycle numbers count from the grant cycle ``g`` of an access.

===== ============ ================================================================
cycle stage        what happens
===== ============ ================================================================
g     arbitrate    the bank is granted to at most one requester
g+1   access       the macro is read, unless the read is skipped; the bank's write
                   buffer is compared with the host (snapshot)
g+2   bank out     macro data is registered beside the bank
g+3   select       the youngest match among the results of the last two cycles and
                   the snapshot, else the macro data
g+4   update       the previous cycle's results override the selection on a host
                   match; the update computes the new record (the result)
===== ============ ================================================================

A result is registered at the end of ``g+4``. In the same clock edge it enters
the bank's write buffer and the result history of both lanes.

Arbitration
-----------

Requesters are each lane's head request (a hit that holds a credit for the
lane's elastic buffer) and the host interface's pending host access. In each
cycle, for each bank:

#. No requester is granted if the bank must evict its write buffer next cycle
   (below).
#. A host access that has not been granted in 16 cycles in a row is granted.
   Every cycle without a grant counts, including cycles held for an eviction;
   counting only the cycles that a lane won would let an eviction pattern
   starve it (the pipeline model shows a lane alternating two hosts of one
   bank keeping it waiting 31 cycles).
#. Otherwise a lane is granted. When both lanes want the bank, the host
   access waits. One priority serves all banks: the lane that lost the last
   contention on any bank wins the next one.
#. Otherwise the host access is granted.

A grant is given whether or not the access reads the macro, so two accesses to
one host are always at least one cycle apart, and one grant is given per bank
per cycle. The loser waits in place, which holds its lane. A lane's head waits
at most 7 cycles for its bank (pipeline model). A lane that alternates
between two hosts of one bank gets 3 grants in 6 cycles, since every result
then evicts the other host.

Skipped reads
-------------

An access skips its macro read when an access to the same host was granted in
any of the three previous cycles (``g-1``, ``g-2`` or ``g-3``). That access's
result reaches the select (``g-2``, ``g-3``) or the update (``g-1``) in time,
and it is at least as new as anything in the macro or the write buffer.
In a cycle in which no access reads a bank, its write buffer may write the
macro.

Forwarding
----------

The record that an update starts from is, newest first:

#. the result registered in the previous cycle (``g+3``) by either lane or the
   host interface, if its host matches (the one-cycle loop);
#. at select: the results registered at the end of ``g+2`` and ``g+1``, the
   youngest that matches;
#. at select: the write buffer as it stood in ``g+1``, if it is dirty and
   holds the host (a clean buffer's host and data registers may hold leftovers,
   since reset clears only the dirty flag);
#. the macro data read in ``g+1``.

This covers every earlier update. A result registered at the end of ``g`` or
before is either in the macro by the read in ``g+1`` or in the write buffer in
``g+1``, because a write buffer cannot write the macro in a cycle in which the
macro is read. Results of ``g+1`` and ``g+2`` are in the history, and the result
of ``g+3`` reaches the update directly. The history is therefore two cycles
deep for each of the three result sources.

Write buffer
------------

Each bank's buffer holds one host's record and a dirty flag.

* A result for the host in the buffer, or for an empty (clean) buffer, is
  merged: it replaces the data and sets the flag.
* A result for another host while the buffer is dirty evicts the buffer: the
  buffer writes the macro in the same cycle in which the new result is
  registered, then takes the new result.
* In any cycle in which its bank is not read, a dirty buffer writes the macro
  and clears its flag, unless a result is merged at the end of that cycle.

The eviction cycle must be free of macro reads, so the arbiter gives no grant
for the bank in the cycle before. It does so when the access in the select
stage is for that bank and either the access in the update stage is for the
same bank and another host, or the buffer is dirty for another host. With
hosts spread over the banks this never happens, because the buffer writes the
macro in the first free cycle after a result.

Same-host bursts
----------------

A run of requests for one host in one lane is granted every cycle. Only the
first reads the macro, each later one forwards the previous result through the
one-cycle loop, and the buffer writes the macro in the cycles without a read.
The bank is never booked for writes, so the burst costs the other lane nothing
unless that lane wants the same bank in the same cycle, in which case the two
alternate. The burst lane pays more: each foreign host that the other lane
brings to the burst's bank costs it four cycles, the contention cycle and
three cycles in which the bank is held for evictions, since the buffer then
holds two hosts in turn. With spread hosts on the other lane (one visit to the
bank in 16 cycles) the spread lane keeps 15/16 of its rate.

Host access by software
-----------------------

Software reads and writes whole records through the host interface
(``COMMAND`` target host). A write replaces the record and a read returns it;
both take a grant, forward, and produce a result like a lane's, so the
ordering rules above hold for them too. A read's result is the record
unchanged. A host access loses at most 16 cycles in a row to the lanes and then
has priority. Eviction cycles can still hold it, but each needs a grant three
cycles earlier, so at most three follow, and the access is granted within 20
cycles of reaching the arbiter. The whole access, with the crossing into
``clk`` and back, ends within 40 ``clk`` cycles plus 8 ``hclk`` cycles.

Unexpected messages
-------------------

The message model (one host, a router and a DHCP server over a lossy,
duplicating and reordering channel) shows that real peers do send what the
update table calls unexpected: late or duplicated ARP replies and
advertisements, offers after the host has moved on, and acknowledgements of
earlier exchanges. Each is a copy or a late answer, so the table keeps them
counted and dropped, as a DHCP client and an ARP cache would. The transaction
ID rule never accepts an offer, acknowledgement or refusal of an earlier
exchange.

Software writes replace the whole record. A read, modify and write by software
therefore undoes any traffic update that falls between its read and its
write: for example an ARP request that makes the host reachable is lost when
software writes back the record it read before. Software changes a record
with live traffic only where that loss is acceptable, or stops that host's
traffic first.

Order between requesters
------------------------

Updates of one host take effect in the order of their grants. Within a lane
that is the lane's request order. Between the two lanes, and between a lane
and software, the order is free: it depends on arrival times and the
alternating priority. Each request still sees every update granted before it,
so the host's final record is that of some serial order of all its requests,
and that order keeps each lane's own order.

Lanes, holds and buffers
========================

No stall runs combinationally along a lane. Each lane has two registered
holds, each on the enables of the clock gates of its section:

* the front hold freezes the lane from admission through bank arbitration. It
  is raised when the request at the arbitration stage cannot be granted (bank
  conflict, eviction cycle, or no elastic-buffer credit). Because the hold is
  registered, the arbitration stage has a two-entry queue that absorbs the one
  request still moving in the cycle the hold is raised.
* the builder hold freezes ``hpr_builder``. It is raised when a reply buffer
  of the lane's ports cannot take two more replies.

The stages from bank arbitration through the update never stop. Between the
update and the builder each lane has an eight-entry elastic buffer; a request
takes a credit for it when it is granted (a miss takes one when it passes
arbitration) and returns it when the builder takes the entry. Each reply port
has a four-entry buffer behind the builder, enough for the builder hold's
latency.

A held SRAM stage keeps its read. The fakeram macros drive X on their outputs
after any cycle with chip enable low, so a held stage keeps chip enable high
and reads the same row again each cycle. The row must be that of the request
whose data is at the macro's output, not that of the request behind it in the
address register, so while the hold is high the macro's address and chip
enable come from the read stage's own node and valid flag.

Pipeline and latency
====================

=========================================== ======
stages                                      cycles
=========================================== ======
port slice, lane arbitration                2
tree levels 0 to 4 (shared flops)           5
tree levels 5 to 7 (SRAM address, SRAM out) 6
range record read, offset, hit and host     4
bank arbitration, access, bank out          3
select, update                              2
builder                                     3
reply buffer, port slice                    2
=========================================== ======

Each row counts register stages. A request transferred at clock edge t is
held in the port slice from edge t, and its reply stands in the reply port's
slice from edge t + 26, so with no contention and the reply port ready the
reply is transferred at edge t + 27: a latency of 27 cycles, against a
requirement of at most 28.

Throughput is one request per lane per cycle, 2.0 requests a cycle (2.9 G
requests/s) at two lanes, as long as the two lanes do not want one bank in the
same cycle. The sustained workload shows this: each lane's successive requests
take successive banks, the two lanes start eight banks apart, and same-host
bursts of equal length run in both lanes at the same time. Random hosts meet
bank conflicts, which hold the losing lane for a cycle each.

``LANES`` = 1 removes lane 1 and its five macros (level-5 pair, levels 6 and
7, and range records); all four ports then share lane 0 at 1.45 G requests/s.

Configuration and counters
==========================

The host interface (``hpr_ahb``, on ``hclk``) decodes AHB-Lite transfers.
Registers of the core domain (``hpr_config``) and all table and host access
cross into ``clk`` through a request/acknowledge handshake with held data.
``ID``, ``DATA0`` to ``DATA3`` and ``COMMAND`` live in the ``hclk`` domain.
The register map is in ``doc/interface.rst``.

Tables (tree keys, level 5 to 7 keys and range records) may be read or written
only while the lanes are stopped and empty: software sets ``CONTROL.STOP``,
which stops admission on all request ports, and waits for ``STATUS.IDLE``. A
table access at any other time ends with an AHB error and changes nothing,
because the search and range stages read their single-port macros every cycle
and a request must never see half of a changed table. A table write goes to
both lanes' copies at once. Host records may be accessed at any time.

``NOW`` is a 32-bit time counter that advances once every
``2^CONTROL.TICK_SHIFT`` cycles of ``clk``. Software can write it.

Clocks
======

=============================== ============= =================================== ================
clock                           port          period                              modes
=============================== ============= =================================== ================
``clk``                         ``clk``       0.6897 ns (1.45 GHz)                func, capture
``hclk``                        ``hclk``      2.0 ns, asynchronous to clk         func, capture
``scan_clk0`` to ``scan_clk3``  same names    10 ns, rising at 0, 2.5, 5, 7.5 ns  shift
=============================== ============= =================================== ================

Setup uncertainty is 3% of each period (20.7 ps, 60 ps and 300 ps) and hold
uncertainty 8 ps. ``test_mode`` and ``scan_en`` select the mode: func
(``test_mode`` = 0), shift (``test_mode`` = 1, ``scan_en`` = 1) and capture
(``test_mode`` = 1, ``scan_en`` = 0, with at-speed ``clk`` and ``hclk``). The
test controller stops the clocks while ``scan_en`` changes.

The core flops form four phase groups. Each group is clocked through its own
``clock_mux`` near the die centre, which passes ``clk``, or ``scan_clk`` k
when ``test_mode`` and ``scan_en`` are both high. The ``hclk`` flops have a
fifth mux, with ``scan_clk3``. Clock gates are ICG cells whose test enable is
``scan_en``.

Groups are balanced by flop count by assigning whole units:

===== ====================================================================
group units
===== ====================================================================
0     ingress, tree keys, search of both lanes
1     range of both lanes, host-state arbitration and banks
2     host-state select, update, elastic buffers, builders
3     egress, configuration and counters
===== ====================================================================

The ``hclk`` domain is small and shares phase 3's scan clock. Flop counts per
group are measured after synthesis and recorded with the runs; the chain
stitching moves chain ends across adjacent groups to even lengths.

Clock budgets
-------------

The core clock tree's insertion delay is at most 380 ps, to match the parsers
and the frame editor, and its skew at most 60 ps, at every corner. Port
budgets count from the mean clock arrival at the registers:

=============== ============== =============== ======================================
ports           input delay    output delay    room left in the 689.7 ps period
=============== ============== =============== ======================================
``req*``        276 ps         276 ps          393 ps in, 393 ps out
``rsp*``        311 ps         311 ps          358 ps in, 358 ps out
``ahb_*``       1.0 ns         1.0 ns          980 ps of 2.0 ns on ``hclk``
``scan_*``      4.0 ns         4.0 ns          shift mode, on the chain's phase clock
=============== ============== =============== ======================================

(The room is the period less the budget and the 20.7 ps setup uncertainty.)
Every output leaves from a flop, and the valid/ready slices register ready
too. Some inputs reach logic before their first flop, which uses part of the
room given for them:

* ``rsp*_ready`` selects the reply buffer's next count, read pointer and slice
  valid, and drives the enables of the reply slices' clock gates.
* ``req*_valid`` goes through the request slice's push logic into its count
  and ready.
* The AHB inputs pass through the address decode and the ``DATA`` read-back
  forwarding.

The AHB slave has no combinational path from an input to an output.

Port drivers and loads, for timing:

================================ ======================= =========
ports                            driver                  load
================================ ======================= =========
``req*``, ``rsp*_ready``         BUFx4_ASAP7_75t_R       4 fF
``rsp*`` outputs                 BUFx4_ASAP7_75t_R       8 fF
``ahb_*``                        BUFx4_ASAP7_75t_R       6 fF
clocks, resets, test and scan    BUFx4_ASAP7_75t_R       6 fF
================================ ======================= =========

Resets
======

``rst_n`` resets the core (``clk``) domain and ``hresetn`` the host interface
(``hclk``) domain. Both are asynchronous and active low at the pins. Each
enters a ``reset_sync`` of four flops in its own domain: two synchronizer
stages and two ordinary stages. The two ordinary stages make assertion
synchronous as well as release, so that every flop sees the reset on the same
timed clock edge and no bank write can survive with half its address cleared.
The first two stages clear as soon as the pin falls, so the internal reset
asserts 1 to 2 cycles after the pin falls, on a clock edge, and releases 3 to
4 cycles after it rises. Flops reset synchronously from the
internal reset, since ASAP7 scan flops have no reset pin. In ``test_mode`` the
synchronizer is bypassed so that the tester controls reset directly. Because
the reset goes through each flop's data input, it acts in capture mode. In
shift mode the flops of the routed netlist take their scan inputs instead,
while the RTL, which has no chains, resets each phase group on its own scan
clock. The core
synchronizer's last stage is built once for each unit, so that each copy
drives only its own unit's flops and the reset reaches over 10,000 flops in one
timed cycle.

Only control state is reset: valid flags, counters, pointers, state machines,
configuration registers and the handshake. Data registers, tree keys and the
macros are not.

============================ ====================== =========================================================
reset                        minimum length         effect
============================ ====================== =========================================================
``rst_n`` alone              16 ``clk`` cycles      Core pipeline, buffers and write buffers are emptied;
                                                    requests in flight and unwritten updates (at most one
                                                    per bank) are lost. Tables, tree keys and host records
                                                    keep their contents. ``CONTROL``, ``MAC_BASE``, ``NOW``
                                                    and counters return to their reset values.
                                                    ``req*_ready`` and ``rsp*_valid`` are low from the
                                                    first cycle of the internal reset until 2 cycles after
                                                    it ends. Host-interface accesses that need the core end
                                                    with an AHB error while it is in reset. An access in
                                                    flight when ``rst_n`` falls ends OKAY if the core
                                                    finished it before its reset. Otherwise it ends with
                                                    ERROR, and a write may or may not have taken effect,
                                                    never in part.
``hresetn`` alone            8 ``hclk`` cycles      Host interface returns to idle. Its internal reset
                                                    is seen from the 3rd ``hclk`` edge after the fall to
                                                    the 4th after the rise (the 5th where the rise lies
                                                    close to an edge). A transfer sampled at those edges
                                                    ends with the two-cycle ERROR response and changes
                                                    nothing. Transfers are taken normally from the 5th
                                                    edge after the rise (the 6th). Apart from that
                                                    response, ``ahb_hreadyout`` is high and
                                                    ``ahb_hresp`` OKAY from 4 cycles after the fall. An
                                                    access in flight when ``hresetn`` falls is carried
                                                    out whole by the core or not at all, never twice, and
                                                    its result is not reported. Traffic is not affected.
both                         both lengths           as both rows
============================ ====================== =========================================================

The minimum lengths cover the synchronizer (four cycles), the core's
arbitration and update stages, and the handshake: the core's internal reset
lasts at least 12 ``clk`` cycles (8.3 ns), more than the three ``hclk`` cycles
(6 ns) the host interface needs to see it. After any reset the core accepts a
new handshake only once it has seen the request line low, so that a request
from before the reset is never carried out twice.

Scan
====

There are 32 chains, eight per shift phase, with lengths within 2% of each
other. Chain k belongs to phase ``k / 8`` and is fed at ``scan_in[k]`` and read
at ``scan_out[k]``. Flops are swapped to ``SDFH`` scan flops and stitched by
location after the first global placement. A chain that must take flops of
another group crosses only to a group adjacent in firing order (0 and 1, 1 and
2, 2 and 3), through a lockup latch (``DLLx1``) clocked by the launching
phase. A crossing between phases that are not adjacent would lose or gain a bit
or race, so the stitching script refuses it. Synchronizer first stages stay
off the chains. The chain and phase map is a hand-off view.

In shift mode each SRAM wrapper holds chip enable low, so scan data never
writes a macro. The scan ports stand in the RTL with the outputs tied low, so
that the RTL, the netlist and the LEF agree.

SRAM macros
===========

All memories are single-port fakeram macros of the ASAP7 platform, with a
218 ps read. Only a typical view exists, so timing takes a 10% derate on them
and figures that rest on them are estimates. Their pins are on one vertical
edge, on M4.

================= ============================ ================ =====
macro             use                          size (um)        count
================= ============================ ================ =====
fakeram_256x128   host-state banks             16.72 x 84.0     16
fakeram_256x128   range records, one per lane  16.72 x 84.0     2
fakeram7_128x64   tree levels 6 and 7          16.72 x 21.6     4
fakeram_32x46     tree level 5, a pair a lane  6.08 x 11.2      4
================= ============================ ================ =====

The kit has no model for fakeram7_128x64, so the project keeps its own models
of the three macros in ``tb/models``. They behave as the kit's do (read data
X after a cycle with chip enable low, whole array X on an unknown address or
write enable while enabled), except that a write stores its data rather than
OR-ing it into the row.

Floorplan
=========

The die is a rectangle 1.6 times as tall as wide at 63% utilization (cells
and macros over the core). With 17,000 to 20,000 um\ :sup:`2` of cells after
scan, clock tree and repair, and about 27,000 um\ :sup:`2` of macros
(18 x 1,404 + 4 x 361 + 4 x 68), that is about 212 x 340 um. The outline is
fixed from measured area at RTL freeze.

* Macros sit in two rows flush with the north and south edges. Each row holds
  eight banks in mirrored pairs whose pin edges face a shared channel, and the
  lane's range memory at the west end (north: banks 0 to 7 and lane 0; south:
  banks 8 to 15 and lane 1). The north row is placed S or FS and the south row
  N or FN, so every macro's clock and control pins face the middle band. Nine
  16.72 um macros and their channels take about 208 um of a row.
* The middle band, about 160 um tall, holds the logic. Lane 0 runs west to
  east in its upper half and lane 1 in its lower half: request slices at the
  west edge, the shared tree keys on the centre line in the west third, the
  lane's level 5 to 7 SRAMs against its macro row, range compute, the
  host-state hub at the die centre, the builders east of the hub, and the
  reply buffers at the east edge.
* Request pins spread over the middle band of the west edge and reply pins
  over the middle band of the east edge, grouped by port in lane order. AHB,
  clock, reset and test pins are on the south edge, lined up with the south
  row's channels, with ``clk`` near the centre.
* Channels between macros get soft placement blockages except for the bank
  interface registers.

The two update units sit side by side at the die centre, with the bank output
registers beside the banks, so that the one-cycle loop is short and only
registered data crosses the die.

Spare cells
===========

The layout carries 69 groups of spare cells, so that a late fix in function
or timing can be made in the metal layers alone. Every group holds the same
21 cells, all RVT:

=================== ============== ======= =========================================
cell                kind           a group in all
=================== ============== ======= =========================================
INVx1, INVx4        inverter       2, 1    138, 69
BUFx2, BUFx4        buffer         1, 1    69, 69
NAND2x1             2-input NAND   2       138
NOR2x1              2-input NOR    2       138
AOI21x1, AOI22x1    AND-OR-invert  1, 1    69, 69
OAI21x1, OAI22x1    OR-AND-invert  1, 1    69, 69
XOR2x2, XNOR2x2     XOR, XNOR      1, 1    69, 69
DFFHQNx1            flop           2       138
DFFASRHQNx1         flop, reset    1       69
ICGx1               clock gate     1       69
TIEHIx1, TIELOx1    tie cells      1, 1    69, 69
=================== ============== ======= =========================================

Synthesis builds most of the logic from inverters and AND-OR forms (AO32,
OA332 and AO221 alone are a quarter of the 96,028 synthesized cells), and a
small fix is most often a missing term, an inversion or a changed compare. An
AOI or OAI with an inverter makes any of those forms of that size, NAND and
NOR make the rest, and XOR and XNOR serve the compares and the checksum
adjustment. Two drive strengths of inverter and buffer cover a weak driver or
a short path. The flops are the two kinds that the RTL infers: DFFHQNx1 for
every register (their resets are synchronous) and DFFASRHQNx1 for the reset
synchronizers. The clock gate is the one behind the ``clock_gate`` wrapper, so
that a fix can add a gated register group.

Each group ties its inputs to its own tie cells, never to a rail. Clock, data
and enable pins go to tie-low and the active-low set and reset pins of
DFFASRHQNx1 to tie-high, so every spare flop and clock gate is idle. Outputs
are left open. Spare instances are named ``spare_gNN_CELL_K`` and the tie cells
``spare_gNN_tie_high`` and ``spare_gNN_tie_low`` for group NN. The combinational
spares, the clock gate and the tie cells are dont_touch. The flops are not,
because the clock tree builder stops at a dont_touch flop. All spares are
placed fixed, and they go in after the last repair, so no repair can remove or
move them.

The spare flops are in no scan chain and no clock tree. A fix that uses one
joins its clock pin to a leaf net of the clock tree close by, which the router
does in metal, and the flop is then not observable by scan. The scan notes say
what that costs.

The groups sit on a square grid over the standard-cell rows, at a 32 um pitch,
so that no point of the rows is more than 25 um from a group centre. Grid
points that fall on a macro or its halo move to the nearest row. The 69 groups
take 197 um\ :sup:`2`, 0.98% of the 20,125 um\ :sup:`2` of standard cells, and
are put into the filler space of the routed layout with only their tie wiring
added, so the cells, pins and outline of release 1.0 stay where they were.
The flow and the run record give the choice between this and placing the
groups before detailed placement. Release 1.2 uses 19 of the combinational
spares for the host interface's reset change (``doc/integration.rst``,
Metal-only changes), and the spare map view gives the use of each spare.

Power grid and IR drop
======================

VDD and VSS bumps alternate on a 50 um grid and feed M9. M8 and M9 carry power
only, and signals use M1 to M7. The grid runs from the bumps down to the M1
rails through straps on M9, M8, M7, M6 and M5; M5 also crosses the macros' M4
supply pins. The M8 and M9 straps are 2 um wide, the widest that the rules
allow, with 1 um between a VDD and a VSS strap, so each net has a third of
both layers. Each bump is a 16 um pad that touches the M9 straps of its net
along the 16 um that it covers, and sign-off feeds each rail at points one
strap width apart along those lengths. The core clock trunk from the south
pin to the clock muxes runs on M6 and M7.

The limit is 3% static drop per rail at 1.25 times peak power. Static drop is
linear in current, so the limit at the workload's own power is 3 / 1.25 =
2.4%. Functional power comes from the window of the sustained run in which
both lanes take a request every cycle. Shift power comes from a window of the
shift run that opens once every chain holds random data from ``scan_in`` and
lasts at least 200 shift cycles, so that each scan flop toggles in about half
of the cycles. SRAM power is added per instance: 2.0, 0.9 and 0.4 mW for the 256x128,
128x64 and 32x46 macros at full rate, and 0.1 mW each in shift.

Other targets
=============

* SLVT cells at most 25% of all cells.
* Hold buffers under 7% of cell area.
* Throughput at least 2.0 requests a cycle in the sustained run; uncontended
  latency at most 28 cycles.
