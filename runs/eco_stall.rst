=====================
ECO 1, stall stop
=====================

Release 2.1 is release 2.0's final database with the stall stop patched in
(specification, Passes and classes). eco/stall.patch changes the RTL in a
copy of the tree, the copy is synthesized by release 2.0's script, and
flow/make/stall.mk turns the difference into a scripted stage on release
2.0's final database (build/gpc/final/gpc_final.odb, SHA-256 352df2749026304c,
rebuilt by ``make signoff-build`` from commit 7737cf8 on this machine).

The stage has been built three times on that database. This record is of the
third build, made by
``make VARIANT=stall BUILD=build/gpc_stall build/gpc_stall/eco/gpc_eco.odb``
with 8 threads from the patch of commit a44c16f and the scripts of commit
8dda550, with no step run by hand. The first two builds, and what each of
them found once routed and extracted, are under Earlier builds.

The patch
=========

flow/eco/patch.py reads both netlists (release 2.0's from its final database)
and cuts them at registers, clock gates, macros and ports. Every endpoint is
compared as a function of the startpoints: 16,384 random patterns first, then
ABC's ``&cec`` in batches of 64 for the endpoints that agree, and a batch that
ABC leaves undecided is halved until each endpoint is proved or, alone and
still undecided, patched. Cones whose structure is the same in both (21,626 of
25,560 shared endpoints) need no proof. The clock tree stage's gate copies are
compared with their originals.

============================================== =========
figure                                         count
============================================== =========
endpoints in both netlists                     25,560
differ in simulation                           20
refuted by ABC after simulation passed them    1 (stop_q)
registers only in the variant                  32
registers only in release 2.0 (kept)           1
cells copied (synthesis buffers left out: 131) 2,494
nets copied                                    2,526
============================================== =========

The 21 changed endpoints are the completion port's bit 16, stop_q, 17 of the
scheduler's decode address registers, its decode access register and bank 5's
address register 1. The 32 new registers are the stall stop's own (stalled,
changed, repeat check, the two compare strobes), two feed group bits, bit 16 of
the completion word, the 16 tag bits 6 and 7 of the engine's result pipeline,
which release 2.0's synthesis removed as unread, and the eight registered lane
compares. Synthesis merged decode_address_q[31] with another address register
in the variant. Release 2.0's register stays, with its own cone, since its
scan output feeds its chain, and nothing functional reads it any more.

Three findings on the way changed the patch's RTL or method:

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

The variant's bench (15 of 15, ``stall_frame_cycles`` 2,099), coverage and
mutants pass on the current patch, with the survivors of
:doc:`mutant_survivors`.

Placement, scan and repair
==========================

flow/eco/apply.tcl adds the patch to the database with every release 2.0 cell
locked. Each new cell starts at the centre of the placed pins it connects to
and is legalized into free sites; fill gives way where a new cell goes. A new
cell may not sit where release 2.0's wiring, which stays as it is, would
short or block it: another net's M1 or V1 over the cell, no free M2 landing
on one of its pins, or another net's M2 within the layer's spacing of the
cell's own M2 (the SDFH flip-flops have M2 pins and obstructions). Such a
cell gets a placement blockage there and is legalized again; the third build
took 14 rounds.

============================================== =========
figure                                         count
============================================== =========
cells added (patch, flip-flops, inverters,     2,703
isolation buffers, repair)
cells removed (left without a load)            80
patch nets (new, rewired or left by a          4,599
removed cell)
isolation buffers                              13
new flip-flops across leaf nets                23 of 32
fill cells taken out / put back in the gaps    12,994 / 1,741
============================================== =========

**Scan.** The 32 new flip-flops are SDFH scan flip-flops, each followed by an
inverter so that its chain stays non-inverting. They stay at their targets,
beside their logic. Each goes into a chain by an assignment that keeps every
chain within one flip-flop of the others (the chains end at 1,281 and one at
1,282, from 1,279 and one 1,280), at the consecutive pair of neighbours
nearest its target. Where two neighbours on one leaf net of the flip-flop's
own clock lie within 15 um, the flip-flop joins their leaf net (9 of 32);
the others join the leaf net of their clock nearest them, and their shift
paths cross leaf nets, as the chains do between their segments, with the
stage's hold repair on them. Their scan wires are up to 151 um long. The
first build kept every new flip-flop inside its neighbours' leaf net and
placed it among their sinks, up to 180 um from its logic; its data nets
stretched so.

**Repair.** The stage's repair sizes and buffers the patch's own cells and
nets only. Every release 2.0 cell is dont_touch, and so is every release 2.0
net whose pins are unchanged or that still has loads of its own, since a load
on a held cell stops the resizer from buffering (RSZ-3006). Of the 1,780
release 2.0 nets that gained new loads, 13 got an isolation buffer beside
their driver that takes the new loads: those whose slew passed 85% of the
320 ps limit and those on which one of release 2.0's own loads had under
60 ps of setup slack. Clock nets are never isolated. The setup repair then
sees every signal wire with 1.25 times the platform's resistance and
capacitance and keeps a margin of 40 ps; the hold repair sees the patch's
wire delays derated to 0.75 and keeps 25 ps.

Paths through new cells after the stage's repair
(build/gpc_stall/eco/reports/new_paths_after_setup_repair_scaled_wires.txt
and new_paths_after_repair.txt)::

    u_scheduler.stalled_q$_SDFFE_PP0P_/D           setup at SS, scaled wires   +40.33 ps
    u_scheduler.decode_address_q[2]$_DFF_P_/D      setup at SS, scaled wires   +40.92 ps
    u_network.lane_differs_q[3]$_SDFF_PP0_/D       setup at SS, scaled wires   +60.35 ps
    u_engine_0.u_tag_delay.stage_q[4][6]/D         hold at FF, derated wires   +21.67 ps

Route
=====

flow/eco/route.tcl routes the patch's nets of two pins or more in a scratch
copy of the patched database. The global router runs first, while every
net's wiring is still there, so that it counts release 2.0's routed wires;
then every other net's wiring is turned into special wiring with the same
shapes, so that the detailed router sees it as fixed metal and changes
nothing else. A session runs the detailed router to iteration 10. If markers
are left, it adds every held net that a marker names to
build/gpc_stall/eco/released_nets.txt and stops, and make starts the next
session, five in all at most, in which those nets lose their wires and are
routed with the patch from the start. flow/eco/splice.py then copies the new
wiring into the patched database, and flow/eco/compare.py compares every
net's wiring and every cell with release 2.0's final database.

Sessions of this build:

======= ========= ========= ========= ======== =========
session nets to   markers   markers   time (s) peak (GB)
        route     after the at its
        (released first     end
        before)   iteration
======= ========= ========= ========= ======== =========
1       4,519 (0) 5,208     69        1,806    32.3
2       4,557     5,124     6         2,411    32.2
        (38)
3       4,561     5,175     0         1,882    32.1
        (42)
======= ========= ========= ========= ======== =========

Session 1's 69 markers named 38 held nets and session 2's six named four
more. The route took 6,098 s (102 minutes) at up to 32.3 GB.

Splice and compare (build/gpc_stall/eco/reports/compare.txt)::

    nets_rerouted                4641
    nets_in_patch_list           4599
    nets_released_for_the_route  42
    nets_rerouted_outside_patch  0
    cells_added                  2703
    cells_removed                80
    cells_moved                  0
    cells_resized                0
    fill_removed                 12994
    fill_added                   1741

Every net whose wiring differs from release 2.0's is on the patch list or
among the 42 released nets, and no release 2.0 cell moved or changed size.
Splice took 12 s and compare 40 s.

Timing and checks after extraction
==================================

On the finished database (``make stall-finish``), signoff was run in two
groups of checks, ``--only slack,electrical,clocks -j 6`` and ``--only
lvs,routing,drc,frozen,bench,goals,placement,equiv -j 4``, side by side:

======================= ====== ==================================================
check                   result items
======================= ====== ==================================================
slack                   FAIL   35 of 36: setup at SS in mode func, below
electrical              PASS   13 of 13
clocks                  PASS   10 of 10
lvs                     PASS   7 of 7: 0 shorts, 0 of 77,975 nets open
frozen                  PASS   6 of 6 (80 removed cells under except)
placement               PASS   4 of 4
bench                   PASS   15 of 15
equiv                   OPEN   5 of 6: 16 registers undecided, signoff/pending
routing                 FAIL   5 of 7: corner spacing, 165 on M2 and 417 on M3
drc                     FAIL   3 of 5 on 112 of 560 windows: corner-to-corner spacing,
                               71 on M2 (M2.S.6) and 145 on M3 (M3.S.6)
goals                   PASS   6 of 6 (cells_added 2,703, stall frame 2,099 cycles)
======================= ====== ==================================================

Hold reads +2.9 ps at FF (``hold_slack_ns`` 0.002934), setup -15.8 ps at
SS.

**Setup at SS** fails by 15.8 ps on 9 endpoints (-75.3 ps in all), every one
a path of release 2.0's own from the network's reset register rst_network
through its reset tree to clock gate enables of the network's column carry.
Release 2.0 has +10.3 ps on the worst of them (OpenROAD on each final
database with its own SPEF, build/gpc and build/gpc_stall). The patch added
no cell to the path, and it lost 25.1 ps so:

======================================== ========== ==========
point of the path                        release    release
                                         2.0 (ps)   2.1 (ps)
======================================== ========== ==========
launch clock at rst_network              299.8      304.6
rst_network QN (load, delay)             10.9 fF,   13.8 fF,
                                         96.7       105.3
place9577 (load, delay)                  24.2 fF,   26.9 fF,
                                         60.4       64.6
arrival at the clock gate's enable       994.6      1,019.5
slack                                    +10.3      -15.8
======================================== ========== ==========

The eight lane compares take their reset from rst_network. The third build's
isolation rule put them behind a buffer (the second build, without it, read
-29.5 ps), but the buffer's input is still a new pin on rst_network's net,
which was therefore routed again around the held wiring, longer than
before; the reset tree's next net picks up coupling to new wires beside it,
and rst_network's leaf clock net, which new flip-flops joined, launches
4.8 ps later. This miss is open (signoff/pending). Two changes for the next
build follow from it and have not been tried: the lane compares may need no
reset of their own, since their strobes are reset and so clear them by the
second cycle of reset (to be shown by the reset simulation and the bench),
which would leave rst_network's net untouched; and a new flip-flop could be
kept off a leaf clock net that launches a path of little slack.

**Routing** fails on corner spacing, and the DRC deck with it (M2.S.6 and
M3.S.6 in the windows it reads): 165 pairs on M2 and 417 on M3
(signoff's routing/violations.txt, for example _000188_ and _049689_ at (135.065, 119.475)
on M2), and every one of the 582 pairs is a patch or released net beside a
held net. The detailed router takes the held nets' special wiring as fixed
metal but does not hold its own wires to the corner spacing rules against
it, so it reported no marker. This is open, and it belongs to the route
method: the next build needs a check of the spliced wiring against these
rules inside the route session, with the held nets that it names released
for the next session as markers' nets are now. OpenROAD's own checker sees
them once the wiring is regular again: ``drt::check_drc`` on the final
database over the box (125, 100) to (140, 125) um took 14 s and gave 65
corner spacing markers, 24 EOL keep-out, 7 metal spacing and 1 EOL spacing,
against 15 EOL keep-out and 4 metal spacing on release 2.0's final database
in the same box, which signoff does not count there.

**Hold** passes at every corner and mode, and so do electrical and clocks.
**lvs** passes, with no short: the third build's placement check keeps the
new flip-flops' M2 clear of held wiring. **equiv** leaves the same 16 engine
syndrome registers undecided as on the second build (open, 'tool:' row in
signoff/pending); the own check flow/check/equiv_points.py proves each of
them:

    register only in the final netlist (judged by signoff, not here): u_scheduler.decode_address_q[31]
    PASS equiv points: 16 of 16 registers that signoff left undecided are proved equal by ABC's &cec

It rejects both of its bad inputs (tests/own_checks/equiv_points_bad.sh).

**Own checks** (``make stall-own-checks``, build/gpc_stall/checks):

======================= ====== =================================================================
check                   result figure
======================= ====== =================================================================
reset                   FAIL   Icarus does not compile the late-flip loop (After this build)
scan                    PASS   16 chains of 1,281 to 1,282 flip-flops shift a 1,298-bit pattern
                               through the final netlist, lengths and order as listed
insertion delay         PASS   217.1 to 328.5 ps at SS, 152.1 to 239.5 ps at FF, both modes
utilization             PASS   45.92% at global placement (release 2.0's floorplan)
SLVT share              PASS   6.12% (4,638 of 75,784 cells), no flip-flop
hold at SRAM inputs     PASS   +10.4 ps at FF, func; 2,336 hold buffers
hold in shift           PASS   +3.5 ps at FF at a scan input
bank-to-engine          PASS   worst cycle 3, +109.4 ps, now the capture registers into the
                               registered lane compare (release 2.0: cycle 4, +137.1 ps)
equiv points            PASS   16 of 16
======================= ====== =================================================================

Stage time and memory
=====================

Stages of release 2.0's rebuild (``make signoff-build``, 8 threads, from
build/times.txt) and of this build of the ECO stage:

=============================== ========== ===========
stage                           time (s)   peak (GB)
=============================== ========== ===========
synthesis                       102        0.5
floorplan                       20         1.0
global placement                723        1.6
detailed placement              63         1.3
clock tree                      411        2.4
clock tree repair               172        2.0
global route                    813        3.5
detailed route                  2,657      38.4
release 2.0's late repair       2,073      41.9
finish, GDS, SPEF, views        541        3.0
variant synthesis               107        0.5
netlist dumps                   40         2.6
patch (simulation and ABC)      196        0.6
apply (place, stitch, repair)   655        7.0
route, three sessions           6,098      32.3
splice and compare              52         2.5
finish, GDS, SPEF, views        566        2.2
=============================== ========== ===========

Release 2.0 took 2 h 6 min to its views and the ECO stage 2 h 9 min to the
variant's views, 4 h 15 min in all before the two signoff runs, which took
56 to 72 minutes each for release 2.0 with the own checks beside them. The
single clean ``make signoff`` of both levels, which is the figure that
counts (doc/design_review.rst, E2), has not been run.

After this build
================

The variant's four-state reset simulation, an own check, did not compile on
this build's RTL: Icarus rejects the late-flip term of the scheduler, an
always_comb loop that indexes the engine's packed result arrays by its loop
variable. The committed patch writes the term as a generate loop with a wire
per engine, and the reset bench now takes the first rate_high frame's pass
count from the model (it stalls after pass 6, within the reset limit of 8)
instead of expecting 8. In a clone of commit 7737cf8 with that patch, the
reset simulation passes (4-edge reset, completion 306108c1, 6 passes) and
``signoff run signoff/gpc.toml --only design,bench,coverage,mutants``, which
there reads the patched tree, passes (runs/mutant_survivors.rst). The new
form synthesizes to a different netlist (Yosys, checked on a scratch copy),
so the database of this record is not the committed patch's: the next build
of the stage starts from it.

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

Layout
======

runs/gpc_stall_layout.png is the third build's routed GDS as
flow/report/layout_picture.py draws it in ``make stall-finish``
(build/gpc_stall/final/gpc_layout.png), the same view as release 2.0's
runs/gpc_layout.png.
