=========================
Coloane-RED specification
=========================

1 Design
========

Coloane-RED is the in-network reduction engine that sits beside each port of
the accelerator scale-up switch. It sums all-reduce contributions for up to 64
open groups, each from up to 32 source GPUs, and hands each completed result
to the multicast replicator that is placed in its notch. The switch carries 32
instances, one per port.

The block is one flat level, ``coloane_red``, built on ASAP7 with one core
clock at 900 MHz (1111 ps). It is planned at about 48,000 cells as placed and
ten SRAM macros. It has no hardened partition, because a design of this size
routes flat in a few hours and the buses that bend around the notch are easier
to time without a block boundary on them.

The top module has one parameter, ``LANES``. The planned value is 8, and the
accepted sizing range is 4 to 8 lanes with one flit every 32/``LANES`` cycles.
Only 8 is built, and elaboration rejects any other value. The ports, flit
format, registers and the outcome of each request are specified in
Coloane-RED interface.

1.1 Units
---------

A flit passes through the five units in the order of the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 24 36

   * - Unit
     - Modules
     - Storage
     - Function
   * - Flit decode and staging
     - ``flit_ingress``
     - 12-beat staging buffer and 12-entry flit queue in flip-flops
     - Port registers, credit return, header decode, cut-short and stray
       beats, issue, widening of elements to FP32
   * - Group table
     - ``group_table``
     - two 64x64 macros, 64 valid flip-flops
     - Hash, tag compare, allocation, contributor bitmap, completion,
       conflict and reject decisions
   * - Accumulator banks
     - ``accum_bank`` (two instances)
     - four 128x64 macros each
     - 256-bit rows, read and write-back, write mask per lane
   * - Adder lanes
     - ``adder_lane`` (eight instances), ``forward_ctrl``
     - operand, stage and history registers
     - Four-cycle FP32 add loop with the forward mux
   * - Output rounding and egress packer
     - ``result_round``, ``egress_packer``
     - 12-beat result buffer and 4-entry header FIFO in flip-flops
     - Rounding once to the flit format, packing rows into beats, egress
       order and the valid/ready link

Configuration and status registers are held in ``config_regs``. Macros, clock
gates and the reset synchronizer sit behind wrappers (``sram_1r1w_128x64``,
``sram_1r1w_64x64``, ``clock_gate`` and ``reset_sync``). The floating-point
steps are in ``element_widen``, ``adder_lane`` and ``result_round``.

2 Data flow
===========

Beats enter on the west edge into ungated port registers and are written into
the staging buffer, which holds 12 beats. The header of each flit waits in a
flit queue of 12 entries. A flit is issued only when all of its beats are
staged, because the sender may pause inside a flit. Issue is in arrival order
and at most once every four cycles. The credits for the beats of a flit are
returned from its issue on, one pulse a cycle.

At issue the group ID is hashed to a slot, and the group table and row 0 of
the slot's accumulator rows are read in the same cycle, because the slot is
known from the hash alone. In the next cycle the tag is compared and the
flit's decision is taken. A contribution that is accepted sends its four rows,
one a cycle, into the eight adder lanes, each row paired with the bank's sums
for that row. The lanes add in four cycles, and the sum either goes back to
the bank through the write register or, when the flit completes its group,
goes to rounding and into the result buffer.

Every flit reads its beats out of staging in the four cycles after issue,
whatever its decision. A flit that is rejected or that meets a conflict
is copied into the result buffer during those cycles, beat by beat, and its
bank read data is discarded. It is not kept in staging until it leaves,
because that would hold back its credits and lengthen the credit loop
(section 12.2). A configuration write acts on ``config_regs`` after its
decision, and a read puts one response beat into the result buffer. A write
to ``RELEASE`` acts on the group table instead (section 4.3). The egress
packer drains the result buffer in issue order onto the notch edge.

The read bus of each bank is 256 bits wide and runs from the macros in the arm
of the L to the lanes at the inner corner. The write-back bus carries the same
width with one mask bit per lane, which each macro receives as a 64-bit bit
mask.

3 Pipeline and latency
======================

3.1 Schedule
------------

The table below follows a flit that completes its group with no other traffic.
Cycle 0 is the cycle in which the last beat of the flit is in the ingress port
register, so that beat is on the ports in cycle -1. A step given for a cycle
is computed in that cycle and registered at its end.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - -1
     - Last beat on the ingress ports
   * - 0
     - Last beat in the port register, written into staging at the end of the
       cycle. The flit is now complete, and its issue is decided and
       registered
   * - 1
     - Issue. The group table and row 0 of the bank are read at the end of
       the cycle, and beat 0 is loaded from staging into the staging row
       register
   * - 2
     - Tag compare and decision. Row 0 is widened and loaded, with its bank
       data, into the lane operand registers. Beat 0 is copied into its
       entry of the result buffer
   * - 3
     - The registered decision acts: table write-back, valid bits, status
       counters, a configuration write or flush, a release, and the header
       push into the header FIFO. Row 0 is in stage A, which holds the
       forward mux
   * - 4 to 6
     - Stages B, C and D of row 0. Rows 1 to 3 follow one cycle apart
   * - 7
     - Row 0 in the stage D register, rounded at the end of the cycle
   * - 8
     - FP32: row 0 loaded into the egress output register. FP16 and BF16:
       row 0 loaded into the pack register while row 1 rounds
   * - 9
     - FP32: first result beat on the egress ports. FP16 and BF16: rows 0
       and 1 packed into the egress output register
   * - 10
     - FP16 and BF16: first result beat on the egress ports

An FP32 flit loads beats 1 to 3 into the staging row register at the ends of
cycles 2 to 4, one beat for each row. An FP16 or BF16 flit loads beat 0 for
rows 0 and 1 and beat 1 for rows 2 and 3, and each row takes 128 bits of its
beat, the low half first.

The result latency is the cycle of the first result beat on the egress ports
minus the cycle of the last ingress beat of the completing flit on the ingress
ports, with no contention. It is 10 cycles for FP32 and 11 cycles for FP16 and
BF16 against a limit of 11, so the two-beat formats have no cycle in hand. An
FP32 result is on the ports in cycles 9 to 12. An FP16 or BF16 result has its
second beat on the ports in cycle 12, because rows 2 and 3 round in cycles 9
and 10.

A contribution that does not complete leaves its rows in the bank. Row ``r``
is in the write register in cycle ``8 + r`` and is written into the macro at
the end of that cycle.

The group table is read at the end of cycle 1, compared in cycle 2 and written
back at the end of cycle 3, together with the valid bits. The next issue reads
the table at the end of cycle 5 at the earliest, so each lookup sees the
update of the flit before it. The valid bits are flip-flops, which lets a
completing flit free its entry for the next issue slot.

3.2 Throughput
--------------

One flit is issued at most every four cycles (32/``LANES``), and each flit
takes four consecutive cycles in the lanes, one 256-bit row a cycle. An FP32
flit brings one row a beat, and an FP16 or BF16 beat widens into two rows.
Rows of a short flit beyond its element count still take their cycle, while
the idle lanes hold their operand and stage registers and keep their write
mask bits off.

At the full rate of FP32 flits the ingress link carries one beat every cycle.
When all flits leave on egress (each completes its group, or each is
unreduced) the egress link is also busy every cycle. The lane pipeline never
stalls. Issue waits only for the four-cycle interval, for a head flit whose
beats are not all staged, and for room in the result buffer and header FIFO
(section 3.4).

Configuration packets take an issue slot like flits. The throughput figure
``flit_interval_cycles`` is the mean number of cycles between issued flits in
steady state, with a limit of 4.0.

3.3 Forwarding
--------------

Flit Q of slot ``s`` at issue distance ``d`` from flit P of the same slot
reads the bank at the end of cycle ``1 + d + r`` for row ``r``, while P writes
that row at the end of cycle ``8 + r``. For ``d`` of 7 or less the bank data
is therefore stale, and Q must take P's row from the forward path. The table
below gives the source of the sum that Q's stage A uses, for a P whose
decision wrote the slot.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Distance
     - Source of the sum
     - Reason
   * - 4
     - Stage D register
     - P's row is in the stage D register in the cycle that Q's row is in
       stage A
   * - 5
     - Write register
     - P's row has moved on from stage D and has not yet landed
   * - 6
     - History entry 0
     - P's row landed in the bank at the end of the previous cycle, after
       Q's read
   * - 7
     - History entry 1
     - P's row landed two cycles ago. Q's read would fall on the edge of
       P's write, and it is dropped
   * - 8 and more
     - Bank
     - Q's read is one or more edges after P's write

Each forward source carries the slot, the row and a write flag. The write
flag is set by the decision of the flit itself (an allocation or a
contribution that does not complete) and travels down the pipeline with its
rows. A source matches only a row of the same slot and row number whose write
flag is set. With an issue interval of four cycles or more, at most one
source can match a row. Flits that meet a conflict, are rejected or complete
their group carry a clear write flag, and a configuration packet sends no
rows, so each is a bubble to forwarding. The first contribution of a group
loads its widened elements and ignores both the bank and the forward path.

Bank writes, read skips and forward matches take the write flag of the flit
that owns the row, never the valid bit of the entry. A completing flit clears
the valid bit at the end of its cycle 3, while its own rows 1 to 3 and the
last rows of the flit before it are still in the pipeline.

A macro read of a row at the edge at which the same row is written returns X,
and the macro model reports such a read whether or not its data is used,
from the fourth edge of the macro's clock on. The registers that drive the
macro ports take the internal reset at the third clock edge after power-up,
so up to then the ports carry power-up state, not the design's (a
gate-level run from a random start met one such collision at the third
edge). A
read of row ``r`` meets P's write of row ``r`` only at distance 7, and then
for all four rows. The bank therefore applies one rule. In the cycle in which
the issue of a flit is decided, the stage D register is checked, and if it
holds row 0 of the same slot with its write flag set, all four bank reads of
the flit are dropped. Each of its rows then takes its sum from history
entry 1. At distances 4 to 6 the reads take place before the write edge and
their data is replaced by the forward path. No other read is dropped.

The two Murphi models that check this pipeline and the group-table protocol
are described in Protocol models.

3.4 Result buffer and issue
---------------------------

The result buffer holds the egress beats of issued flits in issue order, in 12
entries in front of the egress output register. A header FIFO of 4 entries
holds the header of each egress flit. When the issue of a flit is decided, the
registered room count must cover every beat that the flit can produce (four
for an FP32 contribution, two for FP16 and BF16, the beats received for an
unreduced flit, one for a read and none for a write), and a flit that can
produce a beat also needs a free header entry. The room is taken when the
registered decision pushes the header in cycle 3, and only by a flit that
produces output. A contribution that does not complete takes none. An entry
is freed when its beat is loaded into the egress output register. Issues are
at least four cycles apart, so the header of the previous flit is always
pushed before the next issue is decided.

Rounded rows are written into their entries, and a row that completes a beat
while the output register is free goes straight into the output register as
well, which saves a cycle on an uncontended result. Unreduced beats and read
responses can be written before the results of older flits, and they still
leave behind them. The depths are derived in section 12.3.

4 Group table
=============

4.1 Hash and slot mapping
-------------------------

The 32-bit group ID ``g`` is folded to a 6-bit index.

.. code-block:: text

   idx = g[5:0] ^ g[11:6] ^ g[17:12] ^ g[23:18] ^ g[29:24] ^ {4'b0, g[31:30]}

The slot number equals the index. The table below gives where a slot's sums
are kept.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Location
   * - Accumulator bank
     - ``idx[0]``
   * - Rows of the slot
     - ``4*idx[5:1]`` to ``4*idx[5:1] + 3`` of that bank
   * - Row ``r``
     - Elements ``8r`` to ``8r + 7`` as FP32 sums
   * - Element ``8r + k``
     - Lane ``k``, bits ``[32k+31:32k]`` of the row
   * - Macro ``m`` of a bank
     - Bits ``[64m+63:64m]`` of the row, so lanes ``2m`` and ``2m + 1``

4.2 Table words
---------------

Each 64x64 macro holds one word per entry, as listed below. Bits that are not
listed are written as 0 and not read.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Macro
     - Bits
     - Field
   * - Tag
     - [31:0]
     - Group ID
   * - Tag
     - [33:32]
     - Format of the group
   * - Tag
     - [39:34]
     - Element count of the group
   * - Tag
     - [45:40]
     - Expected contributors, copied from ``EXPECT_COUNT[g[31:29]]`` at
       allocation
   * - Bitmap
     - [31:0]
     - Contributor bitmap, bit ``n`` for source ``n``
   * - Bitmap
     - [37:32]
     - Arrival count

Reset and a flush clear the 64 valid bits in one cycle, because they are
flip-flops. A release clears the valid bit of one slot (section 4.3). The
decision rules that use these words are given in Coloane-RED interface,
section 6.1. The same document gives the rules that keep the table live,
which are the sender retry rule (section 3.2), the outcome of a late
duplicate (section 6.2) and the use of ``FLUSH`` and ``RELEASE`` for
recovery only (sections 6.4 and 4.3).

4.3 Group release
-----------------

The ``RELEASE`` register at 0x11 frees the table entry of one group
(Coloane-RED interface, section 4.3). It acts at ingress, in the decision
and on the valid bits, as described below. Releases before 1.2 ignore a
write to 0x11.

At ingress, ``port_release`` is set after the port registers when
``port_type`` is ``TYPE_WRITE`` and ``port_group`` is 0x11. The flit queue
entry of such a packet takes its group and its hash from ``port_data[31:0]``
in place of ``port_group``, so the release is looked up on the slot of the
group that it names. Each of the 12 queue entries holds a one-bit
``release_flag``, written with the header, and ``flit_release`` is loaded
from the head entry at issue with the other flit fields. A read of 0x11, a
packet of type 3 and a contribution to group 0x11 are not releases.

The release is decided in cycle 2 with its own code, ``DECIDE_RELEASE``
(3'd7), which a configuration write with ``flit_release`` set takes in place
of ``DECIDE_WRITE``. Codes 0 to 6 are the other decisions. The hit is
registered in ``complete``, and it is set when the valid bit of the slot is
set and the entry's group equals ``flit_group``. A release is never decided
as a configuration write. Register writes and ``FLUSH`` are decoded from
``flit_group`` in cycle 3, where a release carries the released ID, so a
release decided as a write would act on the register whose address equals
that ID (a release of group 0x10 would flush the table).

In cycle 3 a hit clears the valid bit of ``flit_slot`` at the end of the
cycle, and ``OPEN_GROUPS`` falls by one. No result counter moves, no header
is pushed and no room in the result buffer is taken. A miss changes nothing.

A release issues like a configuration write. It takes one issue slot and
sends no rows, so it is a bubble to forwarding (section 3.3), and it
produces no egress beat. After a hit, the next contribution on the slot
allocates and loads its own widened elements, as every first contribution
does. From release 1.4 the outcome of each release is also registered in
``RELEASE_STATUS`` (section 4.4).

The release logic holds 13 register bits in the RTL, which are the 12
``release_flag`` bits and ``flit_release``. Synthesis gives it 14
flip-flops, one more than the RTL bits, because the decision register is
recoded one-hot and ``DECIDE_RELEASE`` takes a state bit of its own.

4.4 Release status
------------------

``RELEASE_STATUS`` at 0x12 reports the outcome of releases, so that
firmware can see whether a release freed an entry. It is release 1.4's
change on release 1.3's layout. Releases before 1.4 read 0x12 as 0 and
ignore a write to it.

The fields of the register are listed below. Both bits are 0 after reset.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - Bits
     - Name
     - Access
     - Meaning
   * - 0
     - ``HIT``
     - RO
     - 1 when the most recent ``RELEASE`` hit and freed an entry. 0 when it
       missed, or when no release has been decided since reset
   * - 1
     - ``MISSED``
     - W1C
     - Set by every ``RELEASE`` that misses. Cleared by a write to 0x12
       with ``ing_data[1]`` set. A write with ``ing_data[1]`` clear changes
       nothing
   * - 31:2
     -
     - RO
     - Read as 0

A write to 0x12 leaves ``HIT`` as it is, whatever its bit 0, and produces no
egress beat. A read returns the two bits in one beat of kind 3, as for any
register.

Both bits are registered where the decision of the release acts, at the end
of cycle 3 (section 3.1). This is the clock edge at which ``OPEN_GROUPS``
changes for the same release, so a read sees the outcome of a release in
``HIT`` and ``MISSED`` exactly when it sees that release move
``OPEN_GROUPS``, in arrival order. A release and a write to 0x12 never
decide together, because each packet takes an issue slot of its own and
decides in its own cycle. A write that clears ``MISSED`` behind a release
that missed therefore leaves it at 0, and a release that misses behind the
write leaves it at 1.

A release of a group whose contribution is still staged or on its way hits
as before (Coloane-RED plan review, section 5, finding E2). ``HIT`` reports
that decision only. It does not show that the group was idle, and the rule
of Coloane-RED interface, section 4.3 still applies.

The table below gives the effect of each event on the two bits and on
``OPEN_GROUPS``. Contributions, other register writes and reads leave both
bits as they are. A release of group 0x12 is a release like any other, and
a contribution to group 0x12 or a read of 0x11 does not touch the register.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Event
     - ``HIT``
     - ``MISSED``
     - ``OPEN_GROUPS``
   * - ``RELEASE`` that hits
     - 1
     - Unchanged
     - One less
   * - ``RELEASE`` that misses
     - 0
     - 1
     - Unchanged
   * - Write to 0x12 with bit 1 set
     - Unchanged
     - 0
     - Unchanged
   * - Write to 0x12 with bit 1 clear
     - Unchanged
     - Unchanged
     - Unchanged
   * - ``FLUSH``
     - Unchanged
     - Unchanged
     - 0
   * - Reset
     - 0
     - 0
     - 0

In the RTL the bits are ``release_hit`` and ``release_missed`` in
``config_regs``. At a ``DECIDE_RELEASE`` decision ``release_hit`` takes
``complete``, and ``release_missed`` is set when ``complete`` is clear. A
write strobe to 0x12 with ``write_data[1]`` set clears ``release_missed``.
The read mux returns ``{30'd0, release_missed, release_hit}`` at 0x12.

Release 1.4 is built by a metal-only ECO on release 1.3's final layout. Its
logic is made of spare cells of section 8.4 alone, and no cell is added,
removed, resized or moved, so only metal and via layers change. The two
bits sit on two spare flip-flops, which are on the ungated register clock
and load at every edge. The hold mux and the synchronous reset of each bit
are therefore built into its D logic. The patch takes a net of release 1.3
wherever one carries a term that it needs, and each such net is proved
against its function on release 1.3's netlist before mapping. These are the
decode of ``flit_group[31:5]`` and ``flit_group[3]`` low, the decode of
``flit_group[2:0]`` equal to 3'b010, the configuration write strobe and a
net of the internal reset tree. No net of release 1.3 carries a bit of the
read value alone. The status bits therefore enter the response through the
nets that carry ``READ & ~read_value[b]`` for bits 0 and 1, each of which
drives exactly one pin of the egress copy mux. The patch cuts that pin and
drives it from its own output, which is low, as for a read value bit of 1,
when the address is 0x12 and the status bit is set. The mapped patch takes
18 spare gates and the 2 spare flip-flops, 20 spares in three groups.

5 Arithmetic
============

Elements are widened to FP32, each add is an FP32 add that rounds to
nearest even, and a completed slot rounds once to its group's format. The
table below gives the rules at each step.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Rule
   * - Widening
     - FP16 and BF16 widen to FP32 exactly. A subnormal input is detected in
       its own format before widening and becomes a zero of the same sign,
       and FP32 inputs are treated the same way. Any NaN becomes 0x7FC00000.
       Infinities are kept.
   * - First contribution
     - The sum is the widened element itself, bit for bit (-0 stays -0).
       The lane adds the element to -0.0 (0x80000000), which returns it
       unchanged.
   * - Add
     - ``sum = sum + element`` in arrival order. A sum that is subnormal
       becomes a zero of the same sign. Exact zero sums follow IEEE 754
       (x + -x = +0, -0 + -0 = -0). Any NaN operand, or inf + -inf, gives
       0x7FC00000. Overflow gives infinity.
   * - Completion
     - The FP32 sum rounds to the group format with round to nearest even
       (FP32 unchanged). A result that is subnormal in the output format
       becomes a zero of the same sign. Overflow gives infinity.
   * - NaN out
     - FP32 0x7FC00000, FP16 0x7E00, BF16 0x7FC0
   * - Unused elements
     - Elements at or beyond the count are ignored on ingress and are zero
       in a result

Results are bit-exact with the reference model, which adds contributions in
arrival order.

6 Clocks, modes and resets
==========================

6.1 Clock and modes
-------------------

There is one clock, ``clk``, named ``core_clk`` in the constraints. The table
below gives it in each mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC clock
     - Port
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - ``scan_en``
   * - ``func``
     - ``core_clk``
     - ``clk``
     - 1111 ps
     - 35 ps
     - 8 ps
     - 0 by case analysis
   * - ``shift``
     - ``core_clk``
     - ``clk``
     - 10000 ps
     - 35 ps
     - 8 ps
     - timed as an input

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with
extracted parasitics and 5% OCV. The macros have a typical view only and
carry a 10% derate. Figures that rest on them are estimates.

6.2 Reset
---------

``rst_n`` is an asynchronous reset request, active low. It passes through
``reset_sync``, two plain flip-flops without asynchronous reset, and leaves as
the internal synchronous reset. Each flip-flop has a synchronous reset or
none, because no ASAP7 scan flip-flop has an asynchronous reset. Datapath
registers that are guarded by valid bits have no reset.

While the internal reset is asserted, the following hold:

- all control flip-flops are cleared, and all clock gates are open because
  the reset is ORed into each gate enable,
- ``ing_link_up``, ``egr_link_up``, ``ing_credit`` and ``egr_valid`` are 0
  from the edge after the internal reset asserts, since all four are
  registers,
- ingress beats are ignored,
- open groups, staged flits, results and egress beats in progress are
  discarded,
- the configuration registers return to their reset values.

SRAM contents are not cleared, because the valid bits that guard them are
flip-flops. ``ing_link_up`` and ``egr_link_up`` are registered copies of the
inverted internal reset. Each falls at the third or fourth rising edge
after ``rst_n`` falls and rises at the third or fourth rising edge after
``rst_n`` rises. What each link partner sees is given in Coloane-RED
interface, section 6.7.

6.3 Minimum reset length
------------------------

``rst_n`` must be low for at least 8 cycles of a running clock. The deepest
handshake that the reset must clear is the credit loop. A beat that the
sender launched on a credit issued just before the reset must reach the port
register while the internal reset is still asserted, so that it is discarded
and not taken as the start of new traffic. The table below counts the cycles.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Cycles
   * - Two synchronizer stages
     - 2
   * - Sampling of the asynchronous ``rst_n``, one edge of uncertainty
     - 1
   * - Last credit pulse, already registered on ``ing_credit``
     - 1
   * - Longest supported sender turnaround
     - 3
   * - Ingress port register
     - 1
   * - Total
     - 8

All other state is cleared at the first edge of the internal reset, because
the reset opens all clock gates. No pipeline has to be flushed through its
stages, since the lane and egress registers are guarded by valid bits that
clear at once. The egress handshake is shorter than the credit loop, because
``egr_valid`` is low from that first edge and the replicator needs one cycle
to see ``egr_link_up`` fall.

7 Clock gating and scan
=======================

7.1 Clock gating
----------------

Each register group sits behind a ``clock_gate`` (ICGx1_ASAP7_75t_R with its
SE pin on ``scan_en``), and at least 90% of all flip-flops are gated. Enables
come from flip-flops one stage earlier, never from input ports or deep logic,
because flit valid and element count decode arrive late at the gates. The
internal reset is ORed into each enable. The ingress port registers are the
only large ungated group, because their enable would be a port.

Idle lanes are isolated by holding their operand and stage registers, not by
logic in the adder path. The stage D register of a lane loads only while the
lane is active in stage C. The write and history registers shift on the
common row valid whatever the lane activity, so that the forward tags in
``forward_ctrl`` stay aligned with the data. The ``rclk`` and ``wclk`` pins of
the macros of one bank come from one clock gate for that bank, and the two
table macros share one gate.

7.2 Scan
--------

Scan is full, with 16 chains balanced by length and ordered by placement. The
RTL only declares ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``, so
that the RTL, the netlist and the LEF have the same ports. Each flip-flop is
swapped for its SDFH scan twin right after the floorplan, so that placement,
timing and utilization see the scan cells, and the chains are stitched after
placement. The first stage of the reset synchronizer never ends a chain, so
that ``scan_out`` does not carry a value sampled from the asynchronous
``rst_n``. Inside a chain the flip-flops of one clock-gate branch follow
each other, and a chain steps into another branch only where that branch is
clocked no later than the one it leaves, within a tolerance, so that the
joins are hold safe. Shift runs at 100 MHz, and the clock gates are open through their
SE pins while ``scan_en`` is high. The shift mode times ``scan_en`` as an
input with the shift budgets, so its tree to every SE pin is checked and it
may change while ``clk`` runs.

8 Floorplan
===========

8.1 Outline
-----------

The outline is an L. Its bounding box is W by H, and the north-east quarter
(W/2 by H/2) is removed for the replicator. The die is the bounding box with
a full placement and routing blockage over the notch, and the core is the L
2.16 um inside the die on every edge, the two edges of the notch included.

The die and core are fixed inputs of the flow. The die is release 1.1's,
219.456 um by 137.160 um with a notch of 109.728 um by 68.580 um. It was
sized with W = 1.6 H so that release 1.1's synthesized scan netlist and the
macros fill 54% of the L (section 12.1). The outline script does not size
the outline and only reports the utilization of the L for each synthesis.
Sized again from the synthesis of the RTL with the ``RELEASE`` register, the
height would round one row step lower, to 218.592 um by 136.620 um
(29,864 um2). That outline fails the locked die area of 30,100 to
30,101 um2 and moves every macro and pin that the switch top sees.

RTL freeze is at commit ``d4e80f6``, which folds the ``RELEASE`` register
into the RTL. The freeze moved there from release 1.1's because that commit
changes the RTL that every later run synthesizes.

The sketch below shows the first placement, with north up and the first
estimate of the outline.

.. code-block:: text

      125 +--------------------------------+
          |         bank 0: 4 x 128x64     |
          |         (two mirrored pairs)   |   notch
          |                 round,      E->|   replicator
          |                 packer      E->|
     62.5 | staging              lanes     +-------------------------------+
       W->| table (2 x 64x64)    forward, write register                   |
       W->|                                      bank 1: 4 x 128x64        |
        0 +----------------------------------------------------------------+
          0          clk, rst_n, scan (south) 100                           200

8.2 Macro placement
-------------------

The banks sit in the arms of the L and the lanes at the inner corner, where
the read and write-back buses of both banks meet. The table below gives the
place of each macro.

.. list-table::
   :header-rows: 1
   :widths: 18 10 40 32

   * - Macros
     - Count
     - Place
     - Orientation and pins
   * - Bank 0, 128x64
     - 4
     - Along the north edge of the north-west arm, toward the inner corner
     - Two mirrored pairs (R0 and MY), pin edges of a pair facing a shared
       channel
   * - Bank 1, 128x64
     - 4
     - Along the south edge of the south-east arm, toward the inner corner
     - As bank 0
   * - Tag and bitmap, 64x64
     - 2
     - Beside the staging buffer, near the west edge
     - MY, pins facing east

The hold buffers and bus repeaters of each pair sit in its channel, beside the
pins that they serve. Rows and the macro grids stop 1.08 um from each
macro. The channel width is derived in section 12.5.
Rounding and the egress packer sit at the east end of the north-west arm,
against the notch edge.

8.3 Pins and layers
-------------------

Pins are placed by edge as listed below. No pin is placed on any other edge.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 28

   * - Edge
     - Ports
     - Layer
     - Place
   * - West
     - ``ing_*`` (305 inputs, 2 outputs)
     - M4
     - Centred on the staging buffer
   * - Notch, inner vertical edge
     - ``egr_*`` (307 outputs, 1 input)
     - M4 and M6
     - Along the whole edge, facing the replicator
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - M5
     - ``clk`` below the inner corner, the rest beside it

Signals use M1 to M7. M1 carries cell pins and the router works on M2 to M7.
M8 and M9 carry power only.

8.4 Spare cells
---------------

Spare cells let a later fix be made as a metal-only change. They stand in 66
groups of the same cells on a regular grid over the L. The spares are added
after synthesis and are not part of the design's size. They are counted
apart from the estimate of 48,000 cells and from the synthesis ceiling.

The grid divides the core's bounding box, 215.136 um by 132.840 um, into the
fewest equal steps of at most 19 um, which gives 12 by 7 cells of 17.928 um
by 18.977 um. A group stands at the centre of each grid cell. A centre keeps
its group while a free row site lies within half a step of it, so the 18
centres inside the notch drop out and 66 of the 84 remain. The six centres on
the notch's south edge keep their groups in the rows just below it. A group
whose centre falls on a macro or its halo moves to the nearest free sites.
No row site may lie more than 15 um from the centre of a group. The grid and
this limit are derived in section 12.7.

Each group holds the cells in the table below. The flip-flops sit in the row
of the grid point, the NAND, NOR and XNOR gates in the row above and the
other cells in the row below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 48

   * - Kind
     - Master
     - Count
     - Use
   * - Scan flip-flop
     - SDFHx1_ASAP7_75t_L
     - 2
     - A new or moved register bit
   * - NAND2
     - NAND2x2_ASAP7_75t_SL
     - 2
     - Any function, with the NOR gates and inverters
   * - NOR2
     - NOR2x2_ASAP7_75t_SL
     - 2
     - Any function, with the NAND gates and inverters
   * - XNOR2
     - XNOR2x2_ASAP7_75t_SL
     - 1
     - Compare or parity bit, such as a tag or hash term
   * - Inverter
     - INVx2_ASAP7_75t_SL
     - 2
     - Polarity, and the Q of a spare flip-flop from its QN
   * - Buffer
     - BUFx4_ASAP7_75t_SL
     - 1
     - A long new wire or a large new load
   * - AND2
     - AND2x2_ASAP7_75t_SL
     - 1
     - Qualifying a condition
   * - OR2
     - OR2x2_ASAP7_75t_SL
     - 1
     - Merging conditions
   * - AO22
     - AO22x2_ASAP7_75t_SL
     - 1
     - Two-input mux, and the hold mux of a spare flip-flop
   * - OA21
     - OA21x2_ASAP7_75t_SL
     - 1
     - Gated condition
   * - Tie low
     - TIELOx1_ASAP7_75t_SL
     - 1
     - Holds every spare input of its group low

A group is 14 spare cells and a tie cell. The 66 groups hold 132
flip-flops, 792 gates and 66 tie cells, 990 cells in all (run
``spare-place``).

The mix follows the only logic change made so far on a placed database,
which is release 1.2's ECO for the ``RELEASE`` register on release 1.1's
layout. The table below groups its 357 patch cells by function (run
``signoff-1.2``, cells of the release netlist that release 1.1's netlist
lacks).

.. list-table::
   :header-rows: 1
   :widths: 22 54 12 12

   * - Function
     - Masters (count)
     - Cells
     - Share
   * - AO and OA
     - OA21 (70), AO21 (38), OA22 (30), OA211 (3), OA222 (2), AO32 (2),
       AO221 (1)
     - 146
     - 41%
   * - AND and OR
     - AND4 (20), OR2 (18), AND2 (13), AND3 (11), AND5 (10), OR3 (10),
       OR4 (5)
     - 87
     - 24%
   * - XOR and XNOR
     - XOR2 (32), XNOR2 (23)
     - 55
     - 15%
   * - AOI and OAI
     - OAI21 (31), AOI21 (5), AOI22 (1)
     - 37
     - 10%
   * - Inverter
     - INVx1 (18)
     - 18
     - 5%
   * - NAND and NOR
     - NAND2 (9), NOR2 (5)
     - 14
     - 4%

The same ECO added 14 scan flip-flops, 19 buffers on new scan links and 4
buffers from design repair. That change was a whole feature. A fix in a
metal-only release is expected to need a few register bits and a few tens
of gates, which two or three neighbouring groups hold (24 to 36 gates and 4
to 6 flip-flops). AND, OR, AO and OA cells made up two thirds of the patch,
and each group has one AND2, OR2, AO22 and OA21 for them. The NAND and NOR
gates and the inverters build any other function, the AOI and OAI kinds
included, and the XNOR serves the compares and hash terms that made up the
XOR share.

A metal-only change cannot resize a cell, swap its threshold flavour or add
a buffer, so the spare gates are SLVT in x2 drive and the buffer is x4. The
flip-flops are the design's LVT scan flip-flop, so that they join the scan
chains like any other. The 858 SLVT gates and tie cells raise the SLVT share
from 3.67% to 4.67% of the cells against the 32% limit (runs ``signoff-1.2``
and ``signoff-1.3``). Section 12.7 gives the timing of
a spare path at SS.

A spare is named ``spare_gNN_<kind>_<n>`` after its group and kind (for
example ``spare_g17_nand2_1``), and the tie net of a group is
``spare_gNN_tielo``. The inputs of the spare gates are tied low by their
group's tie cell, and their outputs are left open. The spare flip-flops are
the exception. Each is clocked from the ungated register clock, has its SE pin
on ``scan_en`` (the nearest leaf of its buffer tree) and its D pin tied low,
and is stitched into the scan chains. Each pair is joined between the two
flip-flops of a chain nearest to it, where the chain's clock arrivals allow
the join (section 7.2), and never at a chain's tail, because its fixed x1
output must not drive the link to the scan-out port. An ECO can
therefore use it without a clock or scan change.

The spare flip-flops take the ungated clock rather than the nearest clock
gate. A flip-flop behind a gate can only hold a bit of that gate's register
group, because it loads only while that group's enable is set. A new
configuration bit in a lane band, for example, would sit behind an operand
gate that a configuration packet never opens. On the ungated clock an ECO
builds any enable as a hold mux from a spare AO22, with a spare inverter
for the Q that the flip-flop lacks. Of the 12,124 flip-flops of the
design, 308 are on the ungated clock (run ``spare-place``), so 97.5% are
gated. With the 132 spare flip-flops the gated share is 96.41%, against the
90% limit (run ``signoff-1.3``). Their clock costs about 0.38 mW at TT in
every load. The tree above the clock gates reaches them all over the block
and takes 1.714 mW against 1.457 mW in run ``signoff-1.2``, and their clock
pins add 0.12 mW to the register clock power. The idle ratio rises from 8.34% of full load
to 9.99%, against the 15% limit, and full-load power by 1.24%.

The spare stage runs after global placement, before the scan chains are
stitched and before the clock tree is built. The gates and tie cells are
locked in place (FIXED in DEF) and dont_touch, so that no repair resizes,
moves or removes them. The flip-flops are placed firm but are not
dont_touch, because the clock tree builder moves each sink onto a leaf net
and the scan restitch after the tree reconnects the scan pins. Both stop on
a dont_touch instance (ODB-0370).

The stage writes the grid, each spare with its master, group, place and
orientation, and the worst distance from a row site to a group to
``spare_cells.rpt`` in the flow's reports. The spare check holds the final
database to that report (section 13.2).

9 Power grid and IR drop
========================

The grid uses the layers in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - Along the rows
     - Standard-cell rails
   * - M5, M6
     - Vertical, horizontal
     - Straps over the standard cells, M5 also over the macros' M4 supply
       pins
   * - M8
     - Horizontal
     - Power straps, power only
   * - M9
     - Vertical
     - Power straps, power only. These are the block's supply pins

Static IR drop is held within 3% per rail. For the analysis each 128x64 macro
is estimated at 3.0 mW and each 64x64 macro at 1.5 mW, which is 27 mW for the
ten macros or about 1.4 W/mm2 over the L of the first estimate. The
standard-cell power comes from the full-load run.

The switch feeds the block from bumps, not along whole straps, and the drop is
judged with feed points only where an M9 strap passes under a bump of its
rail. Each rail's bumps are 16 um pads on a 40 um square grid, and the two
rails are offset by half a pitch in both directions. The M9 straps therefore
alternate between the rails at a 20 um pitch on the bump columns, so that
each bump over the L feeds a strap of its rail. Until the switch top
fixes the bump origin, the IR run places a VDD bump centre at (20 um, 20 um)
from the south-west corner and counts only bumps whose centres lie over the L.

As a first estimate, a drop of 2.7% on M9 alone at 1.6 W/mm2 with bumps 50 um
apart scales with the square of the pitch to about 1.7% at 40 um. That leaves
about 1.3% for M8 and the layers below. The standard cells add to the power
density, and the strap widths of M8 and M9 are set from the first full-load
power figure, which is (to be filled from the first full-load run).

10 Clock tree
=============

The tree is rooted at ``clk`` on the south edge below the inner corner. The
trunk is estimated on M5 and M6, and each clock gate sits beside its
registers. A bank's eight macro clock pins load 200 fF, while the largest ICG
is rated for 92 fF and gives about 104 ps of slew at that load, against about
60 ps at the registers. Each bank gate therefore drives one clock buffer for
each macro, and the table gate drives one buffer for each of its two macros.
The tree is built for a slew of about 60 ps at all clock pins at SS, and the
skew between a bank's macro clock pins and the lane operand registers stays
within the budget of section 12.4.

11 Budgets
==========

The figures below are the specification's. The sign-off limits hold those
that ``signoff`` measures, and the project scripts or the testbench
measure the rest.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Item
     - Figure
     - Measured by
   * - Clock period
     - 1111 ps func, 10000 ps shift
     - signoff
   * - Clock uncertainty
     - 35 ps setup, 8 ps hold
     - signoff
   * - Ingress input delay
     - 500 ps
     - signoff
   * - ``egr_ready`` input delay
     - 500 ps
     - signoff
   * - Egress and ``ing_link_up`` output delay
     - 445 ps
     - signoff
   * - ``ing_credit`` output delay
     - 555 ps
     - signoff
   * - Scan ports in shift
     - 3000 ps in and out
     - signoff
   * - Throughput, ``flit_interval_cycles``
     - 4.0 at most
     - testbench, signoff goal
   * - Uncontended result latency, ``result_latency_cycles``
     - 11 cycles at most
     - testbench, signoff goal
   * - Static IR drop
     - 3% per rail
     - signoff
   * - Top signal layer
     - M7
     - signoff
   * - Utilization at RTL freeze
     - 54% of the L
     - project script
   * - SLVT share
     - 32% of cells at most
     - project script
   * - Gated flip-flops
     - 90% at least
     - project script
   * - Spare cells, row site to the nearest group centre
     - 15 um at most
     - project script
   * - Idle standard-cell power, TT
     - 15% of full load at most
     - project script
   * - Standard-cell power at 25% load with mixed formats, TT
     - 40% of full load at most
     - project script
   * - Minimum ``rst_n`` length
     - 8 cycles
     - testbench

12 Derived sizes and margins
============================

12.1 Outline
------------

With W = 1.6 H and the north-east quarter removed, the area of the L is

.. code-block:: text

   A_L = W*H - (W/2)*(H/2) = 0.75*W*H = 1.2*H^2

Cells, counted as scan flip-flops, and macros fill 54% of the L, so

.. code-block:: text

   H = sqrt((A_cells + A_macros) / (0.54 * 1.2)),   W = 1.6*H

The first estimate is worked in the table below, followed by the figures of
the synthesized netlists.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Outline, first estimate
     - 200 um x 125 um
   * - Area of the L
     - 18,750 um2
   * - 54% of the L
     - 10,125 um2
   * - Eight 128x64 macros, 8.36 um x 33.6 um
     - 2,247 um2
   * - Two 64x64 macros, 8.36 um x 28 um
     - 468 um2
   * - Left for about 48,000 cells
     - 7,410 um2, 0.154 um2 a cell
   * - Scan swap, about 9,000 flip-flops at 0.073 um2
     - 657 um2, 3.5 points, inside the 54%
   * - Cell count from the first synthesis (run ``first-synthesis``)
     - 58,375 cells, 12,110 flip-flops
   * - Cell area with scan flip-flops (run ``place-first-rtl``)
     - 8,612 um2, with macros 11,327 um2
   * - Outline from the synthesized netlist (run ``place-first-rtl``)
     - 219.456 um x 137.160 um, L core 21,054 um2, 53.80%
   * - Cell area with scan flip-flops, RTL with ``RELEASE`` (run
       ``spare-place``)
     - 8,588 um2, with macros 11,304 um2, 53.69% of the fixed L
   * - Outline if sized again from that synthesis
     - 218.592 um x 136.620 um, 29,864 um2, L core 20,882 um2, 54.13%

The hold buffers of section 12.5 are added after the clock tree and come on
top of the 54%.

12.2 Staging, flit queue and credit loop
----------------------------------------

Each staging beat is one credit. Take an FP32 flit that is issued in cycle
``I`` while the link carries one beat a cycle. Its beat ``k`` is in the port
register in cycle ``I - 4 + k``, is loaded into the staging row register at
the end of cycle ``I + k``, and its credit pulse is on ``ing_credit`` in cycle
``I + 1 + k``. A sender with turnaround ``t`` puts the next beat on that
credit on the ports in cycle ``I + 1 + k + t``, and the beat is in the port
register one cycle later. The loop from one beat in the port register to the
next beat on the same credit is therefore ``6 + t`` cycles, which is 9 cycles
at the longest supported turnaround of 3 (the beat is in the port register in
cycle ``I + 5 + k``).

FP32 flits at one every four cycles need one beat every cycle, so the credits
must cover the loop. The table below gives the rate for each turnaround.

.. list-table::
   :header-rows: 1

   * - Turnaround
     - Loop
     - Rate with 8 credits
     - Rate with 12 credits
   * - 1 cycle (immediate)
     - 7 cycles
     - 4.0 cycles a flit
     - 4.0 cycles a flit
   * - 2 cycles
     - 8 cycles
     - 4.0 cycles a flit
     - 4.0 cycles a flit
   * - 3 cycles
     - 9 cycles
     - 4.5 cycles a flit
     - 4.0 cycles a flit

Nine beats cover every supported turnaround, and the 12 beats that are built
leave three in hand at a turnaround of 3. FP16 and BF16 flits bring only two
beats in four cycles and need fewer credits.

The credits of a flit are owed at its issue and are not held until its beats
have been read. An FP16 or BF16 flit reads beat 1 for row 3 at the end of
cycle ``I + 3``, one cycle after the pulse for that beat. No staged beat is
read later than the cycle after its pulse, while a beat sent on that pulse by
an immediate sender is written into staging at the end of the second cycle
after it, so a staging entry is never overwritten before its last read.
Unreduced flits are copied into the result buffer as their rows read them.
Keeping them in staging until they leave would hold each of their credits at
least three cycles longer, because a beat is loaded into the egress output
register no earlier than the end of cycle ``I + 3 + k``, and that would use up
the beats in hand.

The header of each staged flit waits in the flit queue until the flit issues.
Each queued flit holds at least one staging beat whose credit is owed only at
its issue, so the 12 credits limit the queue to 12 flits and it cannot
overflow.

12.3 Result buffer and header FIFO
----------------------------------

The issue of a flit in cycle ``I`` is decided in cycle ``I - 1`` against the
registered room count, which includes the loads into the egress output
register up to the end of cycle ``I - 2``. Take FP32 flits at one every four
cycles, each completing its group (an expected count of 1), with ``egr_ready``
high. A flit issued in cycle ``J`` takes its room at the end of cycle
``J + 2``, and its beats are loaded into the output register at the ends of
cycles ``J + 7`` to ``J + 10``. The table below counts the beats held when the
issue of flit ``I`` is decided.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Flit
     - Issued in cycle
     - Beats held in cycle ``I - 1``
   * - Third before
     - ``I - 12``
     - 0, loaded at the ends of ``I - 5`` to ``I - 2``
   * - Second before
     - ``I - 8``
     - 4, the first load is at the end of ``I - 1``
   * - Previous
     - ``I - 4``
     - 4, room taken at the end of ``I - 2``
   * - Being decided
     - ``I``
     - 4 needed
   * - Total
     -
     - 12

Twelve entries in front of the output register are the least with which issue
never waits while ``egr_ready`` is high, and the buffer is built with exactly
that number. FP16 and BF16 results need two beats each, and unreduced flits
and read responses leave sooner than results (an unreduced FP32 flit is on the
ports in cycles ``I + 4`` to ``I + 7``), so FP32 results set the depth.

A header is pushed at the end of cycle ``J + 2`` and popped when the last beat
of its flit is loaded into the output register, which is at the end of cycle
``J + 10`` for a result in any format. When the issue of flit ``I`` is
decided, only the flits issued in ``I - 8`` and ``I - 4`` can still hold
headers, so the new flit makes three. The FIFO is built with four entries,
which keeps its pointers a power of two, so issue never waits for it while
``egr_ready`` is high. While egress is stalled, four one-beat read responses
fill it before the result buffer is full, and issue then waits for a header
entry.

12.4 Read bus
-------------

A bank's read data must reach the lane operand registers in one cycle. The
table below divides the cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 1111
   * - Setup uncertainty
     - -35
   * - Macro clock-to-output, 218 ps with the 10% derate
     - -240
   * - Operand register setup at SS
     - -30
   * - Clock skew, bank macro clock pins to lane operand registers
     - -100
   * - OCV of 5% on the clock and data paths
     - -50
   * - Left
     - 656

About 600 ps of this is given to the wire and repeaters, which covers a bus of
up to about 100 um from a macro pin to an operand register. The remaining
50 ps is kept as margin for the first placement. The floorplan keeps all
read-bus routes within 100 um, which is why the banks sit in the arms next to
the inner corner.

12.5 Macro hold buffers
-----------------------

Each macro input needs about 50 ps of hold at all corners. There are 1,436
macro inputs, 144 on each 128x64 macro and 142 on each 64x64 macro. With up to
five hold buffers each (HB1xp67, 0.058 um2), the channels must leave room for
about 7,200 buffers, or 420 um2. A channel serves two 128x64 macros and
takes up to 1,440 buffers or 84 um2. At a local density of 60% this is a strip
about 4.2 um wide along the 33.6 um macro edge. With the two 1.08 um halos
the hold buffers alone need 6.4 um between the pin edges of a pair, so each
channel is at least 9 um wide to leave room for the bus repeaters. The
channels are 17.28 um wide.

12.6 Scan chains
----------------

With about 9,000 flip-flops on 16 chains, each chain would hold about 560
cells. The built design has 12,110 flip-flops on 16 chains of 756 or 757
cells (run ``place-first-rtl``), so a full load takes about 7.6 us at
100 MHz. The 14 flip-flops of the ``RELEASE`` register and the 132 spare
flip-flops of section 8.4 bring the count to 12,256, or 766 cells a chain.
Release 1.4 uses two of the spare flip-flops where they stand in the
chains, so the chains are unchanged.

12.7 Spare grid and spare paths
-------------------------------

On a regular grid, the point of a grid cell farthest from the cell's centre
is a corner, half the diagonal away. For the cells of 17.928 um by
18.977 um of section 8.4 this is

.. code-block:: text

   d = sqrt(8.964^2 + 9.489^2) = 13.05 um

which leaves about 2 um under the 15 um limit for the groups that cannot
stand on their grid point. Rows stop 1.08 um from each macro, so a bank
macro (8.36 um by 33.6 um) or a table macro (8.36 um by 28 um) keeps rows
out of a band 10.52 um wide. Each row of a group is placed whole in one free
stretch of a row, so a group whose grid point falls in such a band moves to
one side of the macro, and the sites on the other side are served from the
next grid cell. The worst site is of this kind. It lies just east of the
fourth macro of bank 0, whose group moved to the west side, 14.80 um from
the group of the next grid cell to the east (spare stage report, every
fifth site sampled, run ``spare-place``).

Fewer groups do not meet the limit. The table below gives the grids of
nearby pitch targets, each placed by the spare stage on the same floorplan
and measured by its report.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 12 18 18

   * - Pitch target
     - Grid
     - Step
     - Groups
     - Half-diagonal
     - Worst distance
   * - 23 um
     - 10 by 6
     - 21.514 um x 22.140 um
     - 45
     - 15.44 um
     - 16.66 um
   * - 20 or 21 um
     - 11 by 7
     - 19.558 um x 18.977 um
     - 62
     - 13.63 um
     - 15.95 um
   * - 19 um
     - 12 by 7
     - 17.928 um x 18.977 um
     - 66
     - 13.05 um
     - 14.80 um
   * - 18 um
     - 12 by 8
     - 17.928 um x 16.605 um
     - 72
     - 12.25 um
     - 14.14 um

The 12 by 7 grid is the coarsest that meets the limit. The 45 groups of a
23 um target fail on the half-diagonal alone, and the 62 groups of the
11 by 7 grid fail beside the table macros on the bottom row.

A spare path was timed at SS with OpenSTA on the kit's slow Liberty
(SIMPLE, AO, INVBUF and SEQ, SLVT and LVT). The path runs from the QN pin
of an SDFHx1_ASAP7_75t_L through 15 um of wire to a spare
NAND2x2_ASAP7_75t_SL, through 15 um to a spare AO22x2_ASAP7_75t_SL and
through 15 um to the D pin of another SDFHx1_ASAP7_75t_L, with the other
gate inputs held at their non-controlling values. Each wire is a ladder of
ten RC sections with the platform's signal wire RC, which the flow uses for
its placement parasitics (32.3 ohm/um and 0.173 fF/um). The clock is ideal,
with a period of 1111 ps and a slew of 60 ps, so clock skew is not
included. The path carries the 35 ps setup uncertainty and a 5% late derate
on the data. The table below gives each stage.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - ps
   * - Clock to QN of the launching flip-flop, 4.5 fF
     - 92.4
   * - Wire, 15 um
     - 1.6
   * - NAND2x2_ASAP7_75t_SL, A to Y, 3.1 fF
     - 28.5
   * - Wire, 15 um
     - 0.9
   * - AO22x2_ASAP7_75t_SL, A1 to Y, 3.1 fF
     - 29.4
   * - Wire, 15 um
     - 0.9
   * - Arrival at D
     - 153.7
   * - Required time, 1111 less 35 uncertainty and 19.4 setup
     - 1056.6
   * - Slack at SS
     - +902.9

The wires themselves add only a few ps. Their main cost is the load that
they put on each driver, and the same path with no wire arrives at
113.5 ps. With RVT x1 gates (NAND2x1_ASAP7_75t_R and AO22x1_ASAP7_75t_R) it
arrives at 201.5 ps, 48 ps later, which is why the spares are SLVT x2. A
spare NAND2x2 put 15 um away into an existing connection between two
flip-flops adds 57 ps (66.6 ps from QN straight to D, 123.5 ps through the
gate). A fix on spares therefore fits on a path with about 60 ps of slack
at SS, while the design's worst path at SS has +6.1 ps (run
``signoff-1.2``).

13 Verification
===============

13.1 Testbench runs
-------------------

The self-checking testbench compares each egress beat with the reference
model. It is selected by a plusarg, and each run is named below by its value.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``test=workload``
     - Sustained contribution traffic of mixed formats and group sizes at
       full rate, sender turnaround of 3 cycles, ``egr_ready`` high. Prints
       ``FIGURE flit_interval_cycles`` and gives the full-load activity
   * - ``test=latency``
     - Isolated completing flits in each format and at each turnaround.
       Prints ``FIGURE result_latency_cycles``, the worst case
   * - ``test=idle``
     - Link up, clock running, no traffic. Gives the idle activity
   * - ``test=load25``
     - 25% offered load with mixed formats. Gives the partial-load activity
   * - ``test=forward``
     - Same-slot flits at issue distances 4 to 9 in each format, with 32
       and 11 elements, and a conflicting or rejected flit, a read or a
       completing flit between two flits of one group
   * - ``test=errors``
     - Format 3, counts 0 and 33 to 63, type 3, duplicate source, format and
       count mismatch, conflict, cut-short flits, stray beats, pauses inside
       flits, and pairs of operands whose sums are subnormal in the flit
       format or in FP32
   * - ``test=config``
     - Every register read and write, ignored writes of 0 and above 32, the
       expected-count table with mixed group sizes, writes and flushes
       behind a staged first contribution with egress stalled, and the
       contributions after a flush
   * - ``test=config +then=status``
     - Release 1.4. The run above, followed in the same simulation by the
       status case from a power-on reset of its own. ``RELEASE_STATUS``
       after reset, hits and misses in each format (empty slot, slot held
       by another group, group completed), writes with bit 1 set and clear,
       a miss and a clear in adjacent issue slots in either order, other
       decisions between releases, ``FLUSH``, a release of group 0x12,
       packets to 0x11 and 0x12 that are not releases, the 32 addresses one
       bit away from 0x12, resets, and releases in mid-traffic beside flits
       of other groups, with reads of the register beside reads of
       ``OPEN_GROUPS``
   * - ``test=backpressure``
     - ``egr_ready`` low for random and long spans, staging full and credits
       stopped, egress order
   * - ``test=reset``
     - Resets of exactly 8 cycles from a random state, in mid-traffic with
       staging full and egress stalled, in each cycle of an ingress and an
       egress flit, and a first beat in the first cycle ``ing_link_up`` is
       high. Random beats are driven while ``ing_link_up`` is low
   * - ``test=count1``
     - Expected count 1 in mixed formats, each flit completing at full
       rate, sender turnaround of 2 cycles. Prints
       ``FIGURE flit_interval_cycles``
   * - ``test=random``
     - Random mix of all of the above with sender turnarounds of 1 to 3
       cycles, gaps inside flits, resets of 8 to 12 cycles and operands near
       the subnormal and overflow limits of each format. It runs with seeds
       1 and 2

Each counterexample found by the models in Protocol models is a case in
``test=forward``, ``test=errors`` or ``test=config``. Release 1.4 runs the
same twelve runs on a copy of the sources with its patches applied (RTL,
reference model, case generator, testbench and run list), in which
``test=config`` is followed by the status case. The status case shares a
run because the sign-off rules allow at most 12 bench runs. Release 1.3's
sources stay as they are.

Every run passes on the RTL (run ``function-1.3``), and on release 1.1's
synthesized and routed netlists from three random starts and from all ones
(``signoff`` gate-level check, run ``signoff-eco2``). The table below gives
the figures that the RTL runs print (run ``function-1.3``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run
     - Measured
     - Limit
   * - ``flit_interval_cycles``
     - ``test=workload``
     - 4.00
     - 4.0
   * - ``flit_interval_cycles``
     - ``test=count1``
     - 4.00
     - 4.0
   * - ``result_latency_cycles``
     - ``test=latency``
     - 11
     - 11

For release 1.4 the runs on the patched copy, and sign-off's gate-level runs
of its synthesized netlist and of the ECO's routed netlist, are part of
``make signoff``. Every run passes in run ``signoff-1.4``, and the table
below gives the results of release 1.4's sign-off there.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Check
     - Result
     - Limit
   * - Design checks of the patched sources
     - 14 of 14 items
     - all
   * - Bench, the twelve runs with the status case
     - 15 of 15 items
     - all
   * - Gate-level runs of the synthesized and routed netlists
     - 24 of 24
     - all
   * - ``flit_interval_cycles``
     - 4.00
     - 4.0
   * - ``result_latency_cycles``
     - 11
     - 11
   * - Lines reached
     - 99.68% (630 of 632)
     - 90% at least
   * - Branches reached
     - 99.63% (270 of 271)
     - 90% at least
   * - Mutants caught, all modules
     - 96.67% (29 of 30)
     - 85% at least
   * - Mutants caught, control logic
     - 85% (17 of 20)
     - 70% at least

The lines and the branch not reached are the FP16 rounding case of section
13.3, and the four surviving mutants are those listed there.

13.2 Project scripts
--------------------

The project's own scripts measure what ``signoff`` does not, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Checks
   * - Scan shift simulation
     - Shifts a pattern through all 16 chains of the stitched netlist at
       100 MHz and compares it at ``scan_out``
   * - Four-state reset simulation
     - Icarus run with all flip-flops unknown and ``rst_n`` low for 8
       cycles. Fails if ``ing_credit``, ``ing_link_up``, ``egr_valid``,
       ``egr_link_up``, ``egr_first``, ``egr_last`` or ``egr_kind`` is
       unknown afterwards, through idle cycles and configuration reads
   * - Floorplan target script
     - Die and core against the fixed outline, utilization of the placed
       scan netlist on the L, keep-outs, pin sides, macro orientation,
       chains and routing layers
   * - Spare check
     - Every spare of the stage's report in the final database with its
       master, place, orientation, placement status and dont_touch, gate
       inputs on the group's tie net and outputs open, spare flip-flops
       with D tied, CLK from ``clk`` through buffers only, SE from
       ``scan_en``, SI and QN in the chains, die and core, and the worst
       distance from any row site to its nearest group centre, at most
       15 um. Every group's kinds and masters, in the report and in the
       database, against the table of section 8.4. With the ECO's list of
       used spares (release 1.4), every listed spare dont_touch with
       exactly its listed pins on the listed nets, every spare that is off
       its tie net listed, the used flip-flops still clocked from ``clk``
       with SE, SI and QN as before, and the worst distance from a row
       site to a group that still holds an unused cell of each kind
   * - Net proofs
     - Release 1.4. Each release 1.3 net that the ECO takes, proved by SAT
       on release 1.3's netlist against its function before mapping. The
       ECO stops on a net that is not proved
   * - ECO report
     - Release 1.4. The setup slack at SS of every net tapped or cut, on
       release 1.3's extracted database before mapping, at least 25 ps.
       The spares used and their groups, 20 in all. Setup and hold at SS
       and FF in both modes, one corner a session, through every new pin,
       every cut pin and every loaded driver, before and after the ECO,
       none negative. The ECO's wall time, at most 30 minutes
   * - Wiring comparison
     - Release 1.4. The wiring of every net of release 1.4's database
       against release 1.3's, with clock nets traced from every clock pin
       back to ``clk``. Fails when a clock net or an untouched net differs,
       or when a touched net has no wires
   * - GDS layer comparison
     - Release 1.4. XOR of every layer of release 1.4's GDS with release
       1.3's over the flat top cell. Fails when a layer other than a metal
       or via layer differs, and lists the layers that differ as the
       change's mask set
   * - LEF comparison
     - Release 1.4. Its abstract against release 1.3's, written again from
       release 1.3's database, statement by statement: header, macro
       class, size and origin, every pin's statements and port shapes, and
       the obstructions of each layer. Fails on any difference
   * - Skew and insertion
     - Clock arrival (minimum, mean, maximum) and skew at the ingress port
       registers, the egress output registers, the credit and link-up
       registers, all flip-flops and the macro clock pins, at the slow and
       fast corners
   * - SLVT share
     - SLVT cells as a share of all cells
   * - Gated share
     - Flip-flops behind a clock gate as a share of all flip-flops
   * - Power ratios
     - Idle and 25%-load standard-cell power against full load at TT
   * - IR feed points
     - Writes the feed points from the bump grid for the sign-off IR run and
       fails where a bump over the L has no strap of its rail under it

Each script fails on a missing input, a crash or an unread report.

13.3 Coverage and mutants
-------------------------

The twelve runs reach 99.7% of the RTL's lines and 99.6% of its branches
(run ``function-1.3``, on the RTL at its freeze).
The one branch not reached is the rounding of an FP16 sum up to the smallest
normal, which legal inputs cannot produce because sums of FP16 elements are
multiples of 2^-24.

Of the drawn mutants, the bench catches 29 of 30 over all modules and 17 of
20 in control logic, after three control mutants were proved equivalent and
redrawn (mutation check of run ``function-1.3``, on the RTL at its freeze).
The four survivors of the default draw are listed below. No test at the
ports can catch them, so they stand as known misses rather than as gaps that
a test could close.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port shows it
   * - Write mask bit of an idle lane stuck at 1
     - The idle lane writes a stale sum into a row element at or beyond the
       count. No flit of the same group reads it, because every flit of a
       group has one count, and a new group loads its first sums
   * - Stage B valid of one lane stuck at 1
     - The later valid bits of the lane stay set. They feed only its gate
       enables, so the valid chain, write register and history gates stay
       open, and those sum registers reload the values that they hold
   * - ``pending`` of the ingress stuck at 1
     - ``pending`` feeds only gate enables, so the ingress, group table,
       bank and egress gates stay open. Power only
   * - Operand valid inverted in one lane's control gate enable
     - Opens the lane's valid chain gate in every cycle with no row in the
       lane, where the valid bits reload the zeros that they hold

Assertions on internal signals cannot catch these mutants either. The
sign-off rules keep the testbench at the ports of ``dut``, with no ``bind``
and no hierarchical reference into the design. Each mutant is simulated on the
design as Yosys flattens it, which keeps no internal signal or instance name,
so such an assertion either fails to elaborate or is bound to nothing.
Assertions inside the RTL are removed before the mutants are drawn.
