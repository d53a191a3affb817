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

The picture shows the routed block of run 8, 170 x 253 um, with the eight
key-plane macros in the south-west, the four K buffer macros at the
north-east corner, the routing and the placement density over the core. It
is made by `make readme-picture PICTURE_STAGE=final` (flow/image.tcl).

## Status

**Release 1.0 is commit b979898.** Its figures come from run 8: one
`make signoff` from a fresh clone of b979898 into an empty build folder,
which built the base and the revision from synthesis to their hand-off
views and signed off both. The records of run 8, committed as dc16723,
changed no file that make or the sign-off reads, apart from
`runs/signoff.csv`, which holds the figures that run 8 recorded and against
which later sign-off runs compare.

**Release 1.0's sign-off did not time the scan paths of the registers
behind the clock gates.** Its shift mode held `scan_en` at 1 at the port.
`scan_en` is also the test enable of each of the 13 clock gates, and with it
constant the timer disables the gate's clock arc, so every register behind a
gate had no clock in that mode: 6,151 of the 10,935 flip-flops in the
databases of run 10, which come from the same RTL and synthesis scripts. No sign-off
has therefore timed setup or hold of a scan path into or out of those
registers, at any corner, in either bin. The flow's own constraints, with
both test ports free, time those paths with `scan_clk` while it repairs, but
do not fail on a miss. From 8374ece the shift mode sets the scan flops' own
`SE` pins instead, so every register keeps its clock; the project's check
`clocked`, a row of the sign-off summary for each bin, fails on any clock pin
without a clock, and a fault of `signoff/ape.toml` plants the old constraint.
Both bins have to be signed off again with these constraints; that has not
been done (run 10, below).

With the constraints of its time, the base (`ape`, 1,066 MHz) passed sign-off:
`signoff run signoff/ape.toml --record` ends `SIGNOFF PASS ape: 29 passed` on
run 8, and the project's own checks pass.

The 1,100 MHz revision (`ape-eco`, 0.909 ns) is built by make from the base's
final database and also passed in run 8: `signoff run
signoff/ape_eco.toml --record` ends `SIGNOFF PASS ape-eco: 29 passed` on the
final layout, with equivalence to the base's final netlist and the frozen
logic, pins, outline, M8 and M9 unchanged. Both rounds found nothing to
repair, since the base already meets setup at 0.909 ns by +19.6 ps and hold by
+0.6 ps, so the revision is the base's layout signed off at 0.909 ns with 0 of
73,580 cells touched. Round 1's own sign-off ends `SIGNOFF PASS ape-eco: 30
passed`, and the run's summary of both sign-offs and all the project's checks
reads `SUMMARY PASS`. `signoff run --release` on the same build passed on both
configurations (30 checks each).

Run 8 is not bit-identical to run 7, the earlier clean build of the same
flow: the placement's last step mirrored two cells differently, and the
later stages followed. Its setup slack is larger (+29.7 ps against +20.8 ps)
and its hold slack smaller (+0.6 ps against +1.2 ps at FF).

**The flow at the head of `main` differs from release 1.0 and is not signed
off from a clean checkout.** It changes three steps:

- The placement and tree stages mirror cells by a pass of the flow's own
  in place of OpenROAD's `optimize_mirroring`, whose result followed memory
  addresses; both stages now give the same database when run again at 8
  threads (Trials 9a to 9e: Stages Run Twice).
- The closure stage gives each register clock pin whose slew at TT exceeds
  55 ps on the routed extraction a buffer of its own. Run 9, the clean
  build of c93db30 with the new mirroring pass, failed sign-off's clock
  slew on one pin (66.4 ps against 60 ps; 28 checks passed, setup +20.4 ps,
  hold +3.7 ps).
- The closure stage runs twice, the second pass repairing on the first
  pass's extraction: at ee42a8a the buffer brought that pin to 39.2 ps, but
  the first pass's routing left hold at -1.2 ps at FF.

Trial 9f ran the second closure pass by hand on run 9's first-pass
database, then the final stage and the base's sign-off: `SIGNOFF PASS ape:
30 passed`, with setup +21.5 ps, hold +1.7 ps at FF, clock-pin slew 39.2 ps
and 73,410 cells (Run 9: Clean Build with the Own Mirroring Pass). It joins
stages of three commits and is not a clean build, and the revision was not
built on it.

Run 10 is `make signoff` in a fresh clone of 9646eba with an empty build
folder, brought to 8374ece during the tree stage, on a new machine of the
same kind (Run 10: Clean Build with the Clocked Shift Mode). It built
every stage up to detailed routing, with the figures of run 9 at each
(detailed routing: setup +19.7 ps, hold +3.7 ps at FF, 0 violations), was
stopped in the closure stage, and ran that stage and the final stage at
d617a47 (setup +21.0 ps, hold +1.7 ps at FF, clock-pin slew 39.2 ps at TT,
73,410 cells, on the flow's extraction); neither bin has been signed off on
it.
Its stages took two to three times as long as on the machine of runs 8
and 9 (detailed routing four hours), so a whole `make signoff` there takes
about ten hours, more than one working session, and is finished by running
the same command again on the kept build folder. Until a clean
build of the head passes sign-off in both bins, release 1.0 and its figures
below stand, with the gap in its shift mode named above.

The RTL is frozen at the sources of commit ba9b368 (Design Specification,
section 9.3), and the outline at freeze is a locked goal of the sign-off.

The targets of the specification against the measured figures of run 8
(commit b979898) are given in the next table: sign-off's figures over both
modes and all corners unless named. In the shift mode they leave out every
path into or out of the registers behind the clock gates.

| Target | Specification | Base, run 8 | Revision, run 8 |
|---|---|---|---|
| Core clock | 0.938 ns (1,066 MHz) at SS, 5% OCV; 0.909 ns (1,100 MHz) for the revision | setup +29.7 ps | setup +19.6 ps at 0.909 ns |
| Hold | 8 ps uncertainty, every corner | +0.6 ps at FF | +0.6 ps at FF |
| Timing ECO | at most 5% of instances touched, SLVT at most 35% | -- | 0 of 73,580 cells touched (0%) |
| Clock tree | clock-pin slew at most 60 ps at TT | 44.5 ps; latency 410 ps, skew 116.4 ps | the base's tree |
| Macro clock lead | 50 ps ahead of the registers' mean at SS | 36.8 to 57.2 ps at SS, 21.7 to 33.5 ps at FF (probe script on the final layout's SPEF, not sign-off's) | the base's tree |
| Port registers | within 5% of the period of the mean arrival | 40.8 ps at SS, 32.9 ps at FF (limit 46.9 ps) | 40.8 ps at SS, 32.9 ps at FF (limit 45.5 ps) |
| Throughput | 256 cycles a segment | `FIGURE segment_cycles 256` | the same netlist |
| Size | about 50,000 placed cells, 12 macros | 73,580 placed cells, 12 macros | 73,580 placed cells, 12 macros |
| SLVT share | at most 35% (base under 20%) | 0.2% | 0.2% |
| Starting utilisation | 53% | 52.4% | -- |
| Outline | about 3:2, long edges west and east | core 161.568 x 244.080 um, die 170.208 x 252.720 um | frozen: the same |
| Static IR drop | under 3% a rail at SS | `VDD` 2.02% (12.7 mV), `VSS` 1.74% (11.0 mV) | `VDD` 2.08% (13.1 mV), `VSS` 1.79% |
| Power at the workload | reported | 78.1 mW, 48.1 mW of it in the macros | 80.5 mW, 49.5 mW of it in the macros |
| Routing | signals on M1 to M7, no violation, no short | 0 violations, 0 shorts, 0 opens | 0 violations, 0 shorts, 0 opens |
| DRC and LVS | no error beyond a stock block's | DRC 0 errors (73,107 stock-rule markers not judged); LVS clean | DRC 0 errors (73,107 stock-rule markers not judged); LVS clean |
| Function | testbench, gate-level simulation, equivalence | 10 of 10 runs on RTL and both netlists; final netlist equal to the synthesised one and to the RTL | final netlist equal to the base's |
| Coverage | 90% of lines and branches | 100% and 100% | -- |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | -- |

The IR-drop, power and macro timing figures rest on the macros' placeholder
views and are estimates. The run and its records are in `runs/`, with the
table of runs in `runs/README.rst`.

### Open items

`signoff/pending` is empty. Known weaknesses:

- Neither bin has been signed off with the shift mode that clocks the
  registers behind the clock gates (8374ece); the shift mode's setup and
  hold of their scan paths are unmeasured by sign-off on any layout.
- Hold at FF passes by +0.6 ps on the base of release 1.0 (+1.7 ps in
  trial 9f), the thinnest margin of the sign-off; the closure stage
  repairs hold only below 0.5 ps, on top of the 8 ps hold uncertainty.
- A rebuild of release 1.0 is not bit-identical: its placement's last
  step (`optimize_mirroring`) mirrored 21,044 cells in run 8 and 21,042 in
  run 7 from the same inputs at 8 threads, and the later stages followed
  (Run 8: Release Build at One Commit, section 2). At the head of `main`
  the placement and tree stages repeat exactly; the global route stage's
  database differed in a few hundred bytes between two runs, with the same
  reports, DEF and route guides, and the stages from detailed routing on
  have not been run twice from one input.
- The tree stage checks the clock-pin slew on placement estimates only:
  in run 9 it read 55.1 ps there and 66.4 ps after routing. From 0f5237e
  the closure stage buffers routed pins over 55 ps, at the cost of an ECO
  route of the block and a second closure pass.
- The macro clock branch meets its 50 ps lead at SS, but the leads at FF are
  about half as large while the macros' hold time is 50 ps at every corner,
  the lead counts from the mean of all registers rather than from each
  macro's own, and the branch's slews and its lead after routing are not
  checked by the flow (Design Review, findings F1 to F7).
- The port registers lie from -43.9 to +41.8 ps of the mean at SS on run
  8's final layout, 620 of 1,988 over 15 ps (15 ps was asked for); no step
  in the flow balances them. Five trials of such a step at the tree stage
  did not bring them all within 15 ps, and the best of them lost its gain
  after global routing (Trials 8a to 8e: Port Registers and the Tree).
- The mean clock latency is 440 ps at SS in run 8. In trial 6a about 143 ps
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
