===========================================
Run 8: Release Build at One Commit
===========================================

1 Run
=====

Run 8 is the release build: a fresh clone of commit b979898 with an empty
build folder, in which the one command::

    make signoff SIGNOFF_RUN="signoff run signoff/ape.toml --record --out build/signoff/ape" \
                 SIGNOFF_ECO_RUN="signoff run signoff/ape_eco.toml --record --out build/signoff/ape-eco"

built every stage of the base from synthesis to the hand-off views, signed
off the base, built the revision's rounds and views, signed off its final
layout and round 1, and ran the project's checks on both. It started at
09:24 UTC and ended at 13:59 UTC. Beside it, ``signoff run --release`` was
run on the same build for each configuration, each with its own folder
(section 6). The flow of b979898 is that of run 7 from the closure stage
on; b979898 differs from e3d550e in documents only.

2 Stages
========

Each stage ran with 8 threads. Wall times and the stage's own figures
(setup at SS and hold at FF, ps) are given in the next table.

=========  =========  ========  ========  ======  ==========================================
Stage      Wall time  Setup     Hold      Cells   Note
=========  =========  ========  ========  ======  ==========================================
synth      0:47       --        --        66,248  20,421 um2 of cells
floorplan  0:15       --        --        --      core 161.568 x 244.080 um
pdn        1:15       --        --        --      same database as run 7
place      8:10       +35.5     -13.9     --      2 cells mirrored differently from run 7
cts        10:08      +16.6     -8.4      73,015  4,561 hold cells; macro leads 44.7 to
                                                  54.5 ps at SS
groute     9:52       +29.1     +5.0      73,309  274 hold cells more, no overflow
droute     95:02      +29.8     -4.3      --      266 hold buffers after the first route,
                                                  1,552 nets routed again, 0 violations
closure    25:16      +29.7     +0.6      --      3 hold buffers, 16 nets routed again,
                                                  0 violations
final      9:54       +29.7     +0.6      73,580  fill, GDS, picture
views      4:19       --        --        --      LEF, Liberty at SS, TT and FF, SPEF, SDC
=========  =========  ========  ========  ======  ==========================================

The placement stage had the same input hashes as run 7's and ended with
the same timing, but its last step, ``optimize_mirroring``, mirrored 21,044
cells where run 7's mirrored 21,042::

    run 7: [INFO DPL-0020] Mirrored 21042 instances
    run 8: [INFO DPL-0020] Mirrored 21044 instances

so the placed databases differ, and every later stage with them. The tree
stage came within a few cells of run 7's (73,015 cells against 73,012, the
same macro leads to 0.1 ps), but detailed routing left hold at -4.3 ps where
run 7's left -0.3 ps, and the closure stage added three hold buffers instead
of two. The flow pins 8 threads; the step's variation at a fixed count was
not studied further, so a rebuild of the same commit is not bit-identical,
and its figures may differ from the ones below by the amounts seen between
runs 7 and 8.

The closure stage's report read::

                                           routed    swapped   repaired   rerouted
    setup WNS (SS)                           29.8       29.8       29.8       29.7 ps
    hold WNS (FF)                            -4.3       -4.3        0.7        0.6 ps
    cells touched                               3
    nets routed again                          16

The ECO route went from its first pass to 0 violations in its passes
(``Number of violations = 9``, ``1``, ``0`` in the last three) without
DRT-1231.

3 Clock Tree
============

The figures in the next table come from the tree stage's report and, for
the final layout, from the probe script of run 7 on the final database with
the flow's own extraction (scratch folder, not part of the flow).

======================================  ===================  ===================
Figure                                  Run 7, final         Run 8, final
======================================  ===================  ===================
register mean latency, SS / FF          440.7 / 235.4 ps     439.7 / 235.4 ps
register spread, SS / FF                119.1 / 67.2 ps      123.7 / 74.7 ps
macro leads at SS                       35.8 to 57.7 ps      36.8 to 57.2 ps
macro leads at FF                       21.1 to 33.8 ps      21.7 to 33.5 ps
port registers from the mean, SS        -43.8 to +31.4 ps    -43.9 to +41.8 ps
port registers over 15 ps, SS / FF      247 / 107            620 / 336
hold cells (delay cells among them)     5,061 (4,802)        5,103 (4,815)
======================================  ===================  ===================

Each macro's lead, SS / FF in ps on the final layout, is given in the next
table; the tree stage's check of 50 +- 15 ps at SS passed.

=============  =============
Macro          Run 8, final
=============  =============
u_kbuf0        56.3 / 33.5
u_kbuf1        46.3 / 29.5
u_kbuf2        54.5 / 31.0
u_kbuf3        57.2 / 29.7
u_kp_a0        36.8 / 21.7
u_kp_a1        41.8 / 27.4
u_kp_a2        38.7 / 22.7
u_kp_a3        46.2 / 31.5
u_kp_b0        46.7 / 25.0
u_kp_b1        44.3 / 30.4
u_kp_b2        43.3 / 29.2
u_kp_b3        46.7 / 30.6
=============  =============

The port registers came out further from the mean than in run 7. At the
tree stage the worst lay -43.1 ps (run 7) and -43.2 ps (run 8) from the
mean at SS, by each stage's report, so the difference arose in routing or
later. The same probe, listing each port register on the final layouts,
puts 610 of run 8's over 15 ps late, on 36 leaves, 553 of them within
20 um of the west edge, the latest ``u_fill.u_skid.skid_data[488]`` at
+41.8 ps (x = 5.6 um, y = 55.4 um); run 7's 237 late ones lay on leaves at
the same edge between y = 55 and 81 um. Both runs have 7 early ones.
Sign-off's port skew check, on its own extraction, gives 40.8 ps at SS and
32.9 ps at FF against the limit of 46.9 ps.

4 Sign-off of the Base
======================

``signoff run signoff/ape.toml --record`` on the final database ended::

    SIGNOFF PASS ape: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and the project's own checks passed (scan shift of all 16 chains, four-state
reset on the RTL, the synthesised and the final netlist, SLVT share, and the
floorplan targets). ``runs/signoff.csv`` holds the figures that this run
recorded. The main figures are given in the next table, against run 7.

==================================  ===================  ===================
Figure                              Run 7                Run 8
==================================  ===================  ===================
setup WNS, both modes, all corners  +20.8 ps             +29.7 ps
hold WNS, both modes, all corners   +1.2 ps (FF)         +0.6 ps (FF)
placed cells                        73,539               73,580
standard-cell area                  10,059 um2           10,061 um2
SLVT share                          0.2%                 0.2%
static drop, ``VDD``                2.02% (12.7 mV)      2.02% (12.7 mV)
static drop, ``VSS``                1.74% (11.0 mV)      1.74% (11.0 mV)
power at the workload               78.1 mW              78.1 mW (48.1 in
                                                         macros)
clock latency, skew                 411 ps, 110.6 ps     410 ps, 116.4 ps
clock-pin slew at TT                40.7 ps              44.5 ps
port skew at SS / FF                40.8 / 25.1 ps       40.8 / 32.9 ps
DRC errors, LVS                     0, clean             0 (73,107 stock
                                                         markers), clean
mutants killed, all / control       29 of 30, 19 of 20   29 of 30, 19 of 20
==================================  ===================  ===================

Hold at FF is the thinnest margin: +0.6 ps on sign-off's extraction, which
here agreed with the flow's own to 0.1 ps, where run 7's differed by
0.9 ps.

5 Revision Rounds
=================

Round 1 started from the base's final database with the constraints at
0.909 ns. Its report read::

    Round 1 at 909.0 ps
                                        start     edited     routed
    setup WNS (SS)                       19.6       19.6       19.6 ps
    hold WNS (FF)                         0.6        0.6        0.6 ps
    touched share                        0.00 % (bound 5.0 %)

The paths read were those of the round's report: the worst setup path at
0.909 ns runs from the input port ``axi_rdata[254]`` to
``kbuf_write_data[254]`` with +19.6 ps, above the round's 3 ps setup
margin, TNS is 0.0 ps throughout, and no hold endpoint lies below the
round's 0.5 ps margin, so the round
resized, swapped, buffered, moved and routed nothing, and round 2 read the
same figures. The revision's layout is the base's, refilled. Equivalence of
the final netlist to the base's frozen netlist passed in its sign-off
(10,935 of 10,935 registers' next states, 130 of 130 outputs). ``make
signoff-eco`` then ended::

    SIGNOFF PASS ape-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ape-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

for the final layout and for round 1. On the final layout ``frozen``
reports 0 changes of logic, pins, outline, M8 and M9, and ``touched_pct``
is 0 (bound 5%). Setup is +19.6 ps at 0.909 ns, hold +0.6 ps, the drop
2.08% (13.1 mV) for ``VDD`` and 1.79% for ``VSS``, the power 80.5 mW, and
the port registers 40.8 ps from the mean at SS against the revision's
limit of 45.5 ps. The project's checks passed on the revision too, and the
run's summary (``build/signoff/summary.txt``) read ``SUMMARY PASS`` on all
13 rows; ``make`` exited 0. The hand-off views of both revisions were built by make under
``build/ape/views/`` and ``build/ape_eco/views/``.

6 Release Check
===============

``signoff run --release`` was run on the same build for each
configuration, the base's beside ``make signoff-base`` and the revision's
beside ``make signoff-eco``, each with its own ``--out`` folder. Both
passed::

    SIGNOFF PASS ape: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ape-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each release run compared its figures with ``runs/signoff.csv``
(``record``: 16 of 16 items passed for the base, 17 of 17 for the
revision).

7 Not in This Run
=================

A step that brings the port registers within 15 ps of the mean is not in
the flow (Trials 8a to 8e: Port Registers and the Tree), and the macro
branch's lead is not trimmed or checked after the tree stage (design review
findings F1 to F7). DRC covered sign-off's default windows. The whole-block
route after DRT-1231 was not needed and has not been run since the trunk
rule is dropped.
