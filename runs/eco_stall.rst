=====================
ECO 1, stall stop
=====================

Release 2.1 is release 2.0's final database with the stall stop patched in
(specification, Passes and classes). eco/stall.patch changes the RTL in a
copy of the tree, the copy is synthesized by release 2.0's script, and
flow/make/stall.mk turns the difference into a scripted stage on release
2.0's final database (build/gpc/final/gpc_final.odb, SHA-256 352df2749026304c,
rebuilt by ``make signoff-build`` from commit 7737cf8 on this machine).

The stage has been built four times on that database. This record is of the
fourth build, made by
``make VARIANT=stall BUILD=build/gpc_stall build/gpc_stall/eco/gpc_eco.odb``
with 8 threads from the patch of commit 573a92e and the scripts of commit
6227507, with no step run by hand. The earlier builds, and what each of them
found once routed and extracted, are under Earlier builds.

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
same cone in both (no proof needed)            22,317
differ in simulation                           20
refuted by ABC after simulation passed them    1 (stop_q)
registers only in the variant                  32
registers only in release 2.0 (kept)           1
cells copied (synthesis buffers left out: 122) 2,381
nets copied                                    2,413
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

Four findings on the way changed the patch's RTL or method:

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
cell gets a placement blockage there and is legalized again; the fourth build
took 15 rounds.

============================================== =========
figure                                         count
============================================== =========
cells added (patch, flip-flops, inverters,     2,541
isolation buffers, repair)
cells removed (left without a load)            80
patch nets (new, rewired or left by a          4,437
removed cell)
isolation buffers                              12
new flip-flops across leaf nets                23 of 32
fill cells taken out / put back in the gaps    12,348 / 1,664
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
stage's hold repair on them. Their scan wires are up to 149 um long. A leaf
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
on a held cell stops the resizer from buffering (RSZ-3006). Of the 1,780
release 2.0 nets that gained new loads, 12 got an isolation buffer beside
their driver that takes the new loads: those whose slew passed 85% of the
320 ps limit and those on which one of release 2.0's own loads had under
60 ps of setup slack. Clock nets are never isolated. The setup repair then
sees every signal wire with 1.25 times the platform's resistance and
capacitance and keeps a margin of 40 ps; the hold repair sees the patch's
wire delays derated to 0.75 and keeps 25 ps.

Paths through new cells after the stage's repair
(build/gpc_stall/eco/reports/new_paths_after_setup_repair_scaled_wires.txt
and new_paths_after_repair.txt)::

    u_scheduler.stalled_q$_SDFFE_PP0P_/D           setup at SS, scaled wires   +40.70 ps
    u_scheduler.decode_address_q[2]$_DFF_P_/D      setup at SS, scaled wires   +43.76 ps
    u_network.lane_differs_q[0]$_DFF_P_/D          setup at SS, scaled wires   +47.49 ps
    u_engine_0.u_tag_delay.stage_q[4][6]$_DFF_P_/SI  hold at FF, derated wires  +24.12 ps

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
1       4,357 (0) 4,960     74        1,525    32.0
2       4,399     4,788     1         1,636    32.7
        (42)
3       4,400     4,811     1         1,440    32.4
        (43)
4       4,401     4,885     1         1,504    32.9
        (44)
5       4,402     4,845     0         1,611    32.6
        (45)
======= ========= ========= ========= ======== =========

Session 1's 74 markers named 42 held nets. Sessions 2 to 4 each ended with a
single M2 short between a patch net and a held one, each time at another
place (for example _000805_ against eco_net_7 at (129.01, 131.44) um), and
released that net; session 5, the last that make allows, ended clean. The
route took 7,716 s (2 h 9 min) at up to 32.9 GB. Each session routes the
patch from the start, so a residual short costs a whole session.

Splice and compare (build/gpc_stall/eco/reports/compare.txt)::

    nets_rerouted                4482
    nets_in_patch_list           4437
    nets_released_for_the_route  45
    nets_rerouted_outside_patch  0
    cells_added                  2541
    cells_removed                80
    cells_moved                  0
    cells_resized                0
    fill_removed                 12348
    fill_added                   1664

Every net whose wiring differs from release 2.0's is on the patch list or
among the 45 released nets, and no release 2.0 cell moved or changed size.
Splice took 10 s and compare 35 s.

Timing and checks after extraction
==================================

On the finished database, ``make stall-signoff-level`` ran the whole signoff
run of level ``gpc_stall`` (8 threads, ``--record``) with the own checks
beside it, from the main checkout at commit 6227507 with this record's
files still uncommitted. It gave::

    SIGNOFF FAIL gpc_stall (not signed off): 23 passed; failed: rtl, routing, electrical; open: equiv, drc, slack; not applicable: antenna, rebuilt, levels, faults, record

signoff/pending was rewritten for this build while the run went on, and the
run read the third build's list, so rtl, electrical and the new M4 corner
spacing are named failed there; every miss below is now listed as open.

======================= ====== ==================================================
check                   result items
======================= ====== ==================================================
lock, size, structure,  PASS   all items
design, crossings
bench, coverage         PASS   15 of 15, 3 of 3
gatesim                 PASS   24 of 24
mutants                 PASS   2 of 2, the survivors of :doc:`mutant_survivors`
frozen                  PASS   6 of 6 (80 removed cells under except)
placement, lvs          PASS   4 of 4, 7 of 7
grid, power, ir,        PASS   all items
macros, parasitics,
corners
clocks, sdc,            PASS   all items
constrained, exceptions
slack                   OPEN   35 of 36: setup at SS in mode func, -1.8 ps
electrical              FAIL   11 of 13: one scan input's slew at SS, 320.7 ps
equiv                   OPEN   5 of 6: 12 registers differ, 14 unmatched, 47
                               undecided
rtl                     FAIL   5 of 6: 2 registers differ from the RTL
routing                 FAIL   5 of 8: corner spacing, 163 on M2, 371 on M3, 2 on M4
drc                     OPEN   3 of 5 on 112 of 560 windows: M2.S.6 62, M3.S.6
                               148
goals                   PASS   6 of 6 (cells_added 2,541, stall frame 2,099 cycles)
======================= ====== ==================================================

**Setup at SS** misses by 1.8 ps on 2 endpoints, release 2.0's own path from
rst_network to a column carry clock gate's enable (+10.3 ps in release 2.0,
-15.8 ps in the third build; this build's figures are from signoff's
timing report, build/signoff/gpc_stall/timing/func/SS/setup.rpt). The two
changes of this build took back most of the third build's loss:

======================================== ========== ========== ==========
point of the path                        release    third      fourth
                                         2.0 (ps)   build (ps) build (ps)
======================================== ========== ========== ==========
launch clock at rst_network              299.8      304.6      300.9
rst_network QN (load, delay)             10.9 fF,   13.8 fF,   11.7 fF,
                                         96.7       105.3      98.5
place9577 (load, delay)                  24.2 fF,   26.9 fF,   26.4 fF,
                                         60.4       64.6       63.9
arrival at the clock gate's enable       994.6      1,019.5    1,006.1
slack                                    +10.3      -15.8      -1.8
======================================== ========== ========== ==========

rst_network's net has no new pin now, yet both nets of the path still read
more load than in release 2.0. Where that load comes from (coupling to new
wires beside them, or a rerouted neighbour) has not been analysed; it is
open in signoff/pending.

**Electrical** fails on one pin: the scan input of
u_network.g_row_first[5].hard_q[27] sees 320.7 ps of slew at SS in both
modes, against the 320 ps limit. It has not been analysed.

**equiv** no longer leaves only the third build's 16 undecided syndrome
registers. In the scheduler, 12 registers' next states differ from the
resynthesized netlist and 14 are unmatched (decode_address_q bits,
group_q[18] to [20] and [29] to [31], the two check strobes and
decode_access_q[0]), and three registers of the final netlist have no
partner in it: decode_address_q[31], group_q[21] and group_q[22]. The
variant's synthesis of this build names group_q[20] to [23] $_SDFF_PP0_
cells, where release 2.0, and so the final netlist, has $_SDFFE_PP0P_, so
the cause may lie in how the registers are matched rather than in the
logic; that has not been checked. gatesim (24 of 24 runs) and the bench
pass on the final netlist. 47 engine registers are undecided (the 16 syndrome registers,
locator_1_q, locator_2_q and use_locator_1_q). The own check
flow/check/equiv_points.py, run after the signoff run, stopped on the first
unmatched register (line 48 of the run's points.txt is not read by this
check), since it proves undecided registers only; it fails as it should,
and the 47 undecided registers are not proved on this build.

**rtl** (not run on the third build) finds 2 registers whose next states
differ from the RTL: u_scheduler.decode_address_q[31], release 2.0's
register that the variant's synthesis merged with another and that nothing
reads, whose release 2.0 cone the patch keeps, and u_bank_5.addr_q[1], one of
the patch's changed endpoints, not analysed yet.

**Routing** fails on corner spacing as in the third build, with the DRC
deck's M2.S.6 and M3.S.6 in the windows it reads: 163 pairs on M2, 371 on M3
and 2 on M4 (signoff's routing/violations.txt, for example _000188_ and
_050963_ at (134.952, 119.475) um on M2), each a rerouted net beside a held
net's special wiring, which the detailed router does not check corner
spacing against. The route with fixed wiring under Earlier builds was the
attempt to have the router check it.

**Hold** passes at every corner and mode, and so do clocks, lvs (no short),
frozen and placement.

**Own checks** (build/gpc_stall/checks, all passed):

======================= ====== =================================================================
check                   result figure
======================= ====== =================================================================
reset                   PASS   4-edge reset, outputs known 6,209 cycles, rate_high completion
                               306108c1 (6 passes)
scan                    PASS   16 chains of 1,281 to 1,282 flip-flops shift a 1,298-bit pattern
                               through the final netlist, lengths and order as listed
insertion delay         PASS   217.2 to 328.2 ps at SS, 152.1 to 239.1 ps at FF, both modes
utilization             PASS   45.92% at global placement (release 2.0's floorplan)
SLVT share              PASS   5.99% (4,531 of 75,622 cells), no flip-flop
hold at SRAM inputs     PASS   +10.4 ps at FF, func; 2,336 hold buffers
hold in shift           PASS   +3.0 ps at FF at a scan input
bank-to-engine          PASS   worst cycle 4, +132.4 ps (release 2.0: cycle 4, +137.1 ps)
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
variant synthesis               114        0.5
netlist dumps                   38         2.6
patch (simulation and ABC)      190        0.6
release 2.0's leaf slack        65         2.7
apply (place, stitch, repair)   558        7.0
route, five sessions            7,716      32.9
splice and compare              45         2.5
finish, GDS, SPEF, views        566        3.0
=============================== ========== ===========

Release 2.0 took 2 h 6 min to its views and this build of the ECO stage
2 h 35 min to the variant's views, 4 h 41 min in all before the two signoff
runs, which took 56 to 72 minutes each for release 2.0 with the own checks
beside them. That leaves little of the six hours that ``make signoff`` may
take, and the route's five sessions are most of the difference from the
third build: fewer route sessions are the first thing the clean run needs.
The single clean ``make signoff`` of both levels, which is the figure that
counts (doc/design_review.rst, E2), has not been run.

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

Layout
======

runs/gpc_stall_layout.png is the fourth build's routed GDS as
flow/report/layout_picture.py draws it in ``make stall-finish``
(build/gpc_stall/final/gpc_layout.png), the same view as release 2.0's
runs/gpc_layout.png.
