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

`signoff run --release` on the same build from the main checkout gave
`SIGNOFF PASS gpc: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`, and the hand-off of this block (`make handoff
handoff-check`) is release 2.0 (runs/release.rst). Release 1.0, in the same
record, is the first closure run's block, which is not signed off.

| target | limit | measured (sign-off run) | run |
|---|---|---|---|
| clock at SS | 893 ps | setup +4.5 ps at SS, hold +3.5 ps at FF (signoff, extracted); 36 of 36 slack items pass | runs/closure.rst |
| four-pass frame | 3,950 cycles with the one engine (2,900 with two) | 3,154 cycles (signoff goal passes) | runs/closure.rst |
| cells | about 50,000 | 66,973 synthesized, 73,161 routed | runs/trial_synthesis.rst, runs/closure.rst |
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

**Release 2.1 is not signed off.** The fifth build of its ECO stage
(runs/eco_stall.rst) made the variant's database from the committed patch
(commit 573a92e) and the scripts of commit dc4cd17: 2,542 cells added, 89
removed (release 2.0's register decode_address_q[31], which the variant's
synthesis merged, among them) and 7 registers renamed as the variant names
them, no release 2.0 cell moved and 21 swapped to a faster threshold flavour
of the same size, 4,506 nets rerouted against a patch list of 4,462 and 50
held nets released for the route, none outside those. The new corner repair
step (flow/eco/corners.py) mended 527 of the 609 router markers on patch
nets, most of them corner spacing pairs against held wiring, but stopped on
one end-of-line keepout between two patch nets, so make stopped and its
database was not written. The threshold swaps, the compare and the finish
were then run by hand from the spliced database without the corner repair.
The whole signoff run of level `gpc_stall` on it (`make stall-signoff-level`
from commit dc4cd17, records uncommitted) gave:

    SIGNOFF FAIL gpc_stall (not signed off): 26 passed; failed: routing; open: equiv, drc; not applicable: antenna, rebuilt, levels, faults, record

Setup (+7.3 ps at SS), hold (+2.6 ps at FF), electrical, rtl, frozen (96
changes under except), lvs, placement, gatesim (24 of 24), bench,
coverage, mutants, crossings, grid, power, ir, parasitics, corners,
clocks, sdc, constrained, exceptions and the goals pass. These miss:

- routing, corner spacing between rerouted nets and held wiring: 168 pairs
  on M2, 355 on M3, 1 on M4 and 1 on M5 (the M5 pair was not on the pending
  list, so routing reads failed), since this database lacks the corner
  repair;
- drc, the deck's M2.S.6 (71) and M3.S.6 (151) in its 112 windows, of the
  same cause;
- equiv: 16 syndrome registers undecided, a 'tool:' row; the own check
  flow/check/equiv_points.py proves all 16 with ABC and passes.

Every own check passes (reset, scan shift through 16 chains of 1,281,
insertion delay 217.1 to 328.0 ps at SS, SLVT 6.01%, hold +10.4 ps at the
SRAM inputs and +2.9 ps in shift, bank-to-engine cycle 4 at +135.7 ps). The
own checks that the level's make started were stopped when make began to
rebuild the ECO stage, and were run again on their own; the hand-off make
also rebuilt the patched source copy (same content) two minutes into the
signoff run.

| target | limit | measured | run |
|---|---|---|---|
| bench against the model | bit-exact | 15 of 15 bench items, gatesim 24 of 24 | whole signoff run of `gpc_stall`, fifth build |
| stalled frame | goal 2,098 to 2,100 cycles | 2,099 cycles | same run |
| four-pass frame | 3,950 cycles | 3,154 cycles | same run |
| cells added | goal at most 2,690 (from the patch's 2,446) | 2,549 (7 renamed registers counted) | same run, goals |
| clock at SS | 893 ps | setup +7.3 ps at SS, hold +2.6 ps at FF, 36 of 36 slack items | same run |
| layout | no short, no open | lvs passes | same run |
| routing, DRC | LEF rules and the deck | fail: corner spacing (mending step not in this database) | same run |
| scan | 16 balanced, non-inverting chains | 16 chains of 1,281; 24 of 32 new flip-flops across leaf nets | own checks, runs/eco_stall.rst |

Open for release 2.1: a build with the committed corner repair in it (run
by hand on the fifth build's spliced database, it patched all 528 markers it
judges and passed, but its result was not timed or signed off; the markers
it leaves at its box seams are not failed, a written weakness), the route's sessions
(four, 2 h 30 min), `signoff run --release` of the variant, and the single
clean `make signoff` of both levels on one commit with its stage table, so
neither release has a sign-off run that includes the ECO
(doc/design_review.rst, E2). The fifth build's stages of both levels took
5 h 41 min to their views on a shared machine, over the six hours once the
signoff runs are added. `make stall-handoff stall-handoff-check` wrote the
variant's hand-off folder from the fifth build and its read-back passed
(runs/release.rst, Release 2.1); it is the hand-off of a block that is not
signed off.

## Rebuilding the block

    make signoff

from a clean checkout rebuilds every stage to GDS and views, then runs `signoff
run signoff/gpc.toml --record` (runs/signoff.csv) and, beside it, the own
checks, and fails if either fails. Then `make handoff handoff-check
closure-reports unit-picture` writes the hand-off and the records' reports.
On this machine (15 cores, 47 GB), in the sign-off run, the stages took 184
minutes up to the views, not counting the 8 minutes that the detailed route
was held; the detailed route (61 minutes) and the ECO (57) are most of it.
The signoff run took 72 minutes (peak 12.3 GB) beside a release run, and 56
when alone in the second closure run; the own checks take 33 to 44 minutes
beside it. The detailed route peaks at 38 GB and the ECO's incremental route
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
(`CI_FLOW_CORES`) to leave the function half its cores. No CI run of this
configuration has been timed in full.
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
- CI takes about 25 minutes against the aim of 20 (Commands).
- Release 2.1 is not signed off: its open items are under Release 2.1
  above and in signoff/pending, and its record is runs/eco_stall.rst.

Release 2.0's figures come from the sign-off run: commit 6902831 for every
stage and 9bad6b6 for the signoff run (RTL of commit 2a78497), and from the
commits named in each record in runs/. Release 2.1's come from the fifth build of its ECO stage (patch of commit 573a92e, scripts of
commit dc4cd17, its last steps by hand) and the whole signoff run and own checks on it
(runs/eco_stall.rst), from the main checkout at commit dc4cd17 with the records uncommitted;
they are committed in the commit that follows it.
