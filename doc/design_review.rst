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
       west pins narrowed to 0.70 to 0.95 mm.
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
