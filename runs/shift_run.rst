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
clone of 8374ece, and the sign-off steps, which run after the stages, read
8374ece's files.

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
TT, port registers 38.8 ps from the mean at SS (the stage's own report). Run 10 therefore spans 9646eba up to the tree stage,
8374ece up to detailed routing and d617a47 from the closure stage on.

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
closure 1  1:01       +21.0     -1.2      --      1 clock buffer; clock-pin slew at TT
                                                  66.4 to 39.2 ps; 6 nets routed again
closure 2  0:59       +21.0     +1.7      --      4 hold cells, 15 nets routed again
=========  =========  ========  ========  ======  ==========================================

The wall times run from the stage's stamp to its database.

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
database, with each bin's period in the constraints. The same eight counts
were taken again on the base's final database and gave the same numbers;
the revision's final database was not built. The sign-off rows ``clocked``
and ``clocked-eco`` count them on each bin's final database.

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

These are the flow's extractions; sign-off extracts its own and has not
been run on this database.

4 Not in This Run
=================

Not run on run 10: the hand-off views, the sign-off of either bin with the
mended shift mode, the revision's rounds and ``signoff run --release``.
Release 1.0 (b979898, run 8) stays the last build that passed sign-off, with
the shift mode of its time.

``.ci/run`` passed on clean clones of 6952f1e and of 4f96535 with an empty
HOME (about 30 minutes each on this machine, beside run 10). ``signoff run signoff/ape.toml
--early`` on run 10's placed database with the mended constraints passed
its checks (lock, placement, exceptions, constrained, sdc).
