# Laatzen-GPC

Laatzen-GPC is the soft-decision staircase product-code decoder of an SSD
controller's read-retry path, hardened as one flat ASAP7 block, `gpc`, on one
clock of 893 ps at SS (0.63 V, 100 C). It decodes one frame at a time: eight
64 x 64-bit blocks whose rows, placed beside the previous block's columns, are
(128,112) BCH codewords. Two-bit reliabilities and erasure marks, refreshed
after every pass by a per-class estimator, drive a four-pattern Chase decoder.
Eight fakeram7_64x256 banks hold the frame. One component engine was chosen by
the trial synthesis.

![layout](runs/gpc_layout.png)

The picture is the final GDS of the first full pass (runs/first_pass.rst), drawn by flow/report/layout_picture.py with M3 to M7 over the cells: banks in the two edge columns with their pin edges facing the core, the ports in the middle of the west and east edges. Its route carries the detailed router's first-iteration markers.

**The block is not signed off.** The figures below come from the runs named in the table; what is closed and what is open is listed after the table.

| target | limit | measured | run |
|---|---|---|---|
| clock at SS | 893 ps | WNS 0.0 ps on global-route parasitics after repair (+0.9 ps after the clock tree) | runs/route_gate_copies.rst |
| four-pass frame | 2,900 cycles (3,950 with one engine) | 3,154 cycles | `make bench` (`FIGURE four_pass_cycles`) |
| cells | about 50,000 | 66,981 synthesized, 78,331 after global-route repair | runs/trial_synthesis.rst, runs/route_gate_copies.rst |
| utilization at global placement | 46% | 45.92% | runs/place_one_engine.rst |
| outline | 1.4:1 | 199.26 x 278.91 um | runs/place_one_engine.rst |
| SLVT share | at most 35% | 5.09% after global route | runs/route_gate_copies.rst |
| insertion delay at SS | at most 350 ps | 241.7 to 319.1 ps after the clock tree (placement estimate) | runs/cts_gate_copies.rst |
| hold at FF | met | +9.8 ps on global-route parasitics, 8,824 hold buffers | runs/route_gate_copies.rst |
| routing | no overflow, no DRC | global route: no overflow; detailed route not finished | runs/route_gate_copies.rst |
| static IR drop | at most 2% per rail | not run | |
| bench against the model | bit-exact | 10 of 10 runs pass | `make bench` |
| coverage | 90% lines and branches | 100% and 100% | `make ci` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `make ci` |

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
--only lock,design,bench,mutants`, the flow through global placement with its
floorplan and scan checks, and `signoff run --early` on the placed database.
In a fresh clone on this machine the function checks took about 10 minutes and
the flow with its early run about 40, side by side, against an aim of 20.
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

build/ is a scratch folder and is never committed.

## Closed and open

The RTL is frozen with its outline (doc/spec.rst, RTL freeze). These are
closed, by `make ci` and the runs named above:

- The testbench matches the model bit for bit in all ten runs, including the
  three raw error rates, frames that never converge, back-pressure, malformed
  streams, reset in every phase and the completion-order case.
- `signoff run --only lock,design,bench,coverage,mutants` passes.
- The design places on its floorplan at 45.92%, and `signoff run --early` on
  the placed database passes every item it judges.
- The clock tree meets the insertion-delay budget at SS on placement
  estimates (241.7 to 319.1 ps, SRAM clock pins included), with setup met at
  SS and hold at FF after repair (runs/cts_gate_copies.rst).
- Global routing ends without overflow, and setup and hold stay met on its
  parasitics (runs/route_gate_copies.rst).
- On the global-route database, `signoff run --only
  size,structure,equiv,crossings,rtl,gatesim` passed every item but one
  constant output, bit 16 of the completion word, which the interface
  specifies as 0 and which signoff/gpc.toml now lists with that reason.
- The project's own scan shift test passes on the placed netlist, and each
  back-end own check rejects a bad database (`make check-bad-inputs`).

These are open:

- The locked four-pass goal of 2,900 cycles is the two-engine bound. With the
  one engine that the trial synthesis chose the frame takes 3,154 cycles,
  inside the requirements' one-engine bound of 3,950 (signoff/pending).
- Detailed routing is crowded on M2 and M3: its first iteration took 1 h 40
  min and left 50,383 markers, and a full route could not finish in a working
  session. This pass routes one iteration (flow/gpc/route.tcl), so its routed
  database carries markers, and the ECO stage does no repair on it
  (runs/first_pass.rst). The cause of the crowding is not yet found.
- Not yet run on a routed database: extraction, static IR drop, power, DRC,
  LVS, the whole `signoff run`, the hand-off views and the own checks on the
  final block.

The figures come from commit 2a78497 (RTL) with the flow of the commits named
in each record in runs/.
