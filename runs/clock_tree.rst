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
