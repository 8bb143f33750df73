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

![Revision A after placement](doc/images/crieff_sd_placed.png)

**Status: not signed off.** The RTL, bench, placement, clock tree and
routing of both revisions are done, with no router DRC marker. The
sign-off command's timing run on revision A's routed layout fails on
slew, port buffers and four setup endpoints (runs/routing.rst). GDS,
DRC, LVS, power, IR drop and the full sign-off run have not been run.

## Targets and results

Figures come from the runs named in the last column, at the commits
given there (runs/runs.rst has the table of runs).

| target | required | measured | status | run, commit |
|---|---|---|---|---|
| core clock, slow corner with OCV | 6.666 ns, WNS >= 0 | A: -2.135 ns in sign-off (4 endpoints, slew); router's timer +0.047 (A), +0.017 (B) | open | runs/routing.rst, 1f7530c |
| hold, slow and fast corners | >= 0 | A: func passes; shift -0.004 ns at fast | open | runs/routing.rst, 1f7530c |
| latency | fixed, <= 3,104 cycles | 3,102 cycles in every run, spread 0 | met on RTL | signoff bench, 175ecfb |
| throughput | 3.0 cycles per vector | 3.000 | met on RTL | signoff bench, 175ecfb |
| same latency on both netlists | gate simulation | not run | open | |
| cells | about 105,000, K from 4 to 9 | 110,503 at K = 6 | K set | runs/sizing.rst, cf3f3cb |
| outline | 1.6:1 | A 1.598, B keeps A's width | met at placement | runs/placement.rst, 4edb7f7 |
| starting utilization | A 52%, B 58% | A 51.92%, B 57.97% | met | runs/placement.rst, 4edb7f7 |
| pins | west 0.67 to 0.88 mm, east 0.5 to 1.2 mm, same in A and B | floorplan check passes | met at placement | runs/placement.rst, 4edb7f7 |
| scan | 16 chains, every register | 16 chains of 635 to 636 | met at placement | runs/placement.rst, 4edb7f7 |
| static IR drop | 3% per rail | not run | open | |
| router DRC | clean | 0 markers in both revisions | met | runs/routing.rst, 1f7530c |
| DRC, LVS, antennas (kit decks) | clean | not run | open | |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | met | doc/verification.rst, d4f9bd1 |
| coverage | 90% of lines and branches | 100% and 100% | met | doc/verification.rst, d4f9bd1 |
| equivalence | synthesized netlist equal to RTL | equivalent | met | make equiv, 562cd5b |

Open items with their figures stand in `signoff/pending`.

## Test command

```
make ci
```

`.ci/run` calls it (about 30 minutes). It runs the sign-off command's
lock, design, bench, coverage and mutant checks, lint, synthesis, the
equivalence proof, placement, clock tree, routing and the hold ECO of
both revisions, the floorplan and scan check (and that check on broken
layouts, each of which it must fail), the sign-off command's early checks
on both placed layouts, and the routed layout check. `make signoff` stops
today, since the flow writes no GDS yet.

## Tools needed

The installed `signoff` command is the project's sign-off; only its
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence use the programs named in `tools/README.rst`, with their
versions and the step that each runs; `tools/tools.mk` holds their
command lines. OpenROAD draws the pictures. The IHP SG13G2 kit is read
from `$PDK_ROOT` and OpenROAD-flow-scripts' platform files from
`$FLOW_HOME`. `scripts/small_picture.py` needs Pillow from PyPI.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; kit cells behind wrappers |
| model/, tb/ | the reference model and the self-checking bench |
| sim/ | models of the two kit cells that the RTL names, for our own simulations |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | floorplan, pins, macros, power grid, scan and placement scripts |
| scripts/ | floorplan check, pictures, stamps and counts |
| signoff/ | sign-off configuration, limits and the pending list |
| doc/ | specification (plan.rst), interface notes, design review |
| runs/ | table of runs and records |
| tools/ | the tool layer |

The build folder is `build/`, which may be a link to a cache folder.
`make` redoes a synthesis stage when its inputs' content changes.
