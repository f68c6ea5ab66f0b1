============================
First full pass, to sign-off
============================

Run: ``make route`` and the stages after it at commit 62bbbd2, on the global
route of :doc:`route_gate_copies`. Eight threads. This record grows with the
pass; each section says what had run when it was written.

Detailed route
==============

``detailed_route`` with the global route's guides, signals on M2 to M7. Its
first pass (iteration 0) took 1 h 40 min and ended with::

    [INFO DRT-0199]   Number of violations = 50383.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    766      0    488      0     16      0      8      0
    EOL                  0   1343      0    293      0    301      0     51      0      2      0      0
    Metal Spacing      588   6603      0   7947      0   1263      0    179      0     13      0      1
    Recheck             24   5135      0   3871      0   1369      0    250      0     17      0      1
    Short                0   3199    116   2630     52    790     43    259      3     18      2      0
    eolKeepOut           0   9453      0   1470      0   1537      0    272      0      9      0      0
    [INFO DRT-0267] cpu time = 13:00:08, elapsed time = 01:40:11, memory = 31982.67 (MB), peak = 34182.89 (MB)
    Total wire length = 758325 um.

Four fifths of the markers are on M2 and M3, where the global route had held
back half and 40% of the tracks; the router's own repair passes followed.

The same first iteration on twelve threads (flow/gpc/route.tcl at commit
41d3028) took 1 h 15 min, after 11 minutes of pin access, and ended with the
same count, 50,383 markers. The router's end iteration turned out to be
inclusive: ``-droute_end_iter 1`` went on into iteration 1, which reached 10%
in 11 minutes, and that run was stopped. The setting is now 0, on fourteen
threads.

Where the crowding is
---------------------

Pins on signal nets per 10 x 10 um bin of the global-route database, counted
by a short OpenROAD script (not committed): 413 bins, median 664 pins, and the
densest fifteen at 1,600 to 1,912, nearly three times the median, at a cell
area of only 41 to 56% of the bin. The densest column lies at x 100 to
110 um, y 110 to 150 um, the middle of the core between the bank columns,
and is made of OA33x2, OA22x2, AND4x1 and OR3x1 cells: the selection logic in
front of the engine inputs. Global placement spreads cells by area, not by
pins, and ran timing-driven only (flow/lib/global_place.tcl), so nothing held
these many-pinned cells apart. The next pass places with routability-driven
spreading, padding on the many-pinned cells, or both, and is judged at
global route by the same count before detailed routing starts.

Routed database
===============

Iteration 0 on fourteen threads (commit 6fe8971) took 1 h 13 min in all with
pin access and fill, and ended with the same 50,383 markers. Extraction
(flow/lib/extract.tcl) and the ECO stage's timing of the routed block::

    Routed block: setup 3.3 ps at SS, hold 1.3 ps at FF, 23 slew, capacitance or fanout violations
    The route left 50383 router markers: no timing repair on it

78,331 cells, SLVT 5.09%, 8,824 hold buffers, utilization 49.85%. The worst
setup endpoints are the enables of the copies of bank 6's write gate (+3.4 to
+7.9 ps). The final database, DEF, netlist, SPEF and GDS were written from it
(``make finish gds``, 7 min 30 s). The layout picture (runs/gpc_layout.png,
flow/report/layout_picture.py: M3 to M7 over the cells) shows the densest
wiring along the banks' pin edges, facing the core, and at its centre.

Sign-off run
============

``signoff run signoff/gpc.toml -j 8 --record`` on the final database and GDS
above, started at 19:59, was still in its routing check at 46 minutes and
ended with the session. The same command on the same database, GDS and
commit 4f63434, on six jobs (``-j 6 --record``), then ran to its end in
1 h 9 min (the routing check ended last) and wrote runs/signoff.csv::

    SIGNOFF FAIL gpc (not signed off): 23 passed; failed: routing, drc; open: lvs, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_four_pass_cycles=3154 synth_cells=66973 die_area_um2=55576 core_area_um2=53529 cell_area_um2=14105 wire_length_um=7.5833e+05 power_mw=76.632 period_ns=0.893 setup_slack_ns=0.003296 hold_slack_ns=0.001274 timed_endpoints=88704 exceptions=2 excepted_endpoints=0

The groups, in the tool's own words:

=========== ============================ =========================================================
check       result                       notes
=========== ============================ =========================================================
lock        PASS 2 of 2
design      PASS 14 of 14
bench       PASS 13 of 13
coverage    PASS 3 of 3
mutants     PASS 2 of 2                  survivors 6, 12, 14 (all) and 95, 105 (control), listed
gatesim     PASS 20 of 20                synthesized and final netlists
size        PASS 2 of 2
structure   PASS 7 of 7                  cpl_data[16] listed as specified 0
equiv       PASS 6 of 6                  compared with scan_en = 0
rtl         PASS 7 of 7                  16 compare points rest on random cycles
crossings   PASS 2 of 2
placement   PASS 4 of 4
macros      PASS 7 of 7
grid        PASS 7 of 7
antenna     N/A                          the kit has no antenna rules
parasitics  PASS 3 of 3
corners     PASS 11 of 11
slack       PASS 36 of 36                both modes, every corner; SRAM paths are estimates
clocks      PASS 10 of 10
sdc         PASS 20 of 20
constrained PASS 19 of 19
exceptions  PASS 3 of 3
power       PASS 3 of 3                  no glitch power; the SRAM's power is its stated 1.5 mW
ir          PASS 2 of 2                  VDD and VSS fed over their nine M9 pin shapes each
electrical  FAIL 11 of 13                23 clock-gate enable pins over 320 ps slew at SS
lvs         FAIL 6 of 7                  1,518 shorts, VDD to VSS among them
drc         FAIL 3 of 21                 M4.S.2 244, M4.AUX.3 158, M4.S.1 154, V4.S.1-2-3 112, M5.S.2 34
                                         and 13 rules more, in 112 of the die's 560 windows
routing     FAIL 4 of 40                 the router's markers again, in 36 rules: Lef58CutSpacingTable
                                         V3 746 and V4 482, Cut_Short V2 104 and more
levels      N/A                          no hardened block below this one
goals       OPEN 0 of 1                  four-pass cycles 3,154, against the locked 2,900
=========== ============================ =========================================================

The electrical, LVS, DRC and routing misses all come from the route that
stopped after its first iteration. The rows of signoff/pending named in this
run cover the electrical, LVS and twelve of the DRC rules; the six further
DRC rules and the 36 routing items had no row, so the verdict is FAIL rather
than OPEN. They are not added for this database, which the next pass (a
placement for routability and a complete detailed route) replaces.

Own checks
==========

``make own-checks`` (flow/check/own_checks.sh) on the same final database and
its SPEF:

==================== ======= ==============================================================
check                result  figure
==================== ======= ==============================================================
reset (four-state)   PASS    outputs known after a 4-edge reset, tready on edge 7
scan shift           PASS    16 chains of 1,279 to 1,280 flip-flops on the final netlist
insertion delay      PASS    217.9 to 326.8 ps at SS, 174.3 to 270.4 ps at TT, in both
                             modes, SRAM clock pins included (FF also passed)
utilization          FAIL    the check crashed on the routed database (see below)
SLVT share           PASS    5.09% of cells
FF hold, func        PASS    worst +11.7 ps at an SRAM input, 0 of 2,112 failing
FF hold, shift       PASS    worst +1.3 ps at a scan input, 0 of 20,465 failing;
                             8,824 hold buffers
bank-to-engine       PASS    cycles 1 to 4: +446.0, +596.9, +499.3, +110.6 ps at SS,
                             wire share 0.6%, 1.1%, 0.1%, 6.3%; worst cycle 4
==================== ======= ==============================================================

The utilization check (flow/check/floorplan_targets.tcl) had never run on a
routed database: it called a method that odb's wires do not have, and it took
the kit's hold buffers (HB cells) in the chains for loads, so it lost every
chain after its first hold buffer. The wire-layer loop, which signoff's
routing check covers (top_layer), is removed, and HB cells are followed like
buffers; run again on the final database by hand it passes (utilization at
global placement 45.92%, die 199.26 x 278.91 um, 16 chains of 1,279 to
1,280). The runner's own summary still shows the failed run.
