====
Runs
====

One row for each run of the flow that decided something. Slacks are at SS
with derates and uncertainty in, in ps; hold is at FF once the tree exists.
Area is OpenROAD's design area (report_design_area): the standard cells with
the eight banks, which take 8 x 33.25 x 46.8 = 12,449 um2 of it. signoff's
``cell_area_um2`` counts the standard cells alone (14,165 um2 on the second
pass, against 26,702 - 12,449 = 14,253 here; the 88 um2 between the two was
not traced).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - two engines, first placement
     - 3b072b4 + edits
     - detailed placement
     - -217.6
     - -3,750
     - not run
     - not run
     - not run
     - 16,741 (synthesis)
     - :doc:`place_two_engines`
   * - one engine, first placement
     - 2a78497
     - detailed placement
     - -30.3
     - -125.3
     - not run
     - not run
     - not run
     - 24,732 (placed)
     - :doc:`place_one_engine`
   * - one engine, first clock tree
     - 2a78497
     - clock tree and repair
     - +2.3
     - 0
     - -13.0 (FF)
     - not run
     - not run
     - 26,711 (placed, after repair)
     - :doc:`cts_one_engine`
   * - one engine, first global route
     - 2a78497
     - global route (stopped with overflow)
     - +2.3 (clock tree)
     - 0
     - -13.0 (FF)
     - 162 (160 on M6)
     - not run
     - 26,711
     - :doc:`route_one_engine`
   * - clock gates at the leaves
     - 9ecd9e7
     - clock tree and repair
     - +0.9
     - 0
     - +9.4 (FF)
     - not run
     - not run
     - 26,592 (placed, after repair)
     - :doc:`cts_gate_copies`
   * - first full pass
     - 6fe8971
     - detailed route (one iteration), GDS, signoff run
     - +3.3 (extracted)
     - 0
     - +1.3 (FF, extracted)
     - 0
     - 50,383 router markers
     - 26,686 (global route, after repair)
     - :doc:`first_pass`
   * - second pass, placement for routability
     - 2c6d5fd
     - detailed route (first iteration only, stopped)
     - +2.2 (global route)
     - 0
     - +7.9 (FF, global route)
     - 0
     - 44,391 router markers after iteration 0
     - 26,693 (global route, after repair)
     - :doc:`second_pass`
   * - second pass, clock gate outputs on the default rule
     - f763c84
     - detailed route to no marker, ECO, GDS, signoff run
     - +4.3 (signoff, extracted; -0.3 before the ECO)
     - 0
     - +8.2 (signoff, extracted; -5.9 before the ECO)
     - 0
     - 0 router markers; no DRC rule fails
     - 26,702 (routed)
     - :doc:`second_pass`
   * - closure run: gate copies bounded by spread, chains ordered by clock net
     - 377738d, with 9885854, 14ad9ed and 965133d
     - ``make signoff`` from a clean clone: route, ECO (no repair), GDS, views, signoff run (FAIL, then OPEN with the misses listed), own checks
     - +4.2 (extracted)
     - 0
     - +0.5 (FF, extracted)
     - 0
     - 0 router markers
     - 26,299 (routed)
     - :doc:`closure`
   * - second closure run: scripted ECO (slew repair, two clock gates mirrored, DRT-1231 net rerouted)
     - c235abc to the route, 5327dd1 and e89b3e8 from the ECO
     - ``make signoff`` from a clean clone: route, ECO, GDS, views, signoff run (FAIL: hold at FF -0.6 ps on rst_n, V1.S.2, and stale pending rows), own checks (pass)
     - +4.5 (signoff, extracted)
     - 0
     - -0.6 (FF, signoff, extracted)
     - 0
     - 0 router markers; signoff routing passes; DRC deck 1 marker (V1.S.2)
     - 26,300 (routed)
     - :doc:`closure`
   * - sign-off run: ECO hold margin 3 ps, V1.S.2 clock gate moved one site
     - 6902831 (stages), 9bad6b6 (signoff run)
     - ``make signoff`` from a clean clone: route, ECO, GDS, views, signoff run (PASS), own checks (pass); ``signoff run --release`` from the main checkout on the same build
     - +4.5 (signoff, extracted)
     - 0
     - +3.5 (FF, signoff, extracted)
     - 0
     - 0 router markers; signoff routing and DRC deck pass
     - 26,300 (routed)
     - :doc:`closure`
   * - ECO 1, stall stop, first build (release 2.1)
     - 9fd65bf to the repair, ec7b585 route (four sessions by hand)
     - patch, placement, scan stitching and repair of the patch's nets; route of the patch's nets with every other net held; splice and compare
     - -96.8 (signoff, extracted; 18 endpoints)
     - -665.6
     - -14.1 (FF, signoff, extracted)
     - 0
     - 0 router markers; 4,963 nets rerouted, none outside the patch list and the 51 released nets
     - 26,636 (2,990 cells added, 80 removed)
     - :doc:`eco_stall`
   * - ECO 1, second build
     - 1ea430d, by make
     - lane compare strobes at the lane's end, new flip-flops at their logic, held nets with new loads isolated on slew
     - -29.5 (signoff, extracted; 23 endpoints)
     - -308.4
     - met (FF, signoff, extracted)
     - 0
     - 0 router markers; 4,633 nets rerouted; signoff lvs: 18 shorts under held M2
     - 2,692 cells added, 80 removed
     - :doc:`eco_stall`
   * - ECO 1, third build
     - patch a44c16f, scripts 8dda550, by make
     - new cells clear held M2; isolation on slack too; setup repair on scaled wires
     - -15.8 (signoff, extracted; 9 endpoints, release 2.0's own reset paths)
     - -75.3
     - +2.9 (FF, signoff, extracted)
     - 0
     - 0 router markers; 4,641 nets rerouted, none outside the patch list and the 42 released nets; signoff lvs passes
     - 26,645 (2,703 cells added, 80 removed)
     - :doc:`eco_stall`
   * - ECO 1, fourth build
     - patch 573a92e, scripts 6227507, by make
     - lane compares without their own reset; no new flip-flop on a leaf net with under 40 ps; whole signoff run (FAIL: rtl, routing, electrical; open: equiv, drc, slack)
     - -1.8 (signoff, extracted; 2 endpoints, release 2.0's own reset path)
     - -3.6
     - +2.3 (FF, signoff, extracted)
     - 0
     - 0 router markers after five sessions; 4,482 nets rerouted, none outside the patch list and the 45 released nets; signoff lvs passes; corner spacing 163 M2, 371 M3, 2 M4
     - 2,541 cells added, 80 removed
     - :doc:`eco_stall`
   * - ECO 1, fifth build
     - patch 573a92e, scripts dc4cd17, by make to the corner repair, then by hand
     - merged register removed, 7 registers renamed, threshold swaps after extraction, corner repair (stopped on one marker); whole signoff run (FAIL: routing; open: equiv, drc)
     - +7.3 (signoff, extracted)
     - 0
     - +2.6 (FF, signoff, extracted)
     - 0
     - 0 router markers after four sessions; 4,506 nets rerouted, none outside the patch list and the 50 released nets; signoff lvs passes; corner spacing 168 M2, 355 M3, 1 M4, 1 M5
     - 2,549 cells added (7 renamed), 96 removed
     - :doc:`eco_stall`
   * - ECO 1, sixth build
     - patch 4846a6f (port mends), scripts 6650279, 14ed25d and d82dda6, by make to the corner repair, then by hand
     - release 2.0 rebuilt on this machine (final database byte for byte the same, release run PASS); route keeps each session's wiring; corner repair stopped on 4 markers; whole signoff run (FAIL: routing, drc, slack, electrical; open: equiv)
     - -219.8 (signoff, extracted; s_axis_tvalid to the ingest's mode register)
     - -440.5
     - +2.1 (FF, signoff, extracted)
     - 0
     - 0 router markers after five sessions (66 minutes); 4,991 nets rerouted, none outside; corner spacing 1 M3; port_buffers fails on cpl_ready and m_axis_tready
     - 2,873 cells added (7 renamed), 161 removed
     - :doc:`eco_stall`
   * - ECO 1, seventh build
     - patch and scripts 41ea8f3, by make
     - kit buffers on the ingest's count compare and increment; port-side cells and isolation buffers at their logic, every input port's net isolated; corner repair lists what it cannot clear; whole signoff run (FAIL: routing; open: equiv)
     - +5.1 (signoff, extracted)
     - 0
     - +3.0 (FF, signoff, extracted)
     - 0
     - 0 router markers after three sessions (57 minutes); 5,099 nets rerouted, none outside the patch list and the 55 released nets; signoff lvs and drc pass; corner spacing 1 M2, 2 M3
     - 2,851 cells added (7 renamed), 192 removed
     - :doc:`eco_stall`
   * - ECO 1, eighth build (make signoff)
     - make signoff started at 38c83f3, ECO stage scripts 6bb8085, signoff run of the variant again from 0227347
     - release 2.0 rebuilt byte for byte (SIGNOFF PASS gpc); new cells clear held M2 by corner spacing; nets of the four corner pairs left routed again together; whole signoff runs (variant: see the record)
     - +6.7 (signoff, extracted)
     - 0
     - +3.1 (FF, signoff, extracted)
     - 0
     - 0 router markers after five sessions (64 minutes) and the route again of 7 nets; 4,834 nets rerouted, none outside the patch list and the 49 released; signoff routing and drc find no marker
     - 2,737 cells added (7 renamed), 161 removed
     - :doc:`eco_stall`
