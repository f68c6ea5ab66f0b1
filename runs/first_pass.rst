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
