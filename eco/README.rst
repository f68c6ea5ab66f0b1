ECO 1: stall stop
=================

Release 2.1 is release 2.0 with the stall stop (Laatzen-GPC decoder
specification, Passes and classes, Stall stop). Release 2.0's RTL, model,
bench, cases and documents stay as they are, and ``stall.patch`` holds every
change to them: the RTL of the scheduler, network, estimator, egress and top,
the model and its generator, the regenerated and new case sets, the bench,
the specification, the interface document and the design review record.

``make stall-source`` copies the tracked files to build/gpc_stall/src and
applies the patch there with ``patch -p1``. design_paths.py then writes
build/gpc_stall/design.json, the copy's design file with every path taken from
the project's root and the bench pointed at the copy's cases, which
signoff/gpc_stall.toml names. Every other stage of the variant runs in a make
of its own with ``VARIANT=stall`` (``make stall-TARGET``), so the copy's RTL is
synthesized by the same script, and the finish, extraction, GDS, view,
hand-off and check recipes are release 2.0's.

To change the patch, apply it in a clone of the commit that it applies to
(``git apply eco/stall.patch``), edit there, and write it again with
``git add -N`` on the new files and ``git diff > eco/stall.patch`` from that
clone's root.

The netlist change
------------------

The variant's database is made from release 2.0's final database by the
stage in flow/make/stall.mk, six steps that each rerun only when their
inputs' content changes: the patch, its cells placed, its nets routed, the
corner pairs mended, the nets of any pair left routed again, and the timing
repair with the comparison against release 2.0.

============================ ==================================================
step                         does
============================ ==================================================
flow/eco/patch.py            compares both netlists endpoint by endpoint
                             (simulation, then ABC) and writes the cones of
                             the endpoints that changed and of the new
                             registers, copied from the variant's netlist,
                             the release 2.0 registers that the variant's
                             synthesis merged away, and the registers whose
                             cell type in their name changed
flow/eco/leaf_slack.tcl      reads release 2.0's worst register slack on
                             each leaf clock net, from its own extraction
flow/eco/apply.tcl           adds the patch to release 2.0's database with
                             every release 2.0 cell locked and clear of its
                             wiring, removes the cells left without a load and
                             the merged registers (an inverter keeps each
                             one's chain parity), renames registers as the
                             variant names them, stitches the new flip-flops
                             into the scan chains (on leaf clock nets with
                             40 ps of slack or more), puts a buffer in front
                             of the new loads of release 2.0 nets that they
                             overload and of every input port's net, and
                             repairs the patch's own nets on pessimistic
                             wires; a new cell starts at the centre of the
                             placed cells it connects to, and a port's pin
                             counts only for a cell that sees no placed cell;
                             a new cell's own M2 must clear held M2 by the
                             layer's spacing, and by its corner spacing where
                             the two lie diagonally
flow/eco/route.tcl,          routes the patch nets in a scratch copy in which
splice.py                    every other net is held as special wiring, and
                             copies the new wiring back; a session that leaves
                             markers releases the held nets in them (from the
                             second session on, those beside them too) and
                             keeps its own wiring away from them, so the next
                             session routes only the released nets and the
                             patch nets that a marker names or touches
flow/eco/corners.py          checks the patch and released nets' wiring
                             with the router's checker in boxes and mends the
                             corner spacing pairs against held line ends that
                             the router does not see, by extending the patch
                             wire's end; the markers that it cannot clear,
                             and corner pairs between a cell and held wiring,
                             are listed (build/gpc_stall/eco/corner_reports)
                             with the routed nets that they name
flow/eco/unroute.py,         takes the wires off the nets so listed and routes
route.tcl, splice.py,        them again together, as the route step does,
corners.py                   every other net held, so that each pair's two
                             nets are routed as regular wiring that the router
                             checks against each other; the corner step then
                             checks and mends them again, and what it still
                             lists is left for the sign-off routing and DRC
                             checks. With nothing listed the step copies the
                             database unchanged
flow/eco/timing.tcl          swaps cells on paths under 5 ps of setup slack,
                             and drivers of pins over 310 ps of slew, to a
                             faster threshold flavour of the same footprint,
                             timed on an extraction of the routed patch
flow/eco/compare.py          checks that no other net's wiring changed than
                             the patch nets and the release 2.0 nets that a
                             route released or routed again
============================ ==================================================

``make stall-finish``, ``stall-gds``, ``stall-views``, ``stall-handoff`` and
``stall-signoff-level`` then run release 2.0's recipes on the variant's
database, and ``make signoff`` runs both releases from a clean checkout.
runs/eco_stall.rst records the stage's run.
