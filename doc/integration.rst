=========================
Integration notes
=========================

These notes are for the SSD controller's top-level team, which places four
copies of ``gpc`` beside the other engines of the ECC cluster. ``gpc`` is one
flat block on one clock, ``clk``, at 893 ps in functional mode. The ports,
stream formats and reset behaviour are in the Laatzen-GPC interface document,
and the design itself is in the specification. The figures here are those of the signed-off block, the sign-off run's
(runs/closure.rst, Sign-off run); the last section says how it was signed
off and what its sign-off leaves out.

Hand-off
========

``make handoff`` writes the whole hand-off into build/gpc/handoff/ from the
final database, and ``make handoff-check`` reads every file back as its user
would and writes what it read to readback.txt in the same folder.

============================ ==================================================
file                         contents
============================ ==================================================
gpc.gds                      layout, streamed by KLayout with the platform's
                             layer map and the kit's cell layouts
gpc.lef                      abstract: pins, supply pins, obstructions
gpc.v                        final netlist, scan stitched, without fill and taps
gpc_func.sdc, gpc_shift.sdc  each mode's constraints, written by OpenSTA from
                             the final database
gpc_SS.lib, _TT.lib, _FF.lib timing models, each written with its corner alone
gpc_SS.spef, _TT, _FF        extracted parasitics (one extraction, see below)
bank_to_engine.txt           the bank-to-engine report at SS
MANIFEST.tsv                 size, SHA-256, make target and source of each file,
                             the database hash and the commit
============================ ==================================================

The SDC files stand alone and name their units (ps, fF), so a session whose
first Liberty is the SRAM's (ns, pF) warns instead of misreading them. Their
port delays are written with ``-reference_pin`` on one internal register clock
pin, which is how the budgets are counted from the mean clock arrival, so the
SDC needs the block's netlist and cannot be applied to the abstract alone.
ASAP7 has one set of extraction rules, so the three SPEF files are the same
extraction. The timing models are written from the functional SDC without its
driving cell, so the clock port's driver is not counted into every arc.

The read-back checks, for each view:

- LEF with the netlist in OpenROAD: a pin for every port and a port for every
  pin, with the same direction, on the edges and layers below, obstructions
  over the core on M1 to M9, and supply pins on M9.
- SDC with the netlist and the kit's Liberty in OpenSTA: only SDC commands,
  no warning on reading, the clock, and a budget on every port.
- Liberty in OpenSTA and Yosys: cell ``gpc`` with every port, a timing arc for
  every port with a budget, and the clock tree path arcs.
- GDS in KLayout: one top cell ``gpc`` whose outline is the LEF's.

The GDS is not checked beyond its cells and outline here, since its DRC and
LVS belong to signoff, and neither the netlist's function nor the models'
delays against the block's own timing are read back.

Outline and pins
================

The die is 199.26 x 278.91 um (55,576 um2), and the core sits 2.16 um inside
it. Pins are placed at a pitch of at least 0.192 um and kept 4 um from the
corners.

====== ===== ========================================================= =====================
edge   layer ports                                                     span along the edge
====== ===== ========================================================= =====================
west   M4    clk, rst_n, s_axis_* (ingest, 199 pins with tready)        103.9 to 141.9 um
east   M4    m_axis_*, cpl_* (egress and completion, 101 pins)          136.9 to 156.1 um
south  M5    scan_in[15:0], scan_out[15:0], scan_en (33 pins)           37.6 to 154.8 um
====== ===== ========================================================= =====================

The eight banks stand in two columns, four on the west edge and four on the
east, with the ports in the gap between the second and third bank of each
column. The abstract obstructs every routing layer over the core, including
M8 and M9, where the block's own straps run, so the top routes no signal over
the block. The obstruction ends at y = 276.77 um, which leaves the 2.14 um
margin along the north edge free of any shape of the block.

Supply
======

VDD and VSS are the block's supply pins, nine M9 straps each, 1.6 um wide at a
21.6 um pitch. Below them the grid has M8 and M7 straps at the same pitch, M6
and M5 straps at 5.4 um, and followpin rails on M1 and M2. The top connects
its grid to the M9 pins. The block's static IR drop, with ideal supplies at the M9 pins and
the workload's activity, is 0.90% on VDD (6.31 mV) and 0.92% on VSS (6.41 mV)
against 2% per rail. The drop of the top's own grid adds to
that, so the top's share of the 2% per rail must be agreed with the top-level
owner.

Clock
=====

``clk`` enters on the west edge, where the root buffer (BUFx24) sits, and runs
on a double-width trunk to the tree at the centre of the core. Every register
and every SRAM clock pin hangs on that one tree, and the banks are clocked
about 40 ps ahead of their strip registers, so their clock pins show a lower
latency than the flip-flops. Measured insertion delay on the final block with
extracted parasitics, SRAM clock pins included (own check of the sign-off run, runs/closure.rst):

====== ========================= =========================
corner mode func                 mode shift
====== ========================= =========================
SS     216.9 to 327.0 ps         216.9 to 327.0 ps
TT     174.9 to 267.4 ps         174.9 to 267.4 ps
FF     151.9 to 238.3 ps         151.9 to 238.3 ps
====== ========================= =========================

Each timing model carries the clock tree path as min and max arcs at its
clock pin, so that the top can balance the four copies and the cluster's
other engines on the same root:

====== ===================== =====================
corner min (rise/fall, ps)   max (rise/fall, ps)
====== ===================== =====================
SS     188.2 / 202.6         296.4 / 318.9
TT     153.7 / 167.3         244.8 / 263.5
FF     135.2 / 147.8         220.0 / 236.3
====== ===================== =====================

The insertion delay budget is 350 ps at every corner and mode. Port budgets
are counted from the mean clock arrival at the registers, so a top that
balances its launch to that mean sees the budgets below.

Reset
=====

``rst_n`` is synchronous: it is sampled on the rising edge of ``clk`` and
has a 400 ps input budget like any other input. Inside, it is registered once
and fanned out to every unit through a register of its own, so the internal
reset follows the pin two cycles late. It must be held low for at least four
rising edges, and ``s_axis_tready`` rises within four cycles after it is
sampled high (interface document, Reset).

Port budgets
============

The budgets below are those of mode ``func``, in ps, and are counted from the
mean clock arrival at the registers. The block drives and is driven as if
through a BUFx2_ASAP7_75t_R, and every output carries 5 fF.

============================================ =========== ========== ==========
ports                                        direction   max        min
============================================ =========== ========== ==========
rst_n                                        input       400        0
s_axis_tdata, s_axis_tuser, s_axis_tlast,    input       400        0
s_axis_tvalid
s_axis_tready                                output      360        0
m_axis_tdata, m_axis_tlast, m_axis_tvalid    output      360        0
m_axis_tready                                input       400        0
cpl_data, cpl_valid                          output      360        0
cpl_ready                                    input       400        0
scan_en, scan_in                             input       400        0
scan_out                                     output      360        0
============================================ =========== ========== ==========

An input budget is the latest arrival after the mean clock arrival that the
block accepts. An output budget is the time left to the logic outside the
block before the capturing edge (the SDC's output delay), so with the 27 ps of
setup uncertainty the block drives its outputs by 893 - 27 - 360 = 506 ps
after the mean clock arrival. The minimum of 0 is the earliest change of an
input, and the hold time that an output leaves outside. In mode ``shift``
(5 ns) every port has 2,000 ps maximum and 0 minimum. ``cpl_data[16]`` is tied
low in the netlist, so its model has no arc.

Scan
====

Full scan is 16 chains of 1,279 or 1,280 flip-flops from ``scan_in[k]`` to
``scan_out[k]``, non-inverting end to end, shifted at 200 MHz (5 ns, mode
``shift``) with ``scan_en`` at 1. The scan enable also opens every clock gate.
The banks are not in the chains. Each chain's order, from input to output, is
in build/gpc/cts/scan_chains.txt, written by the clock tree stage, which
orders the chains a leaf clock net at a time after the tree is built.

SRAM model
==========

The fakeram7_64x256 view has one typical corner, which the flow uses at every
corner with a 10% derate in place of the 5% on other cells. Every figure that
passes through an SRAM pin is therefore an estimate: the bank-to-engine
cycles 1 and 2, the setup and hold at the SRAM inputs, the SRAM clock pins'
insertion delay, and the 1.5 mW per SRAM in the power and IR drop figures.

Bank-to-engine cycles
=====================

The path from a bank's address register to the tile at the engine input is
four cycles. bank_to_engine.txt gives, at SS on the final database with its
extracted parasitics, the worst path of each cycle, the five worst of each,
and the worst slack of each bank. Two wire shares are given for every path.
The first counts only the delay between instances, so a driver's extra delay
under a long wire's load counts as cell delay. The second counts the wires in
full: the same pins and edges are timed again with every signal net cut to its
pin load, and the wire delay is the difference between the two. The second is
the one that answers whether wire rather than logic sets the period.

At SS on the signed-off block's database (own check of the sign-off run,
runs/closure.rst; runs/bank_to_engine.rst explains the report):

===== ============================================== ======= ======= ========= =========
cycle path                                           slack   delay   wire      full wire
===== ============================================== ======= ======= ========= =========
1     bank address register to SRAM address pins     +480.7  241.3   1.7%      7.4%
2     SRAM read to capture register                  +594.3  249.3   3.8%      3.8%
3     capture register to group buffer               +536.3  276.6   15.6%     55.0%
4     network to engine input register               +137.1  663.5   8.9%      39.7%
===== ============================================== ======= ======= ========= =========

Cycle 4 is the worst, and logic sets most of its delay. The group buffers sit
in the network columns beside the banks rather than at the centre, so cycle 3
is mostly wire and cycle 4 carries the wires to the engine.

Sign-off
========

``make signoff`` from a clean checkout gave ``SIGNOFF PASS`` on this block,
with every own check passing, and nothing is listed as open
(runs/closure.rst, Sign-off run). What the sign-off leaves to the top:

- The DRC deck ran on 112 of the die's 560 windows.
- IR drop and power are judged with ideal supplies on the block's M9 pin
  shapes; the top's bumps and its own drop come on top.
- Hold at FF is +3.5 ps at the worst input (s_axis_tdata[178]) on the
  ports' 0 ps minimum budgets, which count from the mean clock arrival at
  the registers. A top whose launch runs earlier than that mean, or whose
  own flat timing reads hold a few ps worse than the block alone, needs its
  own margin there.
- Every figure through an SRAM pin is an estimate (SRAM model, above).

Release 2.1
===========

Release 2.1 adds the stall stop (specification, Passes and classes) as a
functional ECO on release 2.0's routed block. Ports, pin shapes, pin order
and outline are release 2.0's, and no release 2.0 cell moved, so a top that
placed release 2.0 takes release 2.1 in the same place. What changes for the
top-level team:

- Completion bit 16 is ``stalled`` (interface document, Completion). It is
  driven by a flip-flop at the boundary like every other output and has the
  same 360 ps output budget. Release 2.0 ties it to 0, and its timing model
  has no arc on it; release 2.1's model has one.
- A frame that stalls ends (pass limit - passes used) x 528 cycles earlier
  than in release 2.0 (interface document, Frame time), so completion words
  can come sooner after their frames. Frames that converge, and the
  four-pass bound of 3,950 cycles, are unchanged.
- The timing views, the netlist, the SPEF and the GDS are release 2.1's own,
  written from its final database by the same scripts (``make stall-handoff``
  writes build/gpc_stall/handoff/). Insertion delay and the port timing
  move with the new cells and the reloaded leaf clock nets, so the top must
  read release 2.1's views and not reuse release 2.0's.
- The scan chains are 1,281 flip-flops long, one of them 1,282, still
  non-inverting; their order is in build/gpc_stall/eco/scan_chains.txt.
- Reset at the ports (interface document, Reset): when rst_n is first
  sampled low at edge k, s_axis_tready, m_axis_tvalid and cpl_valid are
  cleared at edge k+1, so edge k+1 is the last at which any port can
  transfer. Release 2.0 clears them at edge k+2, together with the units
  behind them, so a beat can still transfer there into a unit in reset.
- A header or configuration beat that aborts a frame is the next frame's
  first beat (interface document, Malformed streams), and s_axis_tready is 0
  from that beat until the aborted frame's completion word has been
  transferred. Release 2.0 discards the aborting beat, and then drops the
  next frame's tiles as tiles before a header.

Release 2.0 has no spare cells: every free site holds fill. A metal-only
ECO, which rewires spare cells without touching the base layers, is
therefore not possible on it, and release 2.1 changes the base layers
wherever a new cell took the place of fill.
