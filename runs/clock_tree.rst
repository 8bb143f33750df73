Clock tree insertion delay
==========================

The routed clock arrival at the registers was about 3 ns at the slow
corner, close to half the period, and the chip team has to balance its
own tree against it. We wrote ``make clock-report`` (scripts/clock_report.tcl)
to measure it: one timing session for each level, corner and mode, with
only that corner's Liberty and the extracted wires, reporting the
arrival at registers, clock gates and SRAM clock pins, the global skew,
the skew among the port registers, and the tree's buffers and levels. It
stops when a report section can't be read or a sink has no clock, and
``make clock-report-mutants`` shows it stopping on a copy of revision A's
final layout with one register's clock pin taken off its net.

Where the delay went
--------------------

On the layout of 1599720 (the same as 3d45faa), a typical register of
revision A took its clock 2.870 ns after the clk pin at the slow corner:

.. list-table::
   :header-rows: 1

   * - part
     - delay (ns)
   * - clk pin to the clock multiplexer, 1.75 mm, two ``buf_8``
     - 0.389
   * - multiplexer (``sg13g2_mux2_1``)
     - 0.214
   * - tree up to the clock gate, nine buffers
     - 1.683
   * - clock gate (``sg13g2_slgcp_1``)
     - 0.170
   * - the gate's own tree, three buffers
     - 0.414

Buffers made 81% of it and wire 5%. The placer had put the multiplexer
on the south edge beside scan_clk, so clk crossed the whole die before
the tree began, and the tree then started with an 805 um trunk from the
south edge. Metal layers were not the cause: 65% of the clock wire is on
Metal4 and Metal5, and no thicker metal is a signal layer.

Changes
-------

* The multiplexer is fixed on the clock column at the middle of the core
  (flow/pins.tcl), so both clocks travel about half the die height and
  the tree starts at the centre. Kept in 1c519f9.
* A tree of ``buf_8`` and ``buf_4`` only, without ``buf_2``, was tried on
  a copy of the flow. It took revision A's mean arrival from 2.590 to
  2.360 ns but revision B's from 2.416 to 2.483 ns, so it was not kept.
* The tree's depth (7 to 15 buffer levels) is the tree builder's own
  choice; its level settings have no effect in this router.

.. list-table:: Slow corner, clk in func (ns)
   :header-rows: 1

   * - layout
     - registers, least / mean / largest
     - SRAMs, mean
     - global skew
   * - A, 1599720
     - 2.735 / 2.870 / 3.343
     - 1.960
     - 1.581
   * - A, 1c519f9
     - 2.486 / 2.590 / 2.723
     - 1.601
     - 1.183
   * - B, 1599720
     - 2.657 / 2.791 / 3.113
     - 1.833
     - 1.391
   * - B, 1c519f9
     - 2.320 / 2.416 / 2.514
     - 1.409
     - 1.164

The fast corner and scan_clk figures are in doc/plan.rst, section Clock
tree. The SRAM clock pins still come about 1 ns before the registers,
which is most of the global skew; sign-off's clocks and timing checks
pass with it.

The planned tree of release 1.2
===============================

Release 1.1's tree was the tree builder's own, with its default
settings: 3,256 buffers in revision A, 7 to 15 levels, a mean register
insertion of 2.590 ns at the slow corner and the SRAM clock pins about
1 ns ahead of the registers, where the tree builder had spent skew on
timing. The plan (Clock tree) derives the new structure. Each version
below was judged at the clock tree stage with ``make clock-report-cts``
(placement wires, clock wires priced as Metal5, which read 0.13 ns under
the routed mean on the release layout) before it was routed.

Trials at the clock tree stage
------------------------------

Trials ran from revision A's placed layout (and B's where named) with
two or three threads, so their trees differ in detail from the flow's
at three. They used a copy of the clock tree stage with its settings
from the environment, which is not committed; the settings kept are in
flow/route.tcl and flow/layout.mk. Figures are the slow corner's,
estimated.

.. list-table::
   :header-rows: 1

   * - version
     - registers, mean (ns)
     - register skew (ns)
     - buffers
     - read
   * - release settings
     - 2.462
     - 0.223
     - 3,256
     - the routed release read 2.590, so the estimate is 0.13 ns low
   * - gates moved, skew bounded at 0.15 ns
     - 2.77 (tree builder's figure)
     - 0.08
     - 3,195
     - balanced, but every sink waits for the slowest branch
   * - SRAM pins given a clock latency of -0.6 ns and built as skew
     - 2.502
     - 0.234
     - 2,587
     - the SRAMs come 0.61 ns early, but the registers 0.23 ns later;
       the tree builder delays the rest rather than hurry the SRAMs
   * - buf_16 root and trunk, 150 um clusters, 800 um between buffers
     - 2.263
     - 0.140
     - 2,022
     - 6 buffers before a gate where 3 would do; the multiplexer drives
       320 um to the root
   * - root beside the multiplexer, clk pin buffer beside the pin
     - 1.807
     - 0.227
     - 2,174
     - the multiplexer's slow edge on the long wire was 0.2 ns
   * - gate trees built first, the trunk after
     - 2.240
     - 0.257
     - 2,091
     - buf_16 everywhere in the gate trees; not kept
   * - 300 um clusters, skew bound 0.12 ns, both revisions
     - 1.846 / 1.825
     - 0.184 / 0.214
     - 2,151 / 1,896
     - kept; 500 um gave 2,082 / 1,886 buffers and a later tree in A

Moving the gates to their registers cost 0.05 to 0.08 ns of insertion in
the trials but kept revision A's register skew under 0.25 ns (0.191
against 0.280 without the move), so the gates move. A ``mux2_2`` for
the multiplexer gained nothing once the root stood beside it, and the
RTL's ``mux2_1`` stays.

Versions through routing
------------------------

.. list-table::
   :header-rows: 1

   * - version
     - A: mean / skew / SRAM offsets (ns)
     - B: mean / skew / SRAM offsets (ns)
     - read
   * - first taps, placed at the tap net's driver
     - 1.987 / 0.246 / -0.616 to -0.497
     - 1.963 / 0.220 / -0.622 to -0.437
     - a trunk net of 16 loads (sign-off's fanout check failed), and
       the clock report stopped: the taps' nets had their cells' names,
       which the extraction's name map confuses
   * - taps only on nets with room, climbing where full
     - 2.054 / 0.201 / -0.566 to -0.388
     - 2.398 / 0.215 / -0.521 to -0.363
     - taps reached the multiplexer's net (fanout 8, 0.55 ns); taps
       since go only on nets of tree buffers
   * - full nets split by copies of their driver, by position
     - 1.931 / 0.220 / -0.577 to -0.463
     - 1.918 / 0.287 / -0.551 to -0.447
     - a copy with half the loads ran 0.29 ns ahead of the rest
   * - copies take the SRAM taps alone, trims again on global routes
     - 1.964 / 0.211 / -0.578 to -0.454
     - 1.936 / 0.234 / -0.550 to -0.444
     - kept (commit a68f283)

At the clock tree stage (``make clock-report-cts``, slow corner) the
kept version read 1.900 / 0.205 ns in revision A and 1.878 / 0.194 ns in
revision B, with the SRAM pins at -0.559 to -0.407 and -0.570 to -0.386
ns before the second trim on the global routes. The kept version, after
routing (slow corner, func):

.. code-block:: text

   crieff_sd      clk func registers insertion_ns least 1.851 mean 1.964 largest 2.061 count 10170
   crieff_sd      clk func registers skew_ns 0.211
   crieff_sd      clk func srams offset_ns least -0.578 mean -0.530 largest -0.454 spread 0.124
   crieff_sd      clk func tree buffers 2177 sg13g2_buf_1 18 sg13g2_buf_16 259 sg13g2_buf_2 229 sg13g2_buf_4 183 sg13g2_buf_8 1488
   crieff_sd_revb clk func registers insertion_ns least 1.791 mean 1.936 largest 2.025 count 10170
   crieff_sd_revb clk func registers skew_ns 0.234
   crieff_sd_revb clk func srams offset_ns least -0.550 mean -0.504 largest -0.444 spread 0.106
   crieff_sd_revb clk func tree buffers 1922 sg13g2_buf_1 11 sg13g2_buf_16 263 sg13g2_buf_2 94 sg13g2_buf_4 425 sg13g2_buf_8 1129

Power trials, and revision A at a 0.18 ns slew aim
--------------------------------------------------

Sign-off's power rose with the planned tree (runs/signoff.rst), and the
tree buffers took 15.27 mW (A) and 14.48 mW (B) of the clock network
against 11.75 and 12.57 mW in release 1.1. By cell, 255 ``buf_16`` in
the trunk and 1,198 ``buf_8`` leaves drive most of it. The tree builder
sizes leaves by load against its slew aim at the register clock pins,
92.5 ps at the slow corner (the libraries' pace), about 56 ps at the
typical corner where sign-off allows 150 ps. So the trials below raise
that aim and give the leaves smaller cells, from both revisions' placed
layouts, with the tree's settings as make variables on the command line
(``CLOCK_MAX_SLEW_<level>``, ``CLOCK_TREE_BUFFERS``,
``CLOCK_LEAF_BUFFER``, ``CLOCK_CLUSTER_DIAMETER``; flow/layout.mk), each
judged at the clock tree stage by ``make clock-report-cts`` and ``make
clock-power-estimate``. The estimate (scripts/clock_power_estimate.tcl)
prices the tree's buffers at the typical corner with placement wires and
every clock net at the clock's rate, gated or not; it is for ranking
trees, not a sign-off figure. On the trees whose sign-off power is known
it reads 1.73 to 1.76 times under make clock-power's tree buffers:
8.82 / 8.40 mW for a68f283's trees (15.27 / 14.48 in sign-off) and
6.73 / 7.13 mW for release 1.1's (11.75 / 12.57), whose clock tree stage
was rebuilt from 77fea05's flow for this.

.. list-table:: Clock tree stage, slow corner, func; A / B
   :header-rows: 1

   * - version
     - registers, mean (ns)
     - register skew, slow / fast (ns)
     - buffers
     - tree buffers, estimate (mW)
     - read
   * - a68f283 (libraries' aim, buf_16 to buf_2)
     - 1.900 / 1.878
     - 0.205 / 0.145, 0.194 / 0.107
     - 2,180 / 1,926
     - 8.82 / 8.40
     - the kept tree
   * - slew aim 0.18 ns
     - 1.876 / 1.968
     - 0.207 / 0.141, 0.262 / 0.114
     - 1,954 / 2,130
     - 8.48 / 7.85
     - A: leaves fill their clusters of 8, fewer buffers, 4% less; B:
       skew over 0.25 ns and more buffers. Kept for A only
   * - slew aim 0.18 ns, 150 um clusters
     - 2.118 / 2.074
     - 0.179 / 0.091, 0.443 / 0.225
     - 2,358 / 2,238
     - 7.91 / 6.68
     - later, more buffers; B's skew far over
   * - buf_4 leaves, trunk of buf_8 to buf_2
     - 2.162 / 2.208
     - 0.291 / 0.155, 0.205 / 0.135
     - 2,919 / 2,491
     - 7.83 / 7.52
     - buf_4 meets the 92.5 ps aim only with fewer sinks: 2,014 leaves
       in A
   * - buf_4 leaves, trunk of buf_8 to buf_2, aim 0.18 ns
     - 2.297 / 2.387
     - 0.242 / 0.113, 0.235 / 0.118
     - 2,603 / 2,697
     - 7.87 / 8.31
     - 10 to 17 levels
   * - buf_4 leaves, trunk of buf_8 to buf_2, aim 0.15 ns
     - 2.267 / 2.253
     - 0.320 / 0.150, 0.236 / 0.081
     - 2,604 / 2,637
     - 7.72 / 7.97
     - A's skew over 0.25 ns

No trial comes near release 1.1's estimate (6.73 / 7.13 mW) without
giving up the insertion target of 2.0 ns, the skew target or the buffer
count: the trees that draw least are those of smaller cells, and they
are 0.2 to 0.5 ns later and have 2,200 to 2,900 buffers. Release 1.1's
own tree drew less with 2,235 ``buf_2`` leaves and a mean insertion of
2.590 ns. The power target stays open (signoff/pending,
clock_tree_power) after these three kinds of attempt: a higher slew aim,
smaller leaf cells, and both with smaller clusters.

The slew aim of 0.18 ns does serve revision A: its leaves then drive
full clusters, and the buffer count falls under 2,000. Routed at
5730746 (``CLOCK_MAX_SLEW_crieff_sd = 0.18``; the SRAM taps aim 0.07 ns
further ahead than the placement estimate, since the first routed tree
at this aim put the SRAM pins at -0.600 to -0.456 ns with the usual
0.04), make clock-report gave, slow corner, func::

   crieff_sd clk func registers insertion_ns least 1.802 mean 1.922 largest 2.029 count 10170
   crieff_sd clk func registers skew_ns 0.226
   crieff_sd clk func srams offset_ns least -0.565 mean -0.510 largest -0.471 spread 0.094
   crieff_sd clk func tree buffers 1942 sg13g2_buf_1 3 sg13g2_buf_16 255 sg13g2_buf_2 211 sg13g2_buf_4 148 sg13g2_buf_8 1325
   crieff_sd clk func tree levels least 6 largest 9

and at the fast corner a register skew of 0.133 ns, with scan_clk the
same. Revision B's layout is unchanged: rebuilt with the new flow, its
final DEF is byte for byte that of a68f283.

``signoff run signoff/crieff_sd.toml --record`` on this layout passed
(SIGNOFF PASS crieff_sd, 30 checks; runs/signoff.rst) with 70.63 mW
against 71.51 mW on a68f283 and 68.01 mW in release 1.1; ``make
clock-power`` on that run gave the tree buffers 14.40 mW (15.27 on
a68f283, 11.75 in release 1.1) and the clock network 33.88 mW (34.79,
31.12). Setup slack fell to +0.246 ns from +0.363 ns: the worst path is
now revision A's own LLR minimum path, u_llr.transport_total[0][3] to
u_llr.minimum[5][1][3], the same kind as revision B's. Its launch clock
reaches the register at 1.981 ns through the transport gate two trunk
levels below the shared buffer clkbuf_3_2, and its capture clock at
1.760 ns through the minimum gate one level below it, so the capture
comes 0.221 ns early; the reconvergence credit gives back 0.080 ns. The
tree's shape moved the two gates apart; the slew aim is not in the
path, whose 5.7 ns of logic is the same as before. Both revisions now
keep +0.246 / +0.245 ns against +0.359 / +0.356 ns in release 1.1.

.. list-table:: Before and after, slow corner, func
   :header-rows: 1

   * - figure
     - target
     - release 1.1, A / B
     - A 5730746 / B a68f283
   * - register insertion, mean (ns)
     - at most 2.0
     - 2.590 / 2.416
     - 1.922 / 1.936
   * - register skew, slow (ns)
     - at most 0.25
     - 0.237 / 0.194
     - 0.226 / 0.234
   * - register skew, fast (ns)
     - at most 0.25
     - 0.085 / 0.087
     - 0.133 / 0.091
   * - SRAM pins from the registers' mean (ns)
     - -0.5, within 0.1
     - about -1.0, unplanned
     - -0.565 to -0.471 / -0.550 to -0.444
   * - tree buffers
     - at most 2,000
     - 3,256 / 3,420
     - 1,942 / 1,922
   * - buffer levels
     -
     - 7 to 15 / 6 to 15
     - 6 to 9 / 6 to 10
   * - scan_clk register skew, slow (ns)
     - at most 0.25
     - (not reported)
     - 0.226 / 0.234
   * - setup slack in sign-off (ns)
     - no worse
     - +0.359 / +0.356
     - +0.246 / +0.245
   * - hold slack in sign-off (ns)
     - met
     - +0.122 / +0.130
     - +0.123 / +0.126

The release's fast-corner skew figures are the registers' spread from
the same reports (least and largest at 1.058 / 1.143 and 0.994 / 1.081
ns). Sign-off's slack figures are from the recorded runs: revision A's
on its layout of 5730746, revision B's on a68f283 (runs/signoff.rst).

LLR setup margin
----------------

Sign-off's worst setup paths on the layouts of release 1.2 (A of
5730746, B of a68f283) are the LLR minimum paths, at +0.246 and
+0.245 ns against +0.359 and +0.356 ns in release 1.1. Reading the
paths in full in the recorded runs' setup reports (func, slow corner)
showed that the clock is not what sets them apart. Revision A's worst,
u_llr.transport_total[0][3] to u_llr.minimum[5][1][3], is the only path
under +0.35 ns: the next, with the same two clock gates and the same
0.22 ns between launch and capture clock, keeps +0.352 ns. Its data
path is 0.2 ns longer, because the timing repair left a chain of nine
sg13g2_buf_1 and sg13g2_inv_1 repeaters (rebuffer6007 to rebuffer16212)
between the transport total and the comparators, each driving five or
six loads and 45 to 65 fF at 0.30 to 0.52 ns a stage::

  rebuffer6010/X (sg13g2_buf_1)   6 loads  57.5 fF  0.423 ns
  rebuffer6011/X (sg13g2_buf_1)   6 loads  63.8 fF  0.509 ns
  rebuffer6012/X (sg13g2_buf_1)   6 loads  64.6 fF  0.515 ns

Revision B's worst, u_llr.transport_total[3][10] to
u_llr.minimum[11][1][10], has a chain of eleven such stages, and there
the next paths (+0.252, +0.263 ns) have them too. The flow's routed
repair read these paths at +0.333 ns (A) and +0.335 ns (B) on its
nominal extraction and so left them, since it aimed at 0.3 ns; sign-off's
slow corner takes the extraction's capacitance times 1.12, which costs
weak repeaters on loaded nets the most, and read them 0.09 ns lower.

Three changes of the routed repair (the eco stage) were run on the
routed databases of both revisions, in a worktree of 776c910, and judged
by ``signoff run signoff/LEVEL.toml --only timing`` (with power for the
second) on their final layouts:

.. list-table:: Routed repair trials, sign-off's worst slack over modes and corners
   :header-rows: 1

   * - routed repair
     - flow's setup slack, A / B (ns)
     - sign-off setup, A / B (ns)
     - sign-off hold, A / B (ns)
     - power, A / B (mW)
   * - aim 0.3 ns (release 1.2)
     - +0.338 / +0.339
     - +0.246 / +0.245
     - +0.123 / +0.126
     - 70.63 / 71.05
   * - aim 0.45 ns
     - +0.396 / +0.453
     - +0.337 / +0.365
     - +0.124 / +0.118
     - not run
   * - aim 0.5 ns
     - +0.372 / +0.468
     - +0.317 / +0.437
     - +0.124 / +0.117
     - 70.78 / 71.26
   * - aim 0.3 ns, wire capacitance near the target 12% higher (f4b4703)
     - +0.387 / +0.457
     - +0.509 / +0.552
     - +0.123 / +0.118
     - in the recorded runs below

A higher aim alone did not reach revision A's chain: at 0.5 ns the
repair's worst became an engine path that it could not lift, its second
round gained too little and was taken back, and the chain kept all but
one of its sg13g2_buf_1 (sign-off +0.317 ns). With the capacitance of
the nets near the target taken 12% higher, as sign-off's slow corner
takes it, the repair saw the chains at about +0.1 ns and mended them in
two rounds (A) and three (B). Cell area rose by 4,726 um2 in A
(2,718,011 um2) and 13,797 um2 in B (2,728,275 um2); the clock tree,
the placement and the global and detailed routes before the eco stage
are unchanged (their DEF files byte for byte those of release 1.2), so
the first global route keeps its figures, and ``make clock-report`` on
the new final layouts moved by 1 or 2 ps at most: mean register
insertion 1.922 ns (A) and 1.937 ns (B) at the slow corner, register
skew 0.225 / 0.133 ns (A) and 0.232 / 0.091 ns (B) at the slow and fast
corners, with scan_clk the same, SRAM pins -0.566 to -0.472 ns (A) and
-0.549 to -0.445 ns (B) from the registers' mean, and 1,942 and 1,922
tree buffers. The flow keeps this setting from f4b4703
(flow/eco.tcl).

Power trial: smaller clock buffers after the tree
-------------------------------------------------

The three kinds of power trial above changed what the tree builder is
asked for. This one reads what it built. On revision A's tree of
f4b4703 at the clock tree stage (slow corner, placement wires, clock
wires priced as Metal5, as ``make clock-report-cts`` prices them), the
slew at the input pins that each tree buffer drives was:

.. list-table:: Slew at the loads of each tree buffer, revision A, f4b4703, clock tree stage
   :header-rows: 1

   * - buffers
     - count
     - median (ns)
     - 90th percentile (ns)
     - largest (ns)
   * - sg13g2_buf_8 leaves
     - 1,140
     - 0.049
     - 0.059
     - 0.108
   * - sg13g2_buf_16 trunk
     - 253
     - 0.052
     - 0.077
     - 0.121
   * - sg13g2_buf_8 trunk
     - 185
     - 0.056
     - 0.082
     - 0.142

So the leaves drive their clusters of up to 8 register clock pins with
edges of about 0.05 ns, where the tree aims at 0.18 ns and sign-off
allows 0.15 ns at the typical corner (about 0.24 ns at the slow). The
tree builder sizes for delay; every size step costs the buffer's own
internal power and the input capacitance that its driver switches on
each edge, which is why the estimate put 47% of the tree's power in
the buf_8 leaves and 30% in the buf_16 trunk.

A script (not committed; the kept form is flow/clock_downsize.tcl) took
each tree buffer one size down (buf_16 to buf_8 to buf_4 to buf_2), from
the leaves up and in passes, where the slew at its loads stayed under a
limit, on the clock tree stage's database of f4b4703, and the clock
report and power estimate then read the result:

.. list-table:: Revision A, f4b4703's clock tree stage with buffers sized down afterwards; estimate, slow corner, func
   :header-rows: 1

   * - version
     - registers, mean (ns)
     - register skew, slow / fast (ns)
     - tree buffers, estimate (mW)
   * - as built
     - 1.869
     - 0.208 / 0.137
     - 8.45
   * - leaves to 0.15 ns
     - 1.905
     - 0.248 / 0.154
     - 6.51
   * - leaves and trunk to 0.15 / 0.12 ns
     - 1.993
     - 0.400 / 0.206
     - 5.21
   * - leaves to 0.15 ns, registers kept within the tree's range
     - 1.898
     - 0.208 / 0.148
     - 6.69
   * - leaves and trunk to 0.15 ns, registers kept within the range
     - 1.914
     - 0.207 / 0.132
     - 5.48
   * - leaves and trunk to 0.18 ns, registers kept within the range
     - 1.916
     - 0.192 / 0.127
     - 5.35

Sized down by slew alone, branches slow down by different amounts and the
skew grows. The kept rule takes a size step only where every register
under the buffer's driver (whose arrivals the step moves) stays within
the least and largest register arrival that the tree builder left; the
skew then holds and the insertion rises only where a branch came early.
In the flow the step runs inside the clock tree stage, after the root
is moved and before the SRAM taps are made, so that the taps aim from
the new arrivals, with the flow's own wire estimate (platform clock wire
values, heavier than Metal5's) and both corners loaded, the slow corner
setting late arrivals and slews. Routed (make clock-report, slow
corner, func; fast-corner skew after the slash; scan_clk within 11 ps):

.. list-table:: Routed trees with the step in the flow, limits 0.15 ns for leaves and trunk
   :header-rows: 1

   * - version
     - registers, mean (ns)
     - register skew (ns)
     - SRAM pins from the mean (ns)
     - buffers (buf_16 / 8 / 4 / 2 / 1)
     - tree buffers, estimate (mW)
   * - A, release 1.2.1
     - 1.922
     - 0.225 / 0.133
     - -0.566 to -0.472
     - 1,942 (255 / 1,325 / 148 / 211 / 3)
     - 8.43
   * - A, no margin
     - 1.964
     - 0.255 / 0.122
     - -0.591 to -0.463
     - 1,949 (86 / 419 / 297 / 1,137 / 10)
     - 5.95
   * - A, range brought in by 0.02 ns
     - 1.944
     - 0.233 / 0.119
     - -0.581 to -0.439
     - 1,946 (113 / 658 / 264 / 904 / 7)
     - 6.35
   * - B, release 1.2.1
     - 1.937
     - 0.232 / 0.091
     - -0.549 to -0.445
     - 1,922 (263 / 1,129 / 425 / 94 / 11)
     - 8.40
   * - B, no margin
     - 1.946
     - 0.235 / 0.090
     - -0.562 to -0.430
     - 1,924 (148 / 534 / 332 / 897 / 13)
     - 6.78
   * - B, range brought in by 0.02 ns
     - 1.928
     - 0.221 / 0.089
     - -0.556 to -0.442
     - 1,921 (199 / 1,031 / 278 / 403 / 10)
     - 7.90

Release 1.1's trees read 6.73 mW (A) and 7.13 mW (B) in the same
estimate. In revision A the margin-free tree routed 5 ps over the skew
target, since small buffers move more with the routed wires than with
the estimate, and a 0.02 ns margin kept it at 0.233 ns; in revision B,
whose range at the clock tree stage is 0.107 ns wide against A's 0.169,
the margin-free tree met the target at 0.235 ns and a 0.02 ns margin
kept most buffers at their size. (B's margin-free row is the kept
layout; a first build of the same rule, before the script took a margin,
differed in six leaf buffers and routed at 1.949 ns mean and 0.228 /
0.103 ns skew.) The flow keeps limits of 0.15 ns for leaves and trunk,
with the 0.02 ns margin in A only (flow/layout.mk, from 28dddf0). The
flow's own routed slack moved from +0.387 / +0.119 ns (setup / hold,
release 1.2.1) to +0.386 / +0.111 ns in A and from +0.457 / +0.119 to
+0.397 / +0.118 ns in B, and cell area fell by 11,908 um2 (A) and
24,687 um2 (B). The first global route overflowed by 22 tracks in A,
one of them in the 100 um exit of bank 1's second channel, and by 15
in B (13 and 11 in release 1.2.1, none at the bank channels); detailed
routing of both ended with no marker.

Recorded sign-off runs on the layouts of 28dddf0 (runs/signoff.rst)
gave SIGNOFF PASS on both, with power 67.37 mW (A) and 68.22 mW (B)
against 70.77 and 71.31 mW in release 1.2.1 and 68.0 and 69.1 mW in
release 1.1, and ``make clock-power`` on those runs gave the clock
network 30.53 and 30.99 mW (33.89 and 33.97 in release 1.2.1, 31.1 and
32.0 in release 1.1), of which the tree buffers 11.23 and 11.72 mW
(14.41 and 14.48; 11.75 and 12.57). Setup slack is +0.458 and +0.507 ns
(+0.509 and +0.552 in release 1.2.1), hold +0.116 and +0.125 ns. Both
power targets are met, and clock_tree_power has left signoff/pending.

Trees after the east port reset
-------------------------------

Commit e099fac makes the east port registers clear on rst_n itself
(plan, Reset). The flow is unchanged, and it is deterministic: a clean
build of 7dea3f6 on the same machine gave both final DEF files of
28dddf0 byte for byte. The new netlist (110,284 cells against 110,503)
placed differently, though: ``make clock-sinks`` on the placed layouts of
both commits shows the register groups of the clock gates with spans
changed by up to 430 um (the response queue's entry gates in A went from
684 to 253 um across, the factor store's command data gate in B from
277 to 695 um). The tree builder, with the same settings, then made
different trees (clock tree stage log, the same ``make`` targets):

.. list-table:: Tree builder's output, layouts of 28dddf0 against e099fac
   :header-rows: 1

   * - figure
     - A, 28dddf0
     - A, e099fac
     - B, 28dddf0
     - B, e099fac
   * - buffers created
     - 1,924
     - 2,089
     - 1,885
     - 2,056
   * - levels
     - 12
     - 12
     - 11
     - 13
   * - latency (ps, tree builder's estimate)
     - 2,376 to 2,458
     - 2,343 to 2,491
     - 1,993 to 2,096
     - 2,209 to 2,297
   * - tree builder's own skew (ps)
     - 82
     - 148
     - 103
     - 87

Routed (``make clock-report``, slow corner), the new trees give a mean
register insertion of 2.047 ns (A) and 2.141 ns (B), a register skew of
0.372 and 0.304 ns (0.148 and 0.119 ns at the fast corner) and 2,111
and 2,072 tree buffers, over the targets of 2.0 ns, 0.25 ns and 2,000
in both revisions; the SRAM clock pins stand 0.476 to 0.592 ns (A) and
0.440 to 0.546 ns (B) ahead of the registers' mean, within the target.
Revision B's typical register is reached through a trunk that runs
700 um west of the root and back; revision A's latest register lies
under the LLR minimum gate, whose subtree takes four more buffers
after the gate.

Two trials at the clock tree stage on the placed layouts of e099fac,
each routed and reported in a build folder of its own (make variables
on the command line; not kept):

* Revision B with revision A's slew aim of 0.18 ns
  (CLOCK_MAX_SLEW_crieff_sd_revb=0.18), since B's tree at the
  libraries' aim has grown to 13 levels and the aim let A's leaves drive
  full clusters: 1,908 buffers created, 10 levels; routed, mean 2.041
  ns, skew 0.343 ns, 1,968 buffers. The count is met; mean and skew are
  not.
* Revision A at the libraries' aim (CLOCK_MAX_SLEW_crieff_sd=0), since
  A's tree at 0.18 ns carries the larger own skew: tree builder's skew
  68 ps; routed, mean 2.080 ns, skew 0.188 ns, 2,173 buffers, most of
  them buf_8 (1,567), which the downsizing step kept for skew (1,826
  kept). Skew is met; mean and count are not, and the power would rise.

No setting tried meets all three targets on the new placements. The
kept layouts are those of the flow unchanged, and the three clock tree
targets are open in signoff/pending (clock_tree_insertion,
clock_tree_skew, clock_tree_buffers).

The latest register's path in each kept layout (``make clock-report``,
slow corner) shows where the time goes. In both, a clock gate
(sg13g2_slgcp_1) drives the first buffer of its subtree, a buf_16, far
from it: in A the LLR minimum gate, 103 um away, 0.286 ns for the gate
with a 0.204 ns slew and 0.251 ns for the buffer behind it; in B the
rotation unit's product gate, 72 um away, 0.263 ns with a 0.180 ns slew
and 0.244 ns. On the layouts of 28dddf0 the latest paths had their
gates 11 um (A) and 29 um (B) from a buf_8, at 0.201 and 0.188 ns with
slews of 0.090 and 0.094 ns, so gate and first buffer together took
0.409 ns in A where they now take 0.539 ns. The tree is balanced to its
latest branches, so such a branch raises the mean and the buffer count
(A's single-load buffers rose from 124 to 205). A third trial took that
cause on: after the first tree, each of the 95 gates that drives a
single tree buffer moved beside that buffer, and the tree was built
again from there (a worktree edit of flow/route.tcl in a build folder of
its own, not kept):

* Revision B: 1,870 buffers created, 11 levels, the tree builder's
  latency 2,008 to 2,089 ps and skew 80 ps, close to B's tree of
  28dddf0. Routed, mean 1.979 ns, skew 0.247 ns (0.117 ns fast), 1,898
  buffers: all three targets met, but the SRAM clock pins stand 0.438
  to 0.612 ns ahead, one of them 12 ps outside the 0.1 ns band, and the
  first global route overflows by 13 tracks.
* Revision A: 2,010 buffers created, 14 levels, latency 2,693 to 2,806
  ps, 0.35 ns later than the kept tree; not routed.

So the move mends revision B's tree but not A's, where the rebuilt tree
put other branches further out. Three different attempts have now
missed in revision A; the rows stay open with the kept layouts' figures.
Revision B's two-pass tree, with the SRAM trim brought to the routed
offsets, is the nearest to all four clock targets seen on the new
placement; adopting it needs a new layout, sign-off and extra DRC runs.

Gates beside their first loads
------------------------------

The cause named above is that the tree builder puts the first buffer of
a gate's subtree where it suits that subtree's registers, not at the
gate. On the kept layouts of e099fac, at the clock tree stage, 24 of the
97 gates in revision A stand more than 40 um from their first load, up
to 136 um (the factor store's g_word[3] gate), and 13 in revision B, up to
72 um; flow/clock_gates.tcl moves each gate to the median of its
registers, which the builder does not take as the subtree's start.
The clock tree stage now reports the largest distance from a gate to the
middle of its first loads (``clock gates: largest distance ...`` in the
stage log).

Three ways of keeping each gate beside its first loads were tried, for
every gate of both revisions, from the placed layouts of e099fac, each
in a build folder of its own, routed through the ECO stage and judged by
``make clock-report`` (slow corner, func; scan_clk within 0.02 ns). The
first is the flow's option CLOCK_GATES_TO_LOADS=1 (flow/route.tcl,
flow/clock_gates.tcl, from this commit); the other two were worktree
edits, not kept:

1. Subtrees first: the trees behind the 97 gates built alone
   (``-clk_nets`` with the gates' output nets), each gate moved to the
   middle of its first loads, then the tree above the gates.
2. The whole tree as now, each gate moved to the middle of its first
   loads, the tree then evened out by the place-and-route program's
   repair of a standing tree, on skew alone, with no rebuild.
3. The whole tree as now, each gate moved to the middle of its first
   loads, and the part above the gates built again to the gates' new
   places (the clock ports' nets and the multiplexer's output, keeping
   the subtrees): CLOCK_GATES_TO_LOADS=1. Every gate then stands within
   15 um of the middle of its first loads. The trial ran as a worktree
   edit; the option at 6c6185c gives the same clock tree stage DEF files
   byte for byte.

.. list-table:: Routed trees, slow corner (register insertion least / mean / largest and skew in ns; fast-corner skew in brackets)
   :header-rows: 1

   * - version
     - A insertion
     - A skew
     - A buffers
     - A overflow
     - B insertion
     - B skew
     - B buffers
     - B overflow
   * - kept (e099fac)
     - 1.815 / 2.047 / 2.187
     - 0.372 (0.148)
     - 2,111
     - 14
     - 1.981 / 2.141 / 2.285
     - 0.304 (0.119)
     - 2,072
     - 5
   * - 1, subtrees first
     - 1.785 / 1.994 / 2.098
     - 0.313 (0.146)
     - 1,973
     - 14
     - 2.077 / 2.222 / 2.396
     - 0.319 (0.151)
     - 2,055
     - 9
   * - 2, evened, no rebuild
     - 1.832 / 2.048 / 2.165
     - 0.333 (0.144)
     - 2,112
     - 11
     - 1.947 / 2.139 / 2.263
     - 0.317 (0.119)
     - 2,072
     - 7
   * - 3, rebuilt above the gates
     - 1.862 / 2.039 / 2.116
     - 0.254 (0.117)
     - 1,992
     - 8
     - 1.801 / 1.922 / 2.018
     - 0.217 (0.106)
     - 2,080
     - 15

Version 3 came nearest: revision B met mean insertion and skew, and
revision A the buffer count, with the SRAM pins within their band in
both. Its tree in revision A is balanced more tightly (the tree
builder's arrivals 2.080 to 2.250 ns against 2.040 to 2.280), so the
downsizing step, which keeps every register inside that range, left
more buffers at full size (165 buf_16 and 731 buf_8 against 64 and
381). Sign-off's power check on the version's final layouts
(``signoff run --only power``) and ``make clock-power`` on those runs
read:

.. list-table:: Power of version 3, typical corner, sign-off workload (mW)
   :header-rows: 1

   * - figure
     - A, version 3
     - A, kept
     - B, version 3
     - B, kept
   * - power
     - 68.66
     - 67.37
     - 67.36
     - 68.24
   * - clock network
     - 31.59
     - 30.02
     - 30.21
     - 30.91
   * - tree buffers
     - 12.25
     - 10.78
     - 10.92
     - 11.63

Revision A's power rose over its target (lower than release 1.1's 68.0
mW), and revision B's first global route over its row (15 tracks
against 5), with 8 more buffers than now. The kept trees draw less
than the last trees that met all three clock targets: on the layouts of
28dddf0 the clock network drew 30.53 mW in A and 30.99 mW in B, and
the tree buffers 11.23 and 11.72 mW (runs/signoff.rst), against 30.02
and 30.91 mW now. The downsizing step keeps every register inside the
tree builder's arrival range, and the kept trees' late branches behind
far gates widen that range, so more buffers go one size down; a tree
without such branches keeps more of its buffers large. Holding the
clock network to the kept layouts' figures therefore asks for a tree
both better balanced and smaller than any built on this netlist so
far. By role, in revision A's routed trees (buffers reached from the
multiplexer, leaves being those that drive registers only):

.. list-table:: Revision A's tree buffers by role and size (buf_16 / buf_8 / buf_4 / buf_2)
   :header-rows: 1

   * - role
     - kept tree
     - version 3
   * - leaves below the gates
     - 0 / 94 / 196 / 1,081
     - 58 / 467 / 178 / 668
   * - other buffers below the gates
     - 30 / 238 / 55 / 116
     - 77 / 244 / 48 / 70
   * - buffers above the gates
     - 33 / 67 / 30 / 96, 8 buf_1, and 66 leaves
     - 29 / 33 / 37 / 6, 10 buf_1, and 66 leaves

The difference is in the leaves: version 3's tree builder made the same
leaves, and the downsizing step, taking one buffer at a time, could not
take most of them down without pushing a register past the latest
arrival. Taking all of them down together would move every register
later by the smaller cells' delay, and the mean insertion with it.
Asking the tree builder for small leaves in version 3 (CLOCK_LEAF_BUFFER,
revision A, routed) gave more leaves and a later, wider tree: with
buf_4, mean 2.057 ns, skew 0.355 ns, 2,300 buffers, overflow 13; with
buf_2, 2.085 ns, 0.286 ns, 2,733 buffers, one SRAM pin 0.363 ns ahead
(outside its band), overflow 14. Variants of version 3, each
changing one thing for a stated cause (make variables or worktree edits
in build folders of their own, routed):

* Revision A at the libraries' slew aim, for faster leaves: mean 2.018
  ns, skew 0.236 ns, 2,041 buffers, one SRAM pin 0.602 ns ahead (2 ps
  outside its band), overflow 9.
* Revision A without the downsizing margin, for power: mean 2.060 ns,
  skew 0.276 ns, 1,989 buffers, overflow 3.
* Revision A evened by the same repair of a standing tree after the
  rebuild: the repair changed no cell.
* The buffers downsized on the first tree as well as after the rebuild,
  so that the rebuild balances small subtrees: A 2.042 ns, 0.322 ns,
  1,972; B 2.064 ns, 0.287 ns, 2,070, one SRAM pin 0.608 ns ahead,
  overflow 14; tree buffers' estimate at the clock tree stage as the
  kept tree's in A.
* Clock nets routed on Metal3 to Metal5, since the routed tree came
  later than its estimate on Metal5: A 2.086 ns, 0.235 ns, 2,033,
  overflow 16; B 2.002 ns, 0.148 ns, 2,107, overflow 3, power 68.55 mW
  and clock network 31.33 mW.
* Clock nets on Metal4 and Metal5: A 1.929 ns, 0.261 ns, 1,997,
  overflow 13, power 68.53 mW, clock network 31.38 mW; B 2.078 ns, 0.263
  ns, 2,100, overflow 6.
* Revision B with clusters of up to 400 um, for fewer leaves: 2.107 ns,
  0.254 ns, 2,162, overflow 9.
* Revision B at a 0.15 ns slew aim, for fuller leaves: 1.996 ns, 0.396
  ns, 2,057, overflow 5; at 0.18 ns for the part above the gates only
  (a buffer stands beside 26 gates at the libraries' aim): 2.332 ns,
  0.232 ns, 2,186, overflow 10; at 0.18 ns for the whole tree, at the
  clock tree stage, 2,053 buffers and a mean 0.21 ns later than version
  3's; not routed.

Revision B's count stays between 2,055 and 2,186 in every version: its
tree at the libraries' aim drives about 1,460 leaves of 7 registers,
puts a buffer beside many gates and chains buffers to delay the gates
whose subtrees are shallow (136 single-load buffers in version 3, 40 of
them at the SRAMs, against 91 in A); joining leaves under one driver
into clusters of 8 would save about 36. No version meets the clock
targets in both revisions without raising revision A's power over its
target, revision B's overflow over its row, or an SRAM pin out of its
band, so the layouts stay those of e099fac with CLOCK_GATES_TO_LOADS
at 0, and the three rows stay open with the kept layouts' figures.

Evening the routed tree, joining leaves, and leaves down together
-----------------------------------------------------------------

Further trials on the flow of 2b7fa17, each from the placed
layouts in a build folder of its own, with worktree edits that are not
committed (the figures are ``make clock-report``'s, slow corner, on the
ECO stage's layout):

* Evening the routed tree in the ECO stage, before the routed repair:
  the place-and-route program's own repair of a standing clock tree,
  judged on skew with a limit of 0.2 ns, rerouting and extracting each
  round. It counts every clock pin, so the SRAM pins' intended lead of
  0.5 ns reads as skew (0.737 ns in revision A, 0.699 ns in B, 0.633
  ns in A's version 3 tree). On the kept tree of revision A it kept one
  round (0.711 ns by its own count) that moved the registers later:
  mean 2.089 ns, skew 0.362 ns at the slow corner and 0.170 ns at the
  fast one (0.148 ns before), 2,111 buffers. On revision B's kept tree
  and on both version 3 trees (CLOCK_GATES_TO_LOADS=1) it undid its
  rounds, leaving the trees within 1 ps of their figures (B version 3:
  1.922 ns, 0.217 ns, 2,080). Not kept: the repair has no way to leave
  the SRAM lead out of the skew that it evens.
* Joining leaves. Revision B's version 3 tree drives its 9,794
  registers behind the 97 gates with 1,411 leaves, where full clusters
  of 8 would need 1,243 (revision A: 1,371), and the 376 registers
  outside the gates with 60 leaves, where 47 would do. A script took,
  within each gate's subtree, each leaf of fewer than 8 registers onto
  one of its three nearest leaves with room, where the joined registers
  stay within the cluster span, the leaf's slew within 0.15 ns and every
  register of both parents within the tree's arrival range (0.02 ns
  margin), and removed the emptied leaf and any buffer left without a
  load. On the clock tree stage's database of B's version 3 tree, whose
  leaves the downsizing step had already made small, it joined 6
  leaves at a span of 300 um (299 refused for span, 99 for slew), 8 at
  400 um, and 13 at 600 um with a 0.2 ns slew. The leaves
  are few because each gate's registers stand in groups further apart
  than a cluster's span, not because clusters are left half full
  beside one another. Not routed.
* Leaves down together (revision A, version 3): every leaf first taken
  to the smallest cell within the 0.15 ns leaf slew, then the one-at-a-
  time downsizing step within the new arrival range, for the leaf power
  that version 3 lost. The estimate's register range widened from 2.080
  to 2.250 ns to 1.987 to 2.312 ns, since a buf_2 leaf's delay follows
  its load far more than a buf_8's. Routed: mean 2.082 ns, skew 0.400
  ns (0.152 ns fast), 1,985 buffers. With the clock nets on Metal4 and
  Metal5 as well: mean 1.970 ns, skew 0.351 ns (0.145 ns fast), 2,004
  buffers, first global route 16 tracks.

* Revision A, version 3 with clock nets on Metal4 and Metal5 (mean
  1.929 ns, skew 0.261 ns, 1,997 buffers, clock network 31.38 mW), with
  the downsizing step given room for power: with no margin (changes
  kept within the tree builder's range of 1.865 to 2.032 ns), mean 1.949
  ns, skew 0.297 ns (0.111 ns fast), 2,002 buffers; with registers
  allowed 0.04 ns past the range's end, mean 1.957 ns, skew 0.305 ns
  (0.118 ns fast), 2,002 buffers. Power not run, since both miss skew.

* The tree builder's cell load share (the share of a cell's own
  capacitance limit that a tree cell may drive, an option of the tree
  builder). Below the share that binds by default, the tree takes
  stronger cells on its long nets, so that the wire moves its arrivals
  less. At 0.2 nothing changed (revision A, clock nets on Metal4 and
  Metal5: 1.929 ns, 0.261 ns, 1,997 buffers, as before). At 0.1 the
  first tree in revision A came with 1,993 buffers and a skew of 103 ps
  by the tree builder's count, against 2,089 and 148 ps; routed, with
  clock nets on Metal5 as in the flow, mean 2.028 ns, skew 0.223 ns
  (0.102 ns fast), 2,062 buffers, first global route 12 tracks; with
  clock nets on Metal4 and Metal5, mean 1.931 ns, skew 0.246 ns (0.118
  ns fast), SRAM pins -0.586 to -0.459 ns, 2,004 buffers, first global
  route 7 tracks, setup +0.404 ns and hold +0.112 ns in the flow's own
  report, and in sign-off's power check (``signoff run --only power``)
  68.27 mW, clock network 31.13 mW (``make clock-power``). At 0.05, on
  Metal4 and Metal5: mean 1.974 ns, skew 0.278 ns, 2,047 buffers. In
  revision B, at the libraries' slew aim, 0.1 left the tree as it was
  (1.922 ns, 0.217 ns, 2,080), since the slew aim binds first there.
  Revision B at a load share of 0.1 and revision A's 0.18 ns slew aim
  drew 1,982 buffers before the SRAM taps, against 2,062, but routed
  with a skew of 0.421 ns (0.164 ns fast), mean 1.957 ns and 2,019
  buffers. This trial first stopped in the clock tree stage: a fanout
  copy removed after the first split left a gap in the copies' numbers,
  and the next copy's name ran into a standing net's; the stage now
  takes the next free name (flow/route.tcl).

The same tree with the downsizing step's leaf slew limit at 0.18 ns
in place of 0.15 (the tree's own aim; about 0.11 ns at the typical
corner, where sign-off allows 0.15 ns), for smaller leaves: mean 1.937
ns, skew 0.254 ns, 2,003 buffers, power 68.43 mW, clock network 31.08
mW. The slew limit kept 143 buffers at their size instead of 273, and
106 more became buf_2, but the power in all rose.

The nearest to revision A's clock targets is the tree at a load share
of 0.1 with clock nets on Metal4 and Metal5: mean and skew met, 4
buffers over the count, and its power 0.90 mW over revision A's present
figure (67.37 mW) and 0.27 mW over release 1.1's (68.0 mW). None of
these meets all clock targets in revision A, none stays within its
power, and joining leaves cannot bring revision B's count under 2,000,
so the layouts stay those of e099fac and the rows stay open with their
figures.

Where version 3's skew lies in revision A: the registers' late arrivals
at the slow corner on the routed layout of version 3 (the build of the
first trial above, whose evening undid its round), read one by one
against the estimate on the clock tree stage's database (a script, not
committed, in the flow's own timing session; func constraints):

.. list-table::
   :header-rows: 1

   * - registers
     - estimate, least / mean / largest (ns)
     - routed, least / mean / largest (ns)
   * - 376 outside the gates
     - 2.055 / 2.198 / 2.256
     - 1.862 / 2.004 / 2.071
   * - 9,794 behind the gates
     - 2.098 / 2.206 / 2.280
     - 1.924 / 2.040 / 2.116
   * - all, 0.1% and 99.9% points
     - 2.087 / 2.279
     - 1.912 / 2.116

Routing moved every register earlier by 0.114 to 0.249 ns (mean 0.167,
standard deviation 0.020), so the routed range follows the estimate's;
the estimate's range grew from 0.170 ns at the downsizing step to 0.225
ns on the stage's database, with the SRAM taps, fanout copies and
repair after it. The skew of 0.254 ns is set by a few early registers
outside the gates (u_vector_buffer.pair_select on one leaf at 1.862 ns,
engine stage_valid registers at 1.887 and 1.909 ns); without the
earliest 0.1% the range is 0.204 ns. Mending those few leaves would
still leave the mean at 2.039 ns, which only the clock nets on Metal4
and Metal5 brought under 2.0 ns (1.929 ns), and the clock network power
at 31.38 mW or more, so revision A's tree stays bound by its power.

Targets in the clock report
---------------------------

``make clock-report`` now holds the routed tree of each revision to the
specification's targets (scripts/clock_targets.py, build/LEVEL/clock/
targets.rpt): mean register insertion at the slow corner at most 2.0 ns,
register skew at most 0.25 ns at the slow and fast corners, and the SRAM
clock pins 0.4 to 0.6 ns ahead of the registers' mean at the slow
corner, each for clk in func and scan_clk in shift, and at most 2,000
tree buffers. A miss fails unless the target's row in signoff/pending
states a figure for the revision at or above the layout's
(clock_tree_insertion ``LEVEL mean N``, clock_tree_skew ``LEVEL skew
N``, clock_tree_sram_offset ``LEVEL offsets L to H``, clock_tree_buffers
``LEVEL buffers N``); a row that states no figure for the revision, or a
miss that the layout does not have, fails, and so does a report line
that is missing or does not parse. The mean is the later of the two
clocks', which in revision B is scan_clk's 2.158 ns (clk 2.141 ns).

On the kept layouts, with the rows in place, it passes with the three
misses open; with the three rows taken out of a copy of signoff/pending
it fails on both revisions:

::

   FAIL mean register insertion, slow corner, worse of clk and scan_clk 2.047 ns misses its target (at most 2.0 ns), and no row clock_tree_insertion states it
   FAIL register skew clk slow 0.372, scan_clk slow 0.372, clk fast 0.148, scan_clk fast 0.148 ns misses its target (at most 0.25 ns), and no row clock_tree_skew states it
   FAIL clock tree buffers 2,111 misses its target (at most 2,000), and no row clock_tree_buffers states it

``make clock-targets-mutants`` (scripts/clock_targets_mutants.sh, in CI
and ``make signoff``) runs it on copies of revision A's reports with
both clocks' mean at 2.001 ns, scan_clk's fast skew at 0.251 ns, an SRAM
pin at -0.601 ns, 2,001 buffers, scan_clk's skew line taken out and
clk's spoiled, and rows under the bad mean, for another revision only,
and for an SRAM miss that the report does not have: each fails with its
message, and the bad mean within a row that covers it passes as open.
CI now runs ``make clock-report`` and its bad inputs as well.

What missed
-----------

* Revision A's tree had 2,177 buffers against the target of 2,000 at
  a68f283; clusters of 150, 300 and 500 um and trees built gate first
  left it between 2,065 and 2,180. The 0.18 ns slew aim brought it to
  1,942, and the row clock_tree_buffers left signoff/pending; on the
  layouts of e099fac the count is 2,111 (A) and 2,072 (B), and the row
  is back, with clock_tree_insertion and clock_tree_skew (Trees after
  the east port reset).
* Both revisions lost setup margin on the LLR minimum paths: +0.246 and
  +0.245 ns against +0.359 and +0.356 ns in release 1.1 (above, and
  plan, Clock tree). The routed repair keeps 0.3 ns in hand instead of
  0.2, which took revision B from +0.107 ns on the first split version.
  The LLR gates' clock paths part after the root in revision B and
  after the second trunk buffer in revision A; a tree that
  puts those gates under one trunk branch is not tried yet. One trial
  on revision A's flow of 5730746, with the transport gate's clock pin
  moved one tree level up after the tree was built (a worktree edit,
  not committed), routed with a register skew of 0.260 ns, over the
  target, and in our own timing session on its routed wires (slow
  corner, capacitance times 1.12, 5% derates; not sign-off) the worst
  LLR path kept +0.147 ns against +0.133 ns on the kept layout, so the
  skew bound, not the gate's place alone, holds this margin. Setup is
  met in both, but the margin is a loss against release 1.1, open in
  signoff/pending (clock_tree_setup_margin).
* Power stayed over release 1.1's through release 1.2.1 (Power trials
  above); the smaller clock buffers of 28dddf0 bring it under (Power
  trial: smaller clock buffers).
* The first global route overflows by 13 tracks in revision A (18 on
  a68f283) and 11 in revision B (14 and 0 in release 1.1) on the
  layouts of release 1.2.1, none at the bank channels, and by 22 (one
  in a bank channel's exit) and 15 on those of 28dddf0, and by 14 and 5,
  none at the bank channels, on those of e099fac; detailed routing ends
  without markers. See signoff/pending,
  design_review_finding_11.
* The kit's extra DRC rules run on both final layouts by ``make
  extra-drc`` (runs/signoff.rst); a layout change means running them
  again.
