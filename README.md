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
(right) of release 1.0: banks in the two edge columns, the network lanes in
front of them, the engine at the centre, the ports in the middle of the west
and east edges.

## Release 1.0

**The block is not signed off.** Release 1.0 is the block of the closure run
(runs/closure.rst): `make signoff` in a clean clone of commit 377738d, with
the ECO changes of commits 9885854 and 14ad9ed and the pending list of commit
965133d. Its whole signoff run gave `SIGNOFF FAIL gpc (not signed off): 24 passed;
failed: routing, drc; open: electrical`. The misses are now in
signoff/pending, each with its figure and cause, and a second whole run with
them gave `SIGNOFF OPEN gpc (not signed off): 24 passed; open: routing, drc,
electrical` with the same figures. Each open row, with its figure:

- `electrical:slew/func/SS` and `slew/shift/SS`: 10 pins over the 320 ps
  slew limit at SS, worst 342.8 ps at place8352/A. Two of them are scan
  links that the order by clock net made long. The ECO's repair (6 buffers
  on 3 nets) cannot be routed: the incremental detailed route stops with
  DRT-1231 (no access point on one flip-flop's SE pin) 15 minutes into its
  first iteration, in two runs. The full route of the same placement ended
  clean.
- `routing:rules/Metal_Spacing/M4` and `rules/Lef58EolKeepOut/M4`: one wire
  of net5876 beside a VDD via stack at (132.200, 56.445) um. The DRC deck's
  `rule/M4.S.1` flags the same place (2 markers).
- `drc:rule/V1.S.2`: one V1 corner-to-corner spacing at (147.63, 177.83) um.

The DRC deck ran on 112 of the die's 560 windows.

The hand-off is `make handoff` (build/gpc/handoff/, described in the
integration notes, doc/integration.rst) and its read-back `make
handoff-check`, which passes on this block.

| target | limit | measured | run |
|---|---|---|---|
| clock at SS | 893 ps | signoff slack 36 of 36 items (setup and hold, both modes, every corner): setup +4.2 ps at SS, hold +0.5 ps at FF, extracted | runs/closure.rst |
| four-pass frame | 3,950 cycles with the one engine (2,900 with two) | 3,154 cycles (signoff goal passes) | runs/closure.rst |
| cells | about 50,000 | 66,973 synthesized, 73,146 routed | runs/trial_synthesis.rst, runs/closure.rst |
| utilization at global placement | 46% | 45.92% (49.13% routed) | runs/closure.rst |
| outline | 1.4:1, frozen | 199.26 x 278.91 um, die area goal passes | runs/closure.rst |
| SLVT share | at most 35% | 5.56% (4,069 of 73,146 cells, no flip-flop) | own check, runs/closure.rst |
| insertion delay | at most 350 ps, every corner and mode | 217.0 to 328.0 ps at SS, 174.9 to 268.3 at TT, 152.0 to 239.1 at FF, both modes, SRAM clock pins included, extracted | own check, runs/closure.rst |
| clock slew | at most 60 ps at TT (signoff) | 35.78 ps at TT, no pin over (43.67 ps at SS, 32.55 ps at FF) | runs/closure.rst |
| hold at FF | met | signoff: met, +0.5 ps; own check +10.1 ps at the SRAM inputs, +2.0 ps at the scan inputs; 2,317 hold buffers (8,723 in the second pass) | runs/closure.rst |
| slew, capacitance, fanout | Liberty and SDC limits | **open**: 10 pins over 320 ps at SS, worst 342.8 ps; TT, FF and capacitance pass | runs/closure.rst |
| bank-to-engine | recorded | worst cycle 4, +136.0 ps, 8.9% wire between instances, 39.7% with wires in full | runs/bank_to_engine.rst |
| routing | no overflow, no DRC | no overflow, 0 router markers; **open**: signoff routing 5 of 7 (one M4 spacing pair), DRC deck 2 rules with 3 markers on 112 of 560 windows; LVS passes | runs/closure.rst |
| static IR drop | at most 2% per rail | 0.90% VDD, 0.92% VSS (signoff ir) | runs/closure.rst |
| power | recorded | 78.95 mW at TT on the workload (signoff power) | runs/closure.rst |
| bench against the model | bit-exact | 13 of 13 bench items on the RTL, 20 of 20 gate-level runs | runs/closure.rst |
| coverage | 90% lines and branches | 100% (674 of 674 lines) and 100% (149 of 149 branches) | runs/closure.rst |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 in control; the same five survivors | runs/closure.rst, runs/mutant_survivors.rst |

## Rebuilding the release

    make signoff

from a clean checkout rebuilds every stage to GDS and views, runs `signoff
run signoff/gpc.toml --record` (runs/signoff.csv) and the own checks, and
fails if either fails. Then `make handoff handoff-check closure-reports
unit-picture` writes the hand-off and the records' reports. On this machine
(15 cores, 47 GB) the stages took 144 minutes up to the views (and 67 more in the
two ECO attempts that stopped), the signoff run 59 (peak 13.6 GB) and the own
checks 30. The detailed route
peaks at 37 GB and the ECO's incremental route at 40 GB, so nothing else that
is large may share the machine with them.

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
2a78497. Three passes have run through the back end, and `signoff run` ran
whole on each to its verdict. The closure run (runs/closure.rst) is the
current block and release 1.0. The second pass (runs/second_pass.rst) and the
first (runs/first_pass.rst) are its history.

Closed in the closure run:

- Clock slew at TT, the second pass's miss: the gate copies are now bounded
  by the spread of their registers as well as their count, sit at the centre
  of their group and are sized to their load. The worst register clock pin is
  35.78 ps at TT (72.95 ps before), and signoff's clocks check passes.
- Hold repair volume: 2,317 hold buffers, 3.2% of the cells (8,723 and 11.0%
  before). 80% of the old ones guarded scan links between leaf nets of the
  tree, and the chains are now ordered a leaf net at a time once the tree is
  built (runs/closure.rst).
- The four-pass frame: 3,154 cycles against the one-engine bound of 3,950
  cycles that the locked goal now states, and the die area goal.
- Function: the bench on RTL and the gate-level runs, coverage, mutants,
  equivalence, RTL match, structure and crossings pass.
- Timing: slack in both modes at every corner with extracted parasitics,
  clocks, SDC, constraints, exceptions, corners and parasitics pass.
  Capacitance passes everywhere and slew at TT and FF.
- Layout: LVS, placement, macros, the grid, power and static IR drop pass.
- The own checks: the four-state reset simulation, the scan shift through
  all 16 chains in their new order on the final netlist, insertion delay at
  every corner and mode, utilization, the SLVT share, FF hold at the SRAM
  inputs and in shift, and the bank-to-engine report.
- The hand-off (`make handoff`) and its read-back (`make handoff-check`),
  which passes: LEF and netlist ports, pin edges and layers, obstructions,
  supply pins, standalone SDC, Liberty in OpenSTA and Yosys, GDS outline.

Open: the rows of signoff/pending listed under Release 1.0, and these
weaknesses, which are written down in the records:

- The `make signoff` run stopped twice in the ECO stage and was resumed in
  the same clone after the ECO script changed, so no single uninterrupted
  run from an empty build stands behind release 1.0.
- The tree's skew between clusters (60.1 ps at SS on placement parasitics)
  is what the remaining hold buffers make up for.
- Five mutants survive. Each was run by hand against the unmutated block in
  lock step, and none changes a port behaviour that the specification
  defines (runs/mutant_survivors.rst), so they stay listed survivors.
- The placer put the group buffers beside the banks, not at the centre that
  the architecture describes (doc/spec.rst, Floorplan).

The figures come from the closure run, commit 377738d with the ECO changes
of commits 9885854 and 14ad9ed (RTL of commit 2a78497), and from the
commits named in each record in runs/.

