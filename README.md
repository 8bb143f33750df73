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
LDPC decoder.

![Revision A, routed](doc/images/crieff_sd_final.png)

**Status: SIGNOFF PASS on both revisions at commit 3d45faa**, in whole
runs of the sign-off command from clean clones (runs/signoff.rst). In a
clone the lock check has no workspace to compare and reads N/A; CI runs
it in the workspace, where it passes. Three items of our own stay open
in `signoff/pending`: both final netlists are proved equal to the RTL
only with the checker's control rule off, the first global route
overflows in the south bank's upper channel (design review finding 11),
and the kit's
extra DRC rules have not run on the final layouts. The RTL is frozen at
commit a7af285.

## Targets and results

Figures come from the runs named in the last column, at the commits
given there (runs/runs.rst has the table of runs).

| target | required | measured | status | run, commit |
|---|---|---|---|---|
| core clock, slow corner with OCV | 6.666 ns, WNS >= 0 | A +0.326 ns, B +0.313 ns (sign-off, every mode and corner) | met | runs/signoff.rst, 3d45faa |
| hold, every corner | >= 0 | A +0.128 ns, B +0.108 ns | met | runs/signoff.rst, 3d45faa |
| slew, load, fanout, port buffers | Liberty and SDC limits | electrical passes on both | met | runs/signoff.rst, 3d45faa |
| latency | fixed, <= 3,104 cycles | 3,102 cycles in every run, spread 0 | met | runs/signoff.rst, 3d45faa |
| throughput | 3.0 cycles per vector | 3.000 | met | runs/signoff.rst, 3d45faa |
| gate simulation | bench on synthesized and final netlists | gatesim passes on both revisions | met | runs/signoff.rst, 3d45faa |
| cells | about 105,000, K from 4 to 9 | 110,503 at K = 6 | K set | runs/sizing.rst, cf3f3cb |
| outline | 1.6:1; B 58% | A 2,754.24 x 1,723.68 um; B 2,754.24 x 1,546.02 um | met | doc/plan.rst, 3d45faa |
| starting utilization | A 52%, B 58% | A 51.92%, B 57.97% | met | runs/placement.rst, 4edb7f7 |
| pins | west 0.67 to 0.88 mm, east 0.5 to 1.2 mm, same in A and B | floorplan check on the final layouts passes | met | make check-layout, 3d45faa |
| scan | 16 chains, every register, flushed | 16 chains of 635 to 636, flush passes on both | met | make netlist-checks, 3d45faa |
| reset | no control output unknown | passes on the RTL and both final netlists | met | make netlist-checks, 3d45faa |
| power and static IR drop | 3% per rail | A 68.8 mW, drop 0.09%; B 69.8 mW, drop 0.11% (supplies ideal at the TopMetal2 pins) | met | runs/signoff.rst, 3d45faa |
| router DRC, antennas | clean | 0 markers, 0 antenna violations | met | runs/signoff.rst, 3d45faa |
| DRC (kit deck, main rules), LVS | clean | pass on both | met | runs/signoff.rst, 3d45faa |
| bank channels (design review finding 11) | no global-route overflow | south bank's upper channel and exit: A 42 tracks, B 7; others 0 | open | make findings, 3d45faa |
| DRC extra rules | clean | passed on revision A at 97515ad; not run since | open | runs/signoff.rst |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | met | runs/signoff.rst, 3d45faa |
| coverage | 90% of lines and branches | 100% and 100% | met | runs/signoff.rst, 3d45faa |
| equivalence, synthesized netlist | equal to RTL | EQUIVALENT | met | make equiv, 3d45faa |
| equivalence, final netlists | equal to RTL | A and B: EQUIVALENT only with the checker's control rule off (sign-off's own equiv and rtl checks pass) | open | make equiv-final, 3d45faa |

Open items with their figures stand in `signoff/pending`. The block is
flat, so there is no timing across a hierarchy to check.

## Test command

```
make -j2 ci
```

`.ci/run` calls it (48 minutes on a clean clone at 43c635c). It runs the sign-off
command's lock, design, bench, coverage and mutant checks, lint,
synthesis and its equivalence proof, then the layout of both revisions
at full size: placement with scan, clock tree, global and detailed
routing, and the repair on extracted wires. It then checks the floorplan
and scan chains on the placed and the final layouts (and broken copies,
each of which the check must fail), runs the sign-off command's early
checks on both placed layouts and our routed layout check (constraints,
macros, supplies, unrouted nets, router DRC markers and slack), merges
the GDS, proves both final netlists against the RTL, and runs the scan
flush and reset checks with their bad netlists. The whole sign-off run
of each revision (`make signoff`, about 30 minutes and 25 GB each) is
not part of CI.

## Tools needed

The installed `signoff` command is the project's sign-off; only its
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence use the programs named in `tools/README.rst`, with their
versions and the step that each runs; `tools/tools.mk` holds their
command lines. OpenROAD draws the pictures and runs our layout checks,
and KLayout's Python module merges the GDS. The IHP SG13G2 kit is read
from `$PDK_ROOT` and OpenROAD-flow-scripts' platform files from
`$FLOW_HOME`. `scripts/small_picture.py` needs Pillow from PyPI.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; kit cells behind wrappers |
| model/, tb/ | the reference model, the self-checking bench, and the netlist checks |
| sim/ | models of the two kit cells that the RTL names, for our own simulations |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | floorplan, pins, macros, power grid, scan, placement, routing and ECO scripts |
| scripts/ | layout checks, chain trace, GDS merge, pictures, stamps and counts |
| signoff/ | sign-off configuration, limits and the pending list |
| doc/ | specification (plan.rst), interface notes, design review |
| runs/ | table of runs and records |
| tools/ | the tool layer |

The build folder is `build/`, which may be a link to a cache folder.
`make` redoes a synthesis stage when its inputs' content changes.
