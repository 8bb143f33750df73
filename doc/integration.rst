======================
Integrating Crieff-SD
======================

Crieff-SD is delivered as a flat hard block in two revisions of one
netlist. Revision A (``crieff_sd``) takes the full outline. Revision B
(``crieff_sd_revb``) has the same width and a lower north edge, which
leaves a full-width strip for the LDPC decoder. Both are clocked at
150 MHz by clk and, in scan shift, at 25 MHz by scan_clk. The committed
views and every figure below come from the layouts of commit e099fac.

Views
=====

``make views`` builds the views of both revisions from their final
layouts into ``build/<level>/views/``. The abstract, the timing models and
the pin file are also committed under ``views/<level>/``, and the sign-off
command holds the committed copies equal to the built ones.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - layout, merged with the SRAMs
     - ``<level>.gds``
     - no
   * - abstract
     - ``<level>.lef``
     - yes
   * - timing models, func and shift, slow, typical and fast corners
     - ``<level>_<mode>_<corner>.lib``
     - yes
   * - netlist
     - ``<level>.v``
     - no
   * - extracted wires, slow, typical and fast RC
     - ``<level>_<corner>.spef``
     - no
   * - constraints, func and shift
     - ``<level>_<mode>.sdc``
     - no
   * - pins
     - ``<level>_pins.csv``
     - yes
   * - sign-off report of the layout
     - ``signoff/``
     - no

The constraints stand alone: the port budgets are written out as numbers,
with the clocks, uncertainties, derates, case analysis and exceptions
that sign-off ran. The timing models were written one corner to a
session, from constraints without a driving cell, so each holds its own
corner's clock-to-output and the clock's insertion delay in its arcs.
``make check-views`` holds the abstract and the pin file to the final
layout, revision B's side pins to revision A's, and each model's port
arcs to the block's own timing on the routed database.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - revision
     - die (um)
     - core (um, from the die's south-west corner)
   * - A
     - 2,754.24 x 1,723.68
     - 10.08, 11.34 to 2,744.16, 1,712.34
   * - B
     - 2,754.24 x 1,546.02
     - 10.08, 11.34 to 2,744.16, 1,534.68

The pin file gives each port's layer and the centre of its pin in um from
the die's south-west corner. Revision B's west and east pins stand at
exactly revision A's places, and its north pins keep their order.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place
   * - s_axis_* (68)
     - west
     - Metal3
     - 670 to 880 um from the south edge
   * - m_axis_* (147)
     - east
     - Metal3
     - 500 to 1,200 um from the south edge
   * - clk, rst_n
     - north
     - Metal2
     - on the clock column near the die's centre line
   * - scan_clk, scan_en, test_mode, then scan_in and scan_out of each
       chain in pairs
     - south
     - Metal2
     - from the clock column eastwards

Supplies and layers
===================

The supply pins are the TopMetal2 straps, 2.2 um wide and running east
to west across the core, VDD and VSS alternating every 37.8 um (each
supply every 75.6 um). TopMetal2 is the kit's top metal, so the chip's
grid joins these straps at their west and east ends, or lays its own
TopMetal2 straps of the same net over them. In sign-off's power run
(the sustained workload at the typical corner) the block draws 67.37 mW
in revision A and 68.24 mW in revision B, of which the clock network
takes 30.02 mW and 30.91 mW. The static drop is 0.120% (A) and 0.179%
(B) of the supply on the worst rail, against a limit of 3%, with the
supply held ideal at every TopMetal2 strap; the
real feed points are the chip's, and the drop between them and the
straps comes on top.

The block uses every routing layer: Metal1 for the cell rails and pin
access, Metal2 to Metal5 for signals, Metal5 straps over the SRAMs,
TopMetal1 straps and the TopMetal2 supply pins. Nothing of the chip may
route over it. The abstract's obstructions cover Metal1 to Metal5 and
TopMetal1 over the whole outline.

Clocks
======

clk enters at the north pin and scan_clk at the south pin. A kit
multiplexer at the core's centre selects scan_clk while test_mode is
high, and one tree serves both. The tree is balanced across the
registers, and the SRAM clock pins are set 0.5 ns ahead of the
registers' mean at the slow corner for the SRAM read paths (Crieff-SD
detector specification, section Clock tree). The chip team balances
its own tree against the arrival at the block's registers.

.. list-table:: Clock arrival after routing (ns)
   :header-rows: 1

   * - revision, corner
     - registers, least / mean / largest
     - SRAM clock pins, mean
     - skew, west / east port registers
   * - A, slow
     - 1.815 / 2.047 / 2.187
     - 1.515
     - 0.087 / 0.057
   * - A, fast
     - 0.791 / 0.894 / 0.939
     - 0.692
     - 0.070 / 0.024
   * - B, slow
     - 1.981 / 2.141 / 2.285
     - 1.642
     - 0.216 / 0.120
   * - B, fast
     - 0.871 / 0.934 / 0.990
     - 0.717
     - 0.096 / 0.051

These come from ``make clock-report``, which also gives the tree's
buffers and levels and the same figures for scan_clk, within 0.02 ns of
clk. The timing models of the hand-off views carry these insertion
delays.

Port budgets
============

The port budgets count from the mean clock arrival at the block's
registers, so the chip sees them as plain input and output delays at
the block's pins. Sign-off assumes a ``sg13g2_buf_4`` driving each input
and 20 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget
   * - s_axis_*
     - func
     - input arrives at most 2.7 ns after clk, hold 0 ns
   * - rst_n
     - func
     - input arrives at most 3.3 ns after clk, hold 0 ns
   * - m_axis_*
     - func
     - output must be taken at most 3.3 ns before the next clk, hold 0 ns
   * - every port
     - shift
     - 10 ns against scan_clk, inputs and outputs

rst_n is synchronous and active low. It must be sampled low at two
rising edges of clk at least (Crieff-SD detector specification, section
Reset). If it is sampled low at edge t0, the east port is idle, with
tdata, tuser and tlast 0, from edge t0+1, and an LLR beat or read
response not sampled by edge t0 is never sent. Every
vector comes out exactly 3,102 clk cycles after it went in, in both
revisions.

Scan
====

Every register is a scan flop in one of 16 chains of 635 or 636
registers. With test_mode high, scan_clk clocks the block; scan_en high
shifts the chains from scan_in to scan_out and disables the SRAMs, and
scan_en low captures. In func, test_mode and scan_en must be held low.
The chains' order is in the final netlist; the chip's test tools read it
from there. The SRAMs' BIST inputs are tied inactive inside the block:
the memories have no test access of their own, and only the neighbor
table can be written and read back, through configuration accesses.

Antennas and fill
=================

The router repaired antennas and the sign-off antenna check passes. The
core is filled with the kit's plain fill cells; decap cells are not used
because they break the kit's Metal1 spacing rule beside some cells. The
kit's DRC deck found no marker in either layout: the main rules in
sign-off and the extra rules in runs of their own (runs/signoff.rst). No
metal fill is drawn, and the density rules were not checked: both are
left to the chip.

Notes on the views
==================

* Both revisions' abstract and models name the block ``crieff_sd``, the
  netlist's module name, so a chip that holds both must rename one.
* The models list VDD and VSS as plain input pins, as the timing-model
  writer gives them, not as supply pins.
* The func models carry setup arcs on ``scan_in*`` and clock-to-output
  arcs on ``scan_out*`` from the one-period bounds that func sets on the
  scan ports. Use the shift models for the scan ports.
* The slow and fast SPEF are the router's nominal extraction with every
  capacitance scaled by 1.12 and 0.88, as sign-off times its corners,
  and the resistance unchanged.

Not checked
===========

* Density rules and metal fill.
* Static drop from the chip's real supply feeds.
* Capture-mode tests, reset during scan and ATPG fault coverage.
* Timing with the chip's own wires and tree; the models hold the block's
  arcs at the kit's corners only.
