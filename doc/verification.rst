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

Figures
=======

All figures are from the sign-off command's function checks at commit
d4f9bd1.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, 10 runs
     - pass; latency 3,102 cycles in every run, 3.000 cycles per vector
   * - coverage
     - 647 of 647 lines and 171 of 171 branches
   * - mutants, first draw
     - 28 of 30 caught over all modules, 20 of 20 in control logic
   * - mutants, second draw (``--seed 2``)
     - 28 of 30, 20 of 20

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
* ``clock_mux``'s scan clock input stuck at 0. It matters only with
  test_mode high, which no run of the functional bench drives. The scan
  shift simulation of the stitched netlist is the test that will cover
  it; it has not been written yet.

Not yet run
===========

Gate simulation of the synthesized and routed netlists, the scan shift
simulation, and the four-state check that no control output is unknown
after reset have not been run.
