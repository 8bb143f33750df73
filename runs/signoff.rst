=====================================
Whole sign-off runs of both revisions
=====================================

Release 1.2 at 776c910
======================

Release 1.2 is commit 776c910. Its layouts are those of the planned
clock tree: revision A's of 5730746 and revision B's of a68f283, which
the flow of 776c910 rebuilds byte for byte (runs/clock_tree.rst). The RTL
is still that of a7af285. From a clean clone at 776c910, with an empty
HOME, we ran::

  make signoff SIGNOFF_ARGS=--release

It took 121 minutes (7,255 s wall, 4 threads a sign-off run, both runs
side by side, with trial runs of the routed repair beside them on the
same machine) and ended::

  crieff_sd full: SIGNOFF PASS crieff_sd: 30 passed; not applicable: lock, frozen, levels, faults
  crieff_sd_revb full: SIGNOFF PASS crieff_sd_revb: 30 passed; not applicable: lock, frozen, levels, faults
  make signoff: every run and check passed, 3 rows open in signoff/pending

It rebuilt both revisions from the committed files to GDS with their
views. The final DEF files' SHA-256 are a97e9237... (A) and 028e4d92...
(B), the layouts on which the kit's extra DRC rules passed (below, "Extra
rules on the planned clock tree's layouts"), and the extra rules' layout
check passed::

  pass crieff_sd: the extra rules passed on this layout (PASS drc 3 of 3 items passed, 15076 s)
  pass crieff_sd_revb: the extra rules passed on this layout (PASS drc 3 of 3 items passed, 14576 s)

Our own checks on the final layouts, netlists and views passed, and each
one's bad inputs failed as they must: scan trace and flush (16 chains,
1,272 shifts, 10,198 output bits) and the four-state reset check on both
final netlists; the latency on both final netlists (3,102 cycles); the
floorplan, scan-chain and pin checks; our routed layout check (0
unrouted nets, 0 router markers, worst setup +0.362 and +0.363 ns, hold
+0.105 and +0.106 ns in the flow's own timing); equivalence of both
final netlists with the RTL (EQUIVALENT, control rule off,
doc/verification.rst); the clock tree report (revision A: mean register
insertion 1.922 ns, skew 0.226 ns, SRAM pins -0.565 to -0.471 ns from
the registers' mean, as in runs/clock_tree.rst); and the view check. The
channel overflow check passed with its listed item open::

  first global route: overflow 13 tracks by layer; the report's 13 gcell edges hold 13 over all layers
  OPEN overflow 13 tracks, 0 at the bank channels, listed as design_review_finding_11
  first global route: overflow 11 tracks by layer; the report's 11 gcell edges hold 10 over all layers
  OPEN overflow 11 tracks, 0 at the bank channels, listed as design_review_finding_11

.. list-table:: Release runs at 776c910
   :header-rows: 1

   * - figure
     - crieff_sd
     - crieff_sd_revb
   * - verdict (``--release``)
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - record, against runs/signoff.csv (recorded runs of 5730746 and
       a68f283)
     - 18 of 18 within 2%
     - 18 of 18 within 2%
   * - setup slack, worst mode and corner (ns)
     - +0.246
     - +0.245
   * - hold slack (ns)
     - +0.123
     - +0.126
   * - power, workload at the typical corner (mW)
     - 70.63
     - 71.05
   * - static drop, worst rail (%)
     - 0.160
     - 0.112
   * - wire length (mm)
     - 5,710
     - 5,574
   * - die area against its goal (um2)
     - 4,747,428, at most 4,747,500
     - 4,258,110, at most 4,258,200
   * - mutants, coverage
     - 28 of 30, 20 of 20 in control; lines and branches 100%
     - same
   * - kit's extra DRC rules
     - pass on this layout (15,076 s)
     - pass on this layout (14,576 s)

The release runs leave the kit's extra DRC rules out, as the command does
for a release of over 10,000 cells, and ``make signoff`` holds both
final layouts to those on which the extra rules' own drc runs passed.
The clone has no project workspace around it, so the lock check reads
N/A there (lock folder absent in a clean clone, nothing compared);
``signoff run signoff/LEVEL.toml --only lock`` in the project's
workspace at 776c910 passed on both revisions (3 of 3 items).

Three rows stay open in signoff/pending at 776c910: the first global
route's overflow (design_review_finding_11), the power over release
1.1's (clock_tree_power), and the LLR setup margin under release 1.1's
(clock_tree_setup_margin). Revision A's static drop rose from 0.097% in
release 1.1 to 0.160%, still far under the 3% limit; we have not read
where on the grid it lies.

Check lines of revision A's release run, notes left out (revision B's
are the same checks, all PASS, in another order)::

  N/A   lock         (lock folder absent in a clean clone, nothing compared)
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      8 of 8 items passed, 2 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 52 s
  PASS  structure    6 of 6 items passed, 136 s
  PASS  crossings    4 of 4 items passed, 444 s
  PASS  antenna      1 of 1 items passed, 1374 s
  PASS  equiv        6 of 6 items passed, 1388 s
  PASS  placement    3 of 3 items passed, 1401 s
  PASS  lvs          11 of 11 items passed, 2976 s
  PASS  electrical   19 of 19 items passed, 3291 s
  PASS  parasitics   3 of 3 items passed, 3294 s
  PASS  slack        30 of 30 items passed, 3298 s
  PASS  corners      12 of 12 items passed, 3299 s
  PASS  grid         7 of 7 items passed, 3431 s
  PASS  bench        15 of 15 items passed, 3991 s
  PASS  exceptions   3 of 3 items passed, 4151 s
  PASS  clocks       10 of 10 items passed, 4152 s
  PASS  constrained  19 of 19 items passed, 4152 s
  PASS  sdc          21 of 21 items passed, 4152 s
  PASS  rtl          7 of 7 items passed, 4222 s
  PASS  routing      6 of 6 items passed, 4692 s
  PASS  macros       11 of 11 items passed, 5059 s
  PASS  coverage     3 of 3 items passed, 5085 s
  PASS  power        3 of 3 items passed, 5225 s
  PASS  drc          3 of 3 items passed, 5262 s
  PASS  gatesim      22 of 22 items passed, 5262 s
  PASS  mutants      2 of 2 items passed, 5550 s
  PASS  ir           2 of 2 items passed, 5604 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS crieff_sd: 30 passed; not applicable: lock, frozen, levels, faults

Release 1.1 at 77fea05
======================

Release 1.1 is commit 77fea05. Its design, constraints, flow and layouts
are those of release 1.0 (9516e03): the commits between move the kit's
extra DRC rules out of ``make signoff`` into ``make extra-drc`` and hold
``make signoff`` to the layouts on which those rules passed
(``signoff/extra_drc_layouts``), and write records. From a clean clone at
77fea05, with an empty HOME, we ran::

  make signoff SIGNOFF_ARGS=--release

It took 113 minutes (6,795 s wall, 4 threads a sign-off run, both runs
side by side) and ended::

  crieff_sd full: SIGNOFF PASS crieff_sd: 30 passed; not applicable: lock, frozen, levels, faults
  crieff_sd_revb full: SIGNOFF PASS crieff_sd_revb: 30 passed; not applicable: lock, frozen, levels, faults
  make signoff: every run and check passed, 1 rows open in signoff/pending

It rebuilt both revisions from the committed files to GDS with their
views; both final DEF files are byte for byte those of release 1.0
(SHA-256 bc7930ef... for revision A, cdbfa5ae... for revision B). Our own
checks on the final layouts, netlists and views passed, and each one's
bad inputs failed as they must: scan trace and flush (16 chains, 1,272
shifts, 10,198 output bits) and the four-state reset check on both final
netlists; the latency on both final netlists (3,102 cycles); the
floorplan, scan-chain and pin checks (revision B's pins equal to A's);
our routed layout check (0 unrouted nets, 0 router markers, worst setup
+0.293 and +0.286 ns, hold +0.110 and +0.115 ns in the router's own
timing); equivalence of both final netlists with the RTL (EQUIVALENT,
control rule off, doc/verification.rst); the clock tree report; the view
check; and the extra rules' layout check::

  pass crieff_sd: the extra rules passed on this layout (PASS drc 3 of 3 items passed, 14774 s)
  pass crieff_sd_revb: the extra rules passed on this layout (PASS drc 3 of 3 items passed, 13932 s)

The channel overflow check passed with its one listed item open::

  first global route: overflow 14 tracks by layer; the report's 13 gcell edges hold 11 over all layers
  elsewhere: overflow 11
  OPEN overflow 14 tracks, 0 at the bank channels, listed as design_review_finding_11

Revision B's first global route read 0 tracks by layer.

.. list-table:: Release runs at 77fea05
   :header-rows: 1

   * - figure
     - crieff_sd
     - crieff_sd_revb
   * - verdict (``--release``)
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - record, against runs/signoff.csv (runs of 3d45faa)
     - 18 of 18 within 2%
     - 18 of 18 within 2%
   * - setup slack, worst mode and corner (ns)
     - +0.359
     - +0.356
   * - hold slack (ns)
     - +0.122
     - +0.130
   * - power, workload at the typical corner (mW)
     - 68.01
     - 69.07
   * - static drop, worst rail (%)
     - 0.097
     - 0.111
   * - wire length (mm)
     - 5,702
     - 5,575
   * - die area against its goal (um2)
     - 4,747,428, at most 4,747,500
     - 4,258,110, at most 4,258,200
   * - mutants, coverage
     - 28 of 30, 20 of 20 in control; lines and branches 100%
     - same
   * - kit's extra DRC rules
     - pass on this layout (drc run of 82d7a3c, 14,774 s)
     - pass on this layout (drc run of 82d7a3c, 13,932 s)

The release runs leave the kit's extra DRC rules out, as the command does
for a release of over 10,000 cells; ``make signoff`` instead holds both
final layouts to those on which the extra rules' own drc runs passed
(release 1.0, below). The clone has no project workspace around it, so
the lock check reads N/A there (lock folder absent in a clean clone,
nothing compared); ``signoff run signoff/LEVEL.toml --only lock`` in the
project's workspace at 77fea05 passed on both revisions (2 of 2 items).

Check lines of revision A's release run, notes left out (revision B's
are the same checks, all PASS, in another order)::

  N/A   frozen       the configuration freezes nothing
  N/A   lock         (lock folder absent in a clean clone, nothing compared)
  PASS  rebuilt      8 of 8 items passed, 2 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 44 s
  PASS  structure    6 of 6 items passed, 168 s
  PASS  placement    3 of 3 items passed, 406 s
  PASS  equiv        6 of 6 items passed, 808 s
  PASS  crossings    4 of 4 items passed, 1086 s
  PASS  parasitics   3 of 3 items passed, 2318 s
  PASS  electrical   19 of 19 items passed, 2318 s
  PASS  slack        30 of 30 items passed, 2323 s
  PASS  corners      12 of 12 items passed, 2324 s
  PASS  lvs          11 of 11 items passed, 2427 s
  PASS  antenna      1 of 1 items passed, 2512 s
  PASS  grid         7 of 7 items passed, 3811 s
  PASS  exceptions   3 of 3 items passed, 3880 s
  PASS  constrained  19 of 19 items passed, 3881 s
  PASS  clocks       10 of 10 items passed, 3881 s
  PASS  sdc          21 of 21 items passed, 3882 s
  PASS  power        3 of 3 items passed, 4028 s
  PASS  routing      6 of 6 items passed, 4119 s
  PASS  bench        15 of 15 items passed, 4134 s
  PASS  rtl          7 of 7 items passed, 4223 s
  PASS  drc          3 of 3 items passed, 4286 s
  PASS  macros       11 of 11 items passed, 4312 s
  PASS  coverage     3 of 3 items passed, 4314 s
  PASS  gatesim      22 of 22 items passed, 4446 s
  PASS  ir           2 of 2 items passed, 4467 s
  PASS  mutants      2 of 2 items passed, 4676 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS crieff_sd: 30 passed; not applicable: lock, frozen, levels, faults

Recorded runs at 77fea05
------------------------

The command refuses ``--record`` together with ``--release``, so in the
same clone, after ``make signoff``, we ran
``signoff run signoff/LEVEL.toml --record`` on both revisions side by
side (4 threads each). Both gave SIGNOFF PASS (29 checks passed; record
N/A as the run that writes it, "16 figures were written to
runs/signoff.csv, not compared"), in 76 minutes for revision A and 81 for
revision B. The runs/signoff.csv that they wrote is byte for byte the
committed one (the runs of 3d45faa), so the file is unchanged::

  figures: ... die_area_um2=4.7474e+06 ... power_mw=68.014 period_ns=6.666 setup_slack_ns=0.35885 hold_slack_ns=0.12241 ...
  SIGNOFF PASS crieff_sd: 29 passed; not applicable: lock, frozen, levels, faults, record
  figures: ... die_area_um2=4.2581e+06 ... power_mw=69.067 period_ns=6.666 setup_slack_ns=0.35607 hold_slack_ns=0.13005 ...
  SIGNOFF PASS crieff_sd_revb: 29 passed; not applicable: lock, frozen, levels, faults, record

Release 1.0 at 9516e03
======================

Release 1.0 is commit 9516e03. Its design, constraints and flow are those
of 674a3d7; the commits between change the Makefile's order of the
extra rules' drc runs, add the latency check on the final netlists, and
write records and documents. From a clean clone at 9516e03, with an
empty HOME, we ran::

  make signoff SIGNOFF_ARGS=--release

It rebuilt both revisions to GDS with their views (the final DEF files
equal the 674a3d7 clone's byte for byte), passed every check of our own
and each check's bad inputs, ran the sign-off command under the release
bars on both revisions, and then ran the kit's extra DRC rules on both
final layouts in drc runs of their own.

.. list-table:: Release runs at 9516e03
   :header-rows: 1

   * - figure
     - crieff_sd
     - crieff_sd_revb
   * - verdict (``--release``)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - record, against runs/signoff.csv
     - 18 of 18 within 2%
     - 18 of 18 within 2%
   * - setup slack, worst mode and corner (ns)
     - +0.359 (func, slow)
     - +0.356 (func, slow)
   * - hold slack (ns)
     - +0.122 (fast)
     - +0.130 (fast)
   * - power, workload at the typical corner (mW)
     - 68.01
     - 69.07
   * - static drop, worst rail (%)
     - 0.097
     - 0.111
   * - wire length (mm)
     - 5,702
     - 5,575
   * - mutants, coverage
     - 28 of 30, 20 of 20 in control; lines and branches 100%
     - same
   * - kit's extra DRC rules (own drc run)
     - time-out after 180 minutes (FAIL); with 480 allowed, pass
     - time-out after 180 minutes (FAIL); with 480 allowed, pass

The release runs leave the kit's extra DRC rules out, as the command does
for a release of over 10,000 cells (``note: the kit's extra rules were
not run: this is a release of over 10,000 cells``); the drc runs of
``signoff/LEVEL_extra_drc.toml`` with ``--only drc`` cover them.
Those drc runs started after both release runs. In each, the main rules
passed and the extra rules' deck, which runs on one core, had not
finished after 180 minutes (about 10 GB each), so the command stopped it
and failed the check::

  ERROR drc          2 of 3 items passed, 11369 s
          error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
  SIGNOFF FAIL crieff_sd_extra_drc (not signed off): 0 passed; failed: drc

Revision B's run ended the same way. ``make signoff`` took 18,605 s and
ended ``make signoff: FAILED`` on these two runs alone; every other run
and check passed. The extra-rule configurations now set patience = 8
(480 minutes, commit 82d7a3c).

The clone has no project workspace around it, so the lock check reads
N/A in these runs; ``signoff run signoff/LEVEL.toml --only lock`` in the
project's workspace at 9516e03 passed on both revisions (2 of 2 items).

Check lines of the release runs, notes left out::

  N/A   frozen       the configuration freezes nothing
  N/A   lock         (lock folder absent in a clean clone, nothing compared)
  PASS  rebuilt      8 of 8 items passed, 2 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 54 s
  PASS  structure    6 of 6 items passed, 158 s
  PASS  antenna      1 of 1 items passed, 611 s
  PASS  placement    3 of 3 items passed, 949 s
  PASS  equiv        6 of 6 items passed, 1462 s
  PASS  crossings    4 of 4 items passed, 1687 s
  PASS  parasitics   3 of 3 items passed, 2947 s
  PASS  electrical   19 of 19 items passed, 2947 s
  PASS  slack        30 of 30 items passed, 2953 s
  PASS  corners      12 of 12 items passed, 2953 s
  PASS  lvs          11 of 11 items passed, 3859 s
  PASS  power        3 of 3 items passed, 3919 s
  PASS  grid         7 of 7 items passed, 4250 s
  PASS  exceptions   3 of 3 items passed, 4563 s
  PASS  clocks       10 of 10 items passed, 4564 s
  PASS  constrained  19 of 19 items passed, 4564 s
  PASS  sdc          21 of 21 items passed, 4565 s
  PASS  bench        15 of 15 items passed, 4571 s
  PASS  routing      6 of 6 items passed, 4799 s
  PASS  coverage     3 of 3 items passed, 5070 s
  PASS  ir           2 of 2 items passed, 5172 s
  PASS  macros       11 of 11 items passed, 5199 s
  PASS  drc          3 of 3 items passed, 5241 s
  PASS  rtl          7 of 7 items passed, 5258 s
  PASS  gatesim      22 of 22 items passed, 5311 s
  PASS  mutants      2 of 2 items passed, 5541 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS crieff_sd: 30 passed; not applicable: lock, frozen, levels, faults

  N/A   lock         (lock folder absent in a clean clone, nothing compared)
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      8 of 8 items passed, 3 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 57 s
  PASS  structure    6 of 6 items passed, 176 s
  PASS  equiv        6 of 6 items passed, 453 s
  PASS  placement    3 of 3 items passed, 1348 s
  PASS  crossings    4 of 4 items passed, 1372 s
  PASS  grid         7 of 7 items passed, 1376 s
  PASS  antenna      1 of 1 items passed, 1450 s
  PASS  electrical   19 of 19 items passed, 2998 s
  PASS  parasitics   3 of 3 items passed, 3000 s
  PASS  slack        30 of 30 items passed, 3005 s
  PASS  corners      12 of 12 items passed, 3005 s
  PASS  drc          3 of 3 items passed, 3515 s
  PASS  lvs          11 of 11 items passed, 3839 s
  PASS  exceptions   3 of 3 items passed, 4050 s
  PASS  clocks       10 of 10 items passed, 4051 s
  PASS  constrained  19 of 19 items passed, 4052 s
  PASS  sdc          21 of 21 items passed, 4052 s
  PASS  macros       11 of 11 items passed, 4126 s
  PASS  bench        15 of 15 items passed, 4136 s
  PASS  coverage     3 of 3 items passed, 4145 s
  PASS  rtl          7 of 7 items passed, 4149 s
  PASS  power        3 of 3 items passed, 4317 s
  PASS  routing      6 of 6 items passed, 4610 s
  PASS  gatesim      22 of 22 items passed, 4752 s
  PASS  ir           2 of 2 items passed, 4986 s
  PASS  mutants      2 of 2 items passed, 5029 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS crieff_sd_revb: 30 passed; not applicable: lock, frozen, levels, faults

Extra rules on the release layouts
----------------------------------

In the same clone, with its build of 9516e03 kept and the extra-rule
configurations of 82d7a3c (patience 8; the layouts and every other input
are unchanged), we ran both drc runs side by side::

  signoff run signoff/crieff_sd_extra_drc.toml --only drc --out build/crieff_sd/signoff/extra_drc -j 2
  signoff run signoff/crieff_sd_revb_extra_drc.toml --only drc --out build/crieff_sd_revb/signoff/extra_drc -j 2

Both passed, with no marker from the main or the extra rules. Check
lines and the extra rules' deck's last lines::

  PASS  drc          3 of 3 items passed, 14774 s
  SIGNOFF PARTIAL crieff_sd_extra_drc (not signed off): 1 passed; not run: lock, design, ...
  Number of DRC errors for maximum rule set: 0
  KLayout DRC run for maximum ruleSet completed in 14143.24 seconds

  PASS  drc          3 of 3 items passed, 13932 s
  SIGNOFF PARTIAL crieff_sd_revb_extra_drc (not signed off): 1 passed; not run: lock, design, ...
  Number of DRC errors for maximum rule set: 0
  KLayout DRC run for maximum ruleSet completed in 13321.35 seconds

The extra rules' deck runs flat on one core and took 236 minutes on
revision A and 222 on revision B, with up to 12.6 GB resident for each
run. To judge early whether 480 minutes would do, we ran the same deck
beside them for 19 minutes on two windows cut from revision A's GDS: 1/64
of the die took 194 s and 1/16 took 889 s, which scaled to the whole die
gave 3.9 to 5.2 hours. Those windows' markers lie on the cut edges and
were not used; the runs were estimates only, not checks. PARTIAL is the verdict of any ``--only`` run; the drc check is the
only one these configurations exist for, and the release runs above hold
every other check. The extra rules are closed on both release layouts.

Since these runs take four hours, ``make signoff`` no longer runs them:
``make extra-drc`` does, and ``signoff/extra_drc_layouts`` holds the
SHA-256 of the final DEF of each layout on which they passed (written by
``scripts/extra_drc_layouts.py record`` from the two runs above). ``make
signoff`` fails unless its final layouts have those hashes; the check's
bad inputs (another layout, a level with no record, a failed run, an
unparsed line) run in CI and in ``make signoff``.

Recorded runs at 674a3d7
========================

After the routing corridors and the clock multiplexer's new place
(runs/congestion.rst, runs/clock_tree.rst), we ran ``make signoff`` from a
clean checkout at 674a3d7. It rebuilt both revisions to GDS with their
views, passed every check of our own (floorplan, scan flush, reset,
latency on both final netlists, equivalence of both final netlists with
the control rule off, clock report, channel overflow, view check, and
each check's bad inputs), and then ran the sign-off command.

* The first call passed ``--record --release`` together, which the command
  refuses (``SIGNOFF ERROR: CI and releases compare figures with the
  record; write it in a run of your own``). We then ran
  ``signoff run signoff/LEVEL.toml --record`` on each revision in the same
  checkout, and these are the runs below. The runs under the release bars
  were not made here; they were made at 9516e03 (above).
* With both whole runs and both drc runs of the kit's extra rules side by
  side, the machine's 47 GB ran out and the kernel killed revision A's
  run (exit 137). We stopped the extra rules' runs after 65 minutes, before
  their end, and ran revision A again. ``make signoff`` now starts the
  extra rules' runs after both whole runs (see release 1.0, above).

.. list-table:: Whole runs at 674a3d7
   :header-rows: 1

   * - figure
     - crieff_sd
     - crieff_sd_revb
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, worst mode and corner (ns)
     - +0.359
     - +0.356
   * - hold slack (ns)
     - +0.122
     - +0.130
   * - power, workload at the typical corner (mW)
     - 68.01
     - 69.07
   * - static drop, worst rail (%)
     - 0.097
     - 0.111
   * - wire length (mm)
     - 5,702
     - 5,576
   * - die area (um2)
     - 4,747,428
     - 4,258,110
   * - mutants, coverage
     - 28 of 30, 20 of 20 in control; lines and branches 100%
     - 28 of 30, 20 of 20; lines and branches 100%

Against 3d45faa, setup slack rose by 0.033 ns in revision A and 0.043
ns in revision B, and the wire length fell by 4.9% and 6.4%, mostly
because the channel nets no longer detour round the banks' west ends.
runs/signoff.csv holds the recorded figures.

Check lines of revision B, notes left out::

  N/A   frozen       the configuration freezes nothing
  N/A   lock         (lock folder absent in a clean clone, nothing compared)
  PASS  rebuilt      8 of 8 items passed, 2 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 58 s
  PASS  structure    6 of 6 items passed, 153 s
  PASS  antenna      1 of 1 items passed, 241 s
  PASS  placement    3 of 3 items passed, 330 s
  PASS  equiv        6 of 6 items passed, 331 s
  PASS  grid         7 of 7 items passed, 540 s
  PASS  crossings    4 of 4 items passed, 580 s
  PASS  lvs          11 of 11 items passed, 2297 s
  PASS  electrical   19 of 19 items passed, 2970 s
  PASS  parasitics   3 of 3 items passed, 2972 s
  PASS  slack        30 of 30 items passed, 2976 s
  PASS  corners      12 of 12 items passed, 2977 s
  PASS  routing      6 of 6 items passed, 3173 s
  PASS  drc          3 of 3 items passed, 3414 s
  PASS  bench        15 of 15 items passed, 3498 s
  PASS  macros       11 of 11 items passed, 3520 s
  PASS  coverage     3 of 3 items passed, 3615 s
  PASS  exceptions   3 of 3 items passed, 3757 s
  PASS  constrained  19 of 19 items passed, 3758 s
  PASS  clocks       10 of 10 items passed, 3758 s
  PASS  sdc          21 of 21 items passed, 3758 s
  PASS  rtl          7 of 7 items passed, 3923 s
  PASS  gatesim      22 of 22 items passed, 4062 s
  PASS  power        3 of 3 items passed, 4223 s
  PASS  mutants      2 of 2 items passed, 4402 s
  PASS  ir           2 of 2 items passed, 4525 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS crieff_sd_revb: 29 passed; not applicable: lock, frozen, levels, faults, record

Check lines of revision A, notes left out::

  N/A   frozen       the configuration freezes nothing
  N/A   lock         (lock folder absent in a clean clone, nothing compared)
  PASS  rebuilt      8 of 8 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 34 s
  PASS  structure    6 of 6 items passed, 84 s
  PASS  antenna      1 of 1 items passed, 592 s
  PASS  equiv        6 of 6 items passed, 876 s
  PASS  crossings    4 of 4 items passed, 917 s
  PASS  lvs          11 of 11 items passed, 1952 s
  PASS  parasitics   3 of 3 items passed, 2448 s
  PASS  electrical   19 of 19 items passed, 2448 s
  PASS  slack        30 of 30 items passed, 2452 s
  PASS  corners      12 of 12 items passed, 2454 s
  PASS  grid         7 of 7 items passed, 2610 s
  PASS  placement    3 of 3 items passed, 2875 s
  PASS  drc          3 of 3 items passed, 3465 s
  PASS  routing      6 of 6 items passed, 3692 s
  PASS  exceptions   3 of 3 items passed, 3801 s
  PASS  constrained  19 of 19 items passed, 3802 s
  PASS  clocks       10 of 10 items passed, 3802 s
  PASS  sdc          21 of 21 items passed, 3802 s
  PASS  bench        15 of 15 items passed, 3966 s
  PASS  coverage     3 of 3 items passed, 3969 s
  PASS  macros       11 of 11 items passed, 3985 s
  PASS  rtl          7 of 7 items passed, 4119 s
  PASS  power        3 of 3 items passed, 4154 s
  PASS  gatesim      22 of 22 items passed, 4176 s
  PASS  mutants      2 of 2 items passed, 4473 s
  PASS  ir           2 of 2 items passed, 4555 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS crieff_sd: 29 passed; not applicable: lock, frozen, levels, faults, record

Runs at 3d45faa
===============

We ran ``signoff run signoff/LEVEL.toml --record`` on both revisions in
clean clones, after ``make final`` had rebuilt synthesis, layout and the
GDS from the committed files. The final DEF and netlist were byte for byte
the same as in the working tree, so the flow repeats at its fixed thread
count. A clone has no project workspace around it, so the lock check
reads N/A there; it runs and passes in CI's function checks. The first
run took the kit's extra DRC rules as well (63 minutes); later runs take
the main rules only, as a release run of this size does (22 to 28
minutes each). ``runs/signoff.csv`` holds
the figures of the 3d45faa runs, which later whole runs are compared
against.

Causes and fixes
================

The flow's routed timing had read no wires at all. The router's
extraction reaches its timer only through a SPEF file, so the reports
after detailed routing and after the ECO timed bare pins, and showed
slack that sign-off did not find. Every stage now writes and reads a SPEF
file, and the ECO stage repairs slew, load, setup and hold on extracted
wires at the slow and fast corners and routes the changed nets again.
With wires, revision A read -1.68 ns after detailed routing (3.3 ns edges
on the vector buffer's read select) and +0.142 ns after the ECO.

The first whole run (97515ad) then failed three checks:

* drc: 558 markers of NW.b1 (1.8 um of PWell between NWell regions of
  different nets) at every pair of neighbouring SRAMs. The macros carry
  NWell out to their edges and stood 1.0 um apart back to back and
  1.44 um side by side. They now stand 2 um apart.
* structure: each scan output kept a second net of its own name, driven
  by the buffer that had tied it low before stitching. The stitch now
  removes that buffer chain and its tie cell.
* electrical: 10 pins over the 300 fF limit, worst 331.5 fF. Sign-off's
  slow corner takes the nominal extraction's capacitance times 1.12, so
  repair now keeps 15% of the slew and load limits in hand.

The next run (0fc2170) passed all of these and missed setup on one
endpoint::

  fail setup/func/slow_1p08V_125C: -0.16758 ns (at least 0),
       u_vector_buffer.pair_select[0]$_DFF_P_/Q to u_vector_buffer.det_y[18]$_DFF_P_/D;
       1 of 21265 endpoints miss

Two buf_1 cells drove 259 and 288 fF of bank multiplexer wire at 1.6 and
1.8 ns edges. The flow now holds data nets to 1.2 ns edges and keeps
0.2 ns of setup in hand after routing. At 3d45faa both revisions pass
every check that runs outside the workspace::

  PASS  slack        30 of 30 items passed
  PASS  electrical   19 of 19 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS crieff_sd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS crieff_sd_revb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - A, 97515ad
     - A, 0fc2170
     - A, 3d45faa
     - B, 3d45faa
   * - verdict
     - FAIL (structure, drc, electrical)
     - FAIL (slack)
     - PASS
     - PASS
   * - setup slack, worst mode and corner (ns)
     - +0.332
     - -0.168
     - +0.326
     - +0.313
   * - hold slack (ns)
     - +0.132
     - +0.134
     - +0.128
     - +0.108
   * - cell area (um2)
     - 1,745,300
     - 1,750,380
     - 1,751,419
     - 1,757,268
   * - wire length (m)
     - 6.12
     - 6.04
     - 5.99
     - 5.96
   * - power (mW)
     - 68.51
     - 68.68
     - 68.79
     - 69.82
   * - static IR drop
     - passed
     - passed
     - 0.09% (1.09 mV)
     - 0.11% (1.32 mV)
   * - DRC markers
     - 558 (NW.b1)
     - 0
     - 0
     - 0

The flow's own timer read +0.223 ns (A) and +0.235 ns (B) at the slow
corner after the ECO; sign-off read +0.326 ns (A) and +0.313 ns (B), so
the flow is now pessimistic by about 0.1 ns. The worst setup path in sign-off moved from
the bank multiplexer to the engines.

Design review figures
=====================

``make findings`` times the engines' enumeration loop (paths into each
engine's step registers, 174 endpoints) and the LLR unit's minimum over
the engines (816 endpoints) at the slow corner, placed with estimated
wires and routed with extracted ones. The routed arrival includes the
clock tree's latency of about 3 ns.

.. list-table::
   :header-rows: 1

   * - path group
     - A placed
     - A routed
     - B placed
     - B routed
   * - engine loop, worst slack (ns)
     - +2.756
     - +2.709
     - +2.491
     - +2.497
   * - LLR minimum, worst slack (ns)
     - +0.214
     - +0.467
     - +0.303
     - +0.555

Both path groups meet the period with room in both revisions, so the
fixes of findings 9 and 10 stand.

Finding 11 is not closed. ``make findings`` also repeats the first
global route of the clock-tree database with a report of every
overflowing gcell edge, and ``scripts/channel_overflow.py`` sums the
overflow inside each bank channel (between the facing macro rows) and in
the 100 um east of it, where the channel's signals come out::

  crieff_sd: 147 congested gcell edges, overflow 304 tracks in all
  bank 0 pairs 2-3: overflow 0 inside, 2 in the 100 um exit
  bank 1 pairs 2-3: overflow 32 inside, 10 in the 100 um exit
  elsewhere: overflow 260
  crieff_sd_revb: 278 congested gcell edges, overflow 610 tracks in all
  bank 1 pairs 2-3: overflow 3 inside, 4 in the 100 um exit
  elsewhere: overflow 603

The other channels have none. The south bank's upper channel, next to
the middle band, overflows in both revisions, most in revision A. After
the route_global stage's repair and rerouting, the totals are 262 (A)
and 751 (B) tracks, with the tightest area in both just east of a bank,
and detailed routing of both ends with no marker. The bank multiplexer
is not held at the channel exits by a placement region, which the
finding's fix asks for; that has not been tried (signoff/pending).

Not checked
===========

* At 3d45faa the kit's extra DRC rules had run only on 97515ad, where none
  failed. They have since passed on both release layouts (release 1.0,
  above).
* The density rules were not checked, and no metal fill was drawn.
* Static IR drop was computed with the supplies ideal on every TopMetal2
  pin shape (22 for VDD, 23 for VSS), since the block's real feed points
  in the modem are not known. The drop with real feeds will be larger.
* Glitch power is not counted, since the activity comes from a run
  without cell delays.
* Both final netlists are proved equal to the RTL by our own job only
  with the checker's control rule off. With the rule on it stops at the
  scan data input that reads a vector buffer output register, which the
  RTL lacks (signoff/pending). The sign-off command's own equiv and rtl
  checks pass on both.

Report lines
============

The check lines of the two runs at 3d45faa, notes left out::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         (no lock copy outside the workspace, so nothing was compared)
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  placement    3 of 3 items passed, 40 s
  PASS  structure    6 of 6 items passed, 76 s
  PASS  antenna      1 of 1 items passed, 118 s
  PASS  grid         7 of 7 items passed, 507 s
  PASS  equiv        6 of 6 items passed, 562 s
  PASS  crossings    4 of 4 items passed, 655 s
  PASS  electrical   19 of 19 items passed, 720 s
  PASS  parasitics   3 of 3 items passed, 723 s
  PASS  slack        30 of 30 items passed, 725 s
  PASS  corners      12 of 12 items passed, 725 s
  PASS  bench        14 of 14 items passed, 999 s
  PASS  power        3 of 3 items passed, 1074 s
  PASS  coverage     3 of 3 items passed, 1163 s
  PASS  lvs          11 of 11 items passed, 1216 s
  PASS  ir           2 of 2 items passed, 1282 s
  PASS  routing      6 of 6 items passed, 1407 s
  PASS  macros       11 of 11 items passed, 1407 s
  PASS  gatesim      20 of 20 items passed, 1426 s
  PASS  exceptions   3 of 3 items passed, 1435 s
  PASS  constrained  19 of 19 items passed, 1435 s
  PASS  clocks       10 of 10 items passed, 1435 s
  PASS  sdc          21 of 21 items passed, 1435 s
  PASS  drc          3 of 3 items passed, 1472 s
  PASS  mutants      2 of 2 items passed, 1557 s
  PASS  rtl          7 of 7 items passed, 1678 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_latency_cycles=3102 bench_cycles_per_vector=3 synth_cells=1.1048e+05 die_area_um2=4.7474e+06 core_area_um2=4.6507e+06 cell_area_um2=1.7514e+06 wire_length_um=5.9939e+06 power_mw=68.786 period_ns=6.666 setup_slack_ns=0.3256 hold_slack_ns=0.12834 timed_endpoints=53122 exceptions=7 excepted_endpoints=66 max_delays_ns=6.666 latency_spread_cycles=0
  SIGNOFF PASS crieff_sd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         (no lock copy outside the workspace, so nothing was compared)
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 36 s
  PASS  placement    3 of 3 items passed, 64 s
  PASS  structure    6 of 6 items passed, 104 s
  PASS  grid         7 of 7 items passed, 119 s
  PASS  antenna      1 of 1 items passed, 133 s
  PASS  crossings    4 of 4 items passed, 321 s
  PASS  equiv        6 of 6 items passed, 514 s
  PASS  electrical   19 of 19 items passed, 590 s
  PASS  parasitics   3 of 3 items passed, 591 s
  PASS  corners      12 of 12 items passed, 592 s
  PASS  slack        30 of 30 items passed, 592 s
  PASS  bench        14 of 14 items passed, 601 s
  PASS  exceptions   3 of 3 items passed, 998 s
  PASS  constrained  19 of 19 items passed, 1004 s
  PASS  clocks       10 of 10 items passed, 1004 s
  PASS  sdc          21 of 21 items passed, 1004 s
  PASS  lvs          11 of 11 items passed, 1046 s
  PASS  macros       11 of 11 items passed, 1118 s
  PASS  routing      6 of 6 items passed, 1176 s
  PASS  power        3 of 3 items passed, 1188 s
  PASS  coverage     3 of 3 items passed, 1191 s
  PASS  gatesim      20 of 20 items passed, 1241 s
  PASS  ir           2 of 2 items passed, 1338 s
  PASS  mutants      2 of 2 items passed, 1355 s
  PASS  rtl          7 of 7 items passed, 1373 s
  PASS  drc          3 of 3 items passed, 1416 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_latency_cycles=3102 bench_cycles_per_vector=3 synth_cells=1.1048e+05 die_area_um2=4.2581e+06 core_area_um2=4.1649e+06 cell_area_um2=1.7573e+06 wire_length_um=5.9597e+06 power_mw=69.82 period_ns=6.666 setup_slack_ns=0.31288 hold_slack_ns=0.10835 timed_endpoints=53121 exceptions=7 excepted_endpoints=64 max_delays_ns=6.666 latency_spread_cycles=0
  SIGNOFF PASS crieff_sd_revb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record


Recorded runs on the planned clock tree
=======================================

``signoff run signoff/LEVEL.toml --record`` in the workspace at 037ce71
(layouts of a68f283, views rebuilt) passed on both revisions and renewed
runs/signoff.csv. The lock check compared the locked files, bench and
model among them, and passed. Power rose against release 1.1 (README,
signoff/pending clock_tree_power).

.. code-block:: text

   figures: ... cell_area_um2=1.7518e+06 wire_length_um=5.7073e+06 power_mw=71.506 period_ns=6.666 setup_slack_ns=0.36263 hold_slack_ns=0.13246 ...
   SIGNOFF PASS crieff_sd: 30 passed; not applicable: frozen, levels, faults, record
   figures: ... cell_area_um2=1.7528e+06 wire_length_um=5.5744e+06 power_mw=71.048 period_ns=6.666 setup_slack_ns=0.2454 hold_slack_ns=0.12561 ...
   SIGNOFF PASS crieff_sd_revb: 30 passed; not applicable: frozen, levels, faults, record

``make clock-power`` on these runs' folders (typical corner, the activity
that sign-off's gate-level simulation of the workload wrote for each pin,
release 1.1 figures from the same script on its release runs):

.. list-table::
   :header-rows: 1

   * - part (mW)
     - A, 1.1
     - A, a68f283
     - B, 1.1
     - B, a68f283
   * - tree buffers
     - 11.75
     - 15.27
     - 12.57
     - 14.48
   * - clock gates
     - 0.48
     - 0.53
     - 0.48
     - 0.53
   * - multiplexer
     - 0.005
     - 0.007
     - 0.005
     - 0.007
   * - register clock pins
     - 18.09
     - 18.19
     - 18.11
     - 18.16
   * - SRAM clock pins (their accesses)
     - 0.79
     - 0.79
     - 0.79
     - 0.79
   * - clock network
     - 31.12
     - 34.79
     - 31.96
     - 33.97
   * - design (this script)
     - 67.92
     - 71.41
     - 68.98
     - 70.96

Revision A at the 0.18 ns slew aim
==================================

``signoff run signoff/crieff_sd.toml --record`` in the workspace at
e292e3d (revision A's layout of 5730746, its views rebuilt) passed in 82
minutes and renewed revision A's rows of runs/signoff.csv; revision B's
rows are those of its run above, on the same layout. The lock check
passed (3 of 3 items), and the rebuilt check held the committed views to
the built ones (8 of 8).

.. code-block:: text

   figures: ... cell_area_um2=1.7516e+06 wire_length_um=5.7097e+06 power_mw=70.63 period_ns=6.666 setup_slack_ns=0.24585 hold_slack_ns=0.1233 ...
   SIGNOFF PASS crieff_sd: 30 passed; not applicable: frozen, levels, faults, record

The worst setup path is u_llr.transport_total[0][3] to
u_llr.minimum[5][1][3] in func at the slow corner, the same kind of path
as revision B's (runs/clock_tree.rst). ``make clock-power`` on this run:

.. code-block:: text

   clock_power crieff_sd part tree_buffers count 1942 internal_mw 7.7801 switching_mw 6.6170 leakage_mw 0.0015 total_mw 14.3986
   clock_power crieff_sd part clock_gates count 97 internal_mw 0.4310 switching_mw 0.0995 leakage_mw 0.0000 total_mw 0.5305
   clock_power crieff_sd part clock_mux count 1 internal_mw 0.0027 switching_mw 0.0040 leakage_mw 0.0000 total_mw 0.0067
   clock_power crieff_sd part register_clock_pins count 10170 internal_mw 18.1538 switching_mw 0.0000 leakage_mw 0.0000 total_mw 18.1538
   clock_power crieff_sd part sram_clock_pins count 19 internal_mw 0.7908 switching_mw 0.0000 leakage_mw 0.0000 total_mw 0.7908
   clock_power crieff_sd clock_network internal_mw 27.1584 switching_mw 6.7205 leakage_mw 0.0015 total_mw 33.8804
   clock_power crieff_sd design count 294908 internal_mw 45.5869 switching_mw 24.9255 leakage_mw 0.0246 total_mw 70.5370

Against a68f283's layout the tree buffers draw 0.87 mW less and the
design 0.88 mW less in sign-off's power check (70.63 against 71.51 mW),
still 2.6 mW over release 1.1's 68.01 mW (signoff/pending,
clock_tree_power).

Extra rules on the planned clock tree's layouts
-----------------------------------------------

In the workspace, on revision A's final layout of 5730746 and revision
B's of a68f283 (the same files that .ci/run rebuilt byte for byte from a
clean clone of 7efe42d), ``make extra-drc``'s two runs::

  signoff run signoff/crieff_sd_extra_drc.toml --only drc --out build/crieff_sd/signoff/extra_drc -j 2
  signoff run signoff/crieff_sd_revb_extra_drc.toml --only drc --out build/crieff_sd_revb/signoff/extra_drc -j 2

Both passed with no marker from the main or the extra rules::

  PASS  drc          3 of 3 items passed, 15076 s
  Number of DRC errors for maximum rule set: 0
  KLayout DRC run for maximum ruleSet completed in 14448.04 seconds

  PASS  drc          3 of 3 items passed, 14576 s
  Number of DRC errors for maximum rule set: 0
  KLayout DRC run for maximum ruleSet completed in 14068.3 seconds

``make extra-drc-record`` then wrote signoff/extra_drc_layouts with both
final DEF files' SHA-256, and ``make check-extra-drc`` passed on the
workspace's layouts. Revision A's first run, on a68f283's layout, was
stopped after 90 minutes when revision A's tree changed; it judged
nothing. The release run from a clean checkout came at 776c910 (Release
1.2 at 776c910, above).

Recorded runs on the layouts of f4b4703
---------------------------------------

After release 1.2 the routed repair keeps a 12% capacitance reserve
(f4b4703; runs/clock_tree.rst, LLR setup margin). The stages up to
detailed routing rebuild byte for byte; the eco stage changes the final
layouts (SHA-256 97e06b64... for revision A, 4e9b0abc... for revision B,
equal to those of the trial worktree). In the workspace, on the flow of
f4b4703 with the views rebuilt from these layouts (committed as b2d9cbe;
``make check-views`` passed on both), we ran ``signoff run signoff/LEVEL.toml --record --out
build/LEVEL/signoff/record -j 4`` on revision A and then on revision B
(65 and 59 minutes, with the extra rules' drc runs beside them)::

  SIGNOFF PASS crieff_sd: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS crieff_sd_revb: 30 passed; not applicable: frozen, levels, faults, record

Each wrote its 16 figures to runs/signoff.csv ("16 figures were written
to runs/signoff.csv, not compared"); the lock check passed there (3 of 3
items). ``make clock-power`` with CLOCK_POWER_RUN_<level> set to these
runs' folders gave the clock network 33.89 mW (A) and 33.97 mW (B), as on
the release layouts.

.. list-table:: Recorded runs on the layouts of f4b4703, against release 1.2
   :header-rows: 1

   * - figure
     - crieff_sd
     - crieff_sd_revb
   * - setup slack, worst mode and corner (ns)
     - +0.509 (+0.246)
     - +0.552 (+0.245)
   * - hold slack (ns)
     - +0.123 (+0.123)
     - +0.118 (+0.126)
   * - power, workload at the typical corner (mW)
     - 70.77 (70.63)
     - 71.31 (71.05)
   * - clock network power (mW)
     - 33.89 (33.88)
     - 33.97 (33.97)
   * - cell area in sign-off (um2)
     - 1,756,368 (1,751,642)
     - 1,766,632 (1,752,836)
   * - wire length (mm)
     - 5,705 (5,710)
     - 5,587 (5,574)
   * - static drop, worst rail (%)
     - 0.160 (0.160)
     - 0.121 (0.112)

The capacitance reserve costs 0.14 mW (A) and 0.26 mW (B) of power and
keeps 0.008 ns less hold margin in revision B; both stay open or met as
before (signoff/pending, clock_tree_power). The row
clock_tree_setup_margin has left signoff/pending. The kit's
extra rules' drc runs (``make extra-drc``, both side by side from
11:59) passed on both new final layouts with no marker from the main or
the extra rules::

  PASS  drc          3 of 3 items passed, 12609 s
  Number of DRC errors for maximum rule set: 0

  PASS  drc          3 of 3 items passed, 11870 s
  Number of DRC errors for maximum rule set: 0

``make extra-drc-record`` then wrote signoff/extra_drc_layouts with both
final DEF files' SHA-256, and ``make check-extra-drc`` passed on the
workspace's layouts. No release run has been made on these layouts.

Check lines of revision A's recorded run, notes left out::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      8 of 8 items passed, 2 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 41 s
  PASS  structure    6 of 6 items passed, 109 s
  PASS  crossings    4 of 4 items passed, 496 s
  PASS  antenna      1 of 1 items passed, 976 s
  PASS  equiv        6 of 6 items passed, 1861 s
  PASS  drc          3 of 3 items passed, 2182 s
  PASS  placement    3 of 3 items passed, 2405 s
  PASS  grid         7 of 7 items passed, 2473 s
  PASS  lvs          11 of 11 items passed, 2810 s
  PASS  routing      6 of 6 items passed, 3071 s
  PASS  parasitics   3 of 3 items passed, 3083 s
  PASS  electrical   19 of 19 items passed, 3083 s
  PASS  slack        30 of 30 items passed, 3088 s
  PASS  corners      12 of 12 items passed, 3089 s
  PASS  macros       11 of 11 items passed, 3328 s
  PASS  coverage     3 of 3 items passed, 3344 s
  PASS  power        3 of 3 items passed, 3458 s
  PASS  bench        15 of 15 items passed, 3544 s
  PASS  exceptions   3 of 3 items passed, 3572 s
  PASS  clocks       10 of 10 items passed, 3572 s
  PASS  constrained  19 of 19 items passed, 3572 s
  PASS  sdc          21 of 21 items passed, 3573 s
  PASS  gatesim      22 of 22 items passed, 3654 s
  PASS  rtl          7 of 7 items passed, 3663 s
  PASS  ir           2 of 2 items passed, 3722 s
  PASS  mutants      2 of 2 items passed, 3903 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS crieff_sd: 30 passed; not applicable: frozen, levels, faults, record
