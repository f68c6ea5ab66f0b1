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
