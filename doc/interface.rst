Interface of the all-reduce engine
==================================

The engine (``reduce_engine``) takes chunks of data from up to 16 children of a
collective on four ingress channels, combines the chunks of one collective and
chunk sequence element by element, and sends the result once to each egress
port of the collective's group. The combine is an add, a maximum or a minimum
on INT32, FP32 or paired BF16 elements. This page gives everything that can be
seen at the engine's ports and registers, and at the ports of the hardened
reduction slice (``reduce_slice``). You can verify the engine from it.

Clocks and resets
-----------------

=========  =========  =====================================================
Signal     Period     Use
=========  =========  =====================================================
clk        0.833 ns   Channels, slices and every table used by traffic
pclk       10 ns      APB slave and its registers; asynchronous to ``clk``
rst_n      n/a        Core reset, active low, asserted asynchronously
presetn    n/a        APB reset, active low, asserted asynchronously
=========  =========  =====================================================

Both resets are synchronized inside the engine, so you can release them at any
time. Each reset must be held low for at least 40 ns with both clocks running,
which is four ``pclk`` cycles and 48 ``clk`` cycles. That covers the reset
synchronizers, the reset tree into the slices and both sides of every
handshake between the clocks.

A core reset (``rst_n`` alone) does the following:

- ``ingress*_ready`` and ``egress*_valid`` go low as soon as ``rst_n`` is
  asserted and stay low until 2 to 8 ``clk`` cycles after it is released. No
  beat is transferred in that time. A beat that an egress port was offering is
  withdrawn.
- Every slot becomes free, every buffer and FIFO is emptied, and every partial
  chunk on an ingress channel is discarded. The next beat that a channel
  transfers after the reset is beat 0 of a chunk. A crossbar that was part way
  through a chunk when the reset came must discard the rest of that chunk and
  resume at beat 0.
- Every group entry becomes invalid. Software must write the group table again
  after a core reset.
- Error events that were not yet carried to ``pclk`` are lost.
- The APB registers keep their values. ``STATUS.CORE_RESET`` reads 1 as soon
  as ``rst_n`` is asserted, and 0 again at most three ``pclk`` cycles after
  ``rst_n`` is released, when the core can accept table writes. An access to
  ``GROUP_CTRL`` or ``SLOT_RELEASE`` in that time ends with ``apb_pslverr``
  high and has no effect. An access to them that was waiting when the reset
  came also ends with ``apb_pslverr``.

An APB reset (``presetn`` alone) does the following:

- Every APB register returns to its reset value. An APB transfer in flight
  when ``presetn`` is asserted is abandoned, and the master must start it
  again.
- ``apb_pready`` and ``irq`` are registers with a synchronous reset. They go
  low at the first or second rising edge of ``pclk`` after ``presetn`` is
  asserted and stay low while the APB logic is in reset. At power-up they are
  undefined until ``pclk`` runs with ``presetn`` low. An access that starts
  then is completed normally once the logic leaves reset, which is at most
  three ``pclk`` cycles after ``presetn`` is released.
- Traffic, the group table and the slots are not disturbed. A group-table
  write or slot release that was in flight either takes full effect or none.
  Error events that occur while the APB logic is in reset can be lost.

Ports of reduce_engine
----------------------

===================  ======  =====  ==============================================
Port                 Dir     Width  Description
===================  ======  =====  ==============================================
clk                  in      1      Core clock
rst_n                in      1      Core reset, active low
pclk                 in      1      APB clock
presetn              in      1      APB reset, active low
ingressN_valid       in      1      Beat offered on ingress channel N (N = 0 to 3)
ingressN_ready       out     1      Engine takes a beat on channel N
ingressN_header      in      64     Header of the beat
ingressN_payload     in      256    Data of the beat
egressN_valid        out     1      Beat offered on egress port N (N = 0 to 3)
egressN_ready        in      1      Receiver takes the beat on port N
egressN_header       out     64     Header of the beat
egressN_payload      out     256    Data of the beat
apb_psel             in      1      APB select
apb_penable          in      1      APB enable
apb_pwrite           in      1      APB write
apb_paddr            in      12     APB byte address
apb_pwdata           in      32     APB write data
apb_prdata           out     32     APB read data
apb_pready           out     1      APB ready
apb_pslverr          out     1      APB error response
irq                  out     1      Error interrupt, level, high when asserted
scan_en              in      1      Scan shift enable, low in functional mode
scan_in              in      29     Scan chain inputs
scan_out             out     29     Scan chain outputs
===================  ======  =====  ==============================================

Every port but the clocks and resets is timed against its clock. Ingress and
egress ports belong to ``clk``, and APB ports and ``irq`` to ``pclk``.

Beats and chunks
----------------

A beat is transferred on a channel at a rising edge of ``clk`` at which
``valid`` and ``ready`` are both high. ``ingressN_valid`` may fall before its
beat is transferred, and the beat is then not taken. ``ingressN_ready`` is
driven from a register. A beat offered while it is high is always taken, and
the engine keeps enough buffer behind it that it can stay high at one beat
per cycle. On egress, once ``egressN_valid`` is high it stays high, with
header and payload unchanged, until the beat is taken. The only exception is
a core reset.

The header has these fields.

=======  ==========  ==================================================
Bits     Field       Meaning
=======  ==========  ==================================================
15:0     collective  Collective ID
31:16    sequence    Chunk sequence number
35:32    child       Child index (0 to 15)
37:36    op          0 add, 1 maximum, 2 minimum, 3 reserved
39:38    type        0 INT32, 1 FP32, 2 paired BF16, 3 reserved
63:40    reserved    Ignored at ingress, driven 0 at egress
=======  ==========  ==================================================

A chunk is four beats (beats 0 to 3) on one channel, in order, with equal
header bits 39:0. The payload of a beat holds eight 32-bit elements, element
``e`` in bits ``32e+31:32e``. For paired BF16 each element holds two BF16
values in its bits 15:0 and 31:16, which are combined separately. The tag of a
chunk is its collective ID and sequence.

Beats of two chunks never interleave on one channel, but idle cycles may fall
between the beats of one chunk. Note that the slice that a chunk maps to is
held for that chunk while it is idle, so other channels' chunks for that slice
wait.

Ingress compares header bits 39:0 of beats 1 to 3 with beat 0. A beat that
differs ends the chunk in progress, which is then short. The short chunk is
dropped, its slot is released (see `Slots`_), and the error ``SHORT_CHUNK`` is
raised for the channel. The differing beat is taken as beat 0 of a new chunk.

Groups and mapping
------------------

The group table has 64 entries, indexed by bits 5:0 of the collective ID. Each
entry holds:

- ``VALID``: chunks of the group are accepted.
- ``EXPECTED_MASK``: the children whose chunks make up a result.
- ``PORT_MASK``: the egress ports that receive the result.
- ``EGRESS_CHILD``: the child index that the engine puts into egress headers.
- ``BASE`` and ``WINDOW_LOG2``: the range of slot indexes that the group uses.

The engine holds 384 slots, 64 in each of six slices. A chunk with sequence
``s`` of a group with base ``b`` and window ``w = 2^WINDOW_LOG2`` uses slot
index ``i = (b + (s mod w)) mod 384``, in slice ``i mod 6`` and slot
``i div 6`` of that slice. Consecutive sequences therefore go to consecutive
slices. Software gives every active group a range of ``w`` indexes from its
base, with no two ranges overlapping. Within a group, sequence ``s`` is sent
only after the results of every sequence up to ``s - w`` have been received.
A count of ``w`` sequences in flight is not enough, because it allows ``s``
and ``s + w`` together, and they share a slot. A group whose ``PORT_MASK`` is 0
returns no results, so it must send no more than ``w`` sequences in all. Two
groups then never meet on a slot, whatever the speed of each. The tag still
holds the full sequence, so a chunk of sequence ``s + w`` that arrives while
sequence ``s`` fills the slot is a conflict, not a combine.

Ingress reads the entry once per chunk, at beat 0, and uses that reading for
all four beats. A chunk is dropped at ingress, and an error raised for the
channel, when:

================  ==================================================
Cause             Condition at beat 0
================  ==================================================
GROUP_INVALID     ``VALID`` is 0
CHILD_UNEXPECTED  the child's bit is 0 in ``EXPECTED_MASK``
BAD_OPCODE        ``op`` or ``type`` is the reserved code 3
================  ==================================================

When several conditions hold, the cause raised is the first of them in the
table.

Slots
-----

A slot is free, filling or done. Free and done slots hold no partial result
that can be used again, and done slots keep the tag and child mask of the
chunk sequence that they completed. A slot's state is held in reset registers,
so a core reset leaves every slot free. The slice classifies each chunk at its
beat 0 against the slot's state, including updates by chunks still in the
slice's pipeline, and treats beats 1 to 3 the same way. It uses the expected
mask that ingress read for the chunk, even where ``EXPECTED_MASK`` has been
written since. A mask is whole when, with the chunk's child, it holds every
child of that expected mask. The child's bit is set in the slot's mask when
beat 3 is taken.

==================================  ===============  ==========================
Slot state at beat 0                Class            Effect
==================================  ===============  ==========================
free, or done with any tag          allocate         beats stored as they are
free or done, and the chunk's       allocate-last    beats sent to egress
child is the whole expected mask                     unchanged, slot done
filling, same tag, op and type,     combine          beats combined into the
mask with the child not yet whole                    stored partial result
filling, same tag, op and type,     last             beats combined and sent
mask with the child is whole                         to egress, slot done
filling, same tag, other op or      drop             ``OP_MISMATCH``, slot kept
type
filling with another tag            drop             ``SLOT_CONFLICT``, slot
                                                     kept
==================================  ===============  ==========================

In revision A0 a chunk whose child bit is already set in a filling slot is
combined again and the mask does not change. A chunk of the same tag that
finds its slot done opens it again. A replay after completion therefore leaves
the slot filling, and the next sequence of that slot is dropped with
``SLOT_CONFLICT`` until software releases the slot.

Revision B0 drops a chunk whose child bit is already set in a slot that holds
the chunk's tag, filling or done, and raises ``REPEATED_CHILD``. The rule holds
only while the slot keeps that tag, which is until another sequence completes
there or the slot is released. A later replay opens the slot again as in A0.
B0 also sets ``ERR_STATUS.NO_FREE_SLOT`` for every ``SLOT_CONFLICT``. In B0 the
causes at a slot are taken in this order: a slot filling with another tag
gives ``SLOT_CONFLICT``, then the same tag with the child's bit set gives
``REPEATED_CHILD``, then a filling slot with another op or type gives
``OP_MISMATCH``.

A collective ID and sequence can be used again for a new reduction only after
its slot was released or taken by another tag. This holds for both revisions.
A0 would accept earlier reuse, but B0 drops it.

A chunk that ingress ends as short releases its slot if it allocated or joined
it: the slot becomes free and any partial result in it is lost. A short chunk
that was dropped leaves the slot as it was. To recover, software waits until
every chunk of the sequence that was sent before the error has reached the
engine, which is once the chunk's beat 3 has been transferred at ingress. It
then releases the slot, and only then has every child send its chunk again,
because a chunk still in flight would otherwise be combined twice in A0. A
release written after that takes effect after those chunks, which the engine
ensures because an ingress channel holds at most three beats.

Software releases a slot with ``SLOT_RELEASE``. The slot becomes free from any
state. The engine holds the release for its slice and sends it on the slice's
link at the next boundary between chunks, ahead of any chunk that starts
there later, so a chunk is never split by it. A release written while a chunk
of the same slice idles between its beats takes effect either before that
chunk or after its beat 3, never inside it. Every chunk whose beat 0 is
transferred at ingress after the write has completed sees the slot free.

Combine operations
------------------

The first chunk of a slot is stored, and each later chunk is combined with the
stored value. Every operation is commutative, so only the rounding of
floating-point adds depends on the order in which chunks reach the slice.

========  ===================================================================
Type      Rules
========  ===================================================================
INT32     Add wraps modulo 2^32. Maximum and minimum compare as signed
          two's complement.
FP32      IEEE 754 binary32. Add rounds to nearest, ties to even. Subnormal
          inputs and results are kept, never flushed. Any NaN input gives the
          quiet NaN 0x7FC00000. The sum of +inf and -inf is 0x7FC00000. An
          overflow gives an infinity of the result's sign. An exact zero sum of
          two operands of opposite sign is +0, and -0 + -0 is -0.
BF16      The same rules with 8 exponent and 7 fraction bits. The quiet NaN
          is 0x7FC0.
========  ===================================================================

For FP32 and BF16, maximum and minimum give the quiet NaN if either input is
a NaN. Otherwise they compare numerically, with -0 less than +0.

A slice takes the chunks that map to it, whatever their slots, in this order.
Chunks on one channel are taken in the order that the channel transfers them.
Chunks on different channels are taken in the order of their transfer at
ingress if beat 0 of the later chunk is transferred at least
``80 * 8 / LANES`` cycles after beat 3 of the earlier one, with every egress
port ready for the ``80 * 8 / LANES`` cycles after that beat 3. Closer chunks
can be taken in either order. Chunks of one slot are combined in the order in
which their slice takes them. ``LANES`` is read from ``CONFIG``.

Multicast and egress
--------------------

When a chunk completes a slot (class last or allocate-last), the four result
beats are sent once to every port in the group's ``PORT_MASK``. The port mask
and ``EGRESS_CHILD`` are read from the group table when the slice's multicast
request reaches the allocator, so a result that waits for a port keeps the
entry that it read then. A result whose port mask is 0 is discarded.

An egress beat carries the result's collective ID, sequence, op and type, the
group's ``EGRESS_CHILD``, and zero in bits 63:40. The four beats of one result
leave each port in order 0 to 3, with no other result's beat between them.
A slice completes its results in the order in which it takes their last
chunks, and they leave each port in that order.
Results of different slices can leave in either order.

The first beat of a result reaches each port at most 14 cycles after the
final beat of the last expected child is transferred at ingress, with no other
traffic and every port ready. The cycles are rising edges of ``clk``, counted
from the edge that transfers the final beat to the first edge at which
``egressN_valid`` is high with the first beat of that result.

The engine sustains ``min(4, 0.75 * LANES)`` beats per cycle at ingress when
16 children, four on each channel, send the same sequences in step: each
channel sends its four children's chunks of sequence ``s`` one after the
other, then those of ``s + 1``, with consecutive sequences in consecutive
slices and every egress port ready. With random traffic the rate is lower,
because the four channels' chunks then often map to the same slice.

While one result of a slice waits for an egress port that is not ready, the
slice still takes chunks that complete no result at one beat every
``8 / LANES`` cycles.

Errors and interrupt
--------------------

====  ================  =======  ===============================================
Code  Cause             Source   Raised when
====  ================  =======  ===============================================
1     GROUP_INVALID     ingress  a chunk's group entry is invalid
2     CHILD_UNEXPECTED  ingress  a chunk's child is not in the expected mask
3     BAD_OPCODE        ingress  a chunk's op or type is reserved
4     SHORT_CHUNK       ingress  a chunk ends before beat 3
5     OP_MISMATCH       slice    a chunk's op or type differs from its slot's
6     SLOT_CONFLICT     slice    a chunk's slot is filling with another tag
7     REPEATED_CHILD    slice    B0 only: a chunk's child bit is already set
====  ================  =======  ===============================================

Each dropped or short chunk raises one error, with one exception. A chunk
that the slice dropped at its beat 0 and that ingress then ends as short
raises both errors, because ingress cannot know of the slice's drop. The source code is the slice
number (0 to 5) or 8 plus the channel number. ``ERR_STATUS`` keeps a sticky bit
for each source, and ``ERR_FIRST`` the cause and source of the first error
since it was last cleared. If several errors occur in one ``clk`` cycle, each
sets its sticky bit and ``ERR_FIRST`` takes the one with the lowest source
code. ``irq`` is high while ``IRQ_ENABLE.ERR`` is 1 and any bit of
``ERR_STATUS[11:0]`` is set. An error that reaches ``ERR_STATUS`` in the same
``pclk`` cycle as a write that clears its bit leaves the bit set, and an error
that arrives with a write that clears ``ERR_FIRST`` becomes the new first
error. An error reaches the registers at most 13 ``pclk`` cycles after the
transfer at ingress of its chunk's beat 0 (for ``SHORT_CHUNK``, of the beat that
differs), with the channel and the slice otherwise idle. With no other error in
the 13 ``pclk`` cycles before, it takes at most 5.

Registers
---------

APB accesses are 32 bits wide at word addresses. Reads of addresses not listed
return 0 and writes to them are ignored, both without an error. An address
whose bits 1:0 are not 0 is taken as not listed. Reads of the write-only
registers ``GROUP_CTRL`` and ``SLOT_RELEASE`` during a core reset also end with
``apb_pslverr``.

=====  ============  ======  ============================================
Addr   Name          Access  Fields
=====  ============  ======  ============================================
0x000  ID            RO      0x41524501
0x004  CONFIG        RO      [3:0] LANES, [7:4] slices (6), [15:8] slots
                             per slice (64)
0x008  STATUS        RO      [0] CORE_RESET
0x010  ERR_STATUS    W1C     [5:0] SLICE_ERR, [11:8] INGRESS_ERR,
                             [16] NO_FREE_SLOT (reads 0 in A0)
0x014  ERR_FIRST     RO/W1C  [31] VALID (write 1 to clear the register),
                             [11:8] SOURCE, [2:0] CAUSE
0x018  IRQ_ENABLE    RW      [0] ERR
0x020  SLOT_RELEASE  WO      [2:0] SLICE, [13:8] SLOT
0x400  GROUP_CTRL    WO      [31] VALID, [27:24] PORT_MASK,
       + 8g                  [19:16] EGRESS_CHILD, [15:0] EXPECTED_MASK
0x404  GROUP_MAP     WO      [19:16] WINDOW_LOG2, [8:0] BASE
       + 8g
=====  ============  ======  ============================================

``ID`` and ``CONFIG`` are constants. ``STATUS.CORE_RESET`` is not stored but
shows the core reset, so it reads 1 after ``presetn`` while ``rst_n`` is low.
Every other register resets to 0 on ``presetn``. Write-only registers read
as 0. Bits that no field defines read as 0 and are ignored on writes.

A group entry is written in two accesses. A write to ``GROUP_MAP`` of any
entry loads a staging register in the ``pclk`` domain. A write to
``GROUP_CTRL`` of entry ``g`` then writes entry ``g`` with its own data and the
staging register's, into both copies of the table. ``GROUP_MAP`` with
``WINDOW_LOG2`` over 8 or ``BASE`` over 383 ends with ``apb_pslverr`` and has no
effect.

A ``GROUP_CTRL`` or ``SLOT_RELEASE`` write holds ``apb_pready`` low until the
core has taken it. The access then lasts at most six ``pclk`` cycles, setup
phase included, whatever the traffic on the channels and ports. A table write
is in both copies of the table when the access ends, so a later access sees
it. A release is then held for its slice, and every chunk whose beat 0 is
transferred at ingress after the access sees the slot free (see Slots). A
table entry is in use at ingress from the beat 0 of a chunk and at egress
when the slice's multicast request reaches the allocator, so a chunk in
flight during a write of its entry can see either the old or the new entry at
each of those two points. ``SLOT_RELEASE`` with ``SLICE`` over 5 ends with
``apb_pslverr`` and has no effect.

Scan
----

``scan_in[4k+c]`` and ``scan_out[4k+c]`` are chain ``c`` of slice ``k``.
``scan_in[27:24]`` and ``scan_out[27:24]`` are the top's four ``clk`` chains,
and ``scan_in[28]`` with ``scan_out[28]`` its ``pclk`` chain. Each chain holds
flops of one clock only. Synchronizer flops are not on any chain. With
``scan_en`` high both clocks run at 10 ns, every chain shifts by one flop on
each rising edge of its clock, and the RAMs take no writes. Chains may invert
the data that they shift. Note that scan leaves the design in an unknown
state, so a core reset must follow it.

The reduction slice
-------------------

``reduce_slice`` is hardened once and placed six times. Each copy sits in a
column (west or east) and a row. Slices 0, 2 and 4 are west, 1, 3 and 5 are
east, and slices ``2r`` and ``2r + 1`` share row ``r``. A west slice takes its
input link from the top and sends its output link through the feedthrough of
its east neighbour. An east slice takes its input link through the feedthrough
of its west neighbour and sends its output link to the top.

The slice registers ``rst_n`` once, like its other inputs, so it leaves reset
one cycle after ``rst_n`` rises. Every input of the slice but ``clk`` goes
straight to a register and every
output comes straight from one, so each hop between the top and a slice, or
between two slices, is one register to register path.

While the slice is in reset, ``in_credit``, ``ft_out_valid``,
``ft_credit_out``, ``out_valid``, ``mc_request`` and the three error outputs
are low. They go low at the second rising edge of ``clk`` at which ``rst_n``
is low, and they stay low up to the second rising edge at which ``rst_n`` is
high again. Any result, feedthrough word or drop that was under way when the
reset came is lost. ``ft_out_data``, ``out_data``, ``mc_group`` and
``scan_out`` are free during reset and have no defined value.

==================  ===  =====  ============================================
Port                Dir  Width  Description
==================  ===  =====  ============================================
clk                 in   1      Core clock
rst_n               in   1      Reset, active low, released synchronously to
                                ``clk``
in_valid            in   1      Link word into the input buffer
in_data             in   322    Link word
in_credit           out  1      One input-buffer entry freed
ft_in_valid         in   1      Feedthrough word, west edge
ft_in_data          in   322    Feedthrough word, west edge
ft_out_valid        out  1      Feedthrough word, east edge, one cycle later
ft_out_data         out  322    Feedthrough word, east edge
ft_credit_in        in   1      Feedthrough return, east edge
ft_credit_out       out  1      Feedthrough return, west edge, one cycle later
out_valid           out  1      Result beat
out_data            out  322    Result beat as a link word
mc_request          out  1      A result is complete in the slice
mc_group            out  6      Group index of that result
mc_grant            in   1      The top takes the oldest requested result
err_op_mismatch     out  1      One chunk dropped with ``OP_MISMATCH``
err_slot_conflict   out  1      One chunk dropped with ``SLOT_CONFLICT``
err_repeated_child  out  1      One chunk dropped with ``REPEATED_CHILD``
                                (B0; 0 in A0)
scan_en             in   1      Scan shift enable
scan_in             in   4      Scan chain inputs
scan_out            out  4      Scan chain outputs
==================  ===  =====  ============================================

A link word has these fields, with bit 0 the lowest.

=======  ==========  ===================================================
Bits     Field       Meaning
=======  ==========  ===================================================
255:0    payload     Beat data
271:256  collective  Collective ID
287:272  sequence    Chunk sequence
291:288  child       Child index
293:292  op          Operation
295:294  type        Data type
311:296  expected    Expected child mask of the group
317:312  slot        Slot in the slice. In a result beat, the slot that
                     the result's last chunk completed.
319:318  beat        Beat number in the chunk
321:320  kind        0 data beat, 1 abort, 2 release, 3 not used
=======  ==========  ===================================================

The input link carries the data beats of each chunk in order. An abort word
ends the chunk in progress as short and frees the slot named in its own
``slot`` field, as the section Slots describes. An abort with no chunk in
progress has no effect. A release word frees the slot that it names. Both take the place of a beat, between or within chunks as described
above, and carry the slot in their ``slot`` field. The top may send a word only
while it holds a credit. It holds eight after reset, spends one for every
word, and gets one back for each cycle in which ``in_credit`` is high.

The feedthrough registers ``ft_in_valid`` and ``ft_in_data`` to
``ft_out_valid`` and ``ft_out_data``, and ``ft_credit_in`` to
``ft_credit_out``, with no other effect. Its registers are reset.

When the slice takes beat 3 of a last or allocate-last chunk, and that beat
is a data beat, it raises ``mc_request`` for one cycle with ``mc_group`` set to
bits 5:0 of the collective ID. Each grant, a one-cycle pulse on ``mc_grant``,
takes the oldest requested result that has not yet been granted. The top
never grants a request before the cycle after it sees it. The slice then
drives the four result beats on ``out_valid`` and ``out_data`` in four
consecutive cycles, starting two cycles after ``mc_grant`` is high. Result
beats carry the tag, op, type and child of the chunk that completed the slot,
with ``beat`` set, ``kind`` 0 and ``expected`` 0. The top grants a slice at
most once every four cycles, and only while a requested result waits. The
slice holds at most two requested
results that are not yet granted, and stops taking input words while its
result FIFO could not hold the results of the chunks in its pipeline.

Each error output is high for one cycle for every chunk that the slice drops
with that cause.
