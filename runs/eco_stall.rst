=====================
ECO 1, stall stop
=====================

Release 2.1 is release 2.0's final database with the stall stop patched in
(specification, Passes and classes). eco/stall.patch changes the RTL in a
copy of the tree, the copy is synthesized by release 2.0's script, and
flow/make/stall.mk turns the difference into a scripted stage on release
2.0's final database (build/gpc/final/gpc_final.odb, SHA-256 352df2749026304c,
rebuilt by ``make signoff-build`` from commit 7737cf8 on this machine).

The stage has been built eight times on that database. The eighth build is
the current one: ``make signoff`` from an empty build folder on this machine
rebuilt release 2.0 and the ECO stage to their views and ran both levels'
signoff runs beside their own checks (Eighth build, below). The sections
after it (The patch to Timing and checks after extraction) describe the
stage's steps with the figures of the seventh build, made by
``make VARIANT=stall BUILD=build/gpc_stall NUM_CORES=8 build/gpc_stall/eco/gpc_eco.odb``
from commit 41ea8f3; the eighth build's own figures are in its section. The
earlier builds, and what each of them found once routed and extracted, are
under Earlier builds.

Eighth build
============

``make signoff`` (8 threads a stage, 6 cores a signoff run) was started at
commit 38c83f3 in the main checkout, with build/ linked to an empty folder.
The top-level make read its makefiles then; the ECO stage's make, which
starts once release 2.0's views are written, read those of commit 6bb8085,
which changed the stage's apply and corner steps and added the route again
of unmended corner pairs (eco/README.rst). No file that a release 2.0 stage
reads changed between the two commits, and release 2.0's final database came
out with SHA-256 352df2749026304c, byte for byte the signed-off one.

=============================== ========== ===========
stage                           time (s)   peak (GB)
=============================== ========== ===========
release 2.0, synthesis to views 7,972      42.3
variant synthesis               118        0.5
netlist dumps and patch         223        2.6
release 2.0's leaf slack        58         2.7
apply (place, stitch, repair)   682        7.0
route, five sessions            3,838      33.1
splice                          33         1.6
corner repair                   1,091      12.9
route again, 7 nets             247        6.8
extraction, swaps, compare      251        4.9
finish, GDS, SPEF, views        625        2.2
=============================== ========== ===========

Release 2.0 took 2 h 13 min to its views and the ECO stage 1 h 59 min to
the variant's (14:43 to 18:56); the two signoff runs then ran side by side.

**Patch.** ABC decided both syndrome_1_q cones this time, so 48 endpoints
changed (50 in the seventh build), 2,526 cells were copied (2,640) and 154
release 2.0 cells were removed, the merged register among them (185). Whether ABC
decides those two cones within its 60 s depends on the machine's speed and
load, so the patch, and with it the list of removed cells that the
sign-off configuration's ``[frozen] except`` must name, is not the same on
every machine. The list is now written from the build's reports by
eco/frozen_except.py; the first signoff run of this build failed frozen on
the seventh build's list (31 names that match no change), and
``signoff run --only frozen`` passed (6 of 6) once it was written again.

**Apply.** 2,730 cells placed; the corner spacing test kept the new
flip-flop lane_differs_q[5] off the site beside a held M2 line end where the
seventh build had put it ("within corner spacing of the cell's own M2", in
legalization round 4).

**Route.** Five sessions: 4,637 nets to route with 65 markers left, then
144 (38 held nets released) with 3, 16 (43) with 5, 12 (46) with 2, and 5
with none; 2,107, 966, 373, 247 and 145 s, 33.1 GB at most.

**Corner repair.** 752 markers on patch and released nets, 629 mended by
620 patches on 542 nets, 123 left of which 119 at seams; four M3 corner
pairs that no extension clears, between _002540_ and _016294_ (the seventh
build's pair), eco_net_1374 and net7827, and eco_net_1699 and eco_net_1698
against net7717.

**Route again.** The seven nets of those pairs lost their wires and were
routed together in one session (171 s, no marker). The corner step on them
found 6 markers against held wiring (3 M2, 3 M3) and mended all six with
6 patches on 3 nets; none is left.

**Timing and compare.** Extracted, setup read -1.9 ps at SS; 20 setup
swaps and 1 slew swap gave +6.7 ps at SS, hold +3.0 ps at FF. 4,834 nets
rerouted (4,790 on the patch list, 49 released or routed again), none
outside; 2,737 cells added (7 renamed registers counted), 161 removed, none
moved, 21 swapped to a faster flavour of the same size.

**Signoff runs.** ``make signoff`` ended with its two whole signoff runs
(``--record``, 6 cores each, side by side, 44 and 47 minutes)::

    SIGNOFF PASS gpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL gpc_stall (not signed off): 26 passed; failed: frozen, routing; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

For ``gpc_stall``, setup read +6.7 ps at SS and hold +3.1 ps at FF (36 of
36 slack items), and lock, size, structure, bench (15 of 15), design,
coverage, crossings, lvs, placement, gatesim (24 of 24), grid, parasitics,
electrical, corners, macros, power, rtl, exceptions, clocks, constrained,
sdc, drc, mutants (the survivors of :doc:`mutant_survivors`), ir and goals
(cells_added 2,737, stall frame 2,099 cycles) passed. routing found no
marker and failed only on the two corner spacing rows of signoff/pending
("nothing fails under the pending row: remove the row"). frozen failed on
the seventh build's exception list (31 names that match no change). equiv
left 16 syndrome registers undecided (the 'tool:' row); ``make
equiv-points`` proved all 16 with ABC's ``&cec``.

The variant's own checks in that level were stopped: a make of the
hand-off started beside it, and the own checks' make, both ran the route
again step once more, because that step cleared its files by a prefix that
also matched its own input stamp. Both were stopped within two minutes,
before either wrote the step's database (the timing step's stamp, which
hashes it, came out the same); the stamp and the released-net list were
written again by hand from their inputs, the list coming out as the timing
step's stamp had hashed it, and the step now keeps its files in a
folder of its own (commit be1e144). The own checks were then run alone
(``make VARIANT=stall BUILD=build/gpc_stall own-checks``) and all passed:
reset, scan (16 chains), insertion delay, SLVT share, hold at the SRAM
inputs and in shift, and bank-to-engine (worst cycle 3, +124.5 ps).

With the frozen list written again by eco/frozen_except.py and the two
routing rows removed, ``signoff run --only frozen`` passed (6 of 6), and the
whole signoff run of the level (``make VARIANT=stall BUILD=build/gpc_stall
SIGNOFF_CORES=10 signoff-level`` from commit 0227347, beside its own
checks) gave::

    SIGNOFF OPEN gpc_stall (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Its own checks all passed. ``make equiv-points``, run by the level after
the signoff run with a CI run beside it, failed: ABC's ``&cec`` did not
decide syndrome_1_q[5] alone within the 60 s that the check took over from
the patch step. Run again alone at 4 cores it failed the same way on
syndrome_1_q[7] and proved the other 15, where in ``make signoff`` it had
proved all 16. The check now allows 600 s a register (the patch step keeps
its 60 s, an input of the ECO stage), and run alone again it proved all 16
in 128 s::

    PASS equiv points: 16 of 16 registers that signoff left undecided are proved equal by ABC's &cec

``make signoff`` was then run again at commit 804aa40 in the same build
folder. Every stage was current by content, so it ran only the two levels
(6 cores each, side by side), and it exited 0::

    SIGNOFF PASS gpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gpc_stall (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

with both sets of own checks passing and equiv points proving 16 of 16.

The patch
=========

flow/eco/patch.py reads both netlists (release 2.0's from its final database)
and cuts them at registers, clock gates, macros and ports. Every endpoint is
compared as a function of the startpoints: 16,384 random patterns first, then
ABC's ``&cec`` in batches of 64 for the endpoints that agree, and a batch that
ABC leaves undecided is halved until each endpoint is proved or, alone and
still undecided, patched. Cones whose structure is the same in both need no
proof. The clock tree stage's gate copies are
compared with their originals.

============================================== =========
figure                                         count
============================================== =========
endpoints in both netlists                     25,560
same cone in both (no proof needed)            22,766
differ in simulation                           47
refuted by ABC after simulation passed them    1 (stop_q)
not decided by ABC in 60 s, patched            2
registers only in the variant                  32
registers only in release 2.0 (removed)        1
registers renamed as the variant names them    7
cells copied (synthesis buffers left out: 163) 2,640
nets copied                                    2,672
============================================== =========

The 50 changed endpoints are the stall stop's 21 (the completion port's bit
16, stop_q, 17 of the scheduler's decode address registers, its decode
access register and bank 5's address register 1), the port mends' 27
(s_axis_tready, the ingest's mode, count and tag registers, the
configuration registers, whose enables now follow a header or configuration
beat in any state, and the egress's valid registers), and two of the
engine's syndrome registers (syndrome_1_q[1] and [2]), whose cones ABC did
not decide within its 60 s: their cones are copied although they compute
the same function, and the old cones are removed (31 more release 2.0
cells removed than in the sixth build, which decided them; the outcome
depends on the machine's load). The 32 new registers are the stall stop's
own (stalled, changed, repeat check, the two compare strobes), two feed
group bits, bit 16 of the completion word, the 16 tag bits 6 and 7 of the
engine's result pipeline, which release 2.0's synthesis removed as unread,
and the eight registered lane compares.

Two registers' names needed the patch's care. Synthesis merged
decode_address_q[31] with another address register in the variant (lanes 1
and 5 agree in their two low address bits), and once the patch has moved its
load to the partner, release 2.0's register drives only its scan link. The
fourth build kept it with its release 2.0 cone, and signoff's rtl check then
found it and bank 5's address register 1 different from the RTL. It is now
removed, its old cone is swept, and an inverter takes its place in its chain,
which keeps the chain's parity. The variant's synthesis also names seven
group registers (group_q[18] to [23] and [26]) ``$_SDFF_PP0_`` where release
2.0 has ``$_SDFFE_PP0P_``, since it folds their enable into the logic. The
patch proves their next states equal, but signoff's equiv pairs registers by
their whole name, and in the fourth build it left 26 scheduler registers
differing or unmatched around them. The seven are now renamed in the
database as the variant names them. A trial on the fourth build's final
database, with decode_address_q[31] removed and the seven renamed by hand,
gave ``rtl`` nothing to fail and left equiv with the 16 undecided syndrome
registers alone (``signoff run --only equiv,rtl`` and ``--only equiv``).

Five findings on the way changed the patch's RTL or method:

- A first patch reused release 2.0's nets inside the cones wherever
  simulation and ABC found an equal net (2,707 cells against 3,062). Placed
  and repaired, it left the repeat test -167 ps short at SS, because it hung
  the test on release 2.0's count adder, which is sized for its own register.
  The cones are copied whole.
- The plane compare of the first patch (512 marks against the capture
  registers of eight lanes, OR-ed in one cycle) was -2,347 ps at SS before
  repair and -582 ps after. Each lane's compare is registered beside its bank,
  and the repeat test reads the registered result one cycle later, still in
  time for the decision.
- In that form the strobe of the phase selected between each mark's row and
  column value, so a strobe reached all 512 marks through a buffer tree
  across the die; routed and extracted, that was -96.8 ps at SS (first
  build). Each lane now compares both its row and its column marks, and the
  strobes pick between the two results, so a strobe reaches one gate a lane
  (specification, Passes and classes). The patch fell from 2,843 cells to
  2,494.
- The lane compares took their reset from rst_network, and in the second and
  third builds that new pin on rst_network's net cost release 2.0's reset
  paths to the clock gate enables 25 to 40 ps (Earlier builds). The compares
  now have no reset of their own: both strobes are reset, so a compare reads
  0 from the internal reset's second cycle on, and the reset lasts at least
  four (specification, Reset). The reset simulation shows it (outputs known
  after a 4-edge reset), and the patch fell to 2,381 cells.

- The port mends gave the ingest a fourth state, and the variant's
  synthesis put s_axis_tvalid at the head of the tile count's compare: ABC
  takes every input to arrive at the clock edge, so it saw slack on that
  path and mapped it as a chain of OR gates. With the placement of the
  sixth build that was -219.8 ps at SS (Earlier builds). rtl/gpc_ingest.sv
  now puts a kit buffer (BUFx2_ASAP7_75t_R) on the compare count_q == 511
  and on each bit of count_q + 1, which ABC cannot map through, so the port
  inputs meet only the few gates of the state, ready and count-enable
  decisions (four cells from the port's buffer to s_axis_tready's register
  in this build). A yosys run of equiv_make, equiv_simple and equiv_induct
  proved the ingest with the buffers equal to the ingest without them, and
  failed on a copy whose compare was changed to 510.

The variant's bench (15 of 15, ``stall_frame_cycles`` 2,099), coverage and
mutants pass on the current patch, with the survivors of
:doc:`mutant_survivors`, and so does the four-state reset simulation.

Placement, scan and repair
==========================

flow/eco/apply.tcl adds the patch to the database with every release 2.0 cell
locked. Each new cell starts at the centre of the placed pins it connects to
and is legalized into free sites; fill gives way where a new cell goes. A
port's pin counts only for a cell that sees no placed cell once every other
cell has been placed, so the cells behind an input port stand beside the
registers they feed, as release 2.0's do, and not at the die's edge. A new
cell may not sit where release 2.0's wiring, which stays as it is, would
short or block it: another net's M1 or V1 over the cell, no free M2 landing
on one of its pins, or another net's M2 within the layer's spacing of the
cell's own M2 (the SDFH flip-flops have M2 pins and obstructions). Such a
cell gets a placement blockage there and is legalized again; the seventh
build took 12 rounds.

============================================== =========
figure                                         count
============================================== =========
cells added (patch, flip-flops, inverters,     2,844
isolation buffers, repair)
cells removed (left without a load, and        185
the merged register)
registers renamed                              7
patch nets (new, rewired or left by a          5,051
removed cell)
isolation buffers                              19
new flip-flops across leaf nets                24 of 32
fill cells taken out / put back in the gaps    13,744 / 2,290
============================================== =========

**Scan.** The 32 new flip-flops are SDFH scan flip-flops, each followed by an
inverter so that its chain stays non-inverting. They stay at their targets,
beside their logic. Each goes into a chain by an assignment that keeps every
chain within one flip-flop of the others (every chain ends at 1,281, from
1,279 and one 1,280, less the merged register), at the consecutive pair of neighbours
nearest its target. Where two neighbours on one leaf net of the flip-flop's
own clock lie within 15 um, the flip-flop joins their leaf net (8 of 32);
the others join the leaf net of their clock nearest them, and their shift
paths cross leaf nets, as the chains do between their segments, with the
stage's hold repair on them. Their scan wires are up to 150 um long. A leaf
net gains no new flip-flop if one of its registers has under 40 ps of setup
slack in release 2.0 (flow/eco/leaf_slack.tcl reads them from release 2.0's
own SPEF: 38 of 1,990 leaf nets, the worst at +4.5 ps), since a leaf net with
a new sink is routed again and launches later. The
first build kept every new flip-flop inside its neighbours' leaf net and
placed it among their sinks, up to 180 um from its logic; its data nets
stretched so.

**Repair.** The stage's repair sizes and buffers the patch's own cells and
nets only. Every release 2.0 cell is dont_touch, and so is every release 2.0
net whose pins are unchanged or that still has loads of its own, since a load
on a held cell stops the resizer from buffering (RSZ-3006). Of the 1,913
release 2.0 nets that gained new loads, 19 got an isolation buffer that
takes the new loads: those whose slew passed 85% of the 320 ps limit, those
on which one of release 2.0's own loads had under 60 ps of setup slack, and
every net that an input port drives (six: s_axis_tvalid, s_axis_tuser[0]
and [1], s_axis_tlast, m_axis_tready and cpl_ready), so that each port still
meets a buffer before any logic. The buffer stands beside the net's driver,
or for a port's net at the centre of the new loads, as release 2.0's input
buffers stand beside their logic. Clock nets are never isolated. The setup repair then
sees every signal wire with 1.25 times the platform's resistance and
capacitance and keeps a margin of 40 ps; the hold repair sees the patch's
wire delays derated to 0.75 and keeps 25 ps.

Paths through new cells after the stage's repair
(build/gpc_stall/eco/reports/new_paths_after_setup_repair_scaled_wires.txt
and new_paths_after_repair.txt)::

    s_axis_tready$_SDFF_PP0_/D                     setup at SS, scaled wires   -7.51 ps
    u_ingest.count_q[5]$_SDFFE_PP0P_/D             setup at SS, scaled wires   +25.98 ps
    s_axis_tready$_SDFF_PP0_/D                     setup at SS                 +60.22 ps
    u_scheduler.stop_q$_SDFFE_PP0P_/D              setup at SS                 +61.92 ps
    u_scheduler.check_row_q$_SDFF_PP0_/SI          hold at FF, derated wires   +24.32 ps

The worst path on scaled wires runs from s_axis_tlast (33.1 fF on the port,
147.7 ps) through its isolation buffer and four cells to s_axis_tready's
register; the repair's 40 ps margin left it 7.5 ps short there, and +60.2 ps
on the platform's own wire values. In the sixth build the apply step read
-269.0 ps on the same endpoints.

Route
=====

flow/eco/route.tcl routes the patch's nets of two pins or more in a scratch
copy of the patched database. The global router runs first, while every
net's wiring is still there, so that it counts release 2.0's routed wires;
then every other net's wiring is turned into special wiring with the same
shapes, so that the detailed router sees it as fixed metal and changes
nothing else. A session runs the detailed router to iteration 10. If markers
are left, it adds every held net that a marker names to
build/gpc_stall/eco/released_nets.txt, and from the second session on the
held nets with wiring within 0.1 um of a marker on its layer too (clock nets
excepted). It also keeps its own wiring: the patch nets that a marker names
or touches within 0.1 um, and those that break the antenna rules, are listed
to route again, and the others are written to
build/gpc_stall/eco/kept_wiring.txt with the session that routed them. make
then starts the next session, five in all at most, in which the kept nets
are held as special wiring like release 2.0's, and only the released nets
and the nets to route again lose their wires and are routed.
flow/eco/splice.py then copies each net's wiring into the patched database
from the session that routed it.

Sessions of this build:

======= ========== ======== ======== ========== ======== =========
session nets to    held     markers  markers    time (s) peak (GB)
        route      nets     after    at its
                   released the 1st  end
                   before   iteration
======= ========== ======== ======== ========== ======== =========
1       4,867      0        5,461    67         1,982    33.2
2       163        41       661      6          998      23.6
3       24         55       176      0          423      9.6
======= ========== ======== ======== ========== ======== =========

Session 1's 67 markers named or touched 122 patch nets and 41 held nets,
which session 2 routed with the other 4,745 patch nets held; its 6 markers
sent 10 patch nets and 14 more held nets to session 3, which ended clean.
The route took 3,403 s (57 minutes), against 3,988 s in five sessions for
the sixth build and 8,983 s for the fifth, whose sessions each routed the
whole patch again. The splice took 4,739 nets from session 1, 159 from
session 2 and 24 from session 3 (4,922 routed nets of the 5,051 on the patch
list and the 55 released; the other 184 on the list are nets that the
removed cells left).

Repair after the route
======================

Three steps follow the splice in the stage (flow/make/stall.mk), and the
seventh build ran them all by make.

**Corner spacing.** flow/eco/corners.py checks the patch and released nets'
wiring in the spliced database with the router's own checker
(``drt::check_drc``) in boxes over the patch and mends each corner spacing
pair against a held net's line end by extending the patch wire's end 1 nm
past the held end, so that the two run in parallel at the track spacing; an
end-of-line keepout between abutting pieces of one line end is mended by
joining them. It then checks the boxes again and moves a pair that is still
there, or a new marker next to a patch, on to its next choice. Markers that
no patch clears are listed and the database is written all the same, for
the sign-off routing and DRC checks to judge. On the seventh build (1,025 s,
13.2 GB, 8 threads, 20 boxes of 2,921 checker tiles,
build/gpc_stall/eco/corner_reports/corners.txt):

======================= ====== ====== =======
marker on a patch net   before after  failing
======================= ====== ====== =======
corner spacing, M2      219    1      0
corner spacing, M3      457    4      2
corner spacing, M4      6      3      0
corner spacing, M5      2      1      0
end-of-line keepout     84     81     0
end-of-line spacing     14     14     0
metal spacing           15     15     0
min width               3      0      0
total                   800    119    2
======================= ====== ====== =======

678 markers got 668 patches on 562 nets (675 extended line ends, 3 joined
pieces). Two M3 corner pairs stay, each between two release 2.0 nets that
the route released and routed again: _002540_ and _016294_ at (42.354,
7.966) um, and _012975_ and net6580 at (56.754, 35.899) um; no extension of
either clears it. The 117 markers left that are not failed lie at seams of
one net's own wire pieces: inside a single rectangle of one net's metal, or
at a corner of one wire piece where the net's metal runs on. Whether the
checker reports them depends on the box, and release 2.0's own database
shows markers of this kind; that rule is a weakness of the step, since a
real marker of that kind would pass it. The router's checker keeps the
wiring that it read on its first call, so the script clears its design
before every check of edited wiring.

**Threshold swaps.** flow/lib/extract.tcl extracts the database (52 s), and
flow/eco/timing.tcl times it at SS and FF with the functional SDC and swaps
cells to a faster threshold flavour of the same footprint: every cell on
each path under 5 ps of setup slack, a round at a time, then the driver of
every input pin over 310 ps of slew. Only masters change, so no cell moves
and the SPEF stays valid; the step fails if a cell moved, hold at FF fell
below the smaller of 3 ps and its start, or a pin stays over 320 ps. The
resizer's own swap (``repair_timing -sequence vt_swap``) crashed in the
global router's callback here, so the swaps are the script's own. On the
seventh build (146 s, 4.9 GB):

=================================== ========= ============ =========
figure                              before    setup swaps  slew swaps
=================================== ========= ============ =========
setup at SS                         -2.9 ps   +5.1 ps      +5.1 ps
negative slack sum at SS            -6.7 ps   0            0
hold at FF                          +3.0 ps   +3.0 ps      +3.0 ps
input pins over 310 ps              10        10           0
=================================== ========= ============ =========

Round 1 swapped 9 cells on the 3 endpoints under 5 ps, release 2.0's paths
from the network's reset register rst_network to clock gate enables
(rst_network's own register, two placement buffers, two wire
buffers, a NAND and three clock gate copies), and the slew step swapped the
driver of u_estimator.count_q[14] (SDFHx1, L to SL), as in the fifth build.
The ingest's paths from the ports, 224.5 ps short in the sixth build, are
not among the endpoints under 5 ps.

Compare (build/gpc_stall/eco/reports/compare.txt, 57 s)::

    nets_rerouted                5099
    nets_in_patch_list           5051
    nets_released_for_the_route  55
    nets_rerouted_outside_patch  0
    cells_added                  2851
    cells_removed                192
    cells_moved                  0
    cells_resized                10
    fill_removed                 13744
    fill_added                   2290

Every net whose wiring differs from release 2.0's is on the patch list or
among the 55 released nets, and no release 2.0 cell moved. The 7 renamed
registers count as added and removed here, and the 10 resized cells are the
flavour swaps above; compare.py fails on any other change of master.

Timing and checks after extraction
==================================

On the finished database, ``make VARIANT=stall BUILD=build/gpc_stall
SIGNOFF_CORES=7 signoff-level`` ran the whole signoff run of level
``gpc_stall`` (``--record``) beside the own checks, from the main checkout at
commit 8412ad3 with this record uncommitted. It gave::

    SIGNOFF FAIL gpc_stall (not signed off): 26 passed; failed: routing, drc; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

======================= ====== ==================================================
check                   result items
======================= ====== ==================================================
lock, size, structure,  PASS   all items; 69,370 synthesized cells
design, crossings
bench, coverage         PASS   15 of 15, 3 of 3
gatesim, mutants        PASS   24 of 24; 27 of 30, control 15 of 20
rtl, frozen             PASS   7 of 7, 6 of 6
placement, lvs          PASS   4 of 4, 7 of 7
slack                   PASS   36 of 36: setup +5.1 ps at SS, hold +3.0 ps at FF
electrical              PASS   13 of 13 (port_buffers included)
clocks, sdc, parasitics PASS   all items
corners, power, grid, ir
equiv                   OPEN   5 of 6: 14 syndrome registers undecided ('tool:')
routing                 FAIL   corner spacing 1 M2, 2 M3; and the pending rows of
                               M4 and M5, under which nothing fails now
drc                     FAIL   the pending rows M2.S.6 and M3.S.6, under which
                               nothing fails now (no marker in the deck's windows)
goals                   PASS   cells_added 2,851, stall frame 2,099 cycles
======================= ====== ==================================================

Setup and the port buffers, which failed in the sixth build, pass. drc and
routing read failed partly because the pending list still held the fifth
build's rows; signoff/pending now lists only what fails. The two M3 pairs
are the corner step's two unmended markers; the M2 pair, between _019234_
and the new flip-flop lane_differs_q[5] at (138.520, 127.305) um, is one
that the router's checker did not report in the corner step's boxes.

**Own checks** (build/gpc_stall/checks, all passed):

======================= ====== =================================================================
check                   result figure
======================= ====== =================================================================
reset                   PASS   4-edge reset, outputs known
scan                    PASS   16 chains of 1,281 flip-flops shift a 1,297-bit pattern
insertion delay         PASS   217.0 to 327.9 ps at SS, func; every corner and mode passes
SLVT share              PASS   6.10% (4,624 of 75,820 cells), 1 flip-flop
hold at SRAM inputs     PASS   +10.3 ps at FF, func
hold in shift           PASS   +3.2 ps at FF at a scan input
bank-to-engine          PASS   worst cycle 3, +125.4 ps
equiv points            PASS   14 of 14 undecided registers proved
======================= ====== =================================================================

Not run on this build: ``signoff run --release`` (equiv is open, and
routing fails), the hand-off (``make stall-handoff stall-handoff-check``;
runs/release.rst still gives the fifth build's), and ``make signoff``. A
top-level ``make signoff`` started in the kept build folder re-extracted
release 2.0's routed database, because its SPEF rule depends on
flow/lib/extract.tcl by date and the checkout was newer, and then began
release 2.0's late repair; it was stopped, and the variant's level was run
by its own make as above. Release 2.0's signoff run was not repeated: its
database is byte for byte the one whose release run passed (Earlier builds,
Sixth build).

Stage time and memory
=====================

Stages of release 2.0's rebuild for the sixth build (``make signoff-build``,
8 threads, from an empty build folder, build/times.txt) and of the seventh
build of the ECO stage (8 threads, alone on the machine but for one CI run
of ``.ci/run`` beside its route):

=============================== ========== ===========
stage                           time (s)   peak (GB)
=============================== ========== ===========
synthesis                       121        0.5
floorplan                       26         0.9
global placement                605        1.6
detailed placement              54         1.3
clock tree                      364        2.4
clock tree repair               139        2.0
global route                    735        3.5
detailed route                  2,518      38.4
extraction                      50         1.2
release 2.0's late repair       2,373      42.1
finish, GDS, SPEF, views        584        3.0
variant synthesis               105        0.5
netlist dumps                   40         2.6
patch (simulation and ABC)      168        0.6
release 2.0's leaf slack        67         2.7
apply (place, stitch, repair)   558        7.1
route, three sessions           3,403      33.2
splice                          26         1.6
corner repair                   1,025      13.2
extraction                      52         1.2
threshold swaps                 146        4.9
compare                         57         2.5
finish, GDS, SPEF, views        594        3.0
=============================== ========== ===========

Release 2.0 took 2 h 6 min to its views and the seventh build of the ECO
stage 1 h 44 min to the variant's, 3 h 50 min in all before the two signoff
runs, against 5 h 41 min for the fifth build's stages on a shared machine.
The route's kept wiring cut it from four sessions that each routed the
whole patch (8,983 s) to three that route only what the markers touch
(3,403 s). A single clean ``make signoff`` of both levels on one commit,
which is the figure that counts (doc/design_review.rst, E2), has not been
run; its stages should fit in the six hours with the two signoff runs
(about 40 minutes each, side by side) on this machine.

Earlier builds
==============

**First build** (patch and scripts of commit 9fd65bf, route changes of
commits ec61b01 and ec7b585, four route sessions run by hand with make's
environment while the script changed). It added 2,990 cells, rerouted 4,963
nets (4,912 on the patch list and 51 released), none outside, and passed
signoff's frozen check. Extracted, ``signoff run --only slack`` gave setup
-96.8 ps at SS (the compare strobe's fan-out to the 512 marks, 18 endpoints)
and hold -14.1 ps at FF (a new scan link that joined a held release 2.0 net,
on which the resizer could put no hold buffer). A release 2.0 count register
also drove new loads at a slew of 354 ps. Its route showed that the global
router gives every layer its whole capacity when the held wiring is already
special (M2 695,576 against 480,808 when it runs first), which left 7,495
markers after half of the second iteration, and that releasing held nets in
the same session stops the detailed router with DRT-0218.

**Second build** (commit 1ea430d: the lane compare as now, new flip-flops
at their targets, release 2.0 nets with new loads held and 7 isolated on
slew, repair with the patch's net delays derated by 1.25 and 10 ps of margin).
Three route sessions (1,640, 1,752 and 1,765 s, 32.4 GB at most; 43 and then
2 held nets released), 4,633 nets rerouted (4,588 and 45), none outside, and
``signoff run --only slack,electrical,clocks`` passed hold, electrical and
clocks and gave setup -29.5 ps at SS, 23 endpoints: the network's reset
register, which took the eight lane compares' resets beside its four loads,
to clock gate enables (-29.5 ps), and the repeat test (-24.1 ps, met at
+24.6 ps with the derate). A whole signoff run on it, stopped after its
placement and grid checks, passed lock, size, structure, bench, design,
crossings, coverage, frozen, placement and grid, and failed lvs with 18
shorts that no router marker had shown: held M2 wires over the new
flip-flops' M2 pins and obstructions (for example net222 over cpl_data[16]'s
obstruction at (195.5, 153.3)). Its equiv left 16 registers undecided
(signoff/pending). The third build's placement check, isolation rule and
repair answer these.

**Third build** (patch of commit a44c16f, scripts of commit 8dda550). It
added 2,703 cells (13 isolation buffers), removed 80 and rerouted 4,641 nets
(4,599 on the patch list and 42 released), none outside, in three route
sessions (6,098 s, 32.3 GB). Signoff's lvs (no short), frozen, placement,
bench, goals, electrical and clocks passed on it, and hold read +2.9 ps at
FF. Setup read -15.8 ps at SS on 9 endpoints, release 2.0's own paths from
the network's reset register rst_network through its reset tree to clock
gate enables (+10.3 ps in release 2.0). The lane compares' resets put a new
pin on rst_network's net, which was routed again longer (10.9 to 13.8 fF),
and two new flip-flops joined rst_network's leaf clock net, which then
launched 4.8 ps later. The fourth build answers both: the compares have no
reset of their own, and leaf nets with under 40 ps of slack take no new
flip-flop. Routing failed on corner spacing (165 pairs on M2 and 417 on M3,
and the DRC deck's M2.S.6 71 and M3.S.6 145), every pair a rerouted net
beside a held net's special wiring, against which the detailed router does
not check corner spacing; ``drt::check_drc`` on the spliced database over
the box (125, 100) to (140, 125) um found 65 corner spacing markers there,
and none on release 2.0's database. Its four-state reset simulation did not
compile (Icarus rejected the late-flip loop of that patch).

**Fourth build** (patch of commit 573a92e, scripts of commit 6227507). It
added 2,541 cells and removed 80, rerouted 4,482 nets (4,437 on the patch
list and 45 released) in five route sessions (7,716 s, 32.9 GB; sessions 2
to 4 each ended on a single M2 short), and took 2 h 35 min to its views. The
whole signoff run on it gave ``SIGNOFF FAIL gpc_stall (not signed off): 23
passed; failed: rtl, routing, electrical; open: equiv, drc, slack``. Setup
read -1.8 ps at SS on rst_network's paths to clock gate enables: the net
had no new pin, but its wires and the next net's gained coupling to new
patch wires beside them (8.17 to 8.97 fF on rst_network's net in the SPEF,
eco_net_471 alone 0.12 fF). One scan input (hard_q[27]) read 320.7 ps of
slew on a net that had gained an isolation buffer. rtl found
decode_address_q[31] and u_bank_5.addr_q[1] different from the RTL, equiv
left 26 scheduler registers differing or unmatched and 47 engine registers
undecided, and routing found 163, 371 and 2 corner spacing pairs on M2, M3
and M4 (the deck's M2.S.6 62 and M3.S.6 148). The fifth build's register
removal and renames, threshold swaps and corner repair answer these.

**Route with fixed wiring** (tried before the fourth build's route, on its
patched database, not committed). The other nets kept their wires as regular
wiring encoded FIXED instead of special wiring, which the detailed router
leaves in place but checks like its own nets, corner spacing included. Pin
access took 633 s (291 s with special wiring), the first iteration left
15,692 markers and the second 899, and the session held up to 42.2 GB. In
its third iteration, after 2,532 s, the router stopped with DRT-1231 on the
scan enable pin of a release 2.0 flip-flop (u_bank_2.wdata_q[208]) whose net
was held; an explicit ``pin_access`` run on the same scratch database gave
that pin an access point, so the cause is not known. The fourth build was
therefore routed with special wiring, as the third was, and its corner
spacing stays open (below).

**Fifth build** (patch of commit 573a92e, scripts of commit dc4cd17). It
added 2,549 cells and removed 96, and rerouted 4,506 nets (4,462 on the
patch list and 50 released), none outside, in four route sessions that each
routed the whole patch again (8,983 s, 33.0 GB at most). The patch's
register removal and seven renames closed rtl and equiv's scheduler
mismatches, and the first threshold swaps took setup from -1.1 to +7.3 ps at
SS (21 release 2.0 cells swapped, hold +2.2 ps at FF). The corner step, in an
earlier draft, mended 527 of 609 markers and stopped on one end-of-line
keepout between two patch nets, so extraction, swaps and compare were run by
hand on the spliced database without the mending. The whole signoff run gave
``SIGNOFF FAIL gpc_stall (not signed off): 26 passed; failed: routing; open:
equiv, drc``: corner spacing 168 M2, 355 M3, 1 M4 and 1 M5 pairs, and the
deck's M2.S.6 71 and M3.S.6 151. Every own check passed. Release 2.0's
rebuild took 2 h 6 min to its views and the stage 3 h 35 min to the
variant's, on a machine shared with trial runs.

**Sixth build** (patch of commit 4846a6f, the first with the port mends of
doc/design_review.rst, F1 and F2; scripts of commits 6650279, 14ed25d and
d82dda6). Release 2.0 was first rebuilt on this machine by ``make
signoff-build`` (8 threads) from an empty build folder, and its final
database came out byte for byte as before (SHA-256 352df2749026304c) in
about 123 minutes of tool time; ``signoff run signoff/gpc.toml --release``
on it gave ``SIGNOFF PASS gpc: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``. The port mends brought 27 more changed endpoints
(48 in all) and 2,607 copied cells. The apply step first stopped with ``held
net s_axis_tlast has no driver`` (a port-driven net to isolate), and once an
isolation buffer on such a net went beside the port's pin, it added 2,866
cells and removed 154. The route was the first in which a session that
leaves markers keeps its own wiring away from them, so that the next session
routes only the nets at the markers and the held nets released there:

======= ========== ======== ======== ========== ======== =========
session nets to    held     markers  markers    time (s) peak (GB)
        route      nets     after    at its
                   released the 1st  end
                   before   iteration
======= ========== ======== ======== ========== ======== =========
1       4,780      0        5,609    71         1,978    32.5
2       172        41       653      12         978      19.7
3       52         59       265      1          606      12.6
4       7          61       110      2          238      9.9
5       10         65       77       0          188      9.4
======= ========== ======== ======== ========== ======== =========

The route took 3,988 s (66 minutes) against the fifth build's 8,983 s. The
corner step (1,106 s, 12.8 GB) mended 692 of 830 markers with 690 patches on
589 nets and stopped on four that no patch clears (an M3 corner pair between
bank_address[17] and eco_net_242 at (138.798, 120.826) um, an M6 end-of-line
keepout, and two M1 spacing markers under one net's own VIA12), so the rest
of the stage was run by hand, the corner step from a scratch copy that
skipped its stop. Extracted, setup read -224.5 ps at SS and -219.8 ps after
19 threshold swaps (hold +2.3 ps at FF). The whole signoff run gave
``SIGNOFF FAIL gpc_stall (not signed off): 24 passed; failed: routing, drc,
slack, electrical; open: equiv``:

- slack: -219.8 ps at SS (-41.0 ps at TT) from s_axis_tvalid to the
  ingest's mode_q[0], 3 endpoints. The path ran through the isolation buffer
  at the port's pin (x = 2.7 um), an inverter beside it, an OR4 at x =
  42.7 um, five OR gates at x = 130 um, three wire buffers back west to an
  OA21 at x = 2.7 um and two cells at x = 129 um: 564 ps from the port to the D pin, where release
  2.0 takes 268 ps through 8 cells beside its input buffer at x = 125.7 um
  (+44.9 ps). Synthesis had put the port input at the head of the tile
  count's compare (ABC takes every input to arrive at the clock edge), and
  apply.tcl had placed each cell on a port net at the port's pin before the
  cells beyond it. Both are mended for the seventh build (The patch,
  Placement, scan and repair).
- electrical: port_buffers failed on cpl_ready and m_axis_tready, input
  ports that the port mends gave new loads without an isolation buffer.
- routing and drc: the one M3 corner pair that the corner step had left
  (routing) and one M3.S.6 marker at the same place (drc), and nothing under
  the pending rows of M2, M4 and M5; the corner repair and kept wiring
  cleared the rest.
- equiv: the 16 syndrome registers of the 'tool:' row.

Every own check passed on it (reset, scan, insertion delay, SLVT share
6.21%, hold at the SRAM inputs +10.4 ps and in shift +2.8 ps, bank-to-engine
worst cycle 3 at +129.2 ps).

Layout
======

runs/gpc_stall_layout.png is the seventh build's routed GDS as
flow/report/layout_picture.py draws it in ``make stall-finish``
(build/gpc_stall/final/gpc_layout.png), the same view as release 2.0's
runs/gpc_layout.png.
