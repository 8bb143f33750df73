=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second reading of the plan added one
more case. Each row gives the failing case, its severity, the fix now in
the specification (Crieff-SD detector specification) and the bench run
or layout run that covers it. Bench runs are named by their ``+test``
plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Back-to-back frames with a new LLR scaling written in frame n's
       window: the switch at the window's close reached the scaling stage
       while vectors 1,016 to 1,023 of frame n-1 were still ahead of it.
       A write in the last spare slot missed its frame.
     - high
     - A frame tag travels with each vector, every stage loads its working
       copy on the first vector of a new frame, and the pending copy waits
       until the last spare slot has passed the input decode.
     - ``settings`` (changes every frame, writes in the last spare slot,
       every vector checked)
   * - 2
     - One layer-2 metric broadcast for K candidates: with r12 = 0 and the
       layer-2 estimate 0.4 spacings from the sliced point, all totals
       were equal and every layer-2 LLR was 0.
     - high
     - The list unit broadcasts the layer-2 slicer error and R22, and each
       engine forms its own candidate's layer-2 metric.
     - ``r12_zero``
   * - 3
     - Table port collisions undecided: a held configuration access met
       the next one, with no stated order.
     - medium
     - List reads take the vector slot as the table sees it and
       configuration accesses the other two. A one-entry hold register
       serves the list read first, the held access second and a new one
       third.
     - ``table``
   * - 4
     - Factor set 0 read after the window closes, in the free cycles 3,072
       to 3,081, misses the first rotation.
     - medium
     - Two set registers, with set 0 loaded into the free one before the
       window closes.
     - ``late_factors`` (factor words in the last 192 cycles)
   * - 5
     - A short frame opened a third frame in a live bank, and frame n+2's
       factor words overwrote frame n's sets. A missing TLAST put vector
       1,024 on the address of vector 0 before its read.
     - high
     - Frames are set by 3,072-cycle windows, banks switch only when a
       window closes, TLAST is a check, and the input unit resynchronizes
       on TLAST after reset and after an error.
     - ``framing`` (short, long and misplaced-TLAST frames)
   * - 6
     - Edge points got candidates outside the constellation, and true
       neighbours were never tried.
     - medium
     - The table index carries a border class per axis, remaining outside
       candidates are clamped, and the layer-1 enumeration turns back at
       the edge.
     - ``edges``
   * - 7
     - No LLR defined when no point lies in the radius.
     - medium
     - An engine always streams its first point; the radius prunes only
       the second and third.
     - ``radius_zero``
   * - 8
     - scan_en held in both modes, so neither its net nor its budget was
       timed.
     - medium
     - shift holds only test_mode; scan_en is timed against scan_clk with
       the scan port budget.
     - sign-off timing in ``shift``; the early check
   * - 9
     - The enumeration loop took about 9.4 ns against 5.43 ns left at the
       slow corner.
     - high
     - The set-up computes the metrics of the sliced point and its
       neighbours as a feed-forward pipeline; the loop holds only
       comparisons and selection.
     - placed slow-corner timing of the engine loop (runs)
   * - 10
     - No stage for the minimum over K engines: 6.4 ns at K = 8.
     - medium
     - The K-way minimum is registered before the merge, and the LLR unit
       takes 4 cycles; the latency is 3,102 cycles.
     - placed slow-corner timing of the LLR unit (runs)
   * - 11
     - Revision B's middle band allowed bank channels of at most 67 um.
     - medium
     - 80 um channels, the bank multiplexer at the channel exits, and the
       west pins narrowed to 0.67 to 0.88 mm.
     - global routing of both revisions at the bank channels; the
       floorplan check on pin coordinates
   * - 12
     - After a burst every cycle is spare. Table reads in four consecutive
       cycles, with list reads in the first and fourth, left the fourth
       with no place in the one-entry hold register: its response never
       came, and later responses went to the wrong requests.
     - high
     - Configuration beats are accepted at most two in any three
       consecutive cycles, outside windows too. A third is dropped and
       sets ACCESS_DROPPED. The hold register and the response queue then
       serve every accepted access.
     - ``access_rate``

Clock tree of release 1.2
=========================

The planned clock tree (Crieff-SD detector specification, section Clock
tree) was reviewed before it was built into the flow, by a reviewer who
had no part in it and had the requirements, the specification with the
derivation, the tree's scripts and the first clock tree stage trials of
both revisions. The cases worked were the farthest clock gate and the
deepest gate tree, SRAM read and write paths at both corners, shift mode
through the multiplexer and revision B's lower outline. Each row gives
the case, its severity, what changed and the run that covers it. The
runs are named in runs/clock_tree.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - The derivation's stage count was low. The trunk fans out 2 to 4 a
       level, not 8, and a gate that drives one buffer reaches 512
       registers in three levels, not the LLR gates' 816. The deepest
       branch had 12 stages against the 9 derived.
     - high
     - The derivation counts the trunk's real fanout and four levels
       below the LLR gates. The target is judged on the routed clock
       report of both revisions.
     - routed clock report, both revisions and corners
   * - 14
     - The SRAM read paths kept less than planned: +0.519 ns on the
       factor store's read at the slow corner, against about 0.7 ns,
       since the plan left out the 5% derate on the unshared part of
       the capture clock. One tap ended 0.114 ns from the offset, and
       the tap script never stopped on a miss.
     - medium
     - The offset derivation includes the derate. The tap script stops
       the stage when a pin ends more than 0.1 ns from the offset.
     - clock report at the clock tree stage (SRAM lines), sign-off
       timing
   * - 15
     - Hold into the SRAMs failed before repair at both corners (-0.341
       ns slow, -0.270 ns fast, 34 pins), with slow clock edges from the
       taps' long wires (up to 878 um, 0.354 ns slew). The plan expected
       trouble at the fast corner alone.
     - high
     - A buffer beside each SRAM clock pin gives a sharp edge, and the
       hold repair after the tree keeps its 0.1 ns margin at both
       corners.
     - sign-off timing, hold at both corners
   * - 16
     - Shift mode: only clk's pin buffer moves, and the scan_clk buffer
       stays 680 um from the multiplexer. Scripts that look for the
       multiplexer as a mux2_1 would fail after a resize.
     - low
     - The multiplexer keeps the RTL's mux2_1. scan_clk is reported
       beside clk at both stages; its register skew is held to 0.25 ns.
     - clock report in shift, both stages
   * - 17
     - The trials of the two revisions came from different settings,
       and no setting had met the buffer limit on both.
     - high
     - One set of settings for both revisions, judged from one commit.
       Since 5730746 revision A has a slew aim and an SRAM shift of its
       own (flow/layout.mk), since the aim that brought A under the
       buffer limit took B's skew over 0.25 ns; both revisions are
       still built and judged from one commit.
     - clock report at the clock tree stage, both revisions
   * - 18
     - SRAM taps hung on leaf nets took them over the fanout limit of 8,
       and each tap drove the whole wire to its SRAM.
     - high
     - Where taps take a net over 8 loads, a copy of its driver takes the
       taps alone, so the registers keep their balance, and a buffer
       beside the SRAM drives the pin. Taps never go on the
       multiplexer's net.
     - sign-off electrical checks (19 of 19 on a68f283), clock report
   * - 19
     - Register skew in revision B had 0.018 ns left before routing,
       with the tree builder expecting routing to add 0.11 ns.
     - medium
     - Judged on the routed clock report: 0.211 ns (A) and 0.234 ns (B)
       at the slow corner on a68f283, 0.226 ns on A's layout of 5730746. A split of a trunk net by position
       had taken B to 0.287 ns, so splits take only SRAM taps.
     - routed clock report, both revisions
   * - 20
     - The clock gates' enable paths after the gates move: +1.701 ns at
       the slow corner and +3.148 ns at the fast corner in the trial.
     - low
     - None needed.
     - sign-off timing
   * - 21
     - The sized multiplexer (mux2_2) was not faster than the mux2_1
       (0.218 to 0.241 ns against 0.208 ns), the tap script priced
       clock wires in a way the estimate ignores, and the trims were
       tuned at the slow corner alone.
     - low
     - The mux2_1 stays. The tap script uses the flow's own estimate.
       The fast corner's SRAM offsets are reported beside the slow
       ones.
     - clock report, both corners
