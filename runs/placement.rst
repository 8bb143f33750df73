=================================
First placement of both revisions
=================================

We placed the K = 6 netlist (110,503 cells with the macros) on both
floorplans with ``make place`` at commit 4edb7f7. The flow swaps every
register for its scan twin after the floorplan, stitches 16 chains by
location after global placement, repairs, and legalizes.

.. image:: ../doc/images/crieff_sd_placed.png

.. list-table::
   :header-rows: 1

   * - figure
     - crieff_sd
     - crieff_sd_revb
   * - die (um)
     - 2,754.24 x 1,723.68
     - 2,754.24 x 1,546.02
   * - core (um)
     - 2,734.08 x 1,701.00
     - 2,734.08 x 1,523.34
   * - starting utilization
     - 51.92%
     - 57.97%
   * - after scan swap
     - 55.09%
     - 61.52%
   * - after repair
     - 57%
     - 63%
   * - WNS, TNS (ns)
     - 0.000, 0.000
     - -0.366, -10.220
   * - global-route overflow
     - 0
     - 0
   * - scan chains
     - 16 of 635 to 636 flops
     - 16 of 635 to 636 flops

The first floorplan of revision B failed in the pin script: with the
netlist's real area the core is 1.70 mm high, not the 1.87 mm of the
plan's estimate, and revision B's middle band between the buffer banks
runs from 647 to 899 um, below the plan's west band of 700 to 950 um. We
moved the west band to 670 to 880 um in both revisions and changed the
specification to match. The floorplan check holds both revisions to it.

Revision A meets the period at placement. Its worst paths are in the
engines' set-up (``g_engine[3].u_engine.u1_q`` to ``error_neighbour_q``,
+0.039 ns), the stage that multiplies R11 by the sliced level and its
neighbour. In revision B the same netlist sits in a core 10% lower, and
the worst path is ``g_engine[4].u_engine.square2_i`` to
``total_centre`` (layer-2 metric plus layer-1 metric of the sliced
point), arriving at 6.493 ns against 6.127 ns required::

  Startpoint: g_engine[4].u_engine.square2_i[2]$_DFF_P_
  Endpoint: g_engine[4].u_engine.total_centre[2]$_DFF_P_
                                       6.127   data required time
                                      -6.493   data arrival time
                                      -0.366   slack (VIOLATED)

That is 0.036 ns beyond the 5% of the period that we accept at
placement. The path is the sum and saturation of three 16-bit metrics in
one stage. Timing repair after the clock tree and with extracted wires
is still to come, so it stays listed in signoff/pending until a routed
run shows whether it needs another stage.

The engine's enumeration loop (design review, finding 9) and the LLR
unit's K-way minimum (finding 10) are not among the ten worst paths of
either revision. Hold, the clock tree, routing and DRC were not run.

The early sign-off checks (constraints, exceptions and SDC in both modes)
pass on both placed DEFs, and the floorplan check passes on both and
fails each of its five deliberately broken layouts.
