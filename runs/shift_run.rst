===============================================
Run 10: Clean Build with the Clocked Shift Mode
===============================================

1 Run
=====

Run 10 is a clean build of the head's flow on a new machine of the same
kind (15 cores, Intel Xeon at 2.0 GHz): a fresh clone of commit 9646eba with
an empty build folder, in which the one command::

    make signoff SIGNOFF_RUN="signoff run signoff/ape.toml --record --out build/signoff/ape" \
                 SIGNOFF_ECO_RUN="signoff run signoff/ape_eco.toml --record --out build/signoff/ape-eco"

started at 09:24 UTC. During the tree stage the clone was brought forward
to 8374ece, which mends the shift mode's constraints (section 3) and adds the
project check ``clocked``. ``git diff 9646eba 8374ece`` touches
``README.md``, ``constraints/ape_shift.sdc``, two documents,
``scripts/checks.mk``, ``scripts/clocked_registers.sh`` and ``.tcl``, a fault
patch and ``signoff/ape.toml``; none of them is an input of a stage's stamp
(``Makefile``, ``flow/backend.mk``), so the stages are those of a clean
clone of 8374ece.

The stages up to detailed routing ran to their end; detailed routing took
four hours. At 14:36 UTC, three minutes into the closure stage, ``make`` was
stopped with SIGTERM, since the closure stage's two passes, the final stage
and the sign-off of both bins could not end within the working session. The
clone was then brought to d617a47, whose closure stage writes its first
pass under ``closure/pass1`` (so that a build stopped between the passes
leaves no database that make takes for the stage's), and ``make closure``
was started in it at 14:37 UTC and ended at 16:37 UTC (section 2). The
final stage, ``make final``, ran after it from 16:37 to 16:52 UTC: setup
+21.0 ps at SS, hold +1.7 ps at FF, 73,410 cells, clock-pin slew 39.2 ps at
TT, port registers 38.8 ps from the mean at SS (the stage's own report).

The rest of the run, from the hand-off views on, ran at 3e9a2ca: a fresh
clone of 3e9a2ca with its build folder linked to run 10's, in which the
same command was started at 17:21 UTC. The stamps found the content of
every stage's inputs unchanged up to the final database, so make began
with the base's hand-off views and went on to the base's sign-off and
checks, the revision's rounds, views, sign-offs and checks (sections 4 to
6). Commits d617a47 to 3e9a2ca change only run records, the README, the
integration notes and a probe script. Run 10 therefore spans 9646eba up to
the tree stage, 8374ece up to detailed routing, d617a47 for the closure and
final stages and 3e9a2ca from the views on.

2 Stages
========

Each stage ran with 8 threads. Wall times and the stage's own figures
(setup at SS and hold at FF, ps) are given in the next table. The wall
times are about twice those of run 9 on the earlier machine; part of the
tree and global route stages ran beside a ``.ci/run`` of 6952f1e, which
used 8 threads for its placement.

=========  =========  ========  ========  ======  ==========================================
Stage      Wall time  Setup     Hold      Cells   Note
=========  =========  ========  ========  ======  ==========================================
synth      1:25       --        --        66,248  the cell count of runs 8 and 9
floorplan  0:25       --        --        --
pdn        2:16       --        --        --
place      14:11      +35.6     -13.9     --      17,493 cells mirrored
cts        20:19      -8.0      +2.0      73,027  4,572 hold cells; 21,301 cells mirrored
groute     22:48      +24.2     +5.0      73,248  204 hold cells more, no overflow
droute     4:00:55    +19.7     +3.7      --      156 hold buffers after the first route,
                                                  993 nets routed again, 0 violations
closure 1  61 min     +21.0     -1.2      --      1 clock buffer; clock-pin slew at TT
                                                  66.4 to 39.2 ps; 6 nets routed again
closure 2  59 min     +21.0     +1.7      --      4 hold cells, 15 nets routed again
final      15 min     +21.0     +1.7      73,410  fill, GDS, picture
views      8 min      --        --        --      LEF, Liberty at SS, TT and FF, SPEF, SDC
round 1    13 min     +10.8     +1.7      73,410  at 0.909 ns; nothing to repair
round 2    9 min      +10.8     +1.7      73,410  at 0.909 ns; nothing to repair
views r.   8 min      --        --        --      the revision's views
=========  =========  ========  ========  ======  ==========================================

The wall times run from the stage's stamp to its database, in m:ss or
h:mm:ss, or in whole minutes where only the minute was taken.

Every stage up to detailed routing gave the figures, cell counts, mirrored
cells, hold cells and nets routed again of run 9 (Run 9: Clean Build with
the Own Mirroring Pass, section 2). The closure stage's first pass gave the
figures of the closure stage at ee42a8a on run 9 (its section 4), and its
second pass those of trial 9f's second pass (its section 5): hold +1.7 ps
at FF and clock-pin slew 39.2 ps, on the flow's extraction. The databases were not compared byte
for byte, since run 9's stayed on the earlier machine.

3 Registers Without a Clock
===========================

Until 8374ece, the shift mode's constraints set ``scan_en`` to 1 at the
port. ``scan_en`` is also the test enable ``SE`` of the 13 clock gates
(``ICGx1_ASAP7_75t_L``), and with ``SE`` constant at 1 the timer disables
the gate's ``CLK`` to ``GCLK`` arc, so every register behind a gate has no
rising clock arrival in that mode. From 8374ece the case analysis of 1 is on
the ``SE`` pins of the scan flops, and the gates' ``SE`` stay free
(Ashuelot-APE Design Specification, section 2.2).

The next table gives the clock pins without a clock, as counted by
``scripts/clocked_registers.tcl`` (registers' clock pins and the macros'
``clk``, ``rclk`` and ``wclk``, 10,963 in all) on run 10's global route
database, with each bin's period in the constraints. The same counts were
taken again on each bin's final database and gave the same numbers: the
base's eight, and the revision's at 0.909 ns with the constraints of
9646eba and of 3e9a2ca (6,151 and 0 in shift mode, 0 and 0
in func mode). The sign-off rows ``clocked`` and ``clocked-eco`` of run 10
count them with the current constraints on each bin's final database, 0
in both modes.

==========================  ===========  ==============  ============
Bin (period)                Mode         Before 8374ece  From 8374ece
==========================  ===========  ==============  ============
base (0.938 ns)             ``func``     0               0
base (0.938 ns)             ``shift``    6,151           0
revision (0.909 ns)         ``func``     0               0
revision (0.909 ns)         ``shift``    6,151           0
==========================  ===========  ==============  ============

All 6,151 are scan flip-flops, of the 10,935 in the design (the other
clock pins are those of the 13 gates and of the macros). They lie behind
the gates as follows, found in the netlist
from each gate's ``GCLK`` through the clock buffers and inverters
(``runs/trials/shift_hold_path.tcl``): the two fill write sets 512 each,
the two query slots 577 each (header 65, high and low nibbles 256 each),
the configuration registers 56, the two estimate lanes 1,126 each, the
refine pipeline 1,153 and the refine query copy 512. The same script and
the check agree on the total.

The check was seen to fail on the bad input: with the shift constraints of
9646eba it reports ``CHECK clocked-shift FAIL: 6151 of 10963 clock pins
have no clock`` on run 10's placed database, and ``make check-clocked``
with the patch ``scripts/faults/shift_scan_en_port.patch`` applied ends
``CHECK clocked FAIL``. The patch is a fault of ``signoff/ape.toml``, so
sign-off plants it on every full run.

With the gates' ``SE`` free, the shift mode also times the path from the
``scan_en`` port to each gate's ``SE`` against ``scan_clk``. The flow's own
constraints, with both ports free, time the same paths.

The worst shift-mode hold path at FF into the scan input of a register
behind a gate, as reported by ``runs/trials/shift_hold_path.tcl`` on run
10's detailed route database with that stage's extraction
(``droute/reports/final.spef``, the flow's, not sign-off's), before the
closure stage, runs between two gated registers: from the refine query copy
into the low nibbles of query slot 1::

    Startpoint: u_refine.query_chunks[393]$_DFF_P_
                (rising edge-triggered flip-flop clocked by scan_clk)
    Endpoint: slot_query[649]$_DFF_P_
              (rising edge-triggered flip-flop clocked by scan_clk)
    Path Type: min
      11.7  159.9 ^ u_refine.u_query_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
       1.9  218.9 ^ u_refine.query_chunks[393]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      30.8  249.7 v u_refine.query_chunks[393]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.1  249.8 v slot_query[649]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
            249.8   data arrival time
      12.7  181.0 ^ u_ingress.g_slot[1].u_low_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
       2.2  250.0 ^ slot_query[649]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       8.0  258.0   clock uncertainty
     -18.2  239.8   clock reconvergence pessimism
       6.3  246.0   library hold time
              3.8   slack (MET)

Under the shift constraints of 9646eba neither register has a clock, and the
path is not timed. The worst setup path into the same pins, at FF in this
probe, has 4.5 ns of slack.

On the base's final database with the final stage's SPEF, the same probe
gives +2.1 ps, from the refine pipeline into the configuration registers::

      28.0  139.4 ^ u_refine.u_pipe_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
       5.6  230.9 ^ u_refine.query_operand[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      31.3  262.3 v u_refine.query_operand[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.1  262.3 v u_ingress.config_threshold[19]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
      12.2  212.4 ^ u_ingress.u_config_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
       3.4  256.5 ^ u_ingress.config_threshold[19]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
       8.0  264.5   clock uncertainty
     -10.9  253.6   clock reconvergence pessimism
       6.7  260.2   library hold time
              2.1   slack (MET)

Sign-off's extraction of the base's final database differs from the final
stage's SPEF only in the date line, and sign-off's own shift-mode hold
report at FF (``timing/shift/FF/hold.rpt`` of the base's sign-off, section
4) lists the same path third, at +2.1 ps. Its worst shift-mode hold path at
FF, +1.7 ps, starts at a register behind the refine pipeline's gate::

    Startpoint: u_refine.token_chunk[3]$_DFF_P_
    Endpoint: kbuf_write_data[75]$_DFF_P_
         0.0280    0.1394 ^ u_refine.u_pipe_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
         0.0010    0.2264 ^ u_refine.token_chunk[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         0.0308    0.2572 v u_refine.token_chunk[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         0.0002    0.2574 v kbuf_write_data[75]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
         0.0019    0.2497 ^ kbuf_write_data[75]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   0.0017   slack (MET)

Under the shift constraints of 9646eba the start point has no clock, and
this path is not timed.

4 Sign-off of the Base
======================

The hand-off views of the base took 8 minutes (17:21 to 17:29 UTC, one
OpenROAD session a corner). ``signoff run signoff/ape.toml --record`` on
the base's final layout then ran from 17:29 to 18:13 UTC and ended::

    SIGNOFF PASS ape: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and the project's own checks passed from 18:13 to 18:21 UTC: scan shift
of all 16 chains, four-state reset on the RTL, the synthesised and the
final netlist, SLVT share, the clock pins in both modes (``clocked``) and
the floorplan targets. The four faults of ``signoff/ape.toml``, the old
shift constraint among them, each failed their check. ``runs/signoff.csv``
holds the figures that this run recorded. The main figures are given in
the next table, against run 8 (release 1.0), whose shift mode left the
registers behind the gates without a clock.

====================================  ===================  ===================
Figure                                Run 8                Run 10
====================================  ===================  ===================
setup WNS, both modes, all corners    +29.7 ps             +21.5 ps (func, SS)
hold WNS, both modes, all corners     +0.6 ps (FF)         +1.7 ps (FF, func
                                                           and shift)
shift-mode hold at SS / TT / FF       --                   +4.1 / +3.5 / +1.7 ps
shift-mode setup at SS                --                   +3,951 ps (``scan_en``
                                                           to a gate's ``SE``)
clock pins in the tree, shift mode    --                   10,947 of 10,947
timed endpoints                       46,792               46,805
placed cells                          73,580               73,410
standard-cell area                    10,061 um2           10,048 um2
SLVT share                            0.2%                 0.2%
static drop, ``VDD``                  2.02% (12.7 mV)      2.02% (12.7 mV)
static drop, ``VSS``                  1.74% (11.0 mV)      1.74% (11.0 mV)
power at the workload                 78.1 mW (48.1 in     78.1 mW (48.1 in
                                      macros)              macros)
clock latency, skew                   410 ps, 116.4 ps     410 ps, 108.7 ps
clock-pin slew at TT                  44.5 ps              39.2 ps
port skew at SS / FF                  40.8 / 32.9 ps       36.8 / 29.2 ps
DRC errors, LVS                       0 (73,107 stock      0 (73,374 stock
                                      markers), clean      markers), clean
mutants killed, all / control         29 of 30, 19 of 20   29 of 30, 19 of 20
====================================  ===================  ===================

Run 8's sign-off read no shift-mode figure of the registers behind the
gates. Run 10 has 13 more timed endpoints; the 13 gates' ``SE`` pins, now
timed from ``scan_en`` in the shift mode, would account for them, but the
endpoint lists were not compared. Sign-off's hold equals the final stage's
report (+1.7 ps at FF, +4.1 ps at SS); its setup at SS is +21.5 ps against
the stage's +21.0 ps, as in trial 9f.

The worst setup path at SS runs from the input port ``axi_rdata[30]`` to
``kbuf_write_data[30]``; the worst hold paths at FF are scan paths (``QN``
to ``SI``), the same in both modes, since the functional mode times the
scan inputs as well.

The clock tree on the final layout, from ``runs/trials/clock_tree_probe.tcl``
on the final database with the final stage's SPEF (not part of the flow;
functional mode), is given in the next table, against trial 9f's figures
from the earlier probe.

======================================  ===================  ===================
Figure                                  Trial 9f, final      Run 10, final
======================================  ===================  ===================
register mean latency, SS / FF          439.8 / 235.1 ps     439.8 / 235.1 ps
register spread, SS / FF                115.0 / 69.3 ps      115.0 / 69.3 ps
macro leads at SS                       37.6 to 56.3 ps      37.6 to 57.0 ps
macro leads at FF                       22.8 to 36.5 ps      22.8 to 36.5 ps
port registers from the mean, SS        -38.8 to +37.7 ps    -38.8 to +37.7 ps
port registers over 15 ps, SS / FF      597 / 123            597 / 123
======================================  ===================  ===================

The probe of trial 9f is not in the repository; the one difference, the
latest macro lead at SS, was not traced.

5 Revision
==========

Round 1 ran from 18:21 to 18:34 UTC on the base's final database with the
constraints at 0.909 ns, round 2 from 18:34 to 18:43 UTC, and the
revision's hand-off views from 18:48 to 18:56 UTC. Round 1's report
read::

    Round 1 at 909.0 ps
                                        start     edited     routed
    setup WNS (SS)                       10.8       10.8       10.8 ps
    hold WNS (FF)                         1.7        1.7        1.7 ps
    hold WNS (SS)                         4.1        4.1        4.1 ps
    touched share                        0.00 % (bound 5.0 %)

and round 2's the same. The worst setup path at 0.909 ns in the round's
report runs from the input port ``axi_rdata[30]`` through three hold
cells to ``kbuf_write_data[30]``, +10.8 ps, above the round's 3 ps setup
margin; TNS is 0.0 ps throughout, and no hold endpoint lies below the
round's 0.5 ps margin, so the rounds resized, swapped, buffered, moved and
routed nothing, and the revision's layout is the base's, refilled. The
flow's setup and hold include the shift mode's paths into and out of the
registers behind the gates, since its constraints leave ``scan_en`` free.

``signoff run signoff/ape_eco.toml --record`` on the revision's final
layout ran from 18:57 to 19:41 UTC and ended::

    SIGNOFF PASS ape-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` reports 0 changes of logic, pins, outline, M8 and M9,
``touched_pct`` is 0 (bound 5%), and equivalence to the base's final
netlist passed (10,935 of 10,935 registers' next states, 130 of 130
outputs). Setup is +11.3 ps at 0.909 ns (func, SS, the same path as the
round's), hold +1.7 ps at FF in both modes, +4.1 ps at SS, shift-mode
setup +3.95 ns at SS; sign-off's tree holds 10,947 clock pins in both
modes; the drop is 2.08% (13.1 mV) for ``VDD`` and 1.79% (11.3 mV) for
``VSS``, the power 80.4 mW (49.5 mW in the macros), and the port registers
36.8 ps from the mean at SS against the revision's limit of 45.5 ps.

Round 1's own sign-off (``-D round=round1``) ran from 19:42 to 20:41 UTC and
ended ``SIGNOFF PASS ape-eco: 30 passed; not applicable: antenna, rebuilt,
levels, faults``. The project's checks on the revision's final database
then passed from 20:41 to 20:49 UTC (scan shift, four-state reset of the
final netlist, SLVT share at most 35%: 171 SLVT cells, 0.2%, clock pins in
both modes at 0.909 ns, floorplan targets), and ``make`` exited 0 with the
summary ``build/signoff/summary.txt`` reading ``SUMMARY PASS`` on all 15
rows. The hand-off views of both bins were built by make under
``build/ape/views/`` and ``build/ape_eco/views/``.

6 Release Check
===============

``signoff run signoff/ape.toml --release --out build/signoff/ape-release``
ran from 18:14 to 19:06 UTC, beside the revision's rounds, after the base's
sign-off had written ``runs/signoff.csv``. It ended::

    SIGNOFF PASS ape: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with ``record`` passing 16 of 16 items against the figures just recorded.

``signoff run signoff/ape_eco.toml --release --out
build/signoff/ape-eco-release`` ran from 19:42 to 20:43 UTC, beside round
1's sign-off, once the revision's sign-off had written its figures. It
ended::

    SIGNOFF PASS ape-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``record`` passing 17 of 17 items.

7 Not in This Run
=================

No shift-mode miss was found in either bin, so no ECO was made for the
shift mode, and ``signoff/pending`` stays empty. A step that brings the
port registers within 15 ps of the mean is not in the flow (Trials 8a to
8e: Port Registers and the Tree), and the macro branch's lead is not
trimmed or checked after the tree stage (design review findings F1 to F7).
DRC covered sign-off's default windows. No stage from detailed routing on
was run twice from one input. The whole-block route after DRT-1231 was not
needed.

``.ci/run`` passed on clean clones of 6952f1e and of 4f96535 with an empty
HOME (about 30 minutes each on this machine, beside run 10), and on a clean
clone of 3c7971d, the commit of this record's sign-off sections, from 20:52
to 21:15 UTC after run 10 had ended. ``signoff run
signoff/ape.toml --early`` on run 10's placed database with the mended
constraints passed its checks (lock, placement, exceptions, constrained,
sdc).
