Congestion at the bank channels
===============================

The first global route of the route_global stage overflowed by 262 tracks
in revision A and 751 in revision B at 3d45faa, with 42 and 7 of them
inside the south bank's upper channel and its exit (design review finding
11). Detailed routing still ended clean, because every overflowing edge
had free tracks under the router's layer adjustments (0.65 on Metal2, 0.5
on Metal3, 0.15 above). We read the router's congestion report edge by
edge and the placed design's nets at 1599720 (same layout as 3d45faa).

Cause
-----

* In revision A, 235 of the 304 tracks over capacity lay in the two
  gcell columns between the die's west edge and the banks, all vertical,
  beside the south bank's upper rows (0.50 to 0.65 mm) and the north
  bank's lower rows (1.08 to 1.22 mm). The rest sat at the east ends of
  the channels and in the 2 um gap between a row's two macros.
* Those wires joined a channel to the middle band: 189 nets from the
  south bank's upper channel and 144 from the north bank's lower one,
  mostly repair buffers and vector buffer cells (the bank multiplexer
  among them) that the placer had spread along the middle band. The
  macro rows close Metal2 to Metal4, so such a net can only pass a row at
  its ends or between its halves, while the placer's estimate runs it
  straight across.
* In revision B, whose middle band is 0.25 mm high, the rotation unit
  fills that band, and its wires also crowded the band's east mouth.

Attempts
--------

Each was judged at the route_global stage. Overflow is the router's
total over layers after its first route.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - A
     - B
   * - 3d45faa
     - none
     - 262
     - 751
   * - 1
     - vector buffer cells held to the channels and a 100 um exit strip
       (an inclusive region)
     - 77,963
     - 71,717
   * - 2
     - west corridor of 40 um instead
     - 48
     - 40
   * - 3
     - 2, and the placer reads the router's layer adjustments
     - 7
     - 32
   * - 4
     - 3, and 20 um strips east of the banks
     - 18
     - 46
   * - 5
     - 4, and routability-driven placement
     - 35
     - 52
   * - 6
     - 4 with a 60 um west corridor, a 20 um middle corridor and the clock
       multiplexer at the core's centre
     - 143
     - 150
   * - 7
     - 6 without the middle corridor
     - 28
     - 30
   * - 8
     - 7 with a 40 um middle corridor
     - 13
     - 8
   * - 9
     - 60 um middle corridor, 40 um strips (kept, 1c519f9)
     - 14
     - 0
   * - 10
     - 9 with a 40 um middle corridor
     - 26
     - 16
   * - 11
     - 9 with density capped at 30% in the middle band's 15 um next to
       each bank, where the corridors' wires turn
     - 14
     - 13

Run 1 failed because the region excluded every cell outside its group
from the channels, and the scan swap replaces the flops after the group is
made, so the output registers left the channels. Run 6's 20 um middle
corridor drew the clock and channel wires of both halves and overflowed
by 85 tracks on its own. The figures move by 10 to 20 tracks between
runs whose settings differ only slightly, which is about the size of the
remainder.

Result
------

At 1c519f9 the first route overflows by 14 tracks in revision A and none
in revision B, with none inside a bank channel or its 100 um exit in
either (``make check-congestion``):

::

    crieff_sd:      first global route: overflow 14 tracks by layer; the report's 13 gcell edges hold 11 over all layers
                    OPEN overflow 14 tracks, 0 at the bank channels, listed as design_review_finding_11
    crieff_sd_revb: first global route: overflow 0 tracks by layer; the report's 1 gcell edges hold 1 over all layers
                    PASS first global route without overflow, and none at the bank channels

Revision A's report places 11 of the 14 tracks, one or two on each edge,
over the adjusted capacity with free tracks left: five round the south
bank's north-east corner, three at the middle corridor's edges beside the
same rows, and the rest scattered over the middle band, the LLR unit,
the area of the east pins and the north bank's exit. The router ends its rounds once every overflowing edge
has free tracks, so it leaves them. Detailed routing ends with no marker,
and timing after the ECO is +0.228 ns (A) and +0.216 ns (B) for setup and
+0.117 and +0.116 ns for hold at the flow's own corners.

Run 11 aimed at the edges where the remaining tracks sit, at the top of
the south bank's rows, and left revision A unchanged while revision B
gained 13, so it was not kept. Revision A stays listed as
design_review_finding_11 in signoff/pending, with its best figure of 7
tracks (run 3) and 14 in the kept layout.
