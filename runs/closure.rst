=================================
Closure and sign-off runs
=================================

Two runs of ``make signoff`` from an empty build folder: the final run, whose
block is the current one, and the first closure run, whose block is release
1.0. The second pass (:doc:`second_pass`) is the reference for every
"before" figure of the first closure run.

Final run
=========

Run: ``make signoff`` in a clean clone of commit c235abc with an empty build
folder (eight threads for the stages, twelve for detailed routing, ``signoff
run -j 8``), started at 12:40 UTC. Before its ECO stage began, the clone
was moved to commit 5327dd1, which changes only flow/gpc/eco.tcl, a file
that no earlier stage reads. Its ECO stage then routed to no marker and
stopped on its own report path (below); with that fixed in commit e89b3e8,
``make signoff`` was started again in the same clone at 17:07 UTC, and
make's content stamps reran only the ECO and the stages after it. So this
is again not one uninterrupted run, but every stage before the ECO was
built from an empty folder at these commits.

The detailed route was held from 13:41 to 14:16 UTC (its wall time below
includes those 35 minutes) while the ECO was tried on the first closure
run's routed block, so that the two never shared the machine's memory.

Every stage up to the route repeated the first closure run exactly: the
same synthesized netlist, the same placement, tree and global route reports
(compared byte for byte) and the same route, 865,532 um of wire and 866,829
vias with no router marker.

The whole signoff run (``signoff run signoff/gpc.toml -j 8 --record``)
gave::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  bench        13 of 13 items passed, 90 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  placement    4 of 4 items passed, 199 s
    PASS  crossings    2 of 2 items passed, 206 s
    PASS  mutants      2 of 2 items passed, 373 s
    PASS  lvs          7 of 7 items passed, 556 s
    PASS  rtl          7 of 7 items passed, 597 s
    PASS  gatesim      20 of 20 items passed, 984 s
    PASS  grid         7 of 7 items passed, 1013 s
    FAIL  electrical   13 of 15 items passed, 1326 s
            fail pending/slew/func/SS: nothing fails under the pending row gpc:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row gpc:electrical:slew/shift/SS: remove the row
    PASS  parasitics   3 of 3 items passed, 1328 s
    FAIL  slack        34 of 36 items passed, 1336 s
            fail hold/func/FF: -0.000635 ns (at least 0), rst_n to rst_n_q$_DFF_P_/D; 1 of 44484 endpoints miss, by 0.000635 ns in all
            fail hold/shift/FF: -0.000635 ns (at least 0), rst_n to rst_n_q$_DFF_P_/D; 1 of 44484 endpoints miss, by 0.000635 ns in all
    PASS  corners      11 of 11 items passed, 1336 s
    PASS  macros       7 of 7 items passed, 1354 s
    PASS  power        3 of 3 items passed, 1422 s
    FAIL  drc          3 of 5 items passed, 1791 s
            fail pending/rule/M4.S.1: nothing fails under the pending row gpc:drc:rule/M4.S.1: remove the row
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (147.63, 177.83) in gpc; stock blocks have none [open: 1 marker of V1 corner-to-corner spacing (23 nm) at (147.63, 177.83); as for M4.S.1, the router's own check did not flag it and no repair is routed (runs/closure.rst)]
    PASS  exceptions   3 of 3 items passed, 1938 s
    PASS  clocks       10 of 10 items passed, 1940 s
    PASS  constrained  19 of 19 items passed, 1940 s
    PASS  sdc          20 of 20 items passed, 1941 s
    PASS  ir           2 of 2 items passed, 2430 s
    FAIL  routing      6 of 8 items passed, 3341 s
            fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row gpc:routing:rules/Metal_Spacing/M4: remove the row
            fail pending/rules/Lef58EolKeepOut/M4: nothing fails under the pending row gpc:routing:rules/Lef58EolKeepOut/M4: remove the row
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_four_pass_cycles=3154 synth_cells=66973 die_area_um2=55576 core_area_um2=53529 cell_area_um2=13719 wire_length_um=8.6557e+05 power_mw=78.949 period_ns=0.893 setup_slack_ns=0.004511 hold_slack_ns=-0.000635 timed_endpoints=89198 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL gpc (not signed off): 23 passed; failed: routing, drc, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Slew at SS and the M4 spacing, in both the routing check and the deck, now
pass and fail only as pending rows with nothing under them. The misses left
are hold at FF on rst_n, -0.6 ps in both modes, and the V1 corner spacing at
(147.63, 177.83). signoff/pending now holds those two and nothing else
(commit 08b85a9). With it, ``signoff run signoff/gpc.toml --only
slack,electrical,drc -j 8`` on the same files (its own output folder, 19:22
to 19:43 UTC) gave::

    PASS  electrical   13 of 13 items passed, 943 s
    OPEN  slack        34 of 36 items passed, 946 s
    OPEN  drc          3 of 4 items passed, 1196 s
    SIGNOFF PARTIAL gpc (not signed off): 1 passed; open: drc, slack; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics

A whole run with the new pending list was not made. ``lock`` reads N/A in
the whole run, since the clone has no lock folder beside it (its line is
left out above).


ECO
---

The ECO read the routed block with its extracted parasitics::

    Routed block: setup 4.2 ps at SS, hold 0.5 ps at FF, 10 slew, capacitance or fanout violations
    Finding at (132.200, 56.445): u_network.g_row_stage[2].g_lane[7].u_gate.u_icg_copy_15 mirrored from MX to R180
    Finding at (147.63, 177.83): u_network.g_col_first[5].u_gate.u_icg_copy_4 mirrored from R0 to MY
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 9 buffers in 7 nets.
    Nets to route again: 19
    Wires taken off scan_enable_tree_0_803_net, the net of u_engine_0.u_choose.flip_member_q\[13\]$_DFF_P_/SE
    Router violations: 0

What each change answers:

- The 10 pins over 320 ps at SS: repair_design, 5% under the limit, on the
  extracted wires. The signoff run's electrical check passes at every
  corner.
- The M4 spacing and end-of-line keep-out at (132.200, 56.445): the first
  run's wire of net5876 reached the ENA pin of that clock gate, which lay
  under the M2 to M5 via stack of the supply strap at x 132.25, from the
  left, and the router's end patch took it to 1 nm over the stack's M4 pad
  and 6 nm below it. The router's own last check had passed it. Mirrored,
  the gate has its ENA pin 0.6 um east of the stack.
- The V1 corner spacing at (147.63, 177.83): the router's V1 on the CLK
  pin's M1 of that clock gate stood 18 nm from the cell's own V1 under the
  pin's M2. The router's check has no such rule. The gate was mirrored in
  the expectation that its V1s would move away; they did not (below).
- DRT-1231: in the first closure run the ECO's route stopped twice on the SE
  pin of u_engine_0.u_choose.flip_member_q[13]. The route now starts again
  after the error with the wires of that pin's net taken off, keeping its
  guides, as the tool notes of the signoff command describe. Tried on the
  first closure run's routed block, the route stopped on the same pin
  19.7 minutes in, started again in the same session and passed that point
  (594 markers after its first iteration; the try was then stopped to free
  the memory). Since the route repeats exactly, the ECO now takes the wires
  off that net before its first route, and the route ran once, to no
  marker, in 57.6 minutes at a peak of 42.0 GB. The incremental route
  reworks the whole block in its first iteration (345 markers), not only
  the changed nets.

The ECO's first session in this run ended with ``[ERROR ODB-0269] Unable to
open $reports/route_drc.rpt to write markers`` after the same route had
reached no marker: tee runs its command without substitution, so the
report path reached the router as written. The try on the first closure
run's block had been stopped before that point.

Margins
-------

Slack from the signoff run, extracted, in ps:

====== ====== ========= =========
mode   corner setup     hold
====== ====== ========= =========
func   SS          +4.5     +18.1
func   TT        +163.3      +7.3
func   FF        +228.9      -0.6
shift  SS       +2544.3     +18.1
shift  TT       +2670.3      +7.3
shift  FF       +2735.9      -0.6
====== ====== ========= =========

The hold miss is rst_n into its first register at FF, on the port's 0 ps
minimum budget, in both modes (``make closure-reports`` reads -0.6 ps too).
Before the ECO it read +0.5 ps. The ECO repaired hold to 0 ps on the
extracted wires and found nothing to repair, and its route then reworked
wires of the register tree's trunk, which moved the capture clock of
rst_n_q 0.9 ps later (clkbuf_1_1_0_clock_trunk_regs +0.37 ps,
clkbuf_2_2_0_clock_trunk_regs +0.50 ps) and the earliest register, to
which the port's budget is referred, 0.2 ps earlier. The ECO repairs hold
with no margin for what its own route moves; that is the next change.

Worst paths of the final block
------------------------------

From ``make closure-reports`` in the clone, on the final database with its
extracted parasitics, in mode func with the scan enable free, as the flow
repairs it (flow/report/worst_paths.tcl). Ten worst setup paths at SS, in
ps::

           slack  start unit     end unit       startpoint -> endpoint
    1        4.5  u_engine_0     u_engine_0     u_engine_0.u_search.held_first_key[49]$_DFF_P_/QN -> u_engine_0.first_weight_3_q[1]$_DFF_P_/D
    2        6.9  u_engine_0     u_engine_0     u_engine_0.u_search.held_first_key[40]$_DFF_P_/QN -> u_engine_0.first_locator_q[6]$_DFF_P_/D
    3        8.5  u_engine_0     u_engine_0     u_engine_0.u_search.held_first_key[40]$_DFF_P_/QN -> u_engine_0.first_locator_q[1]$_DFF_P_/D
    4       10.1  u_engine_0     u_engine_0     u_engine_0.u_search.held_first_key[49]$_DFF_P_/QN -> u_engine_0.first_locator_q[7]$_DFF_P_/D
    5       10.3  top            u_network      rst_network$_DFF_P_/QN -> u_network.g_new_mark[2].g_codeword[0].g_col_carry.u_gate.u_icg_copy_9/ENA
    6       10.3  top            u_network      rst_network$_DFF_P_/QN -> u_network.g_new_mark[2].g_codeword[3].g_col_carry.u_gate.u_icg_copy_8/ENA
    7       12.1  top            u_network      rst_network$_DFF_P_/QN -> u_network.g_new_mark[2].g_codeword[1].g_col_carry.u_gate.u_icg_copy_7/ENA
    8       12.2  u_engine_0     u_engine_0     u_engine_0.u_search.held_first_key[35]$_DFF_P_/QN -> u_engine_0.second_weight_3_q[4]$_DFF_P_/D
    9       12.7  u_engine_0     u_engine_0     u_engine_0.u_search.held_first_key[40]$_DFF_P_/QN -> u_engine_0.second_weight_3_q[2]$_DFF_P_/D
    10      12.7  u_engine_0     u_engine_0     u_engine_0.u_search.held_first_key[40]$_DFF_P_/QN -> u_engine_0.second_locator_q[0]$_DFF_P_/D

Ten worst hold paths at FF::

           slack  start unit     end unit       startpoint -> endpoint
    1       -0.6  port           top            rst_n -> rst_n_q$_DFF_P_/D
    2        0.5  port           u_ingest       s_axis_tdata[60] -> u_ingest.tdata_q[60]$_DFF_P_/D
    3        1.1  u_network      u_ingest       u_network.g_new_mark[1].g_codeword[1].g_row_write.mark_q[46]$_DFF_P_/QN -> u_ingest.tag_q[0]$_SDFFE_PP0P_/SI
    4        1.6  port           u_ingest       s_axis_tdata[62] -> u_ingest.tdata_q[62]$_DFF_P_/D
    5        1.9  u_engine_0     u_engine_0     u_engine_0.in_key_q[96]$_DFF_P_/QN -> u_engine_0.u_key_delay.stage_q[0][72]$_DFF_P_/D
    6        2.6  u_network      u_network      u_network.g_new_mark[1].g_codeword[3].g_col_write.mark_q[5]$_DFF_P_/QN -> u_network.g_new_mark[1].g_codeword[5].g_col_write.mark_q[4]$_DFF_P_/SI
    7        2.6  port           u_ingest       s_axis_tdata[178] -> u_ingest.tdata_q[178]$_DFF_P_/D
    8        2.9  port           u_ingest       s_axis_tdata[180] -> u_ingest.tdata_q[180]$_DFF_P_/D
    9        3.7  u_network      u_engine_0     u_network.g_col_stage[2].g_lane[0].hard_q[45]$_DFF_P_/QN -> u_engine_0.second_weight_3_q[6]$_DFF_P_/SI
    10       3.8  port           u_ingest       s_axis_tdata[187] -> u_ingest.tdata_q[187]$_DFF_P_/D

Clock slew on the final block (flow/report/clock_slew.tcl), register clock
pins, extracted: worst 43.67 ps at SS, 35.78 ps at TT and 32.55 ps at FF, no
pin over 60 ps, the same as before the ECO. Hold buffers: 2,317 (logic
1,307, scan 674, data 300, logic and scan 29, data and scan 7), the ECO added
none. Bank-to-engine: cycle 4 worst at +137.1 ps, 8.9% wire between
instances and 39.7% with wires in full (``make handoff``). The hand-off's
read-back (``make handoff-check``) passes on this block.

Stages
------

Wall time and peak memory of each tool run (build/times.txt), eight threads
unless stated:

======================================== ======== ========
stage                                     minutes  peak GB
======================================== ======== ========
synthesis                                     3.2      0.5
floorplan                                     0.6      0.9
global placement, scan stitching             17.1      1.6
repair, detailed placement                    1.6      1.3
clock tree, gate copies, scan order          11.5      2.4
clock tree repair                             4.7      2.0
global route and repair                      21.3      3.5
detailed route, 12 threads (35 min held)    109.4     38.3
extraction                                    1.3      1.2
ECO (stopped on its report path)             58.7     42.4
ECO                                          57.6     42.0
finish                                        1.0      3.0
GDS                                           0.5      1.3
abstract and netlist                          0.5      1.5
extraction of the final block                 1.1      1.2
Liberty SS                                    2.3      2.1
Liberty TT                                    2.2      2.1
Liberty FF                                    2.3      2.1
SDC func                                      2.0      2.1
SDC shift                                     1.8      2.1
signoff run, whole, -j 8                     56.1     13.2
own checks, beside the signoff run           33.2      3.1
======================================== ======== ========

Global placement ran beside the ECO's try on the first closure run's block,
which explains its two extra minutes.

Not checked, and what failed
----------------------------

- The run is not one uninterrupted ``make signoff`` (above).
- The hold miss of rst_n at FF, -0.6 ps in both modes, is in
  signoff/pending with its cause; no repair was made, since a repair
  reroutes and this run had no time for another route and signoff run.
- The V1 corner spacing at (147.63, 177.83) is still there: mirroring the
  clock gate left a V1 of its CLK pin beside the router's V1, since that
  pin's V1s lie near both ends of the cell (0.248 and 2.332 um into its
  2.592 um). It stays in signoff/pending. Moving the router's access on that
  pin, or the cell along its row, is the next try.
- The two mirrored clock gates are fixes for this route only: each entry
  acts only where its place lies on its cell. The router's end patches and
  its V1 placement beside a cell's own V1 can break the deck again on another
  route, and nothing in the flow looks for them before the signoff run.
- The ECO's own figures after its route are on global-route estimates
  (hold -22.8 ps, setup +167.5 ps), which say nothing about the extracted
  block; only the signoff run and the closure reports time it extracted.
- The DRC deck runs on 112 of the die's 560 windows.
- No ``signoff run --release`` was made, since the block is not signed off.

First closure run
=================

Run: ``make signoff`` in a clean clone of commit 377738d with an empty build
folder (RTL of commit 2a78497, eight threads for the stages, twelve for
detailed routing, ``signoff run -j 8``), started at 06:13 UTC. The first
whole signoff run ended at 11:00 UTC.
It builds every stage to GDS and views, then runs
``signoff run signoff/gpc.toml --record`` and the own checks. The second pass
(:doc:`second_pass`) is the reference for every "before" figure.

The whole signoff run (``signoff run signoff/gpc.toml -j 8 --record``, 59
minutes) gave::

    FAIL  routing      5 of 7 items passed, 3541 s
            fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and net5876 at 132.200 56.445 um
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and net5876 at 132.200 56.445 um
    FAIL  drc          3 of 5 items passed, 1492 s
            fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (132.20, 56.45) in gpc, (132.20, 56.44) in gpc; stock blocks have none
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (147.63, 177.83) in gpc; stock blocks have none
    OPEN  electrical   11 of 13 items passed, 1405 s
    PASS  clocks       10 of 10 items passed, 1872 s
    PASS  slack        36 of 36 items passed, 1410 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_four_pass_cycles=3154 synth_cells=66973 die_area_um2=55576 core_area_um2=53529 cell_area_um2=13718 wire_length_um=8.6553e+05 power_mw=78.95 period_ns=0.893 setup_slack_ns=0.004203 hold_slack_ns=0.000465 timed_endpoints=89198 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL gpc (not signed off): 24 passed; failed: routing, drc; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clock slew that the issue started from passes, and so do slack,
clocks, LVS, IR drop, power, the goals (four-pass frame 3,154 cycles against
3,950, die area as frozen) and every function check. ``lock`` reads N/A
because the clone has no lock folder beside it. The routing check and the
DRC deck both flag one place, where an M4 wire of net5876 passes a VDD via
stack at (132.200, 56.445) with a 1 nm step, and the deck one V1 pair at
(147.63, 177.83). The detailed route had ended with no marker, and a repair
cannot be routed while the incremental route stops (below), so these three
went into signoff/pending with the slew rows (commit e2c1510). A second whole run with these rows in the pending
list (``-j 8 --record``, 11:00 to 12:05 UTC) wrote the same figures and
gave::

    OPEN  routing      5 of 7 items passed, 3783 s
    OPEN  drc          3 of 5 items passed, 1578 s
    OPEN  electrical   11 of 13 items passed, 1504 s
    SIGNOFF OPEN gpc (not signed off): 24 passed; open: routing, drc, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks of the run all pass (build/gpc/checks/summary.txt)::

    PASS reset: 4-edge reset, outputs known 7265 cycles, tready on edge 7, rate_high completion 30800a99 (8 passes)
    PASS scan shift: 16 chains of 1279 to 1280 flip-flops, 1296-bit pattern, lengths and order as listed
    Insertion delay at SS in mode gpc_func: 217.0 to 328.0 ps over 20473 clock pins (8 SRAM)
    Insertion delay at TT in mode gpc_func: 174.9 to 268.3 ps over 20473 clock pins (8 SRAM)
    Insertion delay at FF in mode gpc_func: 152.0 to 239.1 ps over 20473 clock pins (8 SRAM)
    Utilization at the start of global placement: 45.92%
    SLVT share: 4069 of 73146 cells (5.56%), 0 of them flip-flops
    Hold at FF in mode func: worst 10.1 ps at u_bank_5.u_sram.u_sram/wd_in[171], 0 of 2112 SRAM input pins failing
    Hold at FF in mode shift: worst 2.0 ps at u_ingest.tag_q[0]$_SDFFE_PP0P_/SI, 0 of 20465 scan inputs failing

Shift mode gives the same insertion delays. The clone's bank-to-engine own
check ran the report of commit 377738d, whose path split still counted the
launch clock latency into each delay (956.0 ps on cycle 4). The corrected
report on the same database is in :doc:`bank_to_engine`: cycle 4 worst at
+136.0 ps either way.

Clock slew at TT
----------------

In the second pass 116 of 20,465 register clock pins were over signoff's
60 ps at TT, worst 72.95 ps. Every one of them hung below a clock gate copy.
The clock stage split a gate's registers in halves by location until a group
held at most 16, which bounds the load but not the wire. Of the 1,195 gates,
the 117 whose registers spanned over 60 um in half-perimeter (column
registers of the network, such as 16 registers over 28 x 77 um) held all the
misses, and no gate under 60 um passed 32 ps even at SS.

The clock stage now also splits a group while its registers span more than
30 um, puts each copy at the centre of its group's box, and sizes each copy
(ICGx4DC, ICGx5p33DC, ICGx6p67DC or ICGx8DC) to the one whose delay is
nearest that of a full group while its registers see at most 40 ps at SS on
placement parasitics. Tool lines of the tree stage::

    Clock gates copied 1325 times, for groups of at most 16 registers within 30 um
    Clock gates sized to their loads: ICGx6p67DC_ASAP7_75t_L 433 ICGx5p33DC_ASAP7_75t_L 253 ICGx8DC_ASAP7_75t_L 436 ICGx4DC_ASAP7_75t_L 320; reference delay 26.3 ps
    Gate delay at SS 17.5 to 29.0 ps, all ICGx8DC 17.5 to 29.0 ps; worst register clock slew 30.8 ps

Register clock-pin slew on the final block with extracted parasitics
(``make closure-reports``, flow/report/clock_slew.tcl, which reads the second
pass's block at TT exactly as signoff did):

======================================= ================== ==================
figure                                  second pass        closure run
======================================= ================== ==================
worst slew at SS                        84.55 ps           43.67 ps
worst slew at TT (signoff: at most 60)  72.95 ps           35.78 ps
worst slew at FF                        69.22 ps           32.55 ps
pins over 60 ps at TT                   116 of 20,465      0 of 20,465
worst slew below a clock gate, TT       72.95 ps           29.93 ps
widest clock gate group, half-perimeter 114.6 um           29.9 um
clock gates (RTL gates and copies)      1,195              1,442
insertion delay at SS, SRAM pins in     217.3 to 330.0 ps  217.0 to 328.0 ps
insertion delay at TT                   175.8 to 267.0 ps  174.9 to 268.3 ps
insertion delay at FF                   153.2 to 235.3 ps  152.0 to 239.1 ps
hold buffers                            8,723              2,317
======================================= ================== ==================

The worst pins are now under the tree's own buffers, 35.78 ps at TT, and the
gate groups stay under 30 ps.

The sizing left the spread of gate delays where it was (17.5 to 29.0 ps at
SS either way): the extremes are gates that keep ICGx8DC. It did not change
the register skew of the tree either (60.1 ps at SS on placement
parasitics, with or without it), so its gain is the smaller load on the tree.

Hold repair volume
------------------

flow/report/hold_buffers.tcl follows every hold buffer to the pins it
guards. On the second pass's final block 6,942 of its 8,723 hold buffers
(80%) guarded scan inputs alone, and another 511 guarded scan inputs with
other pins. The capture clock of a buffered scan input arrived a median
28.4 ps after its launch clock at FF, and 6,784 of the 7,450 buffered scan
inputs were over 20 ps.

Reading single links showed why. A link is a flip-flop's QN wired straight to
the next flip-flop's SI, about 30 ps at FF. Between two flip-flops on
different leaf nets of the tree, the derates (5% early and late) on the two
branches below their common point are not given back by reconvergence
pessimism removal, and they came to about 7 ps on a typical link. With the
SDC's 8 ps hold uncertainty and an SI hold time of about 5 ps, such a link
sat just under the repair's 10 ps hold margin, so about every third link
took a buffer. The chains were stitched by placement alone, so most links
crossed from one leaf net to another.

The clock tree stage now orders each chain a leaf net at a time
(flow/lib/scan.tcl): the leaf nets in the order in which the placement order
meets them on average, and each net's flip-flops by nearest neighbour, so
that only the link from one net to the next crosses branches. It writes the
new order to build/gpc/cts/scan_chains.txt, which the scan shift test reads.
On the second pass's tree, the scan inputs under 10 ps of hold slack at FF
went from 6,558 to 562, for 95 mm of scan wire instead of 45 mm. Tool line::

    Scan chains ordered by clock net: 2157 links cross from one clock net to another

================================= ============== ==============
hold buffers, by what they guard  second pass    closure run
================================= ============== ==============
scan inputs only                  6,942          674
combinational inputs only         1,013          1,307
combinational and scan inputs     418            29
D pins only                       257            300
D pins and scan inputs            93             7
total                             8,723          2,317
after the tree stage's repair     7,338          1,932
after global route's repair       8,288          2,317
added by the ECO                  435            0
share of the block's cells        11.0%          3.2%
================================= ============== ==============

A combinational input is a gate input on the way to registers, where the
report stops following. The worst repaired paths of the final block at FF
(flow/report/hold_buffers.tcl, launch and capture are the clock arrivals at
the two registers)::

    class     slack  launch capture    skew  startpoint -> endpoint
    scan       17.0   175.7   228.0    52.3  cpl_data[3]$_SDFFE_PP0P_/QN -> m_axis_tdata[27]$_DFF_P_/SI
    scan       19.2   163.9   217.5    53.6  u_network.g_col_stage[1].g_lane[7].hard_q[48]$_DFF_P_/QN -> u_network.g_control[7].col_step_q$_DFF_P_/SI
    scan    709 buffered endpoints timed; capture minus launch: median 30.4 ps, worst 219.1 ps, 660 over 20 ps
    data       18.2   161.1   214.0    52.9  u_engine_0.u_key_delay.stage_q[0][73]$_DFF_P_/QN -> u_engine_0.u_key_delay.stage_q[1][73]$_DFF_P_/D
    data       18.2   161.1   214.0    52.9  u_engine_0.u_key_delay.stage_q[2][181]$_DFF_P_/QN -> u_engine_0.g_locate[0].u_locate_1.key[181]$_DFF_P_/D
    data    307 buffered endpoints timed; capture minus launch: median 32.1 ps, worst 55.7 ps, 290 over 20 ps

What is left is skew between clusters of the tree. The engine's key delay
line is a shift register whose stages sit on different leaf nets, and its
capture clock arrives 53 ps after its launch at FF, so every bit of it takes
a buffer. The register skew of the tree is 60.1 ps at SS on placement
parasitics. The tree builder balances the gate copies and the ungated
clusters as sinks of one tree, and the copies then add their own delay of
17.5 to 29.0 ps, of which the delay buffers at the root of the ungated tree
take out only the mean. Bringing that skew down is the next step for the
hold count and was not done here.

The sizing of the clock gates was tried alone first, on the second pass's
placement, and did not lower the count (7,695 hold buffers after the tree
stage's repair, against 7,597 without it). Ordering by clock arrival within
windows of 16 flip-flops, before the order by leaf net, cut it only to 7,388.

Margins
-------

Slack from the signoff run, extracted, in ps (setup at the functional
period in mode func and at 5 ns in mode shift):

====== ====== ========= =========
mode   corner setup     hold
====== ====== ========= =========
func   SS          +4.2     +19.8
func   TT        +162.8      +8.3
func   FF        +228.5      +0.5
shift  SS       +2545.5     +19.8
shift  TT       +2669.8      +8.3
shift  FF       +2735.5      +0.5
====== ====== ========= =========

The thinnest hold is rst_n into its first register at FF, +0.5 ps, on the
port's 0 ps minimum budget. Insertion delay (own check,
SRAM clock pins included) is 217.0 to 328.0 ps at SS, 174.9 to 268.3 ps at TT
and 152.0 to 239.1 ps at FF, the same in both modes, against 350 ps.

Worst paths of the final block
------------------------------

From ``make closure-reports`` on the final database with its extracted
parasitics, in mode func with the scan enable free, as the flow repairs it
(flow/report/worst_paths.tcl). Ten worst setup paths at SS, in ps::

           slack  start unit     end unit       startpoint -> endpoint
    1        4.2  u_engine_0     u_engine_0     u_engine_0.u_search.held_first_key[49]$_DFF_P_/QN -> u_engine_0.first_weight_3_q[1]$_DFF_P_/D
    2        6.6  u_engine_0     u_engine_0     u_engine_0.u_search.held_first_key[40]$_DFF_P_/QN -> u_engine_0.first_locator_q[6]$_DFF_P_/D
    3        8.2  u_engine_0     u_engine_0     u_engine_0.u_search.held_first_key[40]$_DFF_P_/QN -> u_engine_0.first_locator_q[1]$_DFF_P_/D
    4        9.7  u_engine_0     u_engine_0     u_engine_0.u_search.held_first_key[49]$_DFF_P_/QN -> u_engine_0.first_locator_q[7]$_DFF_P_/D
    5       11.7  top            u_network      rst_network$_DFF_P_/QN -> u_network.g_new_mark[2].g_codeword[0].g_col_carry.u_gate.u_icg_copy_9/ENA
    6       11.8  top            u_network      rst_network$_DFF_P_/QN -> u_network.g_new_mark[2].g_codeword[3].g_col_carry.u_gate.u_icg_copy_8/ENA
    7       11.9  u_engine_0     u_engine_0     u_engine_0.u_search.held_first_key[35]$_DFF_P_/QN -> u_engine_0.second_weight_3_q[4]$_DFF_P_/D
    8       12.4  u_engine_0     u_engine_0     u_engine_0.u_search.held_first_key[40]$_DFF_P_/QN -> u_engine_0.second_weight_3_q[2]$_DFF_P_/D
    9       12.4  u_engine_0     u_engine_0     u_engine_0.u_search.held_first_key[40]$_DFF_P_/QN -> u_engine_0.second_locator_q[0]$_DFF_P_/D
    10      13.6  top            u_network      rst_network$_DFF_P_/QN -> u_network.g_new_mark[2].g_codeword[1].g_col_carry.u_gate.u_icg_copy_7/ENA

Ten worst hold paths at FF::

           slack  start unit     end unit       startpoint -> endpoint
    1        0.5  port           top            rst_n -> rst_n_q$_DFF_P_/D
    2        1.3  u_engine_0     u_engine_0     u_engine_0.in_key_q[96]$_DFF_P_/QN -> u_engine_0.u_key_delay.stage_q[0][72]$_DFF_P_/D
    3        1.6  port           u_ingest       s_axis_tdata[60] -> u_ingest.tdata_q[60]$_DFF_P_/D
    4        2.0  u_network      u_ingest       u_network.g_new_mark[1].g_codeword[1].g_row_write.mark_q[46]$_DFF_P_/QN -> u_ingest.tag_q[0]$_SDFFE_PP0P_/SI
    5        2.6  u_network      u_network      u_network.g_new_mark[1].g_codeword[3].g_col_write.mark_q[5]$_DFF_P_/QN -> u_network.g_new_mark[1].g_codeword[5].g_col_write.mark_q[4]$_DFF_P_/SI
    6        2.7  port           u_ingest       s_axis_tdata[62] -> u_ingest.tdata_q[62]$_DFF_P_/D
    7        3.7  port           u_ingest       s_axis_tdata[178] -> u_ingest.tdata_q[178]$_DFF_P_/D
    8        3.9  u_engine_0     u_engine_0     u_engine_0.error_key_2_q[0]$_DFF_P_/QN -> u_engine_0.u_choose.error_rel_2_q[0]$_DFF_P_/D
    9        4.0  port           u_ingest       s_axis_tdata[180] -> u_ingest.tdata_q[180]$_DFF_P_/D
    10       4.2  u_bank_4       u_network      u_bank_4.rdata_q[252]$_DFF_P_/QN -> u_network.g_row_first[4].mark_q[60]$_DFF_P_/D

The setup paths are the engine's least-reliable search into its pattern
weights and locators, and the synchronized network reset into the clock gate
enables. The thinnest hold margins are the reset and ingest inputs at their
0 ps minimum budget, and register pairs that global route repaired to 10 ps on
estimated wires and that the extracted wires brought down to 1 to 4 ps.

Stages
------

Wall time and peak memory of each tool run (build/times.txt), eight threads
unless stated:

======================================== ======== ========
stage                                     minutes  peak GB
======================================== ======== ========
synthesis                                     3.7      0.4
floorplan                                     0.5      0.9
global placement, scan stitching             15.0      1.5
repair, detailed placement                    1.2      1.2
clock tree, gate copies, scan order          10.6      2.3
clock tree repair                             4.8      1.9
global route and repair                      21.9      3.3
detailed route, 12 threads                   68.6     36.7
extraction                                    1.0      1.1
ECO, repair to 10 ps (stopped, DRT-1231)     33.1     39.4
ECO, repair to 0 ps (stopped, DRT-1231)      33.5     39.7
ECO, no repair                                3.8      4.3
finish                                        0.9      2.9
GDS                                           0.5      1.3
abstract and netlist                          0.5      1.5
extraction of the final block                 1.0      1.1
Liberty SS                                    2.0      2.0
Liberty TT                                    2.2      2.0
Liberty FF                                    2.5      2.0
SDC func                                      1.8      2.0
SDC shift                                     1.7      2.0
signoff run, whole, -j 8                     59.3     13.6
own checks                                   30.1      2.9
======================================== ======== ========

Not checked, and what failed
----------------------------

- The run was not one uninterrupted ``make signoff``. It ran from an empty
  build through extraction of the routed block, and then stopped twice in
  the ECO stage on the router error described below. After each stop the ECO
  script was changed (commits 9885854 and 14ad9ed, cherry-picked into the
  clone) and ``make signoff`` was started again in the same clone, which
  reran only the ECO stage and what follows it. The clock slew rows were
  taken out of signoff/pending and the slew rows at SS put in (commit
  965133d) before the signoff run began. A clean run end to end at the
  present commit was not made.
- ECO: the routed block met setup (+4.2 ps) and hold (+0.5 ps) on extracted
  wires and had 10 pins over the 320 ps slew limit at SS. The ECO's repair
  (6 buffers on 3 nets) could not be routed: the incremental detailed route
  stopped with ``[ERROR DRT-1231] Pin
  u_engine_0.u_choose.flip_member_q\[13\]$_DFF_P_/SE does not have access
  point`` about 15 minutes into its first iteration, once after 225 changed
  nets and once after 3. That flip-flop was neither moved nor given a new
  neighbour, and pin access had found an access point for every pin. The
  cause was not found. The ECO stage now saves the routed block unrepaired,
  and the 10 pins stand in signoff/pending. Two of them are scan links that
  the order by clock net made long.
- The skew between clusters of the tree (60.1 ps at SS on placement
  parasitics) is what the remaining hold buffers make up for, and it was not
  worked on.
- The hold buffer report stops at the first gate after a buffer, so the 1,307
  buffers on combinational inputs are not split further by endpoint.
- The CI flow half now runs at 11 threads. Its time at that count was not
  measured, since the machine was busy with this run.
- No ``signoff run --release`` was made, since the block is not signed off.
