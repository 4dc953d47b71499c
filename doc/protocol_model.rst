===============
Protocol models
===============

1 Models
========

The group-table protocol and the lookup and accumulate pipeline are checked with two Murphi models
in ``model/protocol``. ``make model`` (or ``make -C model/protocol``) translates each model with
rumur, compiles the verifier with ``cc -std=c11 -O2 -mcx16``, runs it on 4 threads and fails on any
property violation or on a run longer than 300 s. Build products go to ``build/model``. The models
run outside CI.

``group_table.m`` is a message model. Senders put contribution flits on the ingress link in any
order, the block stages them, decides them one at a time in arrival order, and sends results and
unreduced flits to egress. A flit that meets a conflict goes back to its sender, which may send it
again at any later time. A configuration write of an expected count, a flush and a release of one
group are packets on the same link and act at their decision. An arrival-order model, updated when a
packet arrives, runs beside the block, and every decision and every egress flit is compared with it.
A message that a state does not expect (a decision on a flit that is not staged, or a retry flit for
a flit that was not bounced) is an error.

``accumulate_pipeline.m`` is a cycle model. One rule is one clock cycle, in which a packet may issue
if the previous one issued 4 or more cycles earlier. It contains the valid flip-flops, the tag and
bitmap words (group, count, expected count, contributor bitmap, arrival count), the table read at
issue and the decision one cycle later, the bank read of row ``r`` at the end of cycle issue + ``r``,
the operand register, stages A to D, the write register, history 0 and history 1, and the bank
write from the write register. Forwarding follows the specification: distance 4 from stage D, 5
from the write register, 6 and 7 from the history, 8 and more from the bank, with a match on slot,
row and a decision that wrote the slot. The pipeline has no stall input.

2 Size
======

The models use the smallest configuration in which two groups contend for one entry while other
traffic passes. The table below gives it.

+---------------------------+------------------------------------+------------------------------------+
| Item                      | Message model                      | Pipeline model                     |
+===========================+====================================+====================================+
| Groups                    | G0, G1 on entry 0, G2 on entry 1   | G0, G1 on slot 0, G2 on slot 2     |
+---------------------------+------------------------------------+------------------------------------+
| Sources                   | 2                                  | 2                                  |
+---------------------------+------------------------------------+------------------------------------+
| Expected count registers  | 2 (G0 and G2 share one), reset 2   | 2, reset 2 and 1, writable 1 or 2  |
|                           | and 1, one write of 1 to the first |                                    |
+---------------------------+------------------------------------+------------------------------------+
| Flit count                | one format and count per group,    | G0 and G2 four rows, G1 one row    |
|                           | one mismatching flit               | (three idle rows)                  |
+---------------------------+------------------------------------+------------------------------------+
| Staging, egress           | 2 flits, 2 flits                   | not modelled                       |
+---------------------------+------------------------------------+------------------------------------+
| Traffic                   | each source sends one flit to each | any packet at any issue slot,      |
|                           | group, retries without limit       | unbounded                          |
+---------------------------+------------------------------------+------------------------------------+
| Releases                  | one, of any group, at any time     | not modelled                       |
+---------------------------+------------------------------------+------------------------------------+

Two groups on one entry are needed for a conflict, and a third group on another entry is needed so
that a flit between two flits of one group can write elsewhere. Two sources give one contribution
and one completion per group at an expected count of 2, and a duplicate. Expected counts 1 and 2
cover allocation that completes at once and allocation that stays open. G2 stands for slot 2,
which shares bank 0 with slot 0 but has its own rows, so only same-slot accesses can collide. A sum is abstracted to its contributors (a
set of sources, the owning group, and a flag that is cleared when a contribution is added twice or
onto another group's sum), so a lost, double or foreign contribution changes the value.

The message model runs in three modes chosen at the start state: clean traffic, traffic with one
flush, and traffic with one duplicate (source 0 to G0) and one flit of G1 whose format differs. One
release may be sent in every mode, so it also meets the flush, the duplicate and the count write.

3 Properties
============

The properties of both models are listed in the table below.

+-------------+---------------------------------------------------------------+--------------+
| Property    | Check                                                         | Model        |
+=============+===============================================================+==============+
| Ownership   | An entry holds only a group that hashes to it. A contribution | message      |
|             | that was accepted stays in the sum of its own group until the |              |
|             | group completes, is flushed or is released.                   |              |
+-------------+---------------------------------------------------------------+--------------+
| Data        | A result holds exactly the expected number of contributions,  | message      |
|             | none twice, and every accepted contribution of its group. The |              |
|             | arrival count equals the bits in the bitmap.                  |              |
+-------------+---------------------------------------------------------------+--------------+
| Data        | Every sum that a writing or completing flit computes equals   | pipeline     |
|             | the arrival-order sum of its slot after its decision.         |              |
+-------------+---------------------------------------------------------------+--------------+
| Order       | Every decision and every egress flit equals the next output   | message      |
|             | of the arrival-order model, with configuration acting in      |              |
|             | arrival order.                                                |              |
+-------------+---------------------------------------------------------------+--------------+
| Macro       | No bank read meets a write of the same row on one edge.       | pipeline     |
+-------------+---------------------------------------------------------------+--------------+
| Forwarding  | At most one forward source matches a row.                     | pipeline     |
+-------------+---------------------------------------------------------------+--------------+
| Stuck entry | No flit is retried against an entry whose group has no        | message      |
|             | contribution left to send.                                    |              |
+-------------+---------------------------------------------------------------+--------------+
| Deadlock    | From every reachable state, a state is reachable in which     | message      |
|             | every flit has left as a result, a reject, or a flushed or    |              |
|             | released contribution and every entry is free.                |              |
+-------------+---------------------------------------------------------------+--------------+

The deadlock property is a possibility property. Completion follows from it under a fair
arrival order, in which an order of arrivals that stays possible is not avoided for ever (a random
arbiter is fair in this sense). It holds without any bound on the number of retries. The stuck
entry check finds the usual cause of a deadlock, an entry that nothing can complete, at the first
retry against it. Its counterexample is therefore short, while that of the deadlock property ends
in an arbitrary state.

Both checks are waived from the first of three events on, because each can leave an entry open for
ever (section 6). These are a flush that acts while flits are still on their way, a faulty flit that
is accepted, and a release that frees its group while a contribution of that group is still to come.
A release that misses changes nothing and does not waive them. Releases are sent at any time, so the
other properties also cover releases that break their rule of use.

4 Results
=========

The figures below are from the release 1.2 model in the current tree. The state and rule counts
and the verifier times are those that ``make model`` reported with 4 threads. The wall clock of
each model was measured with ``/usr/bin/time make -C model/protocol run-<model>`` from an empty
``build/model``, so it includes translation and compilation. ``make model`` took 18 s in all.
``make cases`` took 0.5 s. It writes release 1.1's twelve cases into ``tests/cases`` unchanged,
and release 1.2's config case into ``eco/cases``: 1,916 stimulus records, 912 expected beats,
1,103 flits and 85 results, where release 1.1's config case has 850, 410, 469 and 30.

+----------------------------+-------------+---------------+----------+------------+
| Model                      | States      | Rules fired   | Verifier | Wall clock |
+============================+=============+===============+==========+============+
| ``group_table.m``          | 2,616,182   | 6,119,234     | 9 s      | 12.0 s     |
+----------------------------+-------------+---------------+----------+------------+
| ``accumulate_pipeline.m``  | 1,659,814   | 3,341,472     | 4 s      | 6.9 s      |
+----------------------------+-------------+---------------+----------+------------+

The message model has grown from 462,193 states in release 1.1, because a release can now be sent
in every mode.

Each property was seen to fail on a broken variant. ``make -C model/protocol broken`` builds the
variants in the table below and fails unless each one fails with its own message. A variant runs
on one thread, so that its counterexample is the same on every run. The states are those explored
up to the failure, and the wall clock is that of ``/usr/bin/time make -C model/protocol
broken-<variant>``. The whole target took 51 s.

+--------------------+--------------------------------------+-------------+-----------+------------+
| Variant            | Change                               | Failure     | States    | Wall clock |
+====================+======================================+=============+===========+============+
| retry_blocks       | a sender holds its other flits       | deadlock    | 2,491,064 | 23.8 s     |
|                    | behind a retry                       |             |           |            |
+--------------------+--------------------------------------+-------------+-----------+------------+
| config_at_arrival  | the count write acts when it enters  | order       | 382       | 2.2 s      |
|                    | staging                              |             |           |            |
+--------------------+--------------------------------------+-------------+-----------+------------+
| late_after_flush   | deadlock also checked after a flush  | stuck entry | 40,225    | 2.3 s      |
+--------------------+--------------------------------------+-------------+-----------+------------+
| late_duplicate     | deadlock also checked after a faulty | stuck entry | 52,855    | 3.0 s      |
|                    | flit                                 |             |           |            |
+--------------------+--------------------------------------+-------------+-----------+------------+
| late_after_release | deadlock also checked after a        | stuck entry | 32,616    | 2.2 s      |
|                    | release with a contribution still to |             |           |            |
|                    | come                                 |             |           |            |
+--------------------+--------------------------------------+-------------+-----------+------------+
| untagged_forward   | forward match on slot and row only   | data        | 3,890     | 3.3 s      |
+--------------------+--------------------------------------+-------------+-----------+------------+
| stage_d_only       | forward from stage D only            | macro       | 515       | 2.8 s      |
+--------------------+--------------------------------------+-------------+-----------+------------+
| no_history1        | no history 1, distance 7 reads the   | macro       | 515       | 4.1 s      |
|                    | bank                                 |             |           |            |
+--------------------+--------------------------------------+-------------+-----------+------------+
| read_always        | every row is read, forwarded or not  | macro       | 515       | 5.0 s      |
+--------------------+--------------------------------------+-------------+-----------+------------+

5 Decisions
===========

The models needed the following rules, which the architecture leaves open. They are part of the
specification.

1. Cycle numbering. With issue in cycle I, row ``r`` is read at the end of I + ``r``, sits in the
   operand register in I + 2 + ``r`` (stage A, forward mux), in stage D in I + 6 + ``r`` and in
   the write register in I + 7 + ``r``. The macro writes at the end of I + 7 + ``r``. History 0
   holds the row in I + 8 + ``r`` and history 1 in I + 9 + ``r``.
2. Bank read skip. The bank read of row ``r`` is not enabled when stage B, stage C, stage D or the
   write register holds row ``r`` of the same slot from a flit whose decision wrote the slot.
   These are the flits at distance 4 to 7, whose data is forwarded. Without the skip, a flit at
   distance 7 reads the row on the edge that writes it, which the macro model reports as an
   error. The skip depends only on earlier decisions, so it is known at issue. The RTL drops the
   reads only at distance 7, the one distance where a read meets a write on one edge. At 4 to 6
   the reads land before the write and their data is not used.
3. Forward match. A forward source matches on slot, row and a write flag that is set by an
   allocation or contribution that does not complete. At an issue interval of 4 or more at most
   one source matches, so the order of priority is never used.
4. Completing flit. A completing flit clears the valid bit at its decision, but its rows 1 to 3
   are read, forwarded and summed after that. Their read enables, forward matches and row valids
   come from the flit's own decision, never from the valid bit, and a bank write is never masked
   by the valid bit. At distance 8 the row 3 write of the previous flit lands one cycle after the
   decision of the completing flit and is still read by it.
5. Idle rows. A row beyond the count carries the write flag of its flit but holds a stale sum and
   is not written. All flits of a group have one count, so an active row never takes an idle
   row's sum.
6. Table timing. The tag and bitmap words are read at the end of the issue cycle and written at
   the end of the decision cycle, two cycles before the next issue can read them.
7. Sender retry. A sender must keep its flits of other groups flowing while a flit waits for
   retry, and send the returned flit again later (section 6, retry deadlock).
8. Flush and count writes. A flush acts in arrival order and discards open groups. It is a
   recovery action, to be used when no contribution of an open group is still on its way. A count
   write acts only on groups that allocate after it, so an open group completes under the count
   that it copied at allocation.
9. Release. A release acts in arrival order and frees only the entry that holds its own group. It
   is a recovery action like a flush, to be used when no contribution of its group is still to
   come, because a contribution decided after it opens a new instance.

6 Findings
==========

Each counterexample below is given as a short trace. Times in the pipeline traces count from the
issue of the first flit. The bench cases of the message-model traces are in the run
``test=config``, and those of the pipeline-model traces in ``test=forward``.

Retry deadlock (message model, ``retry_blocks``). Source 0 sends G0, which allocates entry 0 with
an expected count of 2. Source 1 sends G1, which meets G0 on entry 0 and returns for retry. Source
1 holds its G0 flit until G1 is accepted, so G1 bounces for ever and G0 never completes. The
specification states the sender rule of section 5, item 7. Bench case: G0 opened by one source, a
G1 flit of the other source bounced, then the other source's G0 flit sent before its G1 retry.

Configuration overtaking a staged flit (message model, ``config_at_arrival``). Source 0 sends G0
and a write of 1 to EXPECT_COUNT0 arrives behind it. If the write acts on arrival, G0 allocates
with an expected count of 1 and completes at once, while the arrival-order model opened G0 with 2.
The write acts at its decision. Bench case: the same sequence with egress stalled, so that both
packets wait in staging.

Flush with flits on their way (message model, ``late_after_flush``). Source 0 sends G0, which
allocates entry 0. A flush discards it. Source 1's G0 flit then allocates a new G0 with an expected
count of 2, which no flit will complete, and every G1 flit bounces until the next flush. Bench
case: flush between the two contributions of a group, then flits of another group on the same
entry, which must leave as kind 1, with OPEN_GROUPS reading 1.

Release with a contribution on its way (message model, ``late_after_release``). Source 0 sends G0,
which allocates entry 0 with an expected count of 2, and a release of G0 behind it discards the
entry. Source 1's G0 flit then allocates a new G0, which waits for source 0. Source 0 never sends
G0 again, because its flit was accepted, so the entry stays held and source 0's G1 flit meets it
and leaves as a retry. The release carries the rule of a flush for its own group (section 5, item
9). Bench case: a release between the two contributions of a group, then flits of another group
on the same entry, which must leave as kind 1, with OPEN_GROUPS reading 1.

Duplicate after completion (message model, ``late_duplicate``). Sources 0 and 1 complete G0. A
duplicate of source 0's G0 flit then finds entry 0 free and allocates a new G0, which never
completes and blocks G1 as above. A duplicate is recognised only while its group is open. Bench
case: a duplicate after the result, checked for a kind 1 retry of the other group and OPEN_GROUPS
of 1.

Forward from a rejected flit (pipeline model, ``untagged_forward``). G0 from source 0 allocates in
cycle 0, a duplicate from source 0 is rejected in cycle 4, and G0 from source 1 issues in cycle 8.
Without the decision in the match it takes the rejected flit's stage D in cycle 10 and counts source
0 twice. Bench cases: a rejected duplicate and a conflicting flit four cycles after a writer of the
slot, followed four cycles later by a flit of the writer's group.

Forward from stage D only (pipeline model, ``stage_d_only``). G2 from source 0 issues in cycle 0
and G2 from source 1 in cycle 5. Its read of row 0 at the end of cycle 5 comes before the write at
the end of cycle 7, so the sum misses source 0. With a second flit in cycle 7 instead, the read
meets the write on one edge, which is the first failure that this variant reports. Bench cases:
same-slot distances 4, 5, 6, 7, 8 and 9, each with a count of 32 so that all four rows are active.

Read on the write edge (pipeline model, ``no_history1`` and ``read_always``). G0 from source 0
issues in cycles 0 and 7. The second flit's row 0 read at the end of cycle 7 meets the first
flit's row 0 write. Without history 1 the data is used. With history 1 but no read skip the data
is unused, but the macro model still reports the read. Bench case: distance 7, which also shows
that the read skip is in place.

Completing flit after its own decision (pipeline model, correct design). G0 from source 0 issues
in cycle 0, G2 in cycle 5 and G0 from source 1 in cycle 9, which completes G0 at its decision in
cycle 10. Row 3 of the first flit is written at the end of cycle 10 and read by the completing flit
at the end of cycle 12, after the entry was freed. The sum check failed when row writes to a free
entry were treated as dead data, which led to item 4 of section 5. At distance 8 the same write
lands a full cycle after the valid bit has cleared, so a bank write masked by the valid bit would
lose it. Bench case: distances 8 and 9 with an expected count of 2 and a count of 32.

7 Limits
========

The models leave out the following, which the testbench covers.

* Arithmetic. Sums are sets of contributors, so rounding, widening, the FP32 add order and the
  result format are not checked.
* Beats and credits. The message model decides whole flits. Cut-short flits, pauses inside a flit,
  the staging buffer size, credits and reset are not modelled.
* Egress timing. The message model has one egress queue in issue order, and the pipeline model
  stops at stage D. The result buffer room check and the merge of results with unreduced flits
  from staging are not modelled.
* Configuration reads and the status counters.
* Formats. Each pipeline group has one count. A count or format mismatch is a second way to be
  rejected, and the pipeline model covers rejects with duplicates only.
* Repeated rounds. Each source sends one flit to each group once. A group that is opened again and
  again can make another group of its entry bounce for ever, and the block gives no guarantee
  against that.
* Lanes. A row stands for its eight lanes, and lanes of a row that are partly active are not
  modelled.
* Size. Two sources, three groups and two entries or slots, with expected counts of 1 and 2.
