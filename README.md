# Laatzen-GPC

Laatzen-GPC is the soft-decision staircase product-code decoder of an SSD
controller's read-retry path, hardened as one flat ASAP7 block, `gpc`, on one
clock of 893 ps at SS (0.63 V, 100 C). It decodes one frame at a time: eight
64 x 64-bit blocks whose rows, placed beside the previous block's columns, are
(128,112) BCH codewords. Two-bit reliabilities and erasure marks, refreshed
after every pass by a per-class estimator, drive a four-pattern Chase decoder.
Eight fakeram7_64x256 banks hold the frame. One component engine was chosen by
the trial synthesis.

<img src="runs/gpc_layout.png" width="320" alt="routed layout"> <img src="runs/gpc_units.png" width="300" alt="cells by unit">

The routed GDS (left, M3 to M7 over the cells) and the placed cells by unit
(right) of the signed-off block: banks in the two edge columns, the network
lanes in front of them, the engine at the centre, the ports in the middle of
the west and east edges.

## Status

Two releases stand side by side. Release 2.0 is the signed-off block below,
and `make` still rebuilds it unchanged: a rebuild from commit 7737cf8 on this
machine gave a final database whose SHA-256 begins 352df2749026304c, as in
the sign-off run. Release 2.1 adds the stall stop (doc/spec.rst, Passes and
classes) as ECO 1, a functional ECO on release 2.0's final database
(eco/README.rst, runs/eco_stall.rst). Its state is given under Release 2.1
below.

### Release 2.0

**The block is signed off.** `make signoff` from an empty build folder in a
clean clone of commit 6902831 (runs/closure.rst, Sign-off run) gave
`SIGNOFF PASS gpc: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record`, and every own check passed. During its
detailed route the clone was moved to commit 9bad6b6, which only empties
signoff/pending; no stage reads that file, and make was started once. lock
reads N/A in the clone, which has no lock folder beside it; `signoff run
--release` from the main checkout on the same build compares it
(runs/closure.rst, Release run). signoff/pending is gone: nothing is listed
as open.

The sign-off run changed only the scripted ECO against the second closure
run: hold is repaired to a 3 ps margin for what the ECO's own route moves
(6 hold buffers; sign-off then read +3.5 ps at FF where it had read
-0.6 ps), and the clock gate under the V1 corner spacing moves one site
along its row instead of being mirrored. A trial of that ECO on the second
closure run's routed block, with `signoff run --only slack,drc`, showed both
closed before the clean run reached its ECO; the clean run's ECO database is
byte for byte the trial's.

Release 2.0 has two faults at its ports, which release 2.1 mends
(doc/design_review.rst, F1 and F2). When rst_n is first sampled low at edge
k, s_axis_tready, m_axis_tvalid and cpl_valid still read 1 at edge k+2, where
the units behind them are already in reset, so a beat can be handshaken and
lost there. A header or configuration beat inside a frame aborts it and is
discarded, so the next frame, sent whole, is dropped or decoded under the
previous configuration. Release 2.0's documents describe its behaviour as
built, and its RTL stays as signed off.

`signoff run --release` on the same build from the main checkout gave
`SIGNOFF PASS gpc: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`, and the hand-off of this block (`make handoff
handoff-check`) is release 2.0 (runs/release.rst). Release 1.0, in the same
record, is the first closure run's block, which is not signed off.

| target | limit | measured (sign-off run) | run |
|---|---|---|---|
| clock at SS | 893 ps | setup +4.5 ps at SS, hold +3.5 ps at FF (signoff, extracted); 36 of 36 slack items pass | runs/closure.rst |
| four-pass frame | 3,950 cycles with the one engine (2,900 with two) | 3,154 cycles (signoff goal passes) | runs/closure.rst |
| cells | about 50,000 planned; signoff allows 75,000 synthesized logic cells | 66,973 synthesized (62,235 logic cells, buffers and ties aside), 73,161 routed | runs/trial_synthesis.rst, runs/closure.rst; size check on the rebuilt synthesis (runs/eco_stall.rst, Sixth build) |
| utilization at global placement | 46% | 45.92% (49.13% routed) | runs/closure.rst |
| outline | 1.4:1, frozen | 199.26 x 278.91 um, die area goal passes | runs/closure.rst |
| SLVT share | at most 35% | 5.56% (4,071 of 73,161 cells, no flip-flop) | own check, runs/closure.rst |
| insertion delay | at most 350 ps, every corner and mode | 216.9 to 327.0 ps at SS, 174.9 to 267.4 at TT, 151.9 to 238.3 at FF, both modes, SRAM clock pins included, extracted | own check, runs/closure.rst |
| clock slew | at most 60 ps at TT (signoff) | 35.78 ps at TT, no pin over (43.67 ps at SS, 32.55 ps at FF); signoff clocks passes | runs/closure.rst |
| hold at FF | met | +3.5 ps (signoff, both modes); own check +10.1 ps at the SRAM inputs, +3.7 ps at the scan inputs; 2,323 hold buffers | runs/closure.rst |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner (signoff electrical) | runs/closure.rst |
| bank-to-engine | recorded | worst cycle 4, +137.1 ps, 8.9% wire between instances, 39.7% with wires in full | runs/closure.rst |
| routing | no overflow, no DRC | no overflow, 0 router markers, signoff routing passes, DRC deck passes on 112 of 560 windows; LVS passes | runs/closure.rst |
| static IR drop | at most 2% per rail | signoff ir passes (ideal supplies on the M9 pins) | runs/closure.rst |
| power | recorded | 78.95 mW at TT on the workload (signoff power) | runs/closure.rst |
| bench against the model | bit-exact | 13 of 13 bench items on the RTL, 20 of 20 gate-level runs | runs/closure.rst |
| coverage | 90% lines and branches | signoff coverage passes | runs/closure.rst |
| mutants | 26 of 30, 14 of 20 in control | signoff mutants passes; the same five survivors | runs/closure.rst, runs/mutant_survivors.rst |

### Release 2.1

Release 2.1 is release 2.0 with the stall stop and with two mends of the
ports (doc/design_review.rst, F1 and F2): s_axis_tready, m_axis_tvalid and
cpl_valid close one edge before the units behind them reset, and a header
or configuration beat that aborts a frame starts the next frame. Both are in
eco/stall.patch with their tests (bench items reset_ports, abort_header and
abort_config, two model tests, and the four-state reset simulation, which
checks the three handshakes at 0 after edge 2), and they reach the layout
through the same ECO on release 2.0's final database.

**Release 2.1 is not signed off**: signoff's equiv leaves 16 engine
syndrome registers undecided (a 'tool:' row in signoff/pending), and every
other check passes. The eighth build of the ECO stage was made by
`make signoff` from an empty build folder, which rebuilt release 2.0 byte
for byte (final database SHA-256 352df2749026304c) and then the ECO on it
(runs/eco_stall.rst, Eighth build): 2,737 cells added, 161 removed (7 of
them renamed registers), no release 2.0 cell moved and 21 swapped to a
faster threshold flavour of the same size, 4,834 nets rerouted against a
patch list of 4,790 and 49 release 2.0 nets released or routed again, none
outside those. The corner repair mended 629 of 752 markers and left four M3
corner pairs, whose seven nets the stage routed again together (no router
marker; the 6 corner markers against held wiring that this left were all
mended). In that run release 2.0 gave `SIGNOFF PASS gpc: 28 passed` and
release 2.1 failed only on its frozen exception list, written for the
seventh build, and on the two corner spacing rows of signoff/pending, under
which nothing failed any more (routing found no marker). With the list
written again from this build's reports (eco/frozen_except.py) and the rows
removed, the whole signoff run of level `gpc_stall` (`make VARIANT=stall
BUILD=build/gpc_stall SIGNOFF_CORES=10 signoff-level` from commit 0227347)
gave:

    SIGNOFF OPEN gpc_stall (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

The own check flow/check/equiv_points.py proves each of the 16 undecided
registers equal with ABC's `&cec` and stands in for the open row. With the
patch step's 60 s a register it left one register undecided, a different one
in each of two runs (a fail), so it now allows 600 s and then proved all 16
alone (runs/eco_stall.rst, Eighth build); every other own check passes. The hand-off of this build (`make VARIANT=stall
BUILD=build/gpc_stall handoff handoff-check`) is in runs/release.rst; it is
not a release.

`make signoff` was then run again at commit 804aa40 in the same build folder:
every stage was current by content, so only the two levels ran, and it
exited 0 with `SIGNOFF PASS gpc: 28 passed` and `SIGNOFF OPEN gpc_stall
(not signed off): 28 passed; open: equiv`, both own-check sets passing and
equiv points proving 16 of 16.

| target | limit | measured | run |
|---|---|---|---|
| bench against the model | bit-exact | 15 of 15 bench items, gatesim 24 of 24 | whole signoff run of `gpc_stall`, eighth build |
| stalled frame | goal 2,098 to 2,100 cycles | 2,099 cycles | same run |
| four-pass frame | 3,950 cycles | 3,154 cycles | same run |
| cells added | goal at most 2,975 (from the patch's 2,705) | 2,737 (7 renamed registers counted) | same run, goals |
| synthesized size | at most 75,000 logic cells (1.5 x 50,000) | 69,370 synthesized (passes) | same run, size |
| clock at SS | 893 ps | setup +6.7 ps at SS, hold +3.1 ps at FF, 36 of 36 slack items | same run |
| layout | no short, no open | lvs passes | same run |
| routing, DRC | LEF rules and the deck | routing passes (no marker), the deck's windows clean | same run |
| IR drop, power | 2% per rail; recorded | ir passes; 79.10 mW at TT | same run |
| equivalence | RTL to final netlist | open: 16 registers undecided ('tool:'); own check proves 16 of 16 | same run, equiv points |
| scan | 16 balanced, non-inverting chains | 16 chains of 1,281 flip-flops shift a 1,297-bit pattern | own checks, eighth build |

Open for release 2.1: equiv's 'tool:' row. The ECO's patch depends on the
machine: ABC proves or leaves undecided two syndrome cones within its 60 s,
so the cells that the stage removes, and the frozen exceptions that signoff
needs, differ between builds (185 removed in the seventh build, 154 in the
eighth); eco/frozen_except.py writes the list from a build's reports.

## Rebuilding the block

    make signoff

from a clean checkout rebuilds release 2.0's stages to GDS and views, then
release 2.1's ECO stage on them and its views, then runs `signoff run --record`
of both levels (signoff/gpc.toml and signoff/gpc_stall.toml, runs/signoff.csv)
side by side, each beside its own checks, and fails if any fails. Then `make
handoff handoff-check closure-reports unit-picture` (and the same with
`VARIANT=stall BUILD=build/gpc_stall` for release 2.1) writes the hand-off and
the records' reports. Every stage reruns only when its inputs' content
changes. On this machine (15 cores, 47 GB), release 2.0's stages took 133
minutes to the views and the ECO stage 119 more in the eighth build's
`make signoff` (runs/eco_stall.rst, Eighth build), and the two signoff runs
side by side 47 minutes; the detailed route (49 minutes), release 2.0's late
repair (38) and the ECO's route (64) are most of it. In release 2.0's
sign-off run on an earlier machine of this kind the stages took 184 minutes to the views
and its signoff run 72 beside a release run. The detailed route peaks at 38 GB and the ECO's incremental route
at 42 GB, so nothing else that is large may share the machine with them.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and simulation models of the SRAM and the clock gate |
| model/ | the Python reference model and the generators of the test cases |
| tests/ | generated cases (tests/cases), the model's self-checks, the engine's unit bench |
| constraints/ | the SDC of the modes `func` and `shift` |
| flow/ | the Tcl flow (flow/lib), the block's setup, floorplan, clock and ECO files (flow/gpc), checks and reports |
| signoff/ | the sign-off configurations of both levels, the locked limits, and the pending list of release 2.1 |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD with ORFS's ASAP7 platform in `$FLOW_HOME`,
Verilator, Icarus Verilog, KLayout and Python 3. Nothing is downloaded.

## Commands

The test command, which CI runs, is

    make ci

It runs the model's self-checks, the engine's unit bench, `signoff run
--only lock,design,bench,coverage,mutants`, and beside them the flow through
global placement with its floorplan and scan checks and `signoff run --early`
on the global placement database. The function half takes about 10 minutes
at `-j 4`. In the clean clone of the closure run, at eight threads, the flow
half's stages took 3.7 minutes (synthesis), 0.5 (floorplan) and 15.0 (global
placement), and the early run took 3.1 minutes at `-j 4`, so the flow half
sets CI's time. The last CI run at eight threads took 1,436 s in all. The
flow half then went to 11 threads (`CI_FLOW_CORES`), the cores that the
function half leaves, with its early run at `-j 11`; the next CI run, on the
closure run's records, took 1,491 s in all, so the extra threads gained
nothing: global placement is most of the flow half, and its timing- and
routability-driven passes run largely on one thread. CI stays at about 25
minutes against the aim of 20, and no cut that keeps what it checks has been
found. CI now also runs release 2.1's function checks beside release 2.0's:
the variant's model tests and `signoff run signoff/gpc_stall.toml --only
design,bench,coverage,mutants` on the patched copy (669 s for both levels'
function half together), and the flow half went back to 7 threads
(`CI_FLOW_CORES`) to leave the function half its cores. In that
configuration `.ci/run` with an empty HOME, in a clean clone of commit
41ea8f3, took 861 s (14 min 21 s) and passed, beside an 8-thread detailed
route of the ECO stage.
`make check-reset` and `make check-scan` run the project's own reset and scan
simulations (about 5 and 7 minutes), `make own-checks` runs every own check
on the final block (flow/check/own_checks.sh), and `make check-bad-inputs`
shows each back-end own check rejecting a bad database.

| command | does |
|---|---|
| `make bench` | the testbench on the RTL through signoff |
| `make synth`, `floorplan`, `place`, `clock-tree`, `cts`, `global-route`, `route`, `eco`, `finish`, `gds`, `views` | one stage of the flow, each saving a database under build/gpc/ |
| `make trial` | the trial synthesis at one and two engines |
| `make signoff` | every stage of release 2.0 from a clean checkout to GDS and views, then release 2.1's ECO stage and views, then `signoff run --record` (runs/signoff.csv) and the project's own checks for both levels, side by side |
| `make stall-source`, `make stall-TARGET` | the patched copy of the tree for release 2.1 (build/gpc_stall/src), and any target above run for release 2.1 in build/gpc_stall (for example `stall-finish`, `stall-views`, `stall-handoff`, `stall-signoff-level`) |
| `make handoff`, `handoff-check`, `handoff-check-bad` | the hand-off folder with its manifest, its read-back, and each read-back rejecting a broken copy |
| `make closure-reports`, `unit-picture` | hold buffers by class, worst paths, clock-pin slew at each corner; the placed cells by unit |

build/ is a scratch folder and is never committed.

## Closed and open

The RTL is frozen with its outline (doc/spec.rst, RTL freeze), at commit
2a78497. Five runs have gone through the back end, and `signoff run` ran
whole on each to its verdict. The sign-off run (runs/closure.rst, Sign-off
run) is the current block and is signed off; the first closure run (same
record) is release 1.0; the second closure run, the second pass
(runs/second_pass.rst) and the first (runs/first_pass.rst) are their
history.

Closed:

- Every check of the whole signoff run: SIGNOFF PASS, with no pending row.
- Clock slew at TT: gate copies bounded by the spread of their registers
  as well as their count, placed at the centre of their group and sized to
  their load; worst register clock pin 35.78 ps at TT.
- Hold repair volume: 2,323 hold buffers, 3.2% of the cells (8,723 and 11.0%
  in the second pass), since the chains are ordered a leaf net at a time
  once the tree is built. What remains is skew between tree clusters.
- Slew at SS, the M4 spacing at (132.200, 56.445), the V1 corner spacing at
  (147.63, 177.83), hold at FF on rst_n and the ECO's stop with DRT-1231,
  closed by the scripted ECO (flow/gpc/eco.tcl).
- The four-pass frame (3,154 cycles against 3,950) and the die area goal.
- The own checks: the four-state reset simulation, the scan shift through
  all 16 chains on the final netlist, insertion delay at every corner and
  mode, utilization, the SLVT share, FF hold at the SRAM inputs and in
  shift, and the bank-to-engine report.

Open, and weaknesses written down in the records:

- The clone of the sign-off run was moved from commit 6902831 to 9bad6b6
  during its detailed route; the change is the pending list only.
- The DRC deck runs on 112 of the die's 560 windows, and the ECO's
  incremental route reworks the whole block (57 minutes, 42 GB).
- The two moved clock gates fix findings of this route only; nothing in the
  flow looks for the router's end patches or for a V1 beside a cell's own
  V1 before the signoff run. The ECO's 3 ps hold margin covers the 1.1 ps
  that this route's rework moved.
- The tree's skew between clusters (60.1 ps at SS on placement parasitics)
  is what the remaining hold buffers make up for.
- Five mutants survive. Each was run by hand against the unmutated block in
  lock step, and none changes a port behaviour that the specification
  defines (runs/mutant_survivors.rst), so they stay listed survivors.
- The placer put the group buffers beside the banks, not at the centre that
  the architecture describes (doc/spec.rst, Floorplan).
- Release 2.1 is not signed off: its open item is under Release 2.1
  above and in signoff/pending, and its record is runs/eco_stall.rst.

Release 2.0's figures come from the sign-off run: commit 6902831 for every
stage and 9bad6b6 for the signoff run (RTL of commit 2a78497), and from the
commits named in each record in runs/. Release 2.1's come from the eighth build of its ECO stage, made by `make signoff`
started at commit 38c83f3 (its ECO stage with the scripts of commit 6bb8085), and from the whole signoff run and own
checks on it from commit 0227347 (runs/eco_stall.rst, Eighth build); they are committed in the commit that follows
it.
