=====================
Coloane-RED interface
=====================

1 Ports
=======

Coloane-RED has one ingress link on the west edge, one egress link on the
inner vertical edge of the notch, and its clock, reset and scan ports on the
south edge. Each output is driven straight from a flip-flop, and no path runs
from an input to an output through logic only. In function mode the inputs are
timed as driven by a BUFx4_ASAP7_75t_R, and the outputs drive 5 fF. The
budgets in the tables below are the external delays of the constraints, taken
from the edge of ``clk`` in the block's clock domain.

Release 1.4 adds no port, pin, clock or mode. Its LEF abstract and every pin,
with its layer and place, are those of release 1.3 (Coloane-RED integration
notes, section 9.3).

1.1 West edge
-------------

The west edge carries the ingress link and its credit return, as listed
below. The header fields are sampled only on a beat with ``ing_first``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 15 56

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``ing_valid``
     - in
     - 1
     - 500 ps input
     - Beat valid
   * - ``ing_first``
     - in
     - 1
     - 500 ps input
     - First beat of a flit. The header fields below are valid
   * - ``ing_data``
     - in
     - 256
     - 500 ps input
     - Beat data
   * - ``ing_group``
     - in
     - 32
     - 500 ps input
     - Group ID, or the register address of a configuration packet
   * - ``ing_source``
     - in
     - 5
     - 500 ps input
     - Source port
   * - ``ing_format``
     - in
     - 2
     - 500 ps input
     - 0 FP32, 1 FP16, 2 BF16, 3 reserved
   * - ``ing_count``
     - in
     - 6
     - 500 ps input
     - Element count, 1 to 32 valid
   * - ``ing_type``
     - in
     - 2
     - 500 ps input
     - 0 contribution, 1 configuration write, 2 configuration read,
       3 reserved
   * - ``ing_credit``
     - out
     - 1
     - 555 ps output
     - One pulse for each credit returned
   * - ``ing_link_up``
     - out
     - 1
     - 445 ps output
     - Low while the block is in reset

The credit return carries 555 ps because it crosses the die to the crossbar.
``ing_link_up`` is held to the 445 ps of the other outputs, because it is a
level that changes only when the block enters or leaves reset.

1.2 Notch edge
--------------

The inner vertical edge of the notch carries the egress link to the
replicator, as listed below. The header fields are valid on each beat of a
flit and do not change within it.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 15 56

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``egr_valid``
     - out
     - 1
     - 445 ps output
     - Beat valid
   * - ``egr_ready``
     - in
     - 1
     - 500 ps input
     - The replicator accepts the beat. It is driven from a replicator
       flip-flop
   * - ``egr_first``
     - out
     - 1
     - 445 ps output
     - First beat of an egress flit
   * - ``egr_last``
     - out
     - 1
     - 445 ps output
     - Last beat of an egress flit
   * - ``egr_data``
     - out
     - 256
     - 445 ps output
     - Beat data
   * - ``egr_group``
     - out
     - 32
     - 445 ps output
     - Group ID, or the register address of a read response
   * - ``egr_source``
     - out
     - 5
     - 445 ps output
     - Source port
   * - ``egr_format``
     - out
     - 2
     - 445 ps output
     - Element format
   * - ``egr_count``
     - out
     - 6
     - 445 ps output
     - Element count
   * - ``egr_kind``
     - out
     - 2
     - 445 ps output
     - 0 result, 1 unreduced for retry, 2 unreduced and rejected,
       3 read response
   * - ``egr_link_up``
     - out
     - 1
     - 445 ps output
     - Low while the block is in reset

1.3 South edge
--------------

The south edge carries the ports in the table below. In shift mode all
inputs and outputs are timed with 3000 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 21 50

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - 1111 ps period, 10000 ps in shift
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - 500 ps input
     - Asynchronous reset request, active low, at least 8 cycles
   * - ``scan_en``
     - in
     - 1
     - 500 ps input, 3000 ps in shift
     - Scan shift enable, 0 in function mode
   * - ``scan_in``
     - in
     - 16
     - 500 ps input, 3000 ps in shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 445 ps output, 3000 ps in shift
     - Scan chain outputs

The scan ports are unconnected in the RTL (``scan_out`` is tied to 0), and
the flow stitches them to the 16 chains.

2 Flits
=======

2.1 Beats per flit
------------------

A beat is transferred in a cycle in which ``ing_valid`` is high. The number of
beats of a flit is set by its type and format alone, as the table below
gives. The element count does not change it.

.. list-table::
   :header-rows: 1

   * - Type
     - FP32 (0)
     - FP16 (1)
     - BF16 (2)
     - Format 3
   * - 0 contribution
     - 4
     - 2
     - 2
     - 4
   * - 1 configuration write
     - 1
     - 1
     - 1
     - 1
   * - 2 configuration read
     - 1
     - 1
     - 1
     - 1
   * - 3 reserved
     - 4
     - 2
     - 2
     - 4

A flit is complete when all of its beats have been received. A flit cut
short is complete when the ``ing_first`` beat that cuts it is received, and
that beat takes the place of its last beat in the schedule of Coloane-RED
specification, section 3.1. The sender may pause inside a flit, with
``ing_valid`` low between beats.

2.2 Element layout
------------------

Element ``i`` of a flit sits in the beat and bits given below. The same layout
holds for the data of a result.

.. list-table::
   :header-rows: 1

   * - Format
     - Beat
     - Bits
   * - FP32
     - ``i / 8``
     - ``[32*(i%8)+31 : 32*(i%8)]``
   * - FP16, BF16
     - ``i / 16``
     - ``[16*(i%16)+15 : 16*(i%16)]``

Elements at or beyond the count are ignored on ingress and are zero in a
result. The arithmetic is specified in Coloane-RED specification, section 5.

3 Ingress link
==============

3.1 Credits
-----------

The staging buffer holds 12 beats, and the sender holds one credit for each
free beat. A beat is accepted when ``ing_valid`` is high in a cycle in which
``ing_link_up`` is high. The block sends exactly one pulse on ``ing_credit``
for every beat that it accepts, whether the beat is staged or dropped as a
stray beat.

The credits of a staged flit are owed in its issue cycle. The credit of a
stray beat is owed in the cycle in which the beat is in the port register,
one cycle after it was on the ports. In every cycle in which at least one
credit is owed and not yet returned, counting the credits owed in that cycle,
one pulse is on ``ing_credit`` in the next cycle. So a flit issued in cycle
``I`` returns its credits one a cycle from cycle ``I + 1`` (Coloane-RED
specification, section 12.2), and a lone stray beat on the ports in cycle
``t`` returns its credit in cycle ``t + 2``.

Beats that are ignored because ``ing_link_up`` is low return no credit. A
beat sent in the last cycle before ``ing_link_up`` falls reaches the port
register at the edge at which the internal reset clears it, so it is
discarded and returns no credit. A reset cancels all pulses still owed, and
the sender clears its credits when ``ing_link_up`` falls. Both sides count
from 12 again after the rise.

The supported sender turnaround is 1 to 3 cycles, which means that a pulse
on ``ing_credit`` in cycle ``t`` may be used for a beat on the ports in any
cycle from ``t + 1`` to ``t + 3``. With any of these, contribution traffic of
any format mix sustains one issued flit every 4 cycles. The derivation is in
Coloane-RED specification, section 12.2.

3.2 Sender rules
----------------

The sender must follow these rules:

- it sends a beat only when it holds a credit, and spends one credit a beat,
- when ``ing_link_up`` rises it loads 12 credits, and its first beat after
  the rise carries ``ing_first``,
- when ``ing_link_up`` falls it stops, clears its credits and abandons any
  partial flit,
- it sends the beats of one flit in order, and starts the next flit only
  with ``ing_first``,
- it sends a flit that left as kind 1 again later, and keeps sending its
  other flits in the meantime.

The last rule is needed for progress. A sender that held its other flits
behind a flit waiting for retry could hold back the contribution that
completes the group in the way, and that group would then keep its entry for
ever (section 6.1).

The block ignores any beat in a cycle in which ``ing_link_up`` is low. A
beat sent without a credit is outside this specification.

4 Configuration
===============

4.1 Packets
-----------

A configuration packet is one beat with ``ing_first`` set. Its address is the
whole of ``ing_group``, and ``ing_source`` names the requester. A write (type
1) carries its value in ``ing_data[31:0]``, and a read (type 2) ignores the
data. ``ing_format`` and ``ing_count`` are ignored for both. A packet takes an
issue slot like a flit and acts at its decision, in arrival order with the
flits around it.

A write produces no egress beat. A read returns one beat of kind 3, whose
header is given in section 5.1. Its value is the register's state after the
decisions of all packets and flits that arrived before it.

4.2 Register map
----------------

The registers are listed below. An address matches only if all 32 bits of
``ing_group`` are equal to it.

.. list-table::
   :header-rows: 1
   :widths: 14 20 11 8 47

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00 to 0x07
     - ``EXPECT_COUNT0`` to ``EXPECT_COUNT7``
     - RW [5:0]
     - 32
     - Expected contributors for groups with ``g[31:29]`` equal to the
       register number. A write whose value ``ing_data[31:0]``, taken as
       an unsigned number, is 0 or more than 32 is ignored
   * - 0x10
     - ``FLUSH``
     - WO
     - none
     - Any write clears all valid bits of the group table. Open groups are
       discarded without output. Reads return 0
   * - 0x11
     - ``RELEASE``
     - WO
     - none
     - A write frees the entry of the open group whose ID is
       ``ing_data[31:0]`` (section 4.3). Reads return 0
   * - 0x12
     - ``RELEASE_STATUS``
     - RO [0], W1C [1]
     - 0
     - From release 1.4. Bit 0 (``HIT``) is 1 when the most recent release
       hit. Bit 1 (``MISSED``) is set by every release that misses and
       cleared by a write with ``ing_data[1]`` set (Coloane-RED
       specification, section 4.4)
   * - 0x20
     - ``RESULT_COUNT``
     - RO [15:0]
     - 0
     - Results (kind 0) decided, modulo 2^16
   * - 0x21
     - ``RETRY_COUNT``
     - RO [15:0]
     - 0
     - Kind 1 flits decided, modulo 2^16
   * - 0x22
     - ``REJECT_COUNT``
     - RO [15:0]
     - 0
     - Kind 2 flits decided, modulo 2^16
   * - 0x23
     - ``OPEN_GROUPS``
     - RO [6:0]
     - 0
     - Valid entries of the group table, 0 to 64
   * - any other
     - none
     - none
     - none
     - Reads return 0, writes are ignored

Bits above the listed field read as 0. A group copies its expected count into
its table entry when it allocates the entry. A write changes only groups
opened after it.

4.3 Group release
-----------------

``RELEASE`` discards one open group and leaves every other entry of the
group table as it is. The written value is a group ID, and the write is
looked up on that group's slot as a contribution of the group would be. It
hits if the entry is valid and holds that group, and misses otherwise. On a
hit the entry is freed, the group's sums are discarded and ``OPEN_GROUPS``
reads one less. On a miss nothing changes. In both cases no egress beat
leaves, and ``RESULT_COUNT``, ``RETRY_COUNT`` and ``REJECT_COUNT`` do not
move.

Firmware can clear a slot whose flits keep leaving as kind 1 by releasing
each group ID that it believes idle. It need not know which group holds the
slot, and the other 63 entries keep their partial sums.

A release of group G must be written only when no contribution of G is
staged or on its way to the block, which is the rule of ``FLUSH`` applied to
one group. A contribution of G that arrives after the release opens a new
instance of G (section 6.2). That instance waits for contributions that were
counted before the release, so it may never complete and holds the entry
again. The outcomes against other traffic are given in section 6.4.

5 Egress link
=============

5.1 Kinds and headers
---------------------

Each egress flit has one of the four kinds below, with the header and beats
given for it.

.. list-table::
   :header-rows: 1
   :widths: 14 15 17 13 13 28

   * - ``egr_kind``
     - ``egr_group``
     - ``egr_source``
     - ``egr_format``
     - ``egr_count``
     - Beats and data
   * - 0 result
     - Group ID
     - Source of the completing contribution
     - Group format
     - Group count
     - 4 for FP32, 2 for FP16 and BF16, packed as in section 2.2
   * - 1 unreduced for retry
     - As received
     - As received
     - As received
     - As received
     - Exactly as received
   * - 2 unreduced and rejected
     - As received
     - As received
     - As received
     - As received
     - Exactly as received, fewer beats for a cut-short flit
   * - 3 read response
     - Register address
     - Requester's source
     - 0
     - 1
     - One beat, value in ``egr_data[31:0]``, other bits 0

``egr_first`` marks the first beat of a flit and ``egr_last`` its last, and a
flit of one beat has both set.

5.2 Handshake
-------------

A beat is transferred at a rising edge at which ``egr_valid`` and
``egr_ready`` are both high. Once ``egr_valid`` is high, the beat and its
header are held until they are taken, except through a reset.
``egr_valid`` never depends on ``egr_ready`` through logic alone, and
``egr_ready`` may change in any cycle.

``egr_valid`` may be low between beats of one flit, and the replicator must
not expect the beats of a flit in consecutive cycles. The output register is
loaded only with a beat that is in the result buffer or is written into it in
that cycle. After a beat is taken, ``egr_valid`` is therefore low in each
cycle before the next beat of the flit is ready. The beats of an FP32 flit of
any kind are ready one a cycle, so they leave in consecutive cycles while
``egr_ready`` stays high. The second beat of an FP16 or BF16 flit, result or
unreduced, is ready two cycles after its first. If the first beat leaves as
soon as it is ready, one cycle without a beat follows it (cycle 11 of an
uncontended result in Coloane-RED specification, section 3.1). If the first
beat waits a cycle or more, for ``egr_ready`` or behind an earlier flit, the
second beat follows it directly.

With the output register free, the first beat of an unreduced flit (kind 1
or 2, a cut-short flit included) or of a read response is on the ports in
cycle ``I + 4``, where ``I`` is its issue cycle, and the second beat of an
FP16 or BF16 unreduced flit in cycle ``I + 6``. Cycle ``I + 4`` is cycle 5
of the schedule in Coloane-RED specification, section 3.1, six cycles after
the flit's last ingress beat was on the ports.

6 Outcomes
==========

This section gives the outcome wherever two requests meet on one group
table entry, slot, register or link. Flits are issued in arrival order,
and the issue cycle of each follows the schedule in Coloane-RED specification,
section 3.1. The issue distance of two flits is the number of cycles between
their issues, and it is at least 4.

6.1 Contribution decisions
--------------------------

A contribution (type 0) with format 0 to 2 and count 1 to 32 is decided
against the table entry of its slot (Coloane-RED specification, section 4.1),
with one of the outcomes below. The kind column is empty where nothing leaves
on egress.

.. list-table::
   :header-rows: 1
   :widths: 17 25 30 6 22

   * - Entry
     - Condition
     - Outcome
     - Kind
     - Counters
   * - Invalid
     - Expected count above 1
     - Allocate. The entry takes the group, format, count, expected count
       ``EXPECT_COUNT[g[31:29]]``, bitmap ``1 << source`` and one arrival.
       The widened elements are the sums
     -
     - ``OPEN_GROUPS`` + 1
   * - Invalid
     - Expected count of 1
     - Complete at once. The entry stays invalid
     - 0
     - ``RESULT_COUNT`` + 1
   * - Valid, same group
     - Format or count differs from the entry
     - Reject. The entry is unchanged
     - 2
     - ``REJECT_COUNT`` + 1
   * - Valid, same group
     - Source bit already set (duplicate)
     - Reject. The entry is unchanged
     - 2
     - ``REJECT_COUNT`` + 1
   * - Valid, same group
     - Otherwise, arrivals stay below the expected count
     - Contribute. The source bit is set, arrivals rise by one and the
       elements are added to the sums
     -
     - none
   * - Valid, same group
     - Otherwise, arrivals reach the expected count
     - Complete. The elements are added, the valid bit is cleared at this
       decision and the result leaves
     - 0
     - ``RESULT_COUNT`` + 1, ``OPEN_GROUPS`` - 1
   * - Valid, other group
     - The entry holds another group that hashes to this slot
     - Conflict. The entry is unchanged
     - 1
     - ``RETRY_COUNT`` + 1

In a conflict the group that allocated first keeps the slot until it
completes, is flushed or is released. Each flit of the other group leaves as
kind 1 until then, and its next flit after that allocates the slot. The
group that holds the slot completes only if its senders keep sending while
their other flits wait for retry (section 3.2).

6.2 Same slot at short distances
--------------------------------

A contribution adds onto the sums of every earlier contribution of its group
that was accepted, at any issue distance from 4 cycles up. The sums do not
depend on the distance, and same-slot traffic does not make issue wait. The
bench checks distances 4 to 9 explicitly, because the source of the sum
changes at each of them (Coloane-RED specification, section 3.3). A
conflicting or rejected flit, a configuration packet or a completing flit
between two contributions of one group changes nothing in their sums.

After a group completes, the next contribution of the same group opens a new
instance of the group with the expected count in force at its decision, and
its sums start from its own elements. The same holds after a flush. A
duplicate is recognized only while its group is open. A duplicate that
arrives after its group completed (a late duplicate) opens a new instance,
because the block cannot tell it from the first contribution of a new round
with the same group ID. That instance waits for the expected count and keeps
its entry until then.

6.3 Malformed flits and beats
-----------------------------

The outcomes for flits and beats outside the normal format are listed below.
None of them changes the group table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Contribution with format 3
     - Kind 2, four beats as received, ``REJECT_COUNT`` + 1
   * - Contribution with count 0 or more than 32
     - Kind 2, beats as received, ``REJECT_COUNT`` + 1
   * - Type 3, any format
     - Kind 2, beats as received, ``REJECT_COUNT`` + 1
   * - Flit cut short (an ``ing_first`` arrives before the flit is complete)
     - Kind 2 with the beats received so far, ``REJECT_COUNT`` + 1. It keeps
       its place in arrival order, ahead of the flit that cut it short
   * - Stray beat (no ``ing_first`` while no flit is open, including beats
       beyond a flit's beat count)
     - Dropped, no egress, credit returned

6.4 Configuration against flits
-------------------------------

Configuration packets act at their decision in arrival order, which gives
the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write of ``EXPECT_COUNTn`` behind a staged first contribution of a
       group with ``g[31:29]`` = n
     - The group opens with the old count. Groups opened after the write
       take the new count
   * - ``FLUSH`` behind a staged first contribution
     - The contribution allocates, and the flush then discards it without
       output. The next contribution of that group opens it again
   * - ``FLUSH`` after a completing contribution
     - The result still leaves in its place
   * - Read behind flits
     - The value includes the decisions of all earlier flits and packets.
       A counter read after a completing contribution counts its result,
       and the response leaves after that result
   * - Read behind a write to the same register
     - Returns the written value, or the old value if the write was ignored
   * - ``RELEASE`` of an open group
     - A hit. The entry is invalid after the decision
   * - ``RELEASE`` of a group that is not open, or whose slot holds another
       group
     - A miss. Nothing changes
   * - ``RELEASE`` behind a staged first contribution of its group
     - The contribution allocates, and the release then discards it
   * - ``RELEASE`` behind the completing contribution of its group
     - The result leaves in its place, and the release finds nothing to free
   * - ``RELEASE`` behind a completing contribution and a late duplicate of
       its group
     - The duplicate opens a new instance, which the release discards
   * - Contribution of the released group, at an issue distance of 4 or more
       after a ``RELEASE`` that hit
     - Opens a new instance, whose sums start from its own elements
   * - Contribution of another group on the slot after a ``RELEASE`` that
       hit
     - Allocates the slot
   * - ``RELEASE`` and ``FLUSH`` in either order
     - Each acts at its own decision, in arrival order
   * - Read of ``OPEN_GROUPS`` behind a ``RELEASE``
     - The value includes the release

``FLUSH`` is a recovery action. It must be written only when no contribution
of an open group is still on its way to the block. A contribution that
arrives after the flush opens a new instance of its group (section 6.2). That
instance waits for contributions that were already counted before the flush,
so it may never complete, and every flit of another group on its entry then
leaves as kind 1 until the next flush or a release of that group.

6.5 Egress backpressure
-----------------------

While ``egr_ready`` is low, the beat on the ports is held and later beats wait
in the result buffer. When the result buffer or its header FIFO lacks room
for what a flit could produce, issue waits, the staging buffer fills and
credits stop. The sender then stops. No beat is lost, duplicated or reordered,
and traffic resumes when ``egr_ready`` rises. While ``egr_ready`` stays high,
issue never waits for either of them.

6.6 Egress order
----------------

Egress flits leave in arrival order. Results, unreduced flits and read
responses interleave in the order in which their flits arrived, and a flit
that produces nothing (a contribution that does not complete, a configuration
write) keeps its place without a beat. The beats of one egress flit are not
interleaved with those of another.

6.7 Reset
---------

A reset acts as given in Coloane-RED specification, section 6.2. Neither link
accepts a transfer while the logic behind it is in reset. The table below
gives what each link partner sees.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Event
     - Ingress sender
     - Replicator
   * - ``rst_n`` falls
     - ``ing_link_up`` falls at the third or fourth edge. ``ing_credit``
       is low from then on. The sender clears its credits and abandons a
       partial flit
     - ``egr_link_up`` and ``egr_valid`` fall at the same edge as
       ``ing_link_up``. The replicator drops a partial flit
   * - Reset held
     - Beats are ignored and return no credit
     - ``egr_valid`` stays low
   * - ``rst_n`` rises
     - ``ing_link_up`` rises at the third or fourth edge. The sender loads
       12 credits and may send an ``ing_first`` beat in the first cycle in
       which ``ing_link_up`` is high
     - ``egr_link_up`` rises at the same edge. The next egress flit starts
       with ``egr_first``

A reset in the middle of an ingress flit discards the partial flit and all
staged flits. A non-first beat sent after the rise is a stray beat. A reset in
the middle of an egress flit ends it without ``egr_last``, and no beat of it
or of any result decided before the reset leaves afterwards. The egress flits
that completed before ``egr_link_up`` fell are the first flits, in order, of
the egress order for the traffic sent before the reset. A beat taken at the
edge at which ``egr_link_up`` falls is transferred, and a flit whose last beat
it is has completed. Configuration registers return to their reset values,
and each group reopens from its first contribution.
