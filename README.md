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

![Revision A, routed (layout of 28dddf0)](doc/images/crieff_sd_final.png)

## Status

**Release 1.2.1 is commit 40c06f6** (tag release-1.2.1; release 1.2 is
776c910, release 1.1 is 77fea05). It carries the planned clock tree of
release 1.2 in both revisions (doc/plan.rst, section Clock tree): the
clock gates stand at their registers, the tree builder's skew is bounded
so that it balances the tree, the root stands beside the clock
multiplexer, and the SRAM clock pins are set 0.5 ns ahead of the
registers for the SRAM read paths; revision A's tree also aims at a
0.18 ns slew on the register clock pins, which brings its buffers under
2,000. Release 1.2.1 adds the routed repair's 12% wire capacitance
reserve near its target (f4b4703), which mends the chains of weak
repeaters that had cost the LLR minimum paths their setup margin in
release 1.2 (+0.246 / +0.245 ns there; runs/clock_tree.rst, LLR setup
margin). The RTL is still frozen at commit a7af285, and the netlist's
function is unchanged.

From a clean clone at 40c06f6 with an empty HOME, `make signoff
SIGNOFF_ARGS=--release` passed every run and check in 113 minutes:
**SIGNOFF PASS crieff_sd** and **SIGNOFF PASS crieff_sd_revb** (30
checks each), on final layouts equal byte for byte to those on which the
kit's extra DRC rules passed (runs/signoff.rst, Release 1.2.1 at
40c06f6). Setup slack is +0.509 ns (A) and +0.552 ns (B). The routed
tree gives a mean register insertion of 1.922 ns (A) and 1.937 ns (B) at
the slow corner, against 2.590 and 2.416 ns in release 1.1, a register
skew of at most 0.232 ns at both corners, SRAM clock pins 0.445 to 0.566
ns ahead of the registers' mean, and 1,942 (A) and 1,922 (B) tree
buffers, against 3,256 and 3,420 (make clock-report; runs/clock_tree.rst).

Two items stay open in release 1.2.1 (`signoff/pending` at 40c06f6):

* Power: 70.8 mW (A) and 71.3 mW (B) against 68.0 and 69.1 mW in
  release 1.1, with the clock network at 33.9 and 34.0 mW against 31.1
  and 32.0 mW, since the tree builder's buf_16 trunk and buf_8 leaves
  that hold the insertion under 2.0 ns draw more than release 1.1's
  buf_2 leaves (clock_tree_power; runs/clock_tree.rst, Power trials).
* Revision A's first global route overflows by 13 tracks and revision
  B's by 11 (14 and 0 in release 1.1), none at the bank channels (design
  review finding 11, runs/congestion.rst); detailed routing of both ends
  with no marker.

### Since release 1.2.1

The tree builder had sized its buffers for delay: its buf_8 leaves and
buf_16 trunk drove their loads with edges of about 0.05 ns at the slow
corner, where 0.15 ns is allowed. From 28dddf0 the clock tree stage takes
each tree buffer one size down where the slew at its loads stays under
0.15 ns and no register leaves the arrival range that the tree builder
left (brought 0.02 ns inward in revision A), so the skew does not grow
(doc/plan.rst, Clock tree, Buffer sizes; runs/clock_tree.rst, Power
trial: smaller clock buffers). On the new layouts, recorded sign-off
runs (`signoff run --record`) gave **SIGNOFF PASS crieff_sd** and
**SIGNOFF PASS crieff_sd_revb** (30 checks each; runs/signoff.csv
renewed; runs/signoff.rst, Recorded runs on the layouts of 28dddf0):

| figure | required | revision A | revision B | status | run |
|---|---|---|---|---|---|
| power (sign-off workload, typical) | lower than release 1.1 | 67.4 mW (70.8 in 1.2.1, 68.0 in 1.1) | 68.2 mW (71.3, 69.1) | met | sign-off power, recorded runs on 28dddf0's layouts |
| clock network power | reported, lower than release 1.1 | 30.5 mW (33.9, 31.1) | 31.0 mW (34.0, 32.0) | met | make clock-power on those runs |
| core clock, slow corner with OCV | 6.666 ns, WNS >= 0 | +0.458 ns (+0.509) | +0.507 ns (+0.552) | met, above 1.1's +0.359 / +0.356 | sign-off slack, recorded runs |
| hold, every corner | >= 0 | +0.116 ns (+0.123) | +0.125 ns (+0.118) | met | sign-off slack, recorded runs |
| register insertion, mean, slow corner | at most 2.0 ns | 1.944 ns (1.922) | 1.946 ns (1.937) | met | make clock-report on 28dddf0's layouts |
| register skew, slow and fast, clk and scan_clk | at most 0.25 ns | 0.233 / 0.119 ns | 0.235 / 0.090 ns | met | make clock-report |
| SRAM clock pins | 0.5 ns ahead of the registers' mean (slow), within 0.1 ns | 0.439 to 0.581 ns ahead | 0.430 to 0.562 ns ahead | met | make clock-report |
| clock tree buffers | at most 2,000 | 1,946 | 1,924 | met | make clock-report |
| static IR drop | 3% per rail | 0.15% (0.16) | 0.12% (0.12) | met | sign-off ir, recorded runs |
| first global route (design review finding 11) | no overflow | 22 tracks, 1 in a bank channel's exit (13, 0) | 15, 0 at the bank channels (11) | open (design_review_finding_11) | make check-congestion on 28dddf0's layouts |
| hand-off views | equal to the layout | pass | pass | met | make check-views at 601ad7c |
| DRC, kit's extra rules | clean | pass, 0 markers (12,120 s) | pass, 0 markers (11,257 s) | met | `make extra-drc` on 28dddf0's layouts |

So the power row clock_tree_power has left `signoff/pending`; the first
global route's overflow rose on these layouts and stays open. No release
run has been made on them yet: they need one `make signoff
SIGNOFF_ARGS=--release` from a clean checkout before they can be
released. Open at this commit (`signoff/pending`): the first global
route's overflow (design_review_finding_11).

## Targets and results

Figures are those of release 1.2.1 (commit 40c06f6) and come from the
runs named in the last column: "release 1.2.1" is `make signoff
SIGNOFF_ARGS=--release` on a clean clone at 40c06f6, which runs the
sign-off command and our own checks (runs/signoff.rst); rows that name
another commit come from that run or from the RTL, which has not
changed. runs/runs.rst has the table of runs.

| target | required | revision A | revision B | status | run |
|---|---|---|---|---|---|
| core clock, slow corner with OCV | 6.666 ns, WNS >= 0 | +0.509 ns | +0.552 ns | met, above 1.1's +0.359 / +0.356 | sign-off slack, release 1.2.1 at 40c06f6 |
| hold, every corner | >= 0 | +0.123 ns | +0.118 ns | met | sign-off slack, release 1.2.1 at 40c06f6 |
| slew, load, fanout, port budgets | Liberty and SDC limits | pass | pass | met | sign-off electrical, sdc, release 1.2.1 at 40c06f6 |
| latency on the RTL | fixed, <= 3,104 cycles | 3,102 in every run, spread 0 | same | met | sign-off bench, release 1.2.1 at 40c06f6 |
| latency on the final netlist | 3,102 cycles | 3,102 | 3,102 | met | make latency, release 1.2.1 at 40c06f6 |
| throughput | 3.0 cycles per vector | 3.000 | 3.000 | met | sign-off bench, release 1.2.1 at 40c06f6 |
| gate simulation | bench on the final netlist | pass | pass | met | sign-off gatesim, release 1.2.1 at 40c06f6 |
| cells | about 105,000, K from 4 to 9 | 110,503 at K = 6 | same netlist | K set | runs/sizing.rst, cf3f3cb |
| die area (goal) | A <= 4,747,500 um2, B <= 4,258,200 um2 | 4,747,428 um2 | 4,258,110 um2 | met | sign-off goals, release 1.2.1 at 40c06f6 |
| starting utilization | A 52%, B 58% | 51.92% | 57.97% | met | make check-floorplan |
| pins | west 0.67 to 0.88 mm, east 0.5 to 1.2 mm, same in A and B | pass | pass, equal to A | met | make check-layout, release 1.2.1 at 40c06f6 |
| scan | 16 chains, every register, flushed | 16 chains of 635 to 636, flush passes | same | met | make netlist-checks, release 1.2.1 at 40c06f6 |
| reset | no control output unknown | pass | pass | met | make netlist-checks, release 1.2.1 at 40c06f6 |
| power (sign-off workload, typical) | lower than release 1.1 | 70.8 mW (68.0 in 1.1) | 71.3 mW (69.1 in 1.1) | open (clock_tree_power) | sign-off power, release 1.2.1 at 40c06f6 |
| clock network power | reported, lower than release 1.1 | 33.9 mW (31.1 in 1.1) | 34.0 mW (32.0 in 1.1) | open (clock_tree_power) | make clock-power on the recorded runs of the release layouts (f4b4703) |
| static IR drop | 3% per rail | 0.16% | 0.12% | met | sign-off ir (supplies ideal at the TopMetal2 pins), release 1.2.1 at 40c06f6 |
| router DRC, antennas | clean | 0 markers, pass | 0 markers, pass | met | sign-off routing, antenna, release 1.2.1 at 40c06f6 |
| DRC (kit deck, main rules), LVS | clean | pass | pass | met | sign-off drc, lvs, release 1.2.1 at 40c06f6 |
| DRC, kit's extra rules | clean | pass, 0 markers (12,609 s) | pass, 0 markers (11,870 s) | met | `make extra-drc` on the release layouts (runs/signoff.rst), held by make check-extra-drc in release 1.2.1 at 40c06f6 |
| first global route (design review finding 11) | no overflow | 13 tracks, 0 at the bank channels | 11, 0 at the bank channels | open (design_review_finding_11) | make check-congestion, release 1.2.1 at 40c06f6 |
| register insertion, mean, slow corner | at most 2.0 ns | 1.922 ns (2.590 in 1.1) | 1.937 ns (2.416 in 1.1) | met | make clock-report, release 1.2.1 at 40c06f6 |
| register skew, slow and fast corners, clk and scan_clk | at most 0.25 ns | 0.225 / 0.133 ns | 0.232 / 0.091 ns | met | make clock-report, release 1.2.1 at 40c06f6 |
| SRAM clock pins | 0.5 ns ahead of the registers' mean (slow), within 0.1 ns | 0.472 to 0.566 ns ahead | 0.445 to 0.549 ns ahead | met | make clock-report, release 1.2.1 at 40c06f6 |
| clock tree buffers | at most 2,000 | 1,942 (3,256 in 1.1) | 1,922 (3,420 in 1.1) | met | make clock-report, release 1.2.1 at 40c06f6 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 in control | same RTL | met | sign-off mutants, release 1.2.1 at 40c06f6 |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches | same RTL | met | sign-off coverage, release 1.2.1 at 40c06f6 |
| equivalence, final netlists | equal to RTL | EQUIVALENT (control rule off, doc/verification.rst) | EQUIVALENT | met | make equiv-final, release 1.2.1 at 40c06f6 |
| hand-off views | abstract, models, pin file equal to the layout | pass | pass | met | make check-views, sign-off rebuilt, release 1.2.1 at 40c06f6 |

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

`.ci/run` calls it (33 minutes in CI at 82d7a3c; 29 minutes on a clean
clone of 601ad7c here, with an empty HOME, whose final DEF files equal
the workspace's byte for byte and those in signoff/extra_drc_layouts). It runs the sign-off command's lock, design, bench,
coverage and mutant checks, lint, synthesis and its equivalence proof,
then the layout of both revisions at full size: placement with scan,
clock tree, global and detailed routing, and the repair on extracted
wires. It then checks the floorplan and scan chains on the placed and
the final layouts, runs the sign-off command's early checks on both
placed layouts, our routed layout check (constraints, macros, supplies,
unrouted nets, router DRC markers and slack) and the first global
route's overflow check, merges the GDS, proves both final netlists
against the RTL, and runs the scan flush and reset checks. Each of our
own checks also runs on bad inputs that it must fail. Where a row of
`signoff/pending` lets one of our checks pass a miss, the check reads
the row's figures and fails when the layout is worse or the row states
none: finding 11's row gives the overflow tracks per revision in all,
inside the bank channels and in their exits, and a routed slack row
(`<level>_route_slack`, none at present) the worst setup and hold slack.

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
changed layout needs `make extra-drc` again. The record now
holds the layouts of 28dddf0 (the runs are in runs/signoff.rst; the
file is written by the script from those runs' logs). At
9516e03, with the extra rules' runs still inside it and timing out at
180 minutes, `make signoff` took 5 hours 10 minutes; without them it
took 113 minutes at 77fea05, 121 minutes at 776c910 (release 1.2) and
113 minutes at 40c06f6 (release 1.2.1) on this machine (15 cores). Neither is part of CI.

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
