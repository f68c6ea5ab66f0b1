=====================
ECO 1, stall stop
=====================

Release 2.1 is release 2.0's final database with the stall stop patched in
(specification, Passes and classes). eco/stall.patch changes the RTL in a
copy of the tree, the copy is synthesized by release 2.0's script, and
flow/make/stall.mk turns the difference into a scripted stage on release
2.0's final database (build/gpc/final/gpc_final.odb, SHA-256 352df2749026304c,
rebuilt by ``make signoff-build`` from commit 7737cf8 on this machine). This
record is of that stage as run by
``make VARIANT=stall BUILD=build/gpc_stall build/gpc_stall/eco/gpc_eco.odb``
with 8 threads, with the scripts of commit 9fd65bf and the route changes
described under Route.

The patch
=========

flow/eco/patch.py reads both netlists (release 2.0's from its final database)
and cuts them at registers, clock gates, macros and ports. Every endpoint is
compared as a function of the startpoints: 16,384 random patterns first, then
ABC's ``&cec`` in batches of 64 for the endpoints that agree, and a batch that
ABC leaves undecided is halved until each endpoint is proved or, alone and
still undecided, patched. Cones whose structure is the same in both (22,338 of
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
cells copied (synthesis buffers left out: 242) 2,843
nets copied                                    2,875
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

A first patch reused release 2.0's nets inside the cones wherever simulation
and ABC found an equal net (2,707 cells against 3,062). Placed and repaired,
it left the repeat test -167 ps short at SS, because it hung the test on
release 2.0's count adder, which is sized for its own register. The cones are
now copied whole, and that version met every new path at placement.

A second finding came from the first placement: the plane compare of the
first patch (512 marks against the capture registers of eight lanes, OR-ed in
one cycle) was -2,347 ps at SS before repair and -582 ps after. The patch now
registers each lane's compare beside its bank (specification, Passes and
classes), and the repeat test reads the registered result of the last compare
one cycle later, still in time for the decision. The variant's bench (15 of
15, ``stall_frame_cycles`` 2,099), coverage and mutants pass on it.

Placement and scan
==================

flow/eco/apply.tcl adds the patch to the database with every release 2.0 cell
locked. Each new cell starts at the centre of the placed pins it connects to
and is legalized into free sites. Fill gives way where a new cell goes: 12,714
of release 2.0's fill cells were taken out and 1,901 put in the gaps left over.
The stage's repair sizes and buffers only the patch's own cells and nets, with
every release 2.0 cell and net dont_touch.

============================================== =========
figure                                         count
============================================== =========
cells added (patch, flip-flops, inverters,     2,990
repair)
cells removed (left without a load)            80
patch nets (new, rewired or left by a          4,912
removed cell)
============================================== =========

The 32 new flip-flops are SDFH scan flip-flops. Each goes into one of the
shortest chains, between two neighbours on a leaf clock net of the ungated
register tree, and joins that leaf net, with an inverter after it. Since 32
is more than the 15 chains of 1,279, every chain takes two: the chains end at
1,281 and the 1,280 chain at 1,282, each non-inverting. Chains 0 and 3 have no
leaf net of the ungated tree, so their four new flip-flops join the nearest
ungated leaf net, and their shift paths cross from their neighbours' leaf
nets. A new flip-flop sits among its leaf net's sinks, not at the centre of
its data pins, so that no leaf net stretches. Its data nets stretch instead,
up to 150 um for the engine's tag bits, whose pipeline has the slack.

Timing of the paths through new cells after the stage's repair, on placement
parasitics (build/gpc_stall/eco/reports/new_paths_after_repair.txt)::

    u_network.lane_differs_q[4]$_SDFF_PP0_/D   setup at SS   +0.44 ps
    u_scheduler.stalled_q$_SDFFE_PP0P_/D       setup at SS   +1.75 ps
    u_engine_0.u_tag_delay.stage_q[3][7]/D     hold at FF    +18.47 ps

Route
=====

flow/eco/route.tcl routes the patch's 4,832 nets of two pins or more in a
scratch copy of the patched database, in which every other net's wiring is
turned into special wiring with the same shapes, so that the detailed router
sees it as fixed metal and changes nothing else.

============================================== ========= ============ ==========
try                                            markers   markers      peak
                                               after the after the    memory
                                               first     last
                                               iteration iteration
============================================== ========= ============ ==========
global route after the nets were held          9,661     7,495 (50%   30.6 GB
                                                         of the 2nd,
                                                         stopped)
global route before the nets are held          4,309     66 twice,    32.0 GB,
                                                         then 46      44.3 GB in
                                                                      the last
============================================== ========= ============ ==========

In the first try the global router gave every layer its whole capacity
(M2 695,576 against 695,704 in release 2.0's own global route), since it does
not count special wiring, and the detailed router met the held wires only
when it got there. Run before the nets are held, it counts their routed wires
(M2 480,808) and routes only the patch nets. The detailed router then stopped
at 66 markers for two iterations, mostly M2 shorts at new cells' pins under
held wires, and its next iteration, with larger boxes, took 11.5 minutes and
44.3 GB of the machine's 47 GB for 46 markers. That run was stopped there.

A session of the route now runs the detailed router to iteration 10. If
markers are left, it adds every held net that a marker names to
build/gpc_stall/eco/released_nets.txt and stops, and make starts the next
session, three in all at most, in which those nets lose their wires and are
routed with the patch from the start, as release 2.0's own ECO stage does
after DRT-1231. The compare step counts the released nets apart from the
patch list. A first form of this, which released the nets and routed again
in the same session, stopped with DRT-0218 (guides not connected), since the
second global route left the routed patch nets' guides unusable.

The sessions of this build were run by hand with make's environment, each
with the script as it stood then:

======= ========== ========= ========= ======== =========
session iteration  nets      markers   time (s) peak (GB)
        limit      released  at its
                   before it end
======= ========== ========= ========= ======== =========
1       5          0         93        1,896    32.6
2       7          41        21        1,528    32.9
3       10         48        3         1,721    32.7
4       10         51        0         1,686    33.1
======= ========== ========= ========= ======== =========

Session 1's time includes a second round in the same session that stopped
with DRT-0218. Session 3 ended with three M2 shorts, each between a patch net
and a held net (one of them a gated clock leaf net), so make's cap on
sessions was raised from three to five, and session 4 released those three.
At about 28 minutes a session, five sessions would add over two hours to
``make signoff``.

Session 1 named 36 held nets, and five more whose names hold escaped
brackets, which its Tcl list reading dropped and which the committed script
reads. Its release list was written from its marker report by the committed
rule before session 2. Of session 2's 21 markers, 14 were between a patch net
and a held net, with 7 held nets named, and the rest between patch nets.

Stage time and memory
=====================

Stages of release 2.0's rebuild (``make signoff-build``, 8 threads, from
build/times.txt) and of the ECO stage:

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
variant synthesis               109        0.5
netlist dumps                   38         2.6
patch (simulation and ABC)      179        0.6
apply (place, stitch, repair)   423        7.0
=============================== ========== ===========

Release 2.0 took 2 h 7 min to its views. The route of the patch is timed
under Route.

Splice and compare
==================

flow/eco/splice.py copied the wiring of 4,883 nets (the patch nets of two
pins or more and the released nets) into the patched database, and
flow/eco/compare.py then compared every net's wiring and every cell with
release 2.0's final database (build/gpc_stall/eco/reports/compare.txt)::

    nets_rerouted                4963
    nets_in_patch_list           4912
    nets_released_for_the_route  51
    nets_rerouted_outside_patch  0
    cells_added                  2990
    cells_removed                80
    cells_moved                  0
    cells_resized                0
    fill_removed                 12714
    fill_added                   1901

Every net whose wiring differs is on the patch list or among the 51 released
nets, and no release 2.0 cell moved or changed size. The detailed router left
no marker and the antenna check none on the patch nets. Splice took 8 s and
compare 40 s.

The finish stage (``make VARIANT=stall BUILD=build/gpc_stall
build/gpc_stall/final/gpc_final.odb``, which took the hand-run ECO database
as up to date) passed its placement, macro, supply and routed-net checks and
reports a design area of 26,636 um2 (50% utilization, against 26,300 um2 for
release 2.0).

``signoff run signoff/gpc_stall.toml --only frozen -j 4`` on the finished
database then gave::

    PASS  frozen       6 of 6 items passed, 178 s
            note: placement: frozen.except allows 80 changes
    figures: cells_added=2990 cells_removed=80 cells_resized=0 cells_moved=0 nets_rerouted=4963

A first run also listed ``FILLER_*`` under except and failed on it, since
signoff does not count fill as placement; the entry is gone. cells_added is
inside its goal of 3,200, which the goals check of a whole run has still to
judge.

After extraction (``make`` of the variant's SPEF and GDS),
``signoff run signoff/gpc_stall.toml --only slack -j 12`` gave::

    fail setup/func/SS: -0.0968 ns, u_scheduler.check_row_q/QN to u_network.lane_differs_q[3]/D; 18 of 44548 endpoints miss, by 0.6656 ns in all
    fail hold/func/FF: -0.01408 ns, u_bank_2.wdata_q[22]/QN to u_network.lane_differs_q[6]/SI; 2 of 44548 endpoints miss
    fail hold/shift/FF: -0.01408 ns, the same path
    figures: period_ns=0.893 setup_slack_ns=-0.0968 hold_slack_ns=-0.01408

So the new paths that met at placement by under 1 ps miss by 97 ps once
routed and extracted: the compare strobe's fan-out from the scheduler to the
eight lanes, whose repair buffers were placed on estimates. The hold miss is
the scan link into a flip-flop that joined a leaf net across from its chain
neighbours' (Placement and scan). Both are open, and the fix is the next
work: repair of the patch's nets on the routed database, as a scripted step.

Not run on this database yet: views, the whole signoff
run of level ``gpc_stall`` and its own checks (scan shift, floorplan and scan
check, insertion delay, SLVT share, hold at the SRAM inputs and in shift,
reset simulation, bank-to-engine), timing on extracted parasitics, and the
hand-off. The timing figures above are on placement parasitics only.
