=================
Plan review
=================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second reading of the
plan added the cases S1 to S5. Each row gives the failing case, its severity,
the fix that went into the plan or the specification, and the test or run that
covers it. Rows marked M come from the Murphi models (``make model``). Row
V1 comes from a later reading of release 1.0's own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - R1
     - A lane held for one cycle after an SRAM read loses the data, because the
       fakeram models drive X on ``rd_out`` after every edge with chip enable
       low; the level-5 compare or the range step then sees X.
     - serious
     - A held SRAM stage keeps chip enable high and its address register
       frozen, so it reads the same row again.
     - Bench run ``backpressure`` (holds on every SRAM stage), on RTL and in
       gate simulation with the project's macro models.
   * - R2
     - Requests that skipped their bank read also skipped arbitration, so two
       requests of the two lanes for one host could both forward one result
       and update in the same cycle, losing an update, and an unbooked write
       could meet a read on the single port.
     - serious
     - Every access takes its bank's single grant for its cycle, whether it
       reads or not; only the macro read is skipped.
     - Pipeline model; bench run ``collide`` (one host on both lanes in the
       same and consecutive cycles).
   * - R3
     - Booking a write slot for every update cost bank capacity: 1.72 requests
       a cycle on random hosts, and a same-host burst booked its bank every
       cycle, stopping the other lane and software for the whole burst.
     - serious
     - One-entry write buffer per bank that merges same-host writes, writes
       the macro in a cycle without a read, and takes the port only to evict
       for a second host.
     - Bench runs ``workload`` (``requests_per_cycle``) and ``collide``
       (burst on one lane, spread hosts on the other); ``ahb`` (host access
       during a burst within its bound).
   * - R4
     - Forwarding missed an update that had left the pipeline before the
       reader's select: A writes at cycle 6, X for the same host arbitrated at
       cycle 4 skips its read and selects at 7 with neither bank data nor a
       forward.
     - serious
     - Select forwards from a two-cycle history of the results of both lanes
       and software and from the write buffer as it stood at the access
       cycle; a read is skipped only when the same host was granted in the
       three previous cycles.
     - Pipeline model (data, order, deadlock); bench run ``collide``
       (same-host requests 1 to 8 cycles apart in one lane and across lanes).
   * - R5
     - Back-pressure without a lane stall needs about 25 reply entries per
       port, and freezing the whole lane breaks the bank write timing.
     - serious
     - A registered hold freezes the lane from admission through bank
       arbitration, and separately the builder; an eight-entry elastic buffer
       per lane sits between host state and builder, with a credit taken at
       the grant.
     - Bench run ``backpressure``; the first synthesis counts the buffers.
   * - R6
     - Lockup latches work only between phases adjacent in firing order; a 0 to
       3 crossing loses a bit, 3 to 0 gains one, and 0 to 2 or 1 to 3 races,
       while timing passes them.
     - serious
     - Chains cross only 0 and 1, 1 and 2, 2 and 3, through a ``DLLx1`` on the
       launching phase; the stitching script refuses other crossings.
     - Scan shift simulation of every chain on the final netlist; shift-mode
       hold in sign-off; the chain check seen to fail on a 0 to 3 crossing.
   * - R7
     - One source point per bump fails the drop limit: 1.4 to 1.7 W/mm\ :sup:`2`
       gives 2.4 to 2.9% against 2.4%.
     - serious
     - Bumps are 16 um pads fed along the M9 straps that each pad covers.
       M8 and M9 straps are 2 um wide at 6 um, checked against the
       workload's power after the first routed run missed (3.03%).
     - Sign-off ``ir`` in both variants; early grid-only drop analysis at the
       floorplan.
   * - R8
     - North-row clock pins at the die's north edge, about 430 um from the
       south clock pin, near the 380 ps insertion cap on M5.
     - minor
     - North row placed S or FS so its pins face the middle band; clock trunk
       on M6 and M7.
     - The project's insertion and skew script at every corner on the routed
       layout.
   * - R9
     - The plan quoted about 390 ps of port room on both sides; outputs have
       690 - 311 - 20.7 = 358 ps.
     - minor
     - Figure corrected; outputs leave straight from a flop.
     - Sign-off port budgets in func and capture mode.
   * - S1
     - ``rst_n`` falls 30 ps before a ``clk`` edge; a synchronizer output that
       asserts asynchronously reaches thousands of synchronous-reset flops on
       no timed edge, so a bank write enable can survive with a partly
       cleared row address and overwrite another host's record.
     - serious
     - ``reset_sync`` has two ordinary stages after the two synchronizer
       stages, so assertion and release both come from a timed flop; the
       minimum reset lengths include them.
     - Sign-off timing of the reset tree as ordinary data paths; bench runs
       ``reset_core`` and ``reset_both`` at the minimum lengths.
   * - S2
     - A flood of same-host requests from both lanes on one bank takes every
       grant, so a software access, always last, is never granted and the
       fabric bus hangs.
     - serious
     - A host access that has lost 16 cycles in a row is granted ahead of both
       lanes; the specification states the bound of 20 cycles to grant.
     - Pipeline model (bounded wait); bench run ``ahb`` (host access during a
       two-lane burst on one bank, measured against the bound).
   * - S3
     - 32-bit AHB writes of a 48-bit gateway MAC tear a live record: a request
       granted between the two writes sends to a MAC that never existed.
     - serious
     - Software stages 128 bits in ``DATA0`` to ``DATA3`` and ``COMMAND``
       reads or writes the whole record in one bank access.
     - Bench run ``ahb`` (record changed during traffic; replies see the old
       or the new record, never a mix).
   * - S4
     - Table writes have no safe slot while the lanes search every cycle, and
       a request between two word writes combines a new base with an old first
       host index.
     - serious
     - ``CONTROL.STOP`` stops admission, ``STATUS.IDLE`` shows the lanes empty,
       and table accesses are refused with an AHB error unless idle; a table
       entry is written whole from the staging words.
     - Bench run ``ahb`` (refused while not idle, accepted when idle).
   * - S5
     - The range step accepted addresses between emulated hosts: base
       10.0.0.0, stride 4, count 16, first host 100 answered 10.0.0.5 as
       host 101.
     - serious
     - A miss unless the offset bits removed by the stride shift are all zero;
       the rule and the example stand in the specification.
     - Bench run ``protocol`` (addresses between hosts).
   * - M1
     - Right after reset a clean write buffer still holds host A's row and
       data; software reads A, the snapshot matches the clean buffer, and the
       update starts from leftover data.
     - serious
     - The snapshot matches only a dirty buffer.
     - Pipeline model; the RTL compares dirty and row at ``g+1``.
   * - M2
     - Lane 0 alternates hosts A and B of one bank back to back while software
       reads A; counting only the cycles that a lane wins lets eviction cycles
       hold the software access until cycle 31, past the bound of 20.
     - serious
     - Every cycle without a grant counts toward the 16.
     - Pipeline model (granted within 20 cycles); bench run ``ahb`` (host
       access against two hosts alternating on one bank).
   * - M3
     - Software reads a record, the router's ARP request makes the host
       reachable, and software writes back the old record, losing that update.
     - minor
     - None in the design: whole-record writes are the contract. The
       specification states the hazard and that software stops a host's
       traffic before changing it where the loss matters.
     - Message model (counterexample ``model_software_write_race``).
   * - M4
     - Real peers send late and duplicated ARP replies, advertisements, offers
       and acknowledgements, which the update table calls unexpected.
     - minor
     - Kept as counted drops, as a DHCP client and an ARP cache do; the
       transaction ID rule never accepts an answer to an earlier exchange.
     - Message model; bench run ``protocol`` (every unexpected row).
   * - V1
     - The floorplan check measured utilization on the placed DEF (61.3% on
       release 1.0) and accepted anything within 4 points of 63%, so a
       finished layout at 59.5% or 66.5% would have passed as 63%.
     - minor
     - The check measures the finished layout, spares included, and allows
       one point. The placed figure is a report only.
     - ``make check_floorplan`` (63.2% on release 1.1); ``make
       floorplan_cases`` (a copy without one bank, 61.3%, refused).
