====
Runs
====

Every run that decided something, newest last. Slacks are at the slow
corner (1.08 V, 125 C) with 5% derates and 200 ps setup uncertainty,
after scan insertion. Overflow is the global route of the placed design
after its repair iterations, or, where the row says so, the route_global
stage's first global route. Area is cells and macros. Records of
single runs are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - sizing, K = 6 (sizing)
     - cf3f3cb
     - crieff_sd
     - synthesis
     - -1.21 (estimate)
     - not read
     - not run
     - not run
     - not run
     - 2,414,028
   * - first placement (placement)
     - 4edb7f7
     - crieff_sd
     - detailed placement
     - 0.000
     - 0.000
     - not run
     - 0
     - not run
     - 2,640,892
   * - first placement (placement)
     - 4edb7f7
     - crieff_sd_revb
     - detailed placement
     - -0.366
     - -10.220
     - not run
     - 0
     - not run
     - 2,627,275
   * - first routing (routing)
     - 1f7530c
     - crieff_sd
     - hold ECO on the routed design
     - +0.047 (router), -2.135 (sign-off)
     - 0.000 (router)
     - +0.107 (router); func passes in sign-off
     - 0
     - 0
     - 2,677,967
   * - first routing (routing)
     - 1f7530c
     - crieff_sd_revb
     - hold ECO on the routed design
     - +0.017 (router)
     - 0.000 (router)
     - +0.104 (router)
     - 0
     - 0
     - 2,687,043
   * - whole sign-off, extra DRC rules (signoff)
     - 97515ad
     - crieff_sd
     - sign-off run
     - +0.332
     - 0.000
     - +0.132
     - not read
     - 558 (NW.b1)
     - 2,706,943
   * - whole sign-off (signoff)
     - 0fc2170
     - crieff_sd
     - sign-off run
     - -0.168
     - -0.168
     - +0.134
     - not read
     - 0
     - 2,712,023
   * - whole sign-off (signoff)
     - 3d45faa
     - crieff_sd
     - sign-off run, PASS
     - +0.326
     - 0.000
     - +0.128
     - 262 at global route
     - 0
     - 2,713,062
   * - whole sign-off (signoff)
     - 3d45faa
     - crieff_sd_revb
     - sign-off run, PASS
     - +0.313
     - 0.000
     - +0.108
     - 751 at global route
     - 0
     - 2,718,911
   * - routing corridors, run 9 (congestion)
     - 1c519f9
     - crieff_sd
     - ECO on the routed design
     - +0.228 (router)
     - 0.000 (router)
     - +0.117 (router)
     - 14 at the first global route
     - 0
     - 2,708,999
   * - routing corridors, run 9 (congestion)
     - 1c519f9
     - crieff_sd_revb
     - ECO on the routed design
     - +0.216 (router)
     - 0.000 (router)
     - +0.116 (router)
     - 0 at the first global route
     - 0
     - 2,713,384
   * - whole sign-off, recorded (signoff)
     - 674a3d7
     - crieff_sd
     - sign-off run, PASS
     - +0.359
     - 0.000
     - +0.122
     - 14 at the first global route
     - 0
     - 2,708,999
   * - whole sign-off, recorded (signoff)
     - 674a3d7
     - crieff_sd_revb
     - sign-off run, PASS
     - +0.356
     - 0.000
     - +0.130
     - 0 at the first global route
     - 0
     - 2,713,384
   * - whole sign-off under --release, release 1.0 (signoff)
     - 9516e03
     - crieff_sd
     - release run, PASS
     - +0.359
     - 0.000
     - +0.122
     - 14 at the first global route
     - 0
     - 2,708,999
   * - whole sign-off under --release, release 1.0 (signoff)
     - 9516e03
     - crieff_sd_revb
     - release run, PASS
     - +0.356
     - 0.000
     - +0.130
     - 0 at the first global route
     - 0
     - 2,713,384
   * - drc with the kit's extra rules, release layouts (signoff)
     - 82d7a3c (layouts of 9516e03)
     - crieff_sd
     - drc run, pass in 14,774 s
     - not run
     - not run
     - not run
     - not run
     - 0
     - 2,708,999
   * - drc with the kit's extra rules, release layouts (signoff)
     - 82d7a3c (layouts of 9516e03)
     - crieff_sd_revb
     - drc run, pass in 13,932 s
     - not run
     - not run
     - not run
     - not run
     - 0
     - 2,713,384
   * - make signoff under --release, release 1.1 (signoff)
     - 77fea05
     - crieff_sd
     - release run, PASS; make signoff exit 0 in 113 minutes
     - +0.359
     - 0.000
     - +0.122
     - 14 at the first global route
     - 0 (extra rules: pass on this layout)
     - 2,708,999
   * - make signoff under --release, release 1.1 (signoff)
     - 77fea05
     - crieff_sd_revb
     - release run, PASS; make signoff exit 0 in 113 minutes
     - +0.356
     - 0.000
     - +0.130
     - 0 at the first global route
     - 0 (extra rules: pass on this layout)
     - 2,713,384
   * - whole sign-off, recorded, release 1.1 (signoff)
     - 77fea05
     - crieff_sd
     - sign-off run with --record, PASS in 76 minutes
     - +0.359
     - 0.000
     - +0.122
     - 14 at the first global route
     - 0
     - 2,708,999
   * - whole sign-off, recorded, release 1.1 (signoff)
     - 77fea05
     - crieff_sd_revb
     - sign-off run with --record, PASS in 81 minutes
     - +0.356
     - 0.000
     - +0.130
     - 0 at the first global route
     - 0
     - 2,713,384
   * - planned clock tree, trials at the clock tree stage (clock_tree)
     - working tree before a68f283; trial harness not committed
     - crieff_sd, crieff_sd_revb
     - clock tree stage, estimated wires
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - planned clock tree, slack and electrical checks (clock_tree)
     - a68f283
     - crieff_sd
     - sign-off --only slack,electrical, PASS
     - +0.363
     - 0.000
     - +0.132
     - 18 at the first global route
     - 0 (router)
     - 2,713,395
   * - planned clock tree, slack and electrical checks (clock_tree)
     - a68f283
     - crieff_sd_revb
     - sign-off --only slack,electrical, PASS
     - +0.245
     - 0.000
     - +0.126
     - 11 at the first global route
     - 0 (router)
     - 2,714,478
   * - planned clock tree, recorded (signoff)
     - 037ce71 (layouts of a68f283)
     - crieff_sd
     - sign-off run with --record, PASS; power 71.5 mW
     - +0.363
     - 0.000
     - +0.132
     - 18 at the first global route
     - 0
     - 2,713,395
   * - planned clock tree, recorded (signoff)
     - 037ce71 (layouts of a68f283)
     - crieff_sd_revb
     - sign-off run with --record, PASS; power 71.0 mW
     - +0.245
     - 0.000
     - +0.126
     - 11 at the first global route
     - 0
     - 2,714,478
   * - power trials at the clock tree stage (clock_tree, Power trials)
     - worktree copies of the flow with the settings that 5730746 makes
       variables of
     - crieff_sd, crieff_sd_revb
     - clock tree stage, estimated wires
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - revision A at the 0.18 ns slew aim, recorded (signoff)
     - e292e3d (layout of 5730746)
     - crieff_sd
     - sign-off run with --record, PASS; power 70.6 mW
     - +0.246
     - 0.000
     - +0.123
     - 13 at the first global route
     - 0
     - 2,713,285
   * - kit's extra DRC rules on the planned-tree layouts (signoff)
     - 5730746 (A), a68f283 (B)
     - crieff_sd, crieff_sd_revb
     - drc with the extra rules, PASS (15,076 s and 14,576 s)
     - not read
     - not read
     - not read
     - not read
     - 0 and 0
     - not read
   * - release 1.2, make signoff SIGNOFF_ARGS=--release on a clean clone
       (signoff, Release 1.2 at 776c910)
     - 776c910 (layouts of 5730746 and a68f283)
     - crieff_sd, crieff_sd_revb
     - sign-off release runs, PASS on both; power 70.6 and 71.0 mW
     - +0.246 / +0.245
     - 0.000
     - +0.123 / +0.126
     - 13 and 11 at the first global route
     - 0 and 0
     - 2,713,285 / 2,714,478
   * - routed repair trials for the LLR setup margin (clock_tree, LLR
       setup margin)
     - worktree copies of 776c910 with the routed repair's aim at 0.45
       and 0.5 ns, and with the 12% capacitance reserve that f4b4703
       keeps
     - crieff_sd, crieff_sd_revb
     - eco stage, sign-off timing (--only timing; power for 0.5 ns)
     - +0.337 / +0.365, +0.317 / +0.437, +0.509 / +0.552
     - 0.000
     - +0.124 / +0.118, +0.124 / +0.117, +0.123 / +0.118
     - unchanged (stages before the eco stage byte for byte)
     - not read
     - 2,718,011 / 2,728,275 with the reserve
   * - recorded runs and extra DRC rules on the layouts of f4b4703
       (signoff, Recorded runs on the layouts of f4b4703)
     - f4b4703 (views b2d9cbe)
     - crieff_sd, crieff_sd_revb
     - sign-off runs with --record, PASS on both; power 70.8 and 71.3
       mW; drc with the extra rules, PASS (12,609 s and 11,870 s)
     - +0.509 / +0.552
     - 0.000
     - +0.123 / +0.118
     - 13 and 11 at the first global route (stages unchanged)
     - 0 and 0
     - 2,718,011 / 2,728,275
   * - release 1.2.1, make signoff SIGNOFF_ARGS=--release on a clean clone
       (signoff, Release 1.2.1 at 40c06f6)
     - 40c06f6 (layouts of f4b4703)
     - crieff_sd, crieff_sd_revb
     - sign-off release runs, PASS on both; power 70.8 and 71.3 mW
     - +0.509 / +0.552
     - 0.000
     - +0.123 / +0.118
     - 13 and 11 at the first global route
     - 0 and 0
     - 2,718,011 / 2,728,275
   * - clock buffers sized down after the tree, trials at the clock tree
       stage and routed (clock_tree, Power trial: smaller clock buffers)
     - f4b4703's clock tree stage, then trial builds of the flow with
       the step (margin 0 and 0.02 ns)
     - crieff_sd, crieff_sd_revb
     - clock report and power estimate at the clock tree stage and
       routed; one trial sign-off run of A (timing and power read)
     - +0.458 (A, trial sign-off, func)
     - 0.000
     - +0.116 (A, trial sign-off, func)
     - 22 (A, 0.02 ns margin) and 21 (B, first build) at the first
       global route
     - 0 and 0
     - 2,706,103 / 2,704,419
   * - recorded runs on the layouts of 28dddf0 (signoff, Recorded runs on
       the layouts of 28dddf0)
     - 28dddf0 (views 601ad7c)
     - crieff_sd, crieff_sd_revb
     - sign-off runs with --record, PASS on both; power 67.4 and 68.2 mW,
       clock network 30.5 and 31.0 mW
     - +0.458 / +0.507
     - 0.000
     - +0.116 / +0.125
     - 22 and 15 at the first global route
     - 0 and 0
     - 2,706,103 / 2,703,588
   * - recorded runs on the layouts of e099fac, east port registers
       cleared on rst_n (signoff, Recorded runs on the layouts of e099fac)
     - e099fac (views a0e697c)
     - crieff_sd, crieff_sd_revb
     - sign-off runs with --record, PASS on both; power 67.4 and 68.2 mW,
       clock network 30.0 and 30.9 mW; clock tree over its insertion,
       skew and buffer targets
     - +0.428 / +0.443
     - 0.000
     - +0.110 / +0.128
     - 14 and 5 at the first global route
     - 0 and 0
     - 2,702,906 / 2,701,747
   * - release 1.3, make signoff SIGNOFF_ARGS=--release on a clean clone
       (signoff, Release 1.3 at 485570e)
     - 485570e (layouts of e099fac)
     - crieff_sd, crieff_sd_revb
     - sign-off release runs, PASS on both; power 67.4 and 68.2 mW
     - +0.428 / +0.443
     - 0.000
     - +0.110 / +0.128
     - 14 and 5 at the first global route
     - 0 and 0
     - 2,702,906 / 2,701,747
   * - gates beside their first loads, three versions and variants, each
       gate moved to the middle of its first loads after the first tree
       (clock_tree, Gates beside their first loads)
     - 6c6185c (CLOCK_GATES_TO_LOADS=1; the rest worktree edits), layouts
       not kept
     - crieff_sd, crieff_sd_revb
     - ECO stage, make clock-report; for the tree rebuilt above the gates
       also sign-off power (68.66 and 67.36 mW) and make clock-power
       (clock network 31.59 and 30.21 mW)
     - +0.381 / +0.398 (flow's own report, rebuilt tree)
     - 0.000
     - +0.117 / +0.108
     - 8 and 15 at the first global route (rebuilt tree)
     - 0 and 0
     - 2,705,924 / 2,691,285
   * - evening the routed tree, joining leaves, leaves down together
       (clock_tree, Evening the routed tree, joining leaves, and leaves
       down together)
     - 2b7fa17 (worktree edits), layouts not kept
     - crieff_sd, crieff_sd_revb
     - ECO stage, make clock-report (joining leaves: clock tree stage
       database only)
     - +0.391 / +0.353 (flow's own report, routed evening of the kept
       trees)
     - 0.000
     - +0.129 / +0.100
     - 16 in revision A, leaves down together with clock nets on Metal4
       and Metal5
     - 0 (router's check after the ECO stage)
     - 2,700,431 / 2,699,005
   * - the tree builder's cell load share at 0.1, revision A with clock
       nets on Metal4 and Metal5 and every gate beside its first loads
       (clock_tree, Evening the routed tree, joining leaves, and leaves
       down together)
     - 2b7fa17 (CLOCK_GATES_TO_LOADS=1; the rest worktree edits), layout
       not kept
     - crieff_sd
     - ECO stage, make clock-report (mean 1.931 ns, skew 0.246 ns, 2,004
       buffers), sign-off power 68.27 mW, clock network 31.13 mW
     - +0.404 (flow's own report)
     - 0.000
     - +0.112
     - 7 at the first global route
     - 0 (router's check after the ECO stage)
     - 2,701,199
