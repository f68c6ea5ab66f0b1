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
(right) of the final run's block: banks in the two edge columns, the network
lanes in front of them, the engine at the centre, the ports in the middle of
the west and east edges.

## Status

**The block is not signed off.** The current block is the final run's
(runs/closure.rst, Final run): `make signoff` from an empty build folder in a
clean clone of commit c235abc, moved to commit 5327dd1 before its ECO stage
(a change to flow/gpc/eco.tcl only), and started again at commit e89b3e8
after its ECO session stopped on a report path, which reran only the ECO and
what follows it. Its whole signoff run gave `SIGNOFF FAIL gpc (not signed
off): 23 passed; failed: routing, drc, slack, electrical`. Routing and
electrical failed only on pending rows that had nothing left under them, and
drc on one such row and one marker. What is still missed, now the only rows
of signoff/pending:

- `slack:hold/func/FF` and `hold/shift/FF`: -0.6 ps from rst_n to its first
  register, on the port's 0 ps minimum budget. Before the ECO it was
  +0.5 ps. The ECO repaired hold to 0 ps on the extracted wires, and its
  route then reworked wires of the register tree's trunk, which put the
  capture clock 0.9 ps later.
- `drc:rule/V1.S.2`: one V1 corner spacing at (147.63, 177.83) um, between
  the router's V1 on a clock gate's CLK pin and the cell's own V1. Mirroring
  the gate in the ECO left the same pair.

The ECO closed the rest of the first closure run's misses: slew at SS (10
pins repaired, 9 buffers), the M4 spacing at (132.200, 56.445) (its clock
gate mirrored), and the route's stop with DRT-1231 (the net of the stopped
pin loses its wires before the route). The DRC deck ran on 112 of the die's
560 windows.

Release 1.0 (runs/release.rst) is the first closure run's block, whose
hand-off is described there; the final run's block passes the same hand-off
read-back (`make handoff-check`) but was not released, since it is not
signed off either.

| target | limit | measured (final run) | run |
|---|---|---|---|
| clock at SS | 893 ps | setup +4.5 ps at SS (signoff); **hold -0.6 ps at FF** on rst_n, both modes; 34 of 36 slack items pass | runs/closure.rst |
| four-pass frame | 3,950 cycles with the one engine (2,900 with two) | 3,154 cycles (signoff goal passes) | runs/closure.rst |
| cells | about 50,000 | 66,973 synthesized, 73,155 routed | runs/trial_synthesis.rst, runs/closure.rst |
| utilization at global placement | 46% | 45.92% (49.13% routed) | runs/closure.rst |
| outline | 1.4:1, frozen | 199.26 x 278.91 um, die area goal passes | runs/closure.rst |
| SLVT share | at most 35% | 5.56% (4,071 of 73,155 cells, no flip-flop) | own check, runs/closure.rst |
| insertion delay | at most 350 ps, every corner and mode | 217.0 to 327.0 ps at SS, 174.9 to 267.5 at TT, 152.0 to 238.3 at FF, both modes, SRAM clock pins included, extracted | own check, runs/closure.rst |
| clock slew | at most 60 ps at TT (signoff) | 35.78 ps at TT, no pin over (43.67 ps at SS, 32.55 ps at FF); signoff clocks passes | runs/closure.rst |
| hold at FF | met | **open**: -0.6 ps at rst_n (signoff); own check +10.1 ps at the SRAM inputs, +1.1 ps at the scan inputs; 2,317 hold buffers | runs/closure.rst |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner (signoff electrical, save the two stale pending rows) | runs/closure.rst |
| bank-to-engine | recorded | worst cycle 4, +137.1 ps, 8.9% wire between instances, 39.7% with wires in full | runs/closure.rst |
| routing | no overflow, no DRC | no overflow, 0 router markers, signoff routing rules pass; **open**: DRC deck V1.S.2, 1 marker on 112 of 560 windows; LVS passes | runs/closure.rst |
| static IR drop | at most 2% per rail | signoff ir passes | runs/closure.rst |
| power | recorded | 78.95 mW at TT on the workload (signoff power) | runs/closure.rst |
| bench against the model | bit-exact | 13 of 13 bench items on the RTL, 20 of 20 gate-level runs | runs/closure.rst |
| coverage | 90% lines and branches | signoff coverage passes | runs/closure.rst |
| mutants | 26 of 30, 14 of 20 in control | signoff mutants passes; the same five survivors | runs/closure.rst, runs/mutant_survivors.rst |

## Rebuilding the block

    make signoff

from a clean checkout rebuilds every stage to GDS and views, then runs `signoff
run signoff/gpc.toml --record` (runs/signoff.csv) and, beside it, the own
checks, and fails if either fails. Then `make handoff handoff-check
closure-reports unit-picture` writes the hand-off and the records' reports.
On this machine (15 cores, 47 GB), in the final run, the stages took 207
minutes up to the views, not counting the 35 minutes that the detailed route
was held or the ECO session that stopped (59 minutes); the detailed route
(74 minutes) and the ECO (58) are most of it. The signoff run took 56
minutes (peak 13.2 GB) and the own checks 33 beside it. The detailed route
peaks at 38 GB and the ECO's incremental route at 42 GB, so nothing else
that is large may share the machine with them.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and simulation models of the SRAM and the clock gate |
| model/ | the Python reference model and the generators of the test cases |
| tests/ | generated cases (tests/cases), the model's self-checks, the engine's unit bench |
| constraints/ | the SDC of the modes `func` and `shift` |
| flow/ | the Tcl flow (flow/lib), the block's setup, floorplan, clock and ECO files (flow/gpc), checks and reports |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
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
found.
`make check-reset` and `make check-scan` run the project's own reset and scan
simulations (about 5 and 7 minutes), `make own-checks` runs every own check
on the final block (flow/check/own_checks.sh), and `make check-bad-inputs`
shows each back-end own check rejecting a bad database.

| command | does |
|---|---|
| `make bench` | the testbench on the RTL through signoff |
| `make synth`, `floorplan`, `place`, `clock-tree`, `cts`, `global-route`, `route`, `eco`, `finish`, `gds`, `views` | one stage of the flow, each saving a database under build/gpc/ |
| `make trial` | the trial synthesis at one and two engines |
| `make signoff` | every stage from a clean checkout to GDS and views, then `signoff run signoff/gpc.toml --record` (runs/signoff.csv) and the project's own checks |
| `make handoff`, `handoff-check`, `handoff-check-bad` | the hand-off folder with its manifest, its read-back, and each read-back rejecting a broken copy |
| `make closure-reports`, `unit-picture` | hold buffers by class, worst paths, clock-pin slew at each corner; the placed cells by unit |

build/ is a scratch folder and is never committed.

## Closed and open

The RTL is frozen with its outline (doc/spec.rst, RTL freeze), at commit
2a78497. Four runs have gone through the back end, and `signoff run` ran
whole on each to its verdict. The final run (runs/closure.rst, Final run) is
the current block; the first closure run (same record) is release 1.0; the
second pass (runs/second_pass.rst) and the first (runs/first_pass.rst) are
their history.

Closed:

- Clock slew at TT: gate copies bounded by the spread of their registers
  as well as their count, placed at the centre of their group and sized to
  their load; worst register clock pin 35.78 ps at TT, signoff clocks
  passes.
- Hold repair volume: 2,317 hold buffers, 3.2% of the cells (8,723 and 11.0%
  in the second pass), since the chains are ordered a leaf net at a time
  once the tree is built. What remains is skew between tree clusters.
- Slew at SS, the M4 spacing at (132.200, 56.445) and the ECO's stop with
  DRT-1231, closed by the scripted ECO in the final run.
- The four-pass frame (3,154 cycles against 3,950) and the die area goal.
- Function: the bench on RTL and the gate-level runs, coverage, mutants,
  equivalence, RTL match, structure and crossings pass.
- Timing: setup in both modes at every corner, hold at SS and TT, clocks,
  SDC, constraints, exceptions, corners, parasitics and electrical pass.
- Layout: signoff routing rules, LVS, placement, macros, the grid, power and
  static IR drop pass.
- The own checks: the four-state reset simulation, the scan shift through
  all 16 chains on the final netlist, insertion delay at every corner and
  mode, utilization, the SLVT share, FF hold at the SRAM inputs and in
  shift, and the bank-to-engine report.
- The hand-off (`make handoff`) and its read-back (`make handoff-check`),
  which passes on the final run's block.

Open: the two rows of signoff/pending (hold at FF on rst_n, one V1 corner
spacing), listed under Status, and these weaknesses, written down in the
records:

- No single uninterrupted `make signoff` stands behind either closure run:
  in the final run the ECO stage was changed and make started again in the
  same clone, which reran only the ECO and what follows it.
- The ECO repairs hold with no margin for what its own route moves, and its
  incremental route reworks the whole block (58 minutes, 42 GB).
- The two mirrored clock gates fix findings of one route only; nothing in
  the flow looks for the router's end patches or for a V1 beside a cell's
  own V1 before the signoff run.
- The tree's skew between clusters (60.1 ps at SS on placement parasitics)
  is what the remaining hold buffers make up for.
- Five mutants survive. Each was run by hand against the unmutated block in
  lock step, and none changes a port behaviour that the specification
  defines (runs/mutant_survivors.rst), so they stay listed survivors.
- The placer put the group buffers beside the banks, not at the centre that
  the architecture describes (doc/spec.rst, Floorplan).

The figures come from the final run: commit c235abc for every stage up to
the route, 5327dd1 and e89b3e8 for the ECO and what follows it (RTL of
commit 2a78497), and from the commits named in each record in runs/.

