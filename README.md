# Crieff-SD

Crieff-SD is the list sphere detector of a 4096-QAM cross-polar backhaul
modem. It takes one receive vector of both polarizations every third
cycle on a 64-bit AXI4-Stream from the west, holds each frame of 1,024
vectors until the frame's channel factors are complete, and sends 24
six-bit max-log LLRs per vector on a 144-bit AXI4-Stream to the east,
exactly 3,102 cycles after the vector arrived. It is built flat in IHP
SG13G2 at 150 MHz with K = 6 search engines, 19 kit SRAMs and about
110,000 cells, in two revisions of one netlist: revision A on the full
outline and revision B with a strip along the north edge given to the
LDPC decoder. Chip integration takes either revision as a hard block
(doc/integration.rst).

![Revision A, routed (layout of e099fac)](doc/images/crieff_sd_final.png)

## Status

**Release 1.3 is commit 485570e** (tag release-1.3; release 1.2.1 is
40c06f6, release 1.2 is 776c910, release 1.1 is 77fea05). Both revisions
are laid out from the RTL of e099fac, whose east port registers clear on
rst_n itself: the port is idle, with TVALID low and TDATA, TUSER and
TLAST 0, from the edge after rst_n is first sampled low, and from the
second edge after power-up, as the AXI4-Stream reset rule asks
(doc/plan.rst, Reset). The layouts are those of the flow of 28dddf0;
the flow at this commit adds an option that is off and a log line, and
rebuilds both final DEF files byte for byte.

From a clean clone at 485570e with an empty HOME, `make signoff
SIGNOFF_ARGS=--release` passed every run and check in 63 minutes:
**SIGNOFF PASS crieff_sd** and **SIGNOFF PASS crieff_sd_revb** (30
checks each), on final layouts equal byte for byte to those on which the
kit's extra DRC rules passed with no marker (runs/signoff.rst, Release
1.3 at 485570e; final DEF SHA-256 569e8cbb... for A and 5c7a3b24... for
B). The figures below come from these layouts: the recorded sign-off
runs (`signoff run --record`, runs/signoff.csv; runs/signoff.rst,
Recorded runs on the layouts of e099fac), which the release runs
matched in all 18 recorded figures, and our own checks. Later commits
change records, documents and our own checks (the clock tree targets in
`make clock-report`, from 6fbabdd), add the off option, and give the
clock tree stage's fanout copies the next free name (69a4631), which
leaves these layouts' names as they were.

Open in release 1.3 and at this commit (`signoff/pending`):

* The clock tree misses three of its targets in both revisions: mean
  register insertion 2.047 ns (A) and 2.158 ns (B, scan_clk; clk 2.141)
  against at most 2.0, register skew 0.372 and 0.304 ns at the slow
  corner against 0.25, and 2,111 and 2,072 tree buffers against 2,000.
  The latest branches start at a clock gate that drives the first buffer
  of its subtree from 103 um (A) and 72 um (B) away, and the tree is
  balanced to them. A tree rebuilt above the gates once every gate
  stands beside its first loads (the make variable
  CLOCK_GATES_TO_LOADS=1, off in the layouts) met insertion and skew in
  revision B and the count in revision A, but raised revision A's power
  over its target and revision B's first global route over its row; no
  version tried met the targets without such a loss, nor did evening the
  routed tree, joining leaves, taking the leaves down together or a
  lower cell load share in the tree builder (runs/clock_tree.rst, Gates
  beside their first loads, and Evening the routed tree, joining leaves,
  and leaves down together). In revision A the clock network power
  binds: the trees that met or came near the clock targets drew 30.53 to
  31.59 mW against today's 30.02 mW; the nearest (mean 1.931 ns, skew
  0.246 ns, 2,004 buffers) drew 31.13 mW, 68.27 mW in all.
  `make clock-report` fails on a clock
  target that a layout misses beyond its row in `signoff/pending`.
* The first global route overflows by 14 tracks (A) and 5 (B), none at
  the bank channels or their exits (design review finding 11,
  runs/congestion.rst); detailed routing of both ends with no marker.

Release 1.2.1 (40c06f6) and every earlier release keep the old east
port: it can still send an LLR beat or read response at the two edges
after rst_n is first sampled low, and shows its registers' power-up
state at the second and third edges after power-up, against the
AXI4-Stream reset rule.

## Targets and results

Figures are those of release 1.3 (the layouts of e099fac) and come from
the runs named in the last column: "recorded runs" are `signoff run
--record` on both revisions in the workspace, which the release runs at
485570e matched (runs/signoff.rst), and "make X" our own checks on the
same layouts, which the release run repeated. Release 1.2.1's figures
stand in brackets.
runs/runs.rst has the table of runs.

| target | required | revision A | revision B | status | run |
|---|---|---|---|---|---|
| core clock, slow corner with OCV | 6.666 ns, WNS >= 0 | +0.428 ns (+0.509) | +0.443 ns (+0.552) | met | sign-off slack, recorded runs |
| hold, every corner | >= 0 | +0.110 ns (+0.123) | +0.128 ns (+0.118) | met | sign-off slack, recorded runs |
| slew, load, fanout, port budgets | Liberty and SDC limits | pass | pass | met | sign-off electrical, sdc, recorded runs |
| rst_n to the east port registers | inside the 3.3 ns input budget, every corner | setup +0.36 ns (slow), hold +0.32 ns (fast) | +0.40 ns, +0.23 ns | met | make reset-paths; sign-off slack, recorded runs |
| east port in reset | idle and 0 from the edge after rst_n is first sampled low | pass | pass | met | make netlist-checks (reset check from power-up); sign-off bench (reset run), recorded runs |
| latency on the RTL | fixed, <= 3,104 cycles | 3,102 in every run, spread 0 | same | met | sign-off bench, recorded runs |
| latency on the final netlist | 3,102 cycles | 3,102 | 3,102 | met | make latency |
| throughput | 3.0 cycles per vector | 3.000 | 3.000 | met | sign-off bench, recorded runs |
| gate simulation | bench on the final netlist | pass | pass | met | sign-off gatesim, recorded runs |
| cells | about 105,000, K from 4 to 9 | 110,284 at K = 6 (110,503) | same netlist | K set | synthesis at e099fac; runs/sizing.rst, cf3f3cb |
| die area (goal) | A <= 4,747,500 um2, B <= 4,258,200 um2 | 4,747,428 um2 | 4,258,110 um2 | met | sign-off goals, recorded runs |
| starting utilization | A 52%, B 58% | 51.92% | 57.97% | met | make check-floorplan |
| pins | west 0.67 to 0.88 mm, east 0.5 to 1.2 mm, same in A and B | pass | pass, equal to A | met | make check-layout |
| scan | 16 chains, every register, flushed | 16 chains of 635 to 636, flush passes | same | met | make netlist-checks |
| reset | no control output unknown | pass | pass | met | make netlist-checks |
| power (sign-off workload, typical) | lower than release 1.1 | 67.37 mW (70.77; 68.0 in 1.1) | 68.24 mW (71.31; 69.1 in 1.1) | met | sign-off power, recorded runs |
| clock network power | reported, lower than release 1.1 | 30.02 mW (33.89; 31.1 in 1.1) | 30.91 mW (33.97; 32.0 in 1.1) | met | make clock-power on the recorded runs |
| static IR drop | 3% per rail | 0.12% (0.16) | 0.18% (0.12) | met | sign-off ir (supplies ideal at the TopMetal2 pins), recorded runs |
| router DRC, antennas | clean | 0 markers, pass | 0 markers, pass | met | sign-off routing, antenna, recorded runs |
| DRC (kit deck, main rules), LVS | clean | pass | pass | met | sign-off drc, lvs, recorded runs |
| DRC, kit's extra rules | clean | pass, 0 markers (9,403 s) | pass, 0 markers (9,056 s) | met | `make extra-drc` on these layouts (runs/signoff.rst) |
| first global route (design review finding 11) | no overflow | 14 tracks, 0 at the bank channels (13) | 5, 0 at the bank channels (11) | open (design_review_finding_11) | make check-congestion |
| register insertion, mean, slow corner, clk and scan_clk | at most 2.0 ns | 2.047 ns (1.922) | 2.158 ns, clk 2.141 (1.937) | open (clock_tree_insertion) | make clock-report |
| register skew, slow and fast corners, clk and scan_clk | at most 0.25 ns | 0.372 / 0.148 ns (0.225 / 0.133) | 0.304 / 0.119 ns (0.232 / 0.091) | open (clock_tree_skew) | make clock-report |
| SRAM clock pins | 0.5 ns ahead of the registers' mean (slow), within 0.1 ns | 0.476 to 0.592 ns ahead | 0.440 to 0.546 ns ahead | met | make clock-report |
| clock tree buffers | at most 2,000 | 2,111 (1,942) | 2,072 (1,922) | open (clock_tree_buffers) | make clock-report |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 in control | same RTL | met | sign-off mutants, recorded runs |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches | same RTL | met | sign-off coverage, recorded runs |
| equivalence, final netlists | equal to RTL | EQUIVALENT (control rule off, doc/verification.rst) | EQUIVALENT | met | make equiv-final |
| hand-off views | abstract, models, pin file equal to the layout | pass | pass | met | make check-views, sign-off rebuilt, recorded runs |

The block is flat, so there is no timing across a hierarchy to check.

## Hand-off views

`make -j4 views` builds, for each revision, from its final layout into
`build/<level>/views/`: the GDS merged with the SRAMs, a LEF abstract,
Liberty models for func and shift at the slow, typical and fast corners,
the final netlist, SPEF for each RC corner, standalone SDC for func and
shift, a pin file, and the sign-off report of the revision's run. The
abstract, the models and the pin files are also committed under
`views/<level>/` (generated by `make update-views`), and the sign-off
command's rebuilt check holds them equal to the built ones.
`make check-views` holds them to the layout, and `doc/integration.rst`
tells the chip team how to place, connect and time the block.

## Test command

```
make -j4 ci
```

`.ci/run` calls it (28 minutes in CI at the last landing, 2b7fa17; 26
minutes on a clean clone of 8412520 here, with an empty HOME, whose
final DEF files equal release 1.3's byte for byte).
It runs the
sign-off command's lock, design, bench,
coverage and mutant checks, lint, synthesis and its equivalence proof,
then the layout of both revisions at full size: placement with scan,
clock tree, global and detailed routing, and the repair on extracted
wires. It then checks the floorplan and scan chains on the placed and
the final layouts, runs the sign-off command's early checks on both
placed layouts, our routed layout check (constraints, macros, supplies,
unrouted nets, router DRC markers and slack) and the first global
route's overflow check, merges the GDS, proves both final netlists
against the RTL, runs the scan flush and reset checks, and holds the
routed clock tree to its targets (`make clock-report`). Each of our
own checks also runs on bad inputs that it must fail. Where a row of
`signoff/pending` lets one of our checks pass a miss, the check reads
the row's figures and fails when the layout is worse or the row states
none: finding 11's row gives the overflow tracks per revision in all,
inside the bank channels and in their exits, a routed slack row
(`<level>_route_slack`, none at present) the worst setup and hold slack,
and the clock tree's rows the mean insertion, skew, SRAM offsets
(`clock_tree_sram_offset`, none at present) and buffer count per
revision. A clock row that states a miss which the layout does not have
fails too.

`make signoff` rebuilds both revisions from a clean checkout to GDS with
their views, runs the sign-off command on each, and runs our own checks
on the final layouts, netlists and views: scan flush, four-state reset
check, floorplan and scan check with revision B's pin check, equivalence
of the final netlists, the clock tree report, the channel overflow and
the view check. The kit's extra DRC rules take about four hours a layout,
so `make extra-drc` runs them in drc runs of their own (both side by
side, about 13 GB each), and `make extra-drc-record` writes
`signoff/extra_drc_layouts`, the SHA-256 of each final DEF on which they
passed. `make signoff` fails unless both final layouts are those, so a
changed layout needs `make extra-drc` again. The record holds the
layouts of e099fac (the runs are in runs/signoff.rst; the file is
written by the script from those runs' logs). At
9516e03, with the extra rules' runs still inside it and timing out at
180 minutes, `make signoff` took 5 hours 10 minutes; without them it
took 113 minutes at 77fea05, 121 minutes at 776c910 (release 1.2) and
113 minutes at 40c06f6 (release 1.2.1) and 63 minutes at 485570e
(release 1.3) on this machine (15 cores). Neither is part of CI.

## Tools needed

The installed `signoff` command is the project's sign-off; only its
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence use the programs named in `tools/README.rst`, with their
versions and the step that each runs; `tools/tools.mk` holds their
command lines. OpenROAD runs our layout checks, the clock report and the
views, and draws the pictures; KLayout's Python module merges the GDS.
The IHP SG13G2 kit is read from `$PDK_ROOT` and OpenROAD-flow-scripts'
platform files from `$FLOW_HOME`. The pictures need Pillow from PyPI.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; kit cells behind wrappers |
| model/, tb/ | the reference model, the self-checking bench, and the netlist checks |
| sim/ | models of the two kit cells that the RTL names, for our own simulations |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | floorplan, pins, macros, power grid, scan, placement, routing, ECO, clock report and views |
| scripts/ | layout, congestion and view checks, chain trace, GDS merge, pictures, stamps and counts |
| signoff/ | sign-off configurations, limits and the pending list |
| views/ | the committed abstracts, timing models and pin files (generated) |
| doc/ | specification (plan.rst), interface notes, integration notes, verification, design review |
| runs/ | table of runs and records |
| tools/ | the tool layer |

The build folder is `build/`, which may be a link to a cache folder.
`make` redoes a synthesis or layout stage when the content of its inputs
changes, not their dates.
