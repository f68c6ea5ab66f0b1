=====================================
Second pass, placement and clock nets
=====================================

Run: ``make global-route route`` and the stages after it, from the floorplan
of the first full pass (:doc:`first_pass`), RTL of commit 2a78497, eight
threads up to global routing and twelve for detailed routing. The first
pass's detailed route left 50,383 markers after its first iteration and would
not finish in a working session. This pass finds two causes and routes to the
router's own end.

Placement for routability
=========================

Signal pins per 10 um bin (flow/report/pin_density.tcl) were up to three
times the median at the core's centre, at only 41 to 56% cell area. Beside
the banks' pin edges the cell area reached 70 to 86% once the hold buffers
of the bank inputs were in. The movable cells fill 32% of the free core, so
global placement now caps bins at half (0.60 before), pads every cell by a
site on each side, and lets the timing-driven pass inflate cells where its
congestion estimate overflows (commit 2c6d5fd). The estimate stayed below its
target (weighted congestion 0.89), so no cell was inflated.

=========================== ============== ==============
global route database       first pass     this pass
=========================== ============== ==============
densest bin, signal pins    1,912          1,300
bins over 1,200 pins        152            6
median bin                  664            914
global placement WNS         -29.4          -61.8
clock tree stage            +0.9 / +9.4    +0.1 / +9.5
global route, setup / hold  0.0 / +9.8     +2.2 / +9.7
hold buffers                8,824          8,288
overflow                    0              0
=========================== ============== ==============

The insertion delay at the tree stage is 263.0 to 340.8 ps at SS with the
SRAM clock pins, and the banks are clocked 37.1 to 46.0 ps ahead of their
strip registers.

On this placement the first detailed-route iteration still ended with
44,391 markers after 58 minutes, so placement was not the main cause::

    [INFO DRT-0199]   Number of violations = 44391.
    Metal Spacing      636   6735      0   7008      0    782      0     84      0      7      0
    Short                0   2904     95   2469     51    553     48    221      1      6      1
    eolKeepOut           0   8775      0   1324      0    900      0    141      0      6      0

Clock gate outputs under a double-spacing rule
==============================================

Of the 40,381 markers written by the first pass's route, 16,661 had a clock
net among their sources, and nearly all of those were the output nets of the
clock gate copies, with metal spacing and shorts on M2 and M3 beside the
register clock pins. The tree builder gives each net at the root of a tree it
builds a non-default rule of double spacing on every layer. The clock stage
then removes the small tree under each gate, so 1,195 gate outputs, each
driving up to 16 registers directly, kept that rule down to the pins. The
global route stage now clears it on the nets that a clock gate drives
(commit f763c84); the trunk and the tree's upper nets (12 nets) keep theirs.
With the same placement and tree:

=============================== ============== ==============
first detailed-route iteration  rule kept      rule cleared
=============================== ============== ==============
markers                         44,391         24,147
metal spacing, M2 / M3          6,735 / 7,008  590 / 1,054
elapsed (12 threads)            58 min         18 min
CPU time                        11 h 5 min     3 h 15 min
=============================== ============== ==============

Detailed route
==============

With both changes the router converged in seven iterations and 53 minutes
(pin access 6 minutes before it), on twelve threads::

    iteration  0             24,147 markers  18 min 26 s
    iteration  1              3,178          20 min 45 s
    iteration  2              2,031           8 min 49 s
    iteration  3                 40           3 min 28 s
    iteration  4 (guides)         3              30 s
    iteration  5 (guides)         3               5 s
    iteration  6 (stubborn)       0              55 s
    [INFO DRT-0267] cpu time = 09:16:00, elapsed time = 00:53:04, memory = 33411.88 (MB), peak = 37978.62 (MB)
    Total wire length = 819459 um.
    Total number of vias = 864927.

The routed database has no router marker (flow/gpc/route.tcl now lets the
router run to its own end). Its peak memory of 38 GB leaves no room for a
second route or a whole signoff run beside it on this machine: the first try
of this route was stopped by the kernel with signoff running alongside.

ECO round and final database
============================

Extraction of the routed database (flow/lib/extract.tcl) and the ECO stage
(flow/gpc/eco.tcl)::

    Routed block: setup -0.3 ps at SS, hold -5.9 ps at FF, 7 slew, capacitance or fanout violations

One repair round followed: 4 buffers on 2 nets for slew, one cell swapped to a
faster threshold for the setup miss, and 435 hold buffers, most at the bank
inputs (the worst at u_bank_1's addr_in[5]). Legalization moved 440 cells by
at most 2.8 um, and 429 nets were routed again. The router's incremental run
went over the whole block, on eight threads, in 36 minutes (434, 38, 28, 1,
1 and 0 markers over its iterations), with a peak of 41 GB. The stage's own
figures after it are on estimated parasitics and are not used; the extracted
figures are signoff's.

An earlier start of the ECO stage read the first pass's SPEF: the SPEF rule
depends on the routed database's date, and ``make -o`` on that database had
kept the old file, so the stage saw -375 ps of setup and 985 slew misses on
the wrong parasitics. It was stopped in its repair and started again after a
fresh extraction; nothing from it was kept.

The final database has 79,168 cells (8,723 hold buffers, SLVT 5.05%) at a
utilization of 49.97%. ``make finish gds views`` wrote the DEF, netlist,
SPEF, GDS and layout picture (runs/gpc_layout.png) and the hand-off views.
