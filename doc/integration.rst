=========================
Integration notes
=========================

These notes are for the SSD controller's top-level team, which places four
copies of ``gpc`` beside the other engines of the ECC cluster. The ports, the
stream formats and the reset behaviour are in the Laatzen-GPC interface
document. The block is not yet signed off, and the README lists what is open.

Hand-off views
==============

``make views`` writes every view under build/gpc/views/ from the final
database.

============================ ===============================================
view                         notes
============================ ===============================================
gpc.gds                      streamed by KLayout with the platform's layer map
gpc.lef                      abstract, pins on M4 and M5, obstructions M1 to M7
gpc_SS.lib, _TT.lib, _FF.lib each written in a session with one corner loaded
gpc.v                        final netlist, scan stitched
gpc_SS.spef, _TT, _FF        extracted parasitics
gpc_func.sdc, gpc_shift.sdc  the block's own constraints, by mode
============================ ===============================================

The Liberty views are written from an SDC without a driving cell, so the
clock port's driver is not counted into every arc. Views whose figures rest on
the SRAM's typical-only model are estimates.

Placement at the top
====================

The die is 199.26 x 278.91 um. The ingest (``s_axis_*``), ``clk`` and
``rst_n`` sit on the west edge, the egress and completion on the east edge,
and the scan ports on the south edge. Signals use M2 to M7, so the top can
route over the block on M8 and M9 only where the block's straps leave room.

Clock
=====

``clk`` enters on the west edge, where the root buffer sits. The insertion
delay budget is 350 ps at SS, SRAM clock pins included, so that the block
balances with the cluster's other engines on the same root. Port budgets are
counted from the mean clock arrival at the registers. The banks are clocked
ahead of their strip registers, so their clock pins show a lower latency
than the flip-flops.

Timing levels
=============

``gpc`` is the project's only hardened level and has no hardened block inside
it, so signoff times it flat from its own database and extracted parasitics.
The specification's own script for flat timing across a hierarchy has nothing
to cover here and is not written; the top-level team times the four copies
flat at its own level.

Power
=====

VDD and VSS straps on M9 run at a 21.6 um pitch and are the block's supply
pins. The static IR drop is budgeted at 2% per rail for the block alone,
with 1.5 mW per SRAM. The drop of the top's own grid adds to that, so the
top's share of the 2% per rail must be agreed with the top-level owner.

Test
====

Full scan is 16 chains of 1,279 or 1,280 flip-flops, from ``scan_in[k]`` to
``scan_out[k]``, non-inverting end to end. Shift at 200 MHz with
``scan_en`` at 1. The banks are not in the chains. ``scan_en`` also opens
every clock gate.
