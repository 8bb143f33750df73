=================================
Crieff-SD detector specification
=================================

Crieff-SD is the list sphere detector of a 4096-QAM cross-polar backhaul
modem. One block serves both polarizations. It takes one receive vector
every third cycle from the front end on the west, holds each frame until
the frame's channel factors are complete, and sends 24 six-bit LLRs per
vector east to the de-interleaver, exactly 3,102 cycles after the vector
arrived. The block is built flat in IHP SG13G2 at 150 MHz, with 19 kit
SRAMs, and is delivered as two floorplans of one netlist (revision A and
revision B).

This document is the specification. The ports, beat formats and register
map are in the interface notes (Crieff-SD interface, every section).

Function
========

Signal model
------------

Each vector holds the co-polar sample y1 and the cross-polar sample y2.
The channel is triangularized by a unitary factor, so that z = G y with
G = Q^H gives

* z1 = r11 x1 + r12 x2 + n1
* z2 = r22 x2 + n2

with r11 and r22 real and positive. Layer 2 (x2, the cross-polar symbol)
is detected first and layer 1 (x1, the co-polar symbol) under each of its
candidates.

Both symbols are 4096-QAM. Each axis takes the 64 odd levels -63 to +63,
so neighbouring points are 2 level units apart. The label of a level x
on one axis is the 6-bit Gray code of its index i = (x + 63) / 2, that is
i ^ (i >> 1). A symbol label is 12 bits, the I axis in bits 11 to 6 and
the Q axis in bits 5 to 0.

Detection of one vector
-----------------------

1. Rotation forms z = G y.
2. The list unit slices z2 to the nearest point s2, reads a list of
   offsets from the neighbor table, and forms K candidates for x2. The
   first candidate is always s2.
3. Search engine k takes candidate c_k, forms the layer-1 residual
   z1 - r12 c_k, slices it to s1, and enumerates up to three layer-1
   points: s1, then the nearer of its two axis neighbours, then the other.
   The first point is always streamed. The second and third are streamed
   only when their total metric is at most the radius.
4. The LLR unit takes the minimum total metric for each bit and value over
   the up to 3K streamed candidates and forms max-log LLRs.

Every vector therefore has at least K candidates.

Fixed-point rules
-----------------

All arithmetic is on integers. ``>>>`` is an arithmetic shift right (floor
division by a power of two), ``clamp(v, lo, hi)`` limits v to the range,
and ``sat16(v)`` is ``min(v, 65535)`` for non-negative v. Intermediate
values are exact unless a rule below clamps them, so an implementation
must keep enough bits to hold them.

.. list-table:: Factor set fields (16 bits each)
   :header-rows: 1

   * - field
     - name
     - format
   * - 0, 1
     - g11 I, Q
     - signed, 14 fraction bits
   * - 2, 3
     - g12 I, Q
     - signed, 14 fraction bits
   * - 4, 5
     - g21 I, Q
     - signed, 14 fraction bits
   * - 6, 7
     - g22 I, Q
     - signed, 14 fraction bits
   * - 8
     - R11
     - unsigned, r11 in quarter input units per level unit
   * - 9
     - R22
     - unsigned, as R11
   * - 10, 11
     - R12 I, Q
     - signed, as R11
   * - 12
     - INV11
     - unsigned, round(2^24 / R11)
   * - 13
     - INV22
     - unsigned, round(2^24 / R22)
   * - 14, 15
     - spare
     - ignored

R11, R22, INV11 and INV22 are used as 16-bit unsigned values, whatever
the front end puts in them. A set is 256 bits, sent as four 64-bit factor
words. Word w holds fields
4w to 4w+3, field 4w+f in bits 16f+15 to 16f. INV11 and INV22 are
computed by the front end; the block uses the fields as given, so R11 and
INV11 need not agree. For INV to fit in 16 bits, R must be at least 257.

**Rotation.** For each of z1 = g11 y1 + g12 y2 and z2 = g21 y1 + g22 y2,
with complex products (a + jb)(c + jd) = (ac - bd) + j(ad + bc), the sum
of the four real products p of each component is rounded and clamped:
``z = clamp((p + 8192) >>> 14, -32768, 32767)``.

**Slicer.** For a quarter-unit value u on one axis and its reciprocal
field INV, the estimate in sixteenths of a level unit is
``e = (u * INV) >>> 20``, the sliced level is
``s = clamp(2 * (e >>> 5) + 1, -63, 63)``, and the position inside the
decision cell is ``f = clamp(e - 16 s, -16, 15)``.

**Square.** For a quarter-unit error d, ``d' = clamp(d, -32767, 32767)``
and ``sq(d) = sat16((d' * d') >>> 12)``.

**Layer 2 (list unit).** u2 = 4 z2 per axis, sliced with INV22 to s2
(I and Q) with positions f2. The border class of an axis is 1 when
s2 = +63, 2 when s2 = -63, and 0 otherwise. The position code is
``(f2 + 16) >>> 3``, 0 to 3. The table index is
``{class_I[1:0], class_Q[1:0], pos_I[1:0], pos_Q[1:0]}``, 8 bits.

A table entry holds eight offset pairs. Pair j lies in bits 6j+5 to 6j,
with the I offset as a 3-bit signed number in bits 6j+5 to 6j+3 and the Q
offset in bits 6j+2 to 6j, counted in points (2 level units). Candidate
0 is s2. Candidate k, for k = 1 to K-1, uses pair k-1:
``c_k = clamp(s2 + 2 * offset, -63, 63)`` on each axis. Pairs K-1 to 7
are unused. The list unit also forms the layer-2 slicer error
``e2 = 4 z2 - R22 * s2`` on each axis.

**Layer-2 metric (engine).** Engine k forms
``d2 = e2 - R22 * (c_k - s2)``, which equals 4 z2 - R22 c_k, on each axis
and ``m2 = sat16(sq(d2_I) + sq(d2_Q))``.

**Layer 1 (engine).** The residual is u1 = 4 z1 - R12 c_k (complex
product), sliced with INV11 to s1 with estimate e1 on each axis. On each
axis the direction is +1 when e1 >= 16 s1 and -1 otherwise, and the
neighbour is n = s1 + 2 dir, or s1 - 2 dir when that lies beyond +63 or
-63. With ``a(x) = sq(u1 - R11 * x)`` on each axis:

* point P0 = (s1_I, s1_Q), ``m1 = sat16(a(s1_I) + a(s1_Q))``
* point PI = (n_I, s1_Q), ``m1 = sat16(a(n_I) + a(s1_Q))``
* point PQ = (s1_I, n_Q), ``m1 = sat16(a(s1_I) + a(n_Q))``

The total metric of a point is ``T = sat16(m2 + m1)``. Step 0 streams P0
with its total, always. Step 1 streams PI if m1(PI) <= m1(PQ), else PQ,
and step 2 streams the other; each of these is marked valid only when its
T is at most the radius.

**LLRs.** A candidate's 24-bit label is the layer-1 label in bits 23 to
12 and the layer-2 label in bits 11 to 0. For each label bit b, M0 and M1
are the least T over the valid candidates whose bit b is 0 and 1. With
the LLR scaling field's multiplier MUL (8 bits) and shift SH (4 bits),
``LLR_b = clamp(((M1 - M0) * MUL) >>> SH, -31, 31)``. When no candidate
has bit b at 1, LLR_b is +31, and when none has it at 0, -31. A positive
LLR favours 0. LLR_b is sent in bits 6b+5 to 6b of the east beat, in
two's complement.

The neighbor table
------------------

The table's content is loaded by configuration writes and is used as
written. For good performance entry i lists, for the decision cell and
border class that i encodes, the K-1 points nearest to the centre of the
position bin, after the sliced point, in order of distance, with edge
points listing only points inside the constellation. Outside candidates
are still clamped, and the duplicates that clamping makes do no harm to
max-log. The table is not reset and must be written before the first
frame.

Framing
=======

Beats and slots
---------------

``s_axis_tuser`` gives each beat's type: 0 a receive vector, 1 a factor
word, 2 a configuration write, 3 a configuration read. There is no
TREADY, so every beat is taken or dropped in the cycle it arrives.

Frames are set by time. After reset the input unit is unsynchronized and
drops vectors and factor words until it sees a vector with TLAST. It is
then synchronized, and the next vector opens a window of 3,072 cycles.
Window cycle 0 is that vector's cycle. Cycles 3i are the vector slots, for
i = 0 to 1,023, and cycles 3i+1 and 3i+2 are spare slots. A window closes
after its cycle 3,071, and the next vector after that opens the next
window, so frames can follow each other back to back or with any gap.

Inside a window:

* A vector in slot i is written to position i of the window's frame.
* Factor words and configuration beats use spare slots. Factor word m of
  the window (m = 0 to 127) is word m mod 4 of set m / 4. Set j serves
  vectors 32j to 32j+31.
* A configuration beat belongs to the window's frame.

Windows alternate between the two banks of the vector buffer and of the
factor store, starting with bank 0 after reset. Banks switch only when a
window closes, so at most two frames are ever live.

Errors
------

Every error sets a sticky flag in the status register. A window's frame
is still detected on its schedule after an error, so the output timing
never moves.

.. list-table::
   :header-rows: 1

   * - flag
     - case
     - what the block does
   * - CADENCE
     - inside a window, a vector in a spare slot, or a beat of another
       type in a vector slot
     - drops the beat; the position keeps its old buffer content
   * - TLAST_EARLY
     - a vector with TLAST in a slot before 1,023
     - keeps the vector; the window runs on
   * - TLAST_MISSING
     - slot 1,023 holds no vector with TLAST
     - at the close the unit becomes unsynchronized
   * - VECTOR_DROPPED
     - a vector while unsynchronized, other than in the wait after reset
     - drops it
   * - FACTOR_COUNT
     - a factor word past the 128th of a window, a factor word outside a
       window, or a window that closes with fewer than 128
     - drops the extra word; missing words leave old store content
   * - QUEUE_OVERFLOW
     - a read response finds the response queue full
     - drops the response
   * - ACCESS_DROPPED
     - a configuration beat in a cycle whose two previous cycles both
       held accepted configuration beats
     - drops the beat

A misplaced TLAST is flagged and is otherwise harmless when slot 1,023
still carries TLAST, since the unit stays synchronized. A short frame
therefore shows as TLAST_EARLY followed by TLAST_MISSING, and the unit
resynchronizes on the next TLAST after the window closes. The vectors
dropped while it waits are flagged as VECTOR_DROPPED.

Configuration beats are accepted at most two in any three consecutive
cycles. Inside a window this always holds, because the vector slots carry
vectors. Outside windows, and in the detection of the last frame of a
burst, every cycle is spare, and the front end must keep to the rule. The
limit lets the one-entry hold register of the table port and the response
queue serve every accepted access.

A few cases follow from these rules and are stated so that they can be
tested:

* A factor word outside a window sets FACTOR_COUNT, in the wait after
  reset too.
* The vector with TLAST that resynchronizes the unit after an error is
  itself dropped and sets VECTOR_DROPPED. In the wait after reset it sets
  nothing.
* A configuration beat in a vector slot sets CADENCE only, even when it
  would also have been the third in three cycles.
* A vector with TLAST in a spare slot sets CADENCE only.
* TLAST_MISSING is flagged in window cycle 3,069 and the unit leaves
  synchronization at the close. A short count of factor words is flagged
  in window cycle 3,071, so a clearing write in that cycle leaves it set.
* SYNCHRONIZED reads the state at the start of the read's cycle, and
  WINDOW_OPEN is 1 in window cycles 0 to 3,071.

Because accepted reads are at most two in three cycles and LLR beats are
at least three cycles apart, the response queue never holds more than two
responses. QUEUE_OVERFLOW therefore cannot be set by any input sequence;
the flag is kept as the guard of the queue.

Detection schedule
==================

Detection of a frame starts when its window closes, because only then
are its factors complete. Every vector is read from the buffer 3,074
cycles after it arrived, and its LLR beat leaves exactly 3,102 cycles
after it arrived, whatever K is and whatever errors occurred. A
position without an accepted vector gives an LLR beat from whatever the
buffer holds there. TLAST on the east stream marks the beat of position
1,023. The last frame of a burst is detected although no window follows
it.

The latency is counted in clock edges: a vector sampled on the west port
at edge t has its LLR beat sampled on the east port at edge t + 3,102.

.. list-table:: Latency budget, in cycles after the vector's arrival
   :header-rows: 1

   * - stage
     - cycles
     - done at
   * - window of 3,072 cycles
     - 3,072
     - 3,072
   * - window close to first buffer read
     - 2
     - 3,074
   * - buffer read and output register
     - 2
     - 3,076
   * - rotation
     - 4
     - 3,080
   * - list unit (scale, slice, table read, candidates)
     - 6
     - 3,086
   * - broadcast to engines
     - 1
     - 3,087
   * - engine set-up (residual, estimate, candidate metrics)
     - 5
     - 3,092
   * - enumeration, three steps
     - 3
     - 3,095
   * - transport to the LLR unit
     - 1
     - 3,096
   * - LLR (engine minimum, merge, subtract, scale, saturate)
     - 5
     - 3,101
   * - output register
     - 1
     - 3,102

The plan gave the engine set-up 6 cycles and the LLR unit 4. The set-up
fits in 5, so the LLR unit takes 5 and scales one third of the bits in
each of its last three cycles with one set of multipliers. Vectors reach
the detection stream at least three cycles apart, and the datapath relies
on it: a register that loads with its stage holds the vector for three
cycles, so later stages read it there without a copy.

The limit is 3,104 cycles, one frame period plus 32, which leaves 2
cycles. We keep the latency a multiple of 3, so LLR beats fall in the
input's vector slots and read responses, which follow reads in spare
slots, find the output free when frames follow back to back.

Factor sets
-----------

The detector holds two set registers: the current set, which the
rotation uses, and the next set, fetched while the current one is in use.
The current register loads from the next one as the first vector of a set
enters the detection stream. Set 0 of a frame must be in the next
register before its window closes: the
first vector is read at 3,074 and rotated from 3,076, and the free cycles
after the close (3,072 and 3,075) leave no time for four reads. Set 0 is
complete by window cycle 2,885 at the latest, since the other 124 words
need 186 cycles, and the next register is free once set 31 of the
previous frame has moved to the current register, at window cycle 2,980
when frames follow back to back. The fetch of set 0 starts at window
cycle 3,050 and ends by about 3,063. A set 0 word accepted from window cycle 3,050 on,
which only a window with a FACTOR_COUNT error can hold, may miss the
fetch, and one accepted from cycle 3,064 on is stored but not seen by
the window's frame, which uses the store's earlier content. Set j+1 is fetched while set j is in
use.

The factor store is single-ported. It is written in the spare slots of
the current window and read for the frame in detection in any cycle
without a write; it is written in at most two of any three cycles, so a
read waits at most one cycle.

Settings
--------

Writes to RADIUS and LLR_SCALE go to shadow registers. A write applies to
the frame of the window in which it arrives, including a write in the
window's last spare slot (window cycle 3,071), and a write outside windows
applies to the next window's frame. When a window closes, once its last
configuration beat has passed the input decode, the shadows are copied to
a pending set. A frame tag travels with each vector from the buffer read,
and each stage that uses a setting (the list unit for the radius, which
it broadcasts with each vector, and the LLR unit for the scaling) loads
its working copy from the pending set when the first vector of a new
frame reaches it. The last vectors of the previous frame keep their own
settings. Reads of RADIUS and LLR_SCALE return the shadows.

The table has one macro, so its writes cannot be shadowed. A list read
uses the table once for each vector, in the cycle 3,084 after the vector
arrived, which is a vector slot as the table sees it. A configuration
access that arrives in cycle t reaches the table port in cycle t + 6, a
spare slot when frames follow back to back. When it meets a list read
(after an input error or a gap between frames that is not a multiple of
3) it waits in a one-entry hold register. The order at the port is the
list read first, the held access second and a new access third. Every
access is therefore served in cycle t + 6 or t + 7. Which vectors see a
table write is stated in the interface notes (Crieff-SD interface,
section Where requests meet); a table read returns the entry as left by
every earlier accepted write.

The table is meant to be written while no frame is detected.

Reset
=====

There is one functional clock domain, ``clk``. ``rst_n`` is synchronous
and active low. It is registered once near its pin and once more in each
unit, so every unit enters and leaves reset in the same cycle; the east
port registers also clear on rst_n itself. If rst_n is sampled low at
edge t0, every unit is in reset at edges t0+2 and later, for as long as
rst_n stays low, and no output beat is sampled from edge t0+1: the east
port is idle, with tdata, tuser and tlast 0, from edge t0+1, and from the
second edge after power-up while rst_n is low. If rst_n is first sampled
high again at edge t1, the units are still
in reset at edge t1+1, and the first west beat that the block accepts is
the one sampled at edge t1+2, unless rst_n is sampled low again at that
edge.

The minimum reset length is 2 cycles: rst_n must be sampled low at two
consecutive edges. That resets every control register (valid bits, state,
counters, flags and settings), which is all that a restart needs, since
no data register is read before it is written again. Clock gates are
enabled in reset where the registers behind them need the reset; data
registers have no reset.

An LLR beat or read response not sampled by edge t0 is never sent. A
west beat sampled at edge t0 or later is dropped. A configuration access,
vector or factor word sampled in the four cycles before t0 may or may not
be written, since its pipeline is cleared.

A reset ends every window and detection. No LLR beat or read response of
an earlier request is sent after it. Afterwards the input unit is
unsynchronized, the next window uses bank 0, the status flags are clear,
and the settings return to their reset values (interface notes, register
map). The SRAM contents, the neighbor table among them, are not reset.

``scan_clk`` clocks registers only in scan shift, where no reset applies.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mode
     - source
   * - clk
     - 6.666 ns (150 MHz)
     - func
     - north pin
   * - scan_clk
     - 40 ns (25 MHz)
     - shift
     - south pin, asynchronous to clk

A kit multiplexer behind the ``clock_mux`` wrapper selects scan_clk when
test_mode is high, and one clock tree is built from its output. In func
(test_mode = 0, scan_en = 0) only clk clocks registers, and in shift
(test_mode = 1) only scan_clk does, so there is no crossing in either
mode. scan_en is not held in shift: it is timed against scan_clk with the
scan port budget of 10 ns, a quarter of the shift period, so the scan
multiplexers, the clock gates' test enables and the SRAM disables that it
drives are all timed.

Every register is a scan flop in one of 16 chains, stitched by location
after global placement. Clock gates at the units and pipeline stages take
their test enable from scan_en. The SRAMs are disabled while scan_en is
high, so shift leaves their contents; a capture cycle may write them, and
the neighbor table must be written again after a scan test.

Clock tree
----------

clk enters at the north edge and scan_clk at the south edge on one
column near the die's centre line. The clock multiplexer is fixed on that
column at the middle of the core, so both clocks travel about half the
die height to it, and one tree of kit buffers is built from its output
through the 97 clock gates (``sg13g2_slgcp_1``) to the registers and the
SRAM clock pins. scan_clk in shift takes the same tree.

Sinks
~~~~~

Both revisions have the same sinks. ``make clock-sinks`` maps them from
the placed layout (build/LEVEL/clock/sinks.tsv) and draws the built tree
over the unit colours (build/LEVEL/images/clock_tree.png).

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - note
   * - registers behind a clock gate
     - 9,794
     - 97 gates; 2 gates of 816 registers (LLR minimum and running), 17 of
       128 to 284, the rest 9 to 96
   * - ungated registers
     - 376
     - on the multiplexer's own net
   * - SRAM clock pins
     - 19
     - at the die's west, north and south edges

A gate's registers span 571 um in the median and up to 1.5 mm. The
placer left most gates near the multiplexer, a median 276 um (revision
A) and at most 936 um from the middle of their registers, because before
the tree every gate's clock pin is on the multiplexer's net.

Structure
~~~~~~~~~

* The tree's root buffer stands beside the multiplexer, and a root that
  drives a single buffer takes over that buffer's loads. Left to the tree
  builder, the root went to the middle of the sinks, 320 um west, and the
  multiplexer's output drove that wire. The buffer that the clk pin drives
  stands beside the pin. The multiplexer is the RTL's ``sg13g2_mux2_1``: a
  ``mux2_2`` was tried and was no faster with the root beside it.
* Each clock gate stands at the median of its registers before the tree
  is built. The tree builder starts the part below a gate where it suits
  that part's registers, not at the gate: at the end of the clock tree
  stage a gate stands up to 136 um (A) and 72 um (B) from the middle of
  its first loads (the stage log's ``clock gates: largest distance``).
* Above the gates, a tree of ``sg13g2_buf_16`` and ``_buf_8`` reaches the
  97 gates, the leaf clusters of ungated registers and the SRAM taps
  (about 163 loads). The tree builder splits this trunk by distance as
  well as by count, so its levels fan out 2 to 5 and it takes the root
  and three or four levels, not the two that a fanout of 8 would need.
  Below a gate, leaf buffers drive clusters of at most 8 registers within
  300 um. A gate that drives one buffer reaches 512 registers in three
  levels, so 53 gates need one buffer level below them, 42 need two and
  the two LLR gates of 816 registers need four.
* A trunk net that the tree builder leaves over the fanout limit of 8 is
  split by copies of its driver, placed beside it, so that no level is
  added.
* The tree builder's skew is bounded at 0.15 ns, its own skew and a
  reserve for routing, so that it balances the tree and spends no skew on
  timing.
* The SRAM clock pins are set ahead of the registers by a planned offset
  (below). Each SRAM takes its clock from a tap buffer on its own branch
  of the balanced tree, at the last net that the clock reaches early
  enough, with trim buffers beside the pin.
* Clock nets route on Metal2 to Metal5 like signals. The tree builder puts
  the trunk on the upper layers with wider spacing on the upper half of
  the levels, and the leaves keep the normal rules.

Insertion delay
~~~~~~~~~~~~~~~

The deepest branch sets the insertion delay, since the rest is balanced
to it. From the stage delays of the release layout and of the first
trials of this tree at the slow corner, with the sign-off derate of 5%:

.. list-table::
   :header-rows: 1

   * - part of the deepest branch
     - stages
     - expected (ns)
   * - clk pin buffer and 850 um to the multiplexer
     - 1
     - 0.18
   * - multiplexer driving the root beside it
     - 1
     - 0.22
   * - root and three trunk levels, 0.2 to 0.8 mm each
     - 4
     - 0.64
   * - clock gate driving one buffer
     - 1
     - 0.23
   * - below the LLR gates, four levels for 816 registers
     - 4
     - 0.62
   * - wire delay on the whole branch
     -
     - 0.06
   * - total
     - 11
     - 1.95

The expected mean register insertion is therefore about 1.95 ns at the
slow corner, against the target of at most 2.0 ns, with little room, and
about 0.85 ns at the fast corner. A first count gave 9 stages and 1.73
ns, because it took a fanout of 8 at every level (Design review, row
13). The minimum tree has about 1,290 leaf drivers, 234 buffers inside
the gates' trees and 25 above the gates, so about 1,550 buffers. The
tree builder's leaves average 6.5 registers, not 8, and its trunk's low
fanout adds more, so about 1,900 to 2,200 are expected against the
target of at most 2,000.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM read paths need the SRAM clock early. On revision A's release
layout at the slow corner, the worst read path (the list unit's table to
u_list.entry[31]) takes 5.560 ns from the SRAM clock to its data output,
0.377 ns to the register, a setup time of 0.437 ns and the clock
uncertainty of 0.200 ns, less a reconvergence credit of 0.112 ns. That is
6.462 ns of the 6.666 ns period, so with the SRAM clock at the registers'
mean the path would keep about 0.20 ns, below the design's worst setup
slack of +0.359 ns in release 1.1. The paths into the SRAMs have ample
room: the worst (the same table's write enable) kept 2.409 ns with the
SRAM clock 1.2 ns early.

The SRAM clock pins are therefore set 0.5 ns ahead of the registers'
mean at the slow corner (SRAM_CLOCK_OFFSET), held within 0.1 ns. The 5%
derate on the part of the two clock paths that they do not share costs
the read path about 0.13 ns more, so it keeps about 0.57 ns, and the
paths into the SRAMs keep about 3.1 ns. At the fast corner the offset
shrinks with the cell delays to about 0.2 ns. Hold into the SRAMs is
repaired with a 0.1 ns margin at both corners, and a buffer beside each
SRAM clock pin keeps its edge sharp, since the SRAMs' hold times grow
with the clock's slew (Design review, row 15).

Measured tree
~~~~~~~~~~~~~

The tree built by the flow on the layouts of commit e099fac (the tree
of release 1.2, with its buffers sized down after it was built, below),
measured by ``make clock-report`` on the routed layouts (one timing
session a corner and mode, extracted wires, the sign-off derates):

.. list-table:: Clock tree after routing (ns, least / mean / largest)
   :header-rows: 1

   * - revision, corner
     - registers
     - register skew
     - SRAMs, offset from the registers' mean
     - clock gates
     - buffers, levels
   * - A, slow
     - 1.815 / 2.047 / 2.187
     - 0.372
     - -0.592 / -0.533 / -0.476
     - 0.971 / 1.321 / 1.627
     - 2,111, 7 to 10
   * - A, fast
     - 0.791 / 0.894 / 0.939
     - 0.148
     - -0.242 / -0.202 / -0.176
     - 0.417 / 0.587 / 0.742
     - 2,111, 7 to 10
   * - B, slow
     - 1.981 / 2.141 / 2.285
     - 0.304
     - -0.546 / -0.499 / -0.440
     - 1.126 / 1.434 / 1.754
     - 2,072, 7 to 12
   * - B, fast
     - 0.871 / 0.934 / 0.990
     - 0.119
     - -0.236 / -0.217 / -0.192
     - 0.500 / 0.632 / 0.769
     - 2,072, 7 to 12

scan_clk in shift takes the same tree within 0.02 ns of clk at both
corners, with the same register skew; its mean register insertion at
the slow corner is 2.045 ns in A and 2.158 ns in B. The tree misses
three of its targets in both revisions: the mean insertion (at most 2.0
ns, against the 1.95 ns derived), the register skew at the slow corner
(at most 0.25 ns) and the buffer count (at most 2,000); the SRAM
offsets are met. The latest branches start at a clock gate that drives
the first buffer of its subtree from 103 um (A) and 72 um (B) away, and
the tree is balanced to them (signoff/pending). ``make
clock-report`` holds each figure to its target and fails on a miss
beyond its row in signoff/pending. Revision A's tree
aims at a slew of 0.18 ns on the register clock pins at the slow
corner, where the tree builder's own aim from the libraries is 92.5 ps:
on a68f283 its leaves then drove full clusters and the tree had under
2,000 buffers, where the libraries' aim gave 2,177 (1,547 leaves of 6.6
registers on average, against the 1,290 of full clusters). The 0.18 ns
aim is about 0.11 ns at the typical corner, where sign-off allows 0.15
ns. In revision B the same aim raised the register skew to 0.262 ns at
the clock tree stage and the buffer count to 2,130 on a68f283, so B
keeps the libraries' aim. The SRAM offsets at the fast corner shrink to
about -0.2 ns, as derived.

Buffer sizes
~~~~~~~~~~~~

The tree builder sizes its buffers for delay. On the tree of release 1.2
its buf_8 leaves drove their clusters with edges of about 0.05 ns at the
slow corner and its buf_16 trunk the same, where 0.15 ns at the slow
corner is about 0.09 ns at the typical, against sign-off's 0.15 ns; that
tree drew more than release 1.1's, whose leaves were 2,235 ``buf_2``
cells with a mean insertion of 2.590 ns. Trees of smaller leaf cells
asked of the tree builder drew less but came 0.2 to 0.5 ns later, with
2,200 to 2,900 buffers (runs/clock_tree.rst, Power trials). From
28dddf0 the clock tree stage takes each tree buffer one size down after
the tree is built (flow/clock_downsize.tcl), from the leaves up, where
the slow-corner slew at its loads stays at most 0.15 ns and every
register under its driver keeps an arrival inside the range that the
tree builder left, brought 0.02 ns inward in revision A. The skew does
not grow, the insertion rises only where a branch came early (by 0.022
and 0.009 ns in the mean on the trees of 28dddf0), and the SRAM taps are
made after it. On revision A's tree of 28dddf0, 1,325 buf_8 and 255
buf_16 became 658 and 113, and the tree
buffers' power in the clock tree stage estimate fell from 8.43 to 6.35
mW; in revision B from 8.40 to 6.78 mW (runs/clock_tree.rst, Power
trial: smaller clock buffers). Sign-off's power on the routed layouts
of e099fac is 67.37 mW (A) and 68.24 mW (B), under release 1.1's 68.0 and
69.1 mW, and ``make clock-power`` gives the clock network 30.02 and
30.91 mW, under release 1.1's 31.1 and 32.0 mW (recorded runs on the
layouts of e099fac, runs/signoff.rst), so both power targets are met.

In release 1.2 the LLR minimum paths kept less setup margin than in
release 1.1. In revision B the worst, u_llr.transport_total[3][10] to
u_llr.minimum[11][1][10], is launched at 1.986 ns and captured at 1.812
ns, since the two gates' trees share only the root, and it kept +0.245
ns in sign-off against +0.356 ns in release 1.1. In revision A, on its
tree of 5730746, u_llr.transport_total[0][3] to u_llr.minimum[5][1][3] is
launched at 1.981 ns and captured at 1.760 ns and kept +0.246 ns against
+0.359 ns. The clock alone does not explain the loss: in revision A the
next path, with the same gates and the same clock arrivals, kept +0.352
ns. The worst paths' data run through chains of nine to eleven
sg13g2_buf_1 repeaters, each driving five or six loads and 45 to 65 fF,
that the routed repair left because the flow's nominal extraction read
them at +0.33 ns, 0.09 ns better than sign-off's slow corner with its
capacitance times 1.12. From f4b4703 the routed repair takes the wire
capacitance of the nets near its target 12% higher; sign-off's timing on
the resulting layouts reads +0.509 ns (A) and +0.552 ns (B), with the
tree unchanged (runs/clock_tree.rst, LLR setup margin). A tree that puts
the LLR gates under one trunk branch has not been tried.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - memories
     - job
   * - input
     - sd_input
     -
     - decodes beats, keeps the window and its slot count, checks framing
   * - vector buffer
     - sd_vector_buffer
     - 16 x 256x32
     - two banks of 2 x 4 macros, one vector per address of a macro pair
   * - factor store
     - sd_factor_store
     - 2 x 256x32
     - one 64-bit word across both macros; 2 frames x 32 sets x 4 words,
       and the two set registers
   * - configuration
     - sd_config
     -
     - registers, table access, read responses
   * - frame control
     - sd_frame_control
     -
     - bank switching, the detection schedule and set fetches
   * - rotation
     - sd_rotation
     -
     - z = G y with the vector's factor set
   * - list
     - sd_list
     - 1 x 256x48
     - slices layer 2, reads the neighbor table, forms K candidates
   * - search engine
     - sd_engine, K copies
     -
     - layer-2 metric, layer-1 set-up and the enumeration
   * - LLR
     - sd_llr
     -
     - max-log LLRs over the 3K candidates, scaling and saturation
   * - output
     - sd_output
     -
     - east stream, read responses in idle cycles

Wrappers hold every kit cell that the RTL names: ``sram_256x32`` and
``sram_256x48`` (which tie A_DLY high and the BIST inputs low, and disable
the macro while scan_en is high), ``clock_gate`` (sg13g2_slgcp_1, test
enable on scan_en) and ``clock_mux``. Every SRAM output goes straight into
a register placed at the macro's pins, because the slow-corner
clock-to-output is 5.2 ns of the 6.666 ns period.

In the vector buffer, vector i of a frame lies at address i mod 256 of
macro pair i / 256 of the frame's bank; a pair holds one 64-bit vector per
address. In the factor store, word m of set j of the frame in bank b lies
at address 128b + 4j + m.

Each engine takes the broadcast from the west and keeps its own
registered copy: the residual 4 z1 - R12 s2 of the sliced layer-2 point,
R11, R12, INV11, e2, R22, the radius, and its own candidate as an offset
from s2 in points after clamping. The engine forms u1 and d2 from these
exactly, with small multipliers.
The set-up computes, as a feed-forward pipeline, the metrics of s1 and of
both neighbours, so the enumeration step, which depends on the step
before, holds only comparisons and the selection of the next point. The
engines stream each point as it is found (valid, 16-bit total, 12-bit
layer-1 label), and the layer-2 labels travel once per vector. The LLR
unit registers the minimum over the K engines for each of the 48 pairs of
bit and value before it merges that into the running minimum of the three
steps, so about 330 wires converge on it.

Sizing parameter
================

K, the number of search engines, is 4 to 9 and set once from the first
synthesis to come nearest 105,000 cells. Trial synthesis of the whole
design gave 98,717 cells at K = 5 and 110,503 at K = 6, so K is 6. Each
engine costs about 10,500 cells and its share of the LLR unit about
1,700, against the 9,000 planned, because every engine forms its own
layer-2 metric and keeps the metrics of both neighbours.

.. list-table:: Cells by unit at K = 6, synthesized at the slow corner
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - engines (6)
     - 62,964
     - 3,666
   * - LLR
     - 25,576
     - 2,511
   * - rotation
     - 10,308
     - 618
   * - list
     - 7,003
     - 932
   * - control, vector buffer and factor store
     - 4,652
     - 2,443
   * - total, with 19 macros
     - 110,503
     - 10,170

The cells take 1.45 mm2 and the macros 0.96 mm2, so revision A's core at
52% is 2,734 x 1,701 um and its die 2,754 x 1,724 um. Revision B keeps
the width and has a core of 2,734 x 1,523 um at 58%.

Floorplan
=========

The outline is a rectangle 1.6 times wider than tall, along the data flow
from west to east. The core is sized for a starting utilization of 52%
(synthesized cells and macros over the core area) in revision A. The
macros take 0.962 mm2 (18 x 49,489 um2 for the 256x32 macros and
70,850 um2 for the table). The plan's estimate of 2.9 mm2 placed gave a
core of about 3.00 x 1.87 mm. The K = 6 netlist takes 2.414 mm2 with the
macros, so the flow, which derives the outline from the netlist, makes a
core of 4.651 mm2 (2,734 x 1,701 um).

* The two vector buffer banks sit in the north-west and south-west
  corners, each two macros wide with a corridor between them (893 um)
  and four macros (475 um) high. Each pair of facing rows is placed R0
  over MX, so their pins open into one shared channel of 80 um that
  holds the output registers and the local read multiplexers. About 143
  signals leave each channel at its east end, where the bank multiplexer
  sits. A bank with its two channels is about 0.64 mm high.
* Routing corridors pass the macro rows, which close Metal2 to Metal4.
  The banks stand 60 um east of the core's west edge, their two halves
  stand 60 um apart, and a 40 um strip runs east of each bank beside its
  inner rows. Placement blockages keep all three free of cells beside
  the rows. See the corridor derivation below.
* The middle band between the banks holds the west pins and the input
  unit.
* The factor store pair lies against the south edge just east of the
  south bank, pins up, and the neighbor table against the north edge east
  of the north bank, pins down.
* Rotation and list follow east of the banks, the K engines stand in two
  columns in the centre, and the LLR and output units sit against the
  east edge, centred on the east pins.
* Macros keep R0 or MX, so their Metal2 pins face the logic. A macro
  blocks Metal1 to Metal4, and no engine wire has to cross one.

.. list-table:: Pins
   :header-rows: 1

   * - group
     - edge
     - place
   * - west stream (68 pins)
     - west
     - 0.67 to 0.88 mm from the south edge, about 3.1 um apart
   * - east stream (147 pins)
     - east
     - 0.5 to 1.2 mm from the south edge
   * - clk, rst_n
     - north
     - in this order from west to east
   * - scan_clk, scan_en, test_mode, scan_in, scan_out
     - south
     -

Revision B gives the LDPC decoder a full-width strip along the north edge.
It keeps the width and both side pin rows and lowers the north edge until
the same netlist starts at 58%, which takes about 10% of the height
(0.19 mm). The requirements call the strip about 8% of the height, which
would give only 56.5%, so the utilization target governs. The west and
east pins keep their exact coordinates, which is why both bands lie below
revision B's north edge, and the north pins keep their order. The north
bank and the table move down with the edge. In revision B the middle band
runs from 0.65 to 0.90 mm with the K = 6 netlist, which still holds the
west pins. The plan had placed them at 0.70 to 0.95 mm for a core
estimated at 1.87 mm; the synthesized netlist gives a core of 1.70 mm in
revision A and 1.52 mm in revision B, so the band moved down to fit the
narrower middle band of revision B. One
floorplan script builds both revisions from the outline and finds every
macro by query.

Signals route on Metal1 to Metal5, with Metal1 kept for pin access. The
grid has Metal1 rails, Metal5 straps over each SRAM that cross its Metal4
supply pins, TopMetal1 straps,
and TopMetal2 straps that are the block's supply pins. The static drop is
at most 3% on each rail, and the block is flat, so all of it is ours.

Routing corridors
-----------------

The rows of a bank close every vertical signal layer (Metal2 and
Metal4) over 833 um, so a net between a channel and the middle band must
pass a row at its ends or between its halves. In the first layout of the
frozen netlist the banks stood against the core's west edge with their
halves 2.4 um apart. The placer's estimate runs such nets straight
across the rows, and 189 nets joined the south bank's upper channel to
the middle band (runs/congestion.rst). Their wires crowded the 10 um
between the die edge and the banks, where the first global route
overflowed by 235 of its 304 tracks.

Past the router's layer adjustments (0.65 on Metal2, 0.15 on Metal4), a
passage offers (1 - 0.65) / 0.48 + (1 - 0.15) / 0.48 = 2.5 vertical
tracks per um. The upper channel's 189 nets, those of the lower channel
that pass the same rows and the clock and scan nets need about 110 um,
so the west corridor and the middle corridor are 60 um each. The strips
of 40 um east of the banks give another 100 tracks to nets that leave
by the channel exits. The corridors take 0.16 mm2 of the core beside the
rows, and the banks' east edge moves from 846 to 963 um.

The floorplan takes the outline as fixed figures (below), so none of
this changes the die, the core or the pins.

Outline of the frozen netlist
-----------------------------

The RTL was frozen at commit a7af285. From then on an RTL change needs
a reason from a report, a review or a failing test, written in its
commit. The first whole sign-off runs called for no RTL change. The one
change since, at e099fac, makes the east port registers clear on rst_n
itself (section Reset), as the AXI4-Stream reset rule asks; synthesis
then gives 110,284 cells, and the outlines stay as they are. Both outlines were derived from the frozen netlist (110,503
cells at K = 6): revision A's die is 1.6 times wider than tall at a
starting utilization of 52%, and revision B keeps its width and the fewest
rows that give 58%. The limits take the die areas as goals, and the
floorplan settings hold these figures fixed, so that an ECO that adds
cells moves neither the outline nor the pins.

.. list-table:: Outlines
   :header-rows: 1

   * - revision
     - die (um)
     - die area (mm2)
     - core (um)
     - core area (mm2)
     - starting utilization
   * - A (crieff_sd)
     - 2,754.24 x 1,723.68
     - 4.747
     - 2,734.08 x 1,701.00
     - 4.651
     - 51.92%
   * - B (crieff_sd_revb)
     - 2,754.24 x 1,546.02
     - 4.258
     - 2,734.08 x 1,523.34
     - 4.165
     - 57.97%

The core stands 10.08 um inside the die on the west and east and 11.34 um
on the south and north. Revision B's die is 177.66 um lower, which is
10.3% of revision A's height. Neighbouring SRAMs stand 2 um apart, because
the macros carry NWell out to their edges and the kit's rule NW.b1 asks
1.8 um of PWell between NWell regions.

The block is flat, with no hardened partition, so timing is always flat
and there is no timing across a hierarchy to check separately.

Release 1.0
-----------

Release 1.0 is commit 9516e03, whose design, constraints and flow are
those of 674a3d7. From a clean checkout at that commit,
``make signoff SIGNOFF_ARGS=--release`` built both revisions and their
views, passed our own checks, and ran the sign-off command under the
release bars, which gave SIGNOFF PASS on crieff_sd and on crieff_sd_revb
(runs/signoff.rst). The kit's extra DRC rules, which a release of
this size leaves out, timed out after 180 minutes in their own drc runs
on the release layouts; with 480 minutes allowed, the same drc runs on
the same layouts then passed on both revisions with no marker (236 and
222 minutes for the extra rules' deck). Revision A's first global route still
overflows by 14 tracks, none at the bank channels (signoff/pending), so
the release does not meet that target of this specification. The views
in views/ are those of the release layouts.

Release 1.1
-----------

Release 1.1 is commit 77fea05. Its design, constraints, flow and layouts
are those of release 1.0; ``make signoff`` no longer runs the kit's extra
DRC rules (``make extra-drc`` does) and instead fails unless both final
layouts are those on which the extra rules passed. From a clean checkout
at 77fea05, ``make signoff SIGNOFF_ARGS=--release`` rebuilt both revisions
to GDS with their views (final DEF files byte for byte those of release
1.0), passed every check of our own and the sign-off command's release
runs, SIGNOFF PASS on crieff_sd and on crieff_sd_revb, and exited zero in
113 minutes (runs/signoff.rst). Revision A's first global route still
overflows by 14 tracks, none at the bank channels (signoff/pending), so
release 1.1 does not meet that target of this specification either.

Release 1.2
-----------

Release 1.2 is commit 776c910. It carries the planned clock tree
(section Clock tree) in both revisions, with the RTL still frozen at
a7af285: revision A's tree as built at commit 5730746 (its own slew aim)
and revision B's as built at a68f283, both rebuilt byte for byte by the
flow of 776c910. The drc runs with the kit's extra rules passed on both
final layouts, and from a clean checkout at 776c910 ``make signoff
SIGNOFF_ARGS=--release`` rebuilt both revisions to GDS with their views,
passed every check of our own and the sign-off command's release runs,
SIGNOFF PASS on crieff_sd and on crieff_sd_revb, and exited zero in 121
minutes (runs/signoff.rst). Three targets of this specification stay
open in release 1.2 (signoff/pending at 776c910): both first global
routes overflow, the tree draws more power than release 1.1's (70.6 and
71.0 mW against 68.0 and 69.1 mW in sign-off), and the LLR minimum
paths keep less setup margin (+0.246 and +0.245 ns against +0.359 and
+0.356 ns). The last is mended after the release by the routed repair's
capacitance reserve (f4b4703, section Clock tree), released in 1.2.1.

Release 1.2.1
-------------

Release 1.2.1 is commit 40c06f6. Its layouts are those of f4b4703: the
clock tree, placement and routes of release 1.2, with the routed repair
reserving 12% more wire capacitance near its target. The drc runs with
the kit's extra rules passed on both final layouts, and from a clean
checkout at 40c06f6 ``make signoff SIGNOFF_ARGS=--release`` rebuilt both
revisions to GDS with their views, passed every check of our own and the
sign-off command's release runs, SIGNOFF PASS on crieff_sd and on
crieff_sd_revb, and exited zero in 113 minutes (runs/signoff.rst).
Setup slack is +0.509 ns (A) and +0.552 ns (B), above release 1.1's.
Two targets of this specification stay open in release 1.2.1
(signoff/pending at 40c06f6): both first global routes overflow (13 and
11 tracks, none at the bank channels), and the tree draws more power
than release 1.1's (70.8 and 71.3 mW against 68.0 and 69.1 mW in
sign-off).

Release 1.3
-----------

Release 1.3 is commit 485570e. Its layouts are those of e099fac, which
carry the east port reset (section Reset) in both revisions, built by
the flow of 28dddf0 unchanged. The drc runs with the kit's extra rules
passed on both final layouts, and from a clean checkout at 485570e
``make signoff SIGNOFF_ARGS=--release`` rebuilt both revisions to GDS
with their views, passed every check of our own and the sign-off
command's release runs, SIGNOFF PASS on crieff_sd and on crieff_sd_revb,
and exited zero in 63 minutes (runs/signoff.rst). Setup slack is +0.428
ns (A) and +0.443 ns (B), and power 67.37 and 68.24 mW, under release
1.1's. Four targets of this specification stay open in release 1.3
(signoff/pending at 485570e): both first global routes overflow (14 and
5 tracks, none at the bank channels), and the clock tree misses its
mean insertion, register skew and buffer count in both revisions
(section Clock tree, Measured tree). Releases 1.2.1 and earlier keep the
old east port timing, under which an LLR beat or read response could
still be sampled at the two edges after rst_n was first sampled low, and
the port showed its registers' power-up state at the second and third
edges.
