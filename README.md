# Ashuelot-APE

Ashuelot-APE is the attention-score pruning engine of an edge language NPU.
It scores one INT8 query of 64 dimensions against its context, 512 keys at a
time, first by an estimate from the signed high nibbles of query and key and
then, for the keys whose estimate plus a threshold reaches the query's running
maximum, by the exact score of the key's INT8 row read over AXI4. Survivors
leave as index and score records for the softmax-and-value unit. The block is
one flat level, `ape`, built from SystemVerilog to GDS in the ASAP7 kit with
the project's own Yosys and OpenROAD scripts. The base runs at 1,066 MHz, and a
1,100 MHz revision is to be made from the routed base by timing ECO.

<img src="doc/ape_layout.png" width="300" alt="routed ape: key-plane macros in the south-west, K buffer at the north-east">

The picture shows the routed block of run 10, 170 x 253 um, with the eight
key-plane macros in the south-west, the four K buffer macros at the
north-east corner, the routing and the placement density over the core. It
is made by `make readme-picture PICTURE_STAGE=final` (flow/image.tcl).

## Status

**Release 1.1 is commit 3e9a2ca.** Its figures come from run 10, a build
from an empty build folder in three steps on one machine: `make signoff`
(the command of the run record) in a fresh clone of 9646eba, brought to
8374ece during the tree stage, built the base up to detailed routing;
`make closure` and `make final` at d617a47 built the closure and final
stages; and the same `make signoff` at 3e9a2ca, on that build folder,
built the hand-off views, signed off the base, built the revision's rounds
and views, signed off both of the revision's layouts and ran the project's
checks on both bins. The stage inputs of those commits have the same
content as 3e9a2ca's (the content stamps kept every stage). The commits
after 3e9a2ca change no file that make or the sign-off reads apart from
`runs/signoff.csv`, which holds the figures that run 10 recorded and
against which later sign-off runs compare (Run 10: Clean Build with the
Clocked Shift Mode).

The base (`ape`, 1,066 MHz) passes sign-off: `signoff run signoff/ape.toml
--record` ends `SIGNOFF PASS ape: 29 passed` on run 10, and the project's
own checks pass. The 1,100 MHz revision (`ape-eco`, 0.909 ns) is built by
make from the base's final database and also passes: `signoff run
signoff/ape_eco.toml --record` ends `SIGNOFF PASS ape-eco: 29 passed` on
the final layout, with equivalence to the base's final netlist and the
frozen logic, pins, outline, M8 and M9 unchanged, and round 1's own
sign-off ends `SIGNOFF PASS ape-eco: 30 passed`. Both rounds found nothing
to repair, since the base already meets setup at 0.909 ns by +11.3 ps and
hold by +1.7 ps, so the revision is the base's layout signed off at
0.909 ns with 0 of 73,410 cells touched. The run's summary of the three
sign-offs and all the project's checks reads `SUMMARY PASS` on its 15
rows, and no shift-mode miss needed an ECO.
`signoff run --release` on the same build passed on both configurations
(30 checks each, `record` within 2% of the figures just recorded).

In the shift mode every register and macro clock pin has a clock: the
mode's constraints hold the scan flops' own `SE` pins at 1 and leave the
test enables of the 13 clock gates free, since a gate whose `SE` is
constant passes no clock edge in the timer. The project's check `clocked`,
a row of the sign-off summary for each bin, fails on any clock pin without
a clock, and a fault of `signoff/ape.toml` plants a shift mode that holds
the `scan_en` port instead. Release 1.0 (b979898) was signed off with that
shift mode, in which 6,151 of the 10,935 flip-flops had no clock, so its
sign-off timed no scan path into or out of the registers behind the gates;
release 1.1 replaces it. Release 1.1's flow also differs from release 1.0
in three steps: the placement and tree stages mirror cells by a pass of
the flow's own in place of OpenROAD's `optimize_mirroring`, whose result
followed memory addresses; the closure stage gives each register clock pin
whose slew at TT exceeds 55 ps on the routed extraction a buffer of its
own; and the closure stage runs twice, the second pass repairing on the
first pass's extraction.

On the machine of run 10 (15 cores at 2.0 GHz) the stages up to the final
database took about seven and a quarter hours, four of them in detailed
routing, and the views, sign-offs, revision and checks three and a half
hours more (17:21 to 20:49 UTC), so a whole `make signoff` there takes more than one working
session and is finished by running the same command again on the kept
build folder.

The RTL is frozen at the sources of commit ba9b368 (Design Specification,
section 9.3), and the outline at freeze is a locked goal of the sign-off.

The targets of the specification against the measured figures of run 10
(release 1.1) are given in the next table: sign-off's figures over both
modes and all corners unless named.

| Target | Specification | Base, run 10 | Revision, run 10 |
|---|---|---|---|
| Core clock | 0.938 ns (1,066 MHz) at SS, 5% OCV; 0.909 ns (1,100 MHz) for the revision | setup +21.5 ps | setup +11.3 ps at 0.909 ns |
| Hold | 8 ps uncertainty, every corner | +1.7 ps at FF (shift mode +1.7 ps at FF, +4.1 ps at SS) | +1.7 ps at FF (shift mode +1.7 ps at FF, +4.1 ps at SS) |
| Scan shift | shift mode timed at every corner, every register clocked | 10,963 of 10,963 clock pins clocked (check `clocked`); shift setup +3.95 ns | 10,963 of 10,963 clock pins clocked (check `clocked-eco`); shift setup +3.95 ns |
| Timing ECO | at most 5% of instances touched, SLVT at most 35% | -- | 0 of 73,410 cells touched (0%) |
| Clock tree | clock-pin slew at most 60 ps at TT | 39.2 ps; latency 410 ps, skew 108.7 ps | the base's tree |
| Macro clock lead | 50 ps ahead of the registers' mean at SS | 37.6 to 57.0 ps at SS, 22.8 to 36.5 ps at FF (probe script on the final layout's SPEF, not sign-off's) | the base's tree |
| Port registers | within 5% of the period of the mean arrival | 36.8 ps at SS, 29.2 ps at FF (limit 46.9 ps) | 36.8 ps at SS, 29.2 ps at FF (limit 45.5 ps) |
| Throughput | 256 cycles a segment | `FIGURE segment_cycles 256` | the same netlist |
| Size | about 50,000 placed cells, 12 macros | 73,410 placed cells, 12 macros | 73,410 placed cells, 12 macros |
| SLVT share | at most 35% (base under 20%) | 0.2% | 0.2% |
| Starting utilisation | 53% | 52.4% | -- |
| Outline | about 3:2, long edges west and east | core 161.568 x 244.080 um, die 170.208 x 252.720 um | frozen: the same |
| Static IR drop | under 3% a rail at SS | `VDD` 2.02% (12.7 mV), `VSS` 1.74% (11.0 mV) | `VDD` 2.08% (13.1 mV), `VSS` 1.79% (11.3 mV) |
| Power at the workload | reported | 78.1 mW, 48.1 mW of it in the macros | 80.4 mW, 49.5 mW of it in the macros |
| Routing | signals on M1 to M7, no violation, no short | 0 violations, 0 shorts, 0 opens | 0 violations, 0 shorts, 0 opens |
| DRC and LVS | no error beyond a stock block's | DRC 0 errors (73,374 stock-rule markers not judged); LVS clean | DRC 0 errors (73,374 stock-rule markers not judged); LVS clean |
| Function | testbench, gate-level simulation, equivalence | 10 of 10 runs on RTL and both netlists; final netlist equal to the synthesised one and to the RTL | final netlist equal to the base's |
| Coverage | 90% of lines and branches | 100% and 100% | -- |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | -- |

The IR-drop, power and macro timing figures rest on the macros' placeholder
views and are estimates. The run and its records are in `runs/`, with the
table of runs in `runs/README.rst`.

### Open items

`signoff/pending` is empty. Known weaknesses:

- Hold at FF passes by +1.7 ps in both bins of release 1.1, the thinnest
  margin of the sign-off, in both modes; the closure stage repairs hold
  only below 0.5 ps, on top of the 8 ps hold uncertainty.
- The placement and tree stages give the same database when run again at
  8 threads; the global route stage's database differed in a few hundred
  bytes between two runs, with the same reports, DEF and route guides, and
  the stages from detailed routing on have not been run twice from one
  input (Trials 9a to 9e: Stages Run Twice). Runs 9 and 10 gave the same
  figures at every stage up to detailed routing.
- The tree stage checks the clock-pin slew on placement estimates only:
  in run 9 it read 55.1 ps there and 66.4 ps after routing. From 0f5237e
  the closure stage buffers routed pins over 55 ps, at the cost of an ECO
  route of the block and a second closure pass.
- The macro clock branch meets its 50 ps lead at SS, but the leads at FF are
  about half as large while the macros' hold time is 50 ps at every corner,
  the lead counts from the mean of all registers rather than from each
  macro's own, and the branch's slews and its lead after routing are not
  checked by the flow (Design Review, findings F1 to F7).
- The port registers lie from -38.8 to +37.7 ps of the mean at SS on run
  10's final layout (probe script `runs/trials/clock_tree_probe.tcl` with
  the final stage's SPEF), 597 of 1,988 over 15 ps (15 ps was asked for),
  and within 36.8 ps by sign-off's port skew check; no step
  in the flow balances them. Five trials of such a step at the tree stage
  did not bring them all within 15 ps, and the best of them lost its gain
  after global routing (Trials 8a to 8e: Port Registers and the Tree).
- The mean clock latency is 440 ps at SS in run 10. In trial 6a about 143 ps
  of it lay between the clock pin and the root mux; a tree with larger gates
  and root buffer was slower.
- A router opened on the routed database flags the trunk rule's spacing to
  the rails, so the ECO stages drop the rule before routing. The fallback
  after DRT-1231 (every signal wire removed, the block routed again from its
  guides) ran once, in run 7 before that fix, and ended with 486
  violations; it has not been needed or run since.
- Placed cells are 147% of the planned 50,000.
- Two mutants survive; no port can tell either from the design, as argued in
  the trial records, and neither module is taken out of the draw.
- The interface does not check burst length: an AXI4 read answered with more
  than two beats gives wrong scores for later rows without an error flag
  (Ashuelot-APE Interface Specification, section 7.2).
- DRC covers the windows that sign-off draws by default.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, microarchitecture, integration notes, design review |
| `rtl/` | SystemVerilog of `ape`, one module a file |
| `macros/` | behavioural model of `fakeregfile_64x64` with the LEF's pin names |
| `model/` | Python reference model and case generator |
| `tb/`, `tests/cases/` | self-checking testbench and the cases it reads (generated by `model/gen_cases.py`) |
| `constraints/` | SDC of the modes `func` and `shift`, and the flow's own SDC |
| `flow/` | Yosys and OpenROAD scripts, one a stage, with their settings in `flow/settings/` |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, SLVT share, clocked registers in both modes |
| `eco/` | rounds of the 1,100 MHz revision on the base's routed database |
| `signoff/` | sign-off configurations of the base and the revision, the specification's limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The tools are those of the ASAP7 chip machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which the project needs and does not contain. The kit is read in
place from `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make` | every stage from synthesis to the final database, GDS and hand-off views of the base under `build/ape/`, and the revision's rounds and views under `build/ape_eco/` |
| `make place`, `make cts groute droute closure final views` | the flow up to one stage (`Makefile`, `flow/backend.mk`) |
| `make ci` | the test command: testbench, coverage and mutants by `signoff`, the flow through placement, `signoff run --early` and the floorplan check |
| `make eco` | the rounds of the 1,100 MHz revision under `build/ape_eco/` |
| `make signoff` | the base, its sign-off (`signoff/ape.toml`) and the project's checks, then the revision, the sign-off of each round (`signoff/ape_eco.toml`, `-D round=round1` and the final layout) and its checks; fails unless all pass (summary in `build/signoff/summary.txt`) |
| `make signoff-checks` | the sign-off and the checks on an existing build |
| `make check-floorplan check-scan check-reset-x check-slvt check-clocked` | one of the project's checks; without variables they read the placed database and the synthesised netlist |

The project's checks cover what `signoff` does not measure: a scan shift
simulation through all 16 chains, a four-state reset simulation in Icarus of
the RTL and both netlists, the SLVT share and cell count, the floorplan
targets, and that every register and macro clock pin has a clock in both
sign-off modes (a case analysis that disables a clock gate's arc leaves the
registers behind it unclocked), for the base and again for the revision. The design is flat, so there is no timing across levels to add.

`build/` may be a link to a cache folder. Each stage is redone when the
content of its inputs changes. The settings are split by stage in
`flow/settings/`, and a stage reads `common.tcl`, its own file and the files
of earlier stages whose values it uses, as listed in the `Makefile`.

Every OpenROAD stage runs with 8 threads (`thread_count` in
`flow/settings/common.tcl`); a stage's result can change with the count.
At 8 threads the placement and tree stages give the same database byte for
byte when run again, since the flow mirrors cells by a pass of its own
rather than OpenROAD's `optimize_mirroring`, whose result followed memory
addresses. The global route stage gave the same reports, DEF and route
guides, with databases a few hundred bytes apart; the stages from detailed
routing on have not been run twice from one input (Trials 9a to 9e: Stages
Run Twice).
