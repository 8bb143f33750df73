============
Verification
============

The bench (``tb/tb_crieff_sd.sv``) drives the block with traffic that it
generates from its seed and compares every east beat with the reference
model (``model/sd_model_pkg.sv``), which follows this project's
specification cycle by cycle. The model was written from the
specification without reading the RTL. Every run fails on a data
mismatch, a missing or extra beat, a non-zero idle output or a latency
other than 3,102 cycles, and prints the largest latency it saw.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - back-to-back frames with factor words and configuration traffic in
       the spare slots; measures cycles per vector and gives the activity
       for power
   * - ``settings``
     - RADIUS and LLR_SCALE changed every frame, in the last spare slot,
       and early in a window before the previous frame's first vector has
       reached the list and LLR units (design review, finding 1)
   * - ``r12_zero``
     - r12 = 0 with layer-2 estimates 0.4 spacings off the sliced point
       (finding 2)
   * - ``table``
     - table reads and writes in consecutive spare slots during detection
       (finding 3)
   * - ``late_factors``
     - factor words in the last 192 cycles of a window, and set 0 words
       after the set 0 fetch (finding 4)
   * - ``framing``
     - short, long and misplaced-TLAST frames with their flags and
       neighbouring frames (finding 5)
   * - ``edges``
     - estimates beyond every edge and corner of both layers, and
       directed errors of exactly +-16,384 and +-16,383 at the square's
       saturation (finding 6)
   * - ``radius_zero``
     - radius 0 (finding 7)
   * - ``reset``
     - reset in mid-traffic at the minimum length, beats in the cycles
       before and after it ends, and a factor word in its first cycle
   * - ``access_rate``
     - configuration beats in every cycle after a burst (finding 12)
   * - ``scan_clock``
     - the core clocked from scan_clk at 40 ns with test_mode high and
       scan_en low, while clk runs unselected: reset, the ID read, the
       table load and one frame with configuration traffic, judged against
       the model cycle by cycle as in func; catches the clock mux's scan
       clock input stuck at 0

Figures
=======

All figures are from the sign-off command's whole run of revision B at
commit 674a3d7, except the second draw, which ran with ``--seed 2`` on the
bench with the ``scan_clock`` run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, 11 runs
     - pass; latency 3,102 cycles in every run, 3.000 cycles per vector
   * - coverage
     - 647 of 647 lines and 171 of 171 branches
   * - mutants, first draw
     - 28 of 30 caught over all modules, 20 of 20 in control logic
   * - mutants, second draw (``--seed 2``)
     - 29 of 30, 20 of 20

Mutants that survive
====================

Each was studied and none can be caught by a legal input in zero-delay
simulation, so each is listed here rather than worked round.

* ``sd_frame_control``, ``read_valid`` stuck at 1 in the first-vector
  tag. Every user of the tag ANDs it with the valid bit of the same
  stage, and both travel through equal shift registers, so no output
  changes.
* The clock of engine 0's residual stage inverted. Those registers load
  half a cycle early from registers that are already stable, and vectors
  are three cycles apart, so only static timing would see it.
* ``u_list``'s entry clock gate held open by its test enable. The macro's
  output changes only at an edge that reads, so reloading the entry
  every cycle loads the value it already holds.

The clock mux's scan clock input stuck at 0 survived the draws until
the ``scan_clock`` run was added, because only test_mode high exposes it
and the first ten runs never drive it. With that input tied to 0 in a
copy of the RTL, the run fails in both simulators while the other ten
still pass: the simulator reports ``m_axis_tvalid unknown`` from the
first checked edge, and Verilator, which starts registers at 0, reports
``no response to the read of 0000`` (the ID read). The sign-off
command's second draw (``--seed 2``) plants this mutant and counts it
caught by that run, 29 of 30.

Netlist checks
==============

Two of our own checks run on each revision's final netlist in the
simulator, in four states with the kit's cell models and no delays
(``make netlist-checks``, in CI).

* Scan flush. A script traces the 16 chains from each scan output back
  through buffers, inverters and delay cells to its scan input, and
  writes each chain's length and polarity. The bench then holds
  test_mode and scan_en high and rst_n inactive, and shifts a 0011 run
  and then a different pseudo-random sequence into every chain for 1,272
  scan_clk cycles. Each of the 10,198 scan output bits is checked
  against the input delayed by the traced length, and none may be
  unknown. Both revisions have 16 chains of 635 or 636 registers with no
  inverting link.
* Reset. Everything starts unknown, SRAM contents included. The bench
  applies the shortest reset that the specification allows (rst_n low at
  two clock edges) in functional mode from the first edge t0, and checks
  at edges t0+1 to t0+64 that every east output,
  m_axis_tvalid, m_axis_tuser, m_axis_tlast and m_axis_tdata, is known
  and 0. The same bench runs on the RTL.
  scan_out is not checked in functional mode, since it shows data
  registers that have no reset.

Each check was seen to fail on bad copies of revision A's final netlist
(``make netlist-checks-mutants``, in CI): a chain cut to a tie cell, a
register left off its chain, an added inverter, two scan inputs swapped,
and the east valid register holding its own state instead of its reset.
Two weaknesses remain. The trace cannot tell an added inverter from a
legal one on its own netlist, so only the table of the good netlist shows
that fault. Two registers swapped within one chain keep its length and
are not seen by a flush.

Equivalence of the final netlists
=================================

Each revision's final netlist is proved equal to the RTL by our own
checker job (``make equiv-final``), register by register, with scan_en
held at 0 and the scan outputs taken off both designs. The synthesized
netlist passes the same job with the checker's control rule on. The final
netlists run on two clocks, clk and scan_clk through the clock
multiplexer, and with the rule on the job stopped on a structural reader
that the RTL lacks: the scan data input of a chain neighbour that reads a
vector buffer output register, dead with scan_en at 0. Their job
therefore takes the rule off, as the checker's notes advise for a design
with several clocks.

With the rule off the job does not look for pulses on a clock, clear or
crossing that the RTL lacks. These are covered by the sign-off command's
own checks on the final netlist: equiv (each register's clock, edge,
reset and set against the synthesized netlist, which the job with the
rule on ties to the RTL), crossings (the scheme of every clock-domain
crossing), structure (no loop or latch) and clocks (propagated through a
built tree).

Not run
=======

Capture-mode tests, reset during scan and ATPG fault coverage have not
been run. Gate simulation of the bench on the synthesized and final
netlists is the sign-off command's own check (gatesim), which passes on
revision A's final netlist (runs/signoff.rst).
