=============================
Laatzen-GPC interface
=============================

The block has one clock, one synchronous reset, an AXI4-Stream sink for the
frame (ingest), an AXI4-Stream source for the corrected tiles (egress), a
valid/ready completion word and the scan ports. Every data input and every
output is registered at the boundary. The ready inputs drive the enables of a
two-entry output buffer directly, so a one-cycle drop of ready loses no beat
(see Egress stream).

Ports
=====

=============== ===== ===== ====== ================================================
port            dir   width edge   meaning
=============== ===== ===== ====== ================================================
clk             in    1     west   functional clock, 893 ps
rst_n           in    1     west   synchronous reset, active low
s_axis_tdata    in    192   west   one tile: {neighbor, soft, hard}
s_axis_tuser    in    2     west   beat kind
s_axis_tlast    in    1     west   last tile of a frame
s_axis_tvalid   in    1     west
s_axis_tready   out   1     west
m_axis_tdata    out   64    east   hard plane of one corrected tile
m_axis_tlast    out   1     east   last tile of a frame
m_axis_tvalid   out   1     east
m_axis_tready   in    1     east
cpl_data        out   32    east   completion word
cpl_valid       out   1     east
cpl_ready       in    1     east
scan_en         in    1     south  shift enable and clock-gate test enable
scan_in         in    16    south  chain inputs
scan_out        out   16    south  chain outputs
=============== ===== ===== ====== ================================================

A transfer happens on a rising edge of clk where valid and ready are both 1.
Both streams are synchronous to clk.

Ingest stream
=============

============ =============== ====================================================
s_axis_tuser beat            tdata fields
============ =============== ====================================================
0            tile            63:0 hard, 127:64 soft read, 191:128 neighbor state
1            header          7:0 tag (other bits ignored)
2            configuration   3:0 pass limit, 8 Chase enable, 27:16 threshold of
                             class 0, 43:32 class 1, 59:48 class 2, 75:64 class 3
                             (other bits ignored)
3            reserved        none (the beat is discarded)
============ =============== ====================================================

A frame is an optional configuration beat, a header beat, and 512 tile beats
in the order of block, tile row and tile column: beat n carries tile (b, tr,
tc) with n = 64b + 8tr + tc. The last tile beat carries s_axis_tlast = 1, and
tlast is ignored on every other kind of beat.

A configuration beat takes effect from the next header on and stays until the
next configuration beat or reset. After reset the pass limit is 8, Chase is
enabled and every threshold is 0 (flag never set). A pass limit of 0 is read
as 1.

s_axis_tready is 1 while the block waits for a header or is loading a frame,
and 0 in reset and from the last tile of a frame until that frame's last
egress beat and completion word have both been transferred. It is 1 again at
the third edge after the later of those transfers. After an aborted frame it
is 0 from the aborting beat until that frame's completion word has been
transferred.

Malformed streams
-----------------

================================== =================================================
case                               outcome
================================== =================================================
tile beat before any header        discarded
reserved beat (tuser 3)            discarded anywhere, not counted as a tile
tlast on tile beat n < 511         the frame is aborted at that beat
header or configuration beat       the frame is aborted and the beat itself is
inside a frame (before tile 511)   discarded; the stream starts again at the next
                                   header
tile 511 without tlast             the frame is decoded normally and its completion
                                   word has the missing-tlast bit set; the beats
                                   that follow are handled as between frames, so
                                   tile beats are discarded until a header and a
                                   configuration beat is applied
================================== =================================================

An aborted frame is not decoded and sends no egress beat. Its completion word
is offered two cycles after the aborting beat and carries the frame's tag,
passes used 0, success 0, the aborted bit 1 and a corrected count of 0.

Egress stream
=============

A decoded frame sends 512 beats in ingest order, each the hard plane of one
tile in the tile bit order (bit 8*row+col). m_axis_tlast is 1 on beat 511.
The block moves a beat at every edge at which m_axis_tready is 1, from tile 0
to tile 511, with no lost cycle after a drop.

Completion
==========

========= ==================================================
cpl_data  field
========= ==================================================
31:24     tag
23:20     passes used (0 to 15)
19        success (the last pass had no flip and no failure)
18        aborted (malformed frame, see above)
17        missing tlast on tile 511
16        0
15:0      corrected count (bit flips applied, all passes)
========= ==================================================

cpl_valid rises when decoding ends, at the same time as the egress begins to
offer the first tile. The completion word and the egress beats are transferred
independently: either ready may be held low until the other interface has
finished, and neither waits for the other. The next frame's first beat is
accepted only after the last egress beat and the completion word have both
been transferred.

Frame time
==========

The frame time is counted from the transfer of the frame's first ingest beat
(configuration or header) to the later of the transfers of its last egress
beat and its completion word, both transfers' cycles included, with both
ready inputs held at 1. A frame that converges in four passes takes at most
2,900 cycles with two engines and at most 3,950 with one, the count that the
trial synthesis chose (requirements, Throughput and Size). The signoff goal
``bench_four_pass_cycles`` holds the block to 3,950.

Reset
=====

rst_n is sampled on the rising edge. When it is first sampled low at edge k,
the internal reset acts at edge k+2 and clears every register of the block
except the SRAM contents. rst_n must be held low for at least 4 rising edges.

- s_axis_tready, m_axis_tvalid and cpl_valid read 0 from edge k+3 until
  after rst_n is sampled high again. Each port can transfer at edges k, k+1
  and k+2, the last of them while the logic behind it is already in reset.
- A frame in flight is lost. Ingest beats that transfer at edges k to k+2 are
  dropped, including a following frame's header or configuration beat, and an
  egress beat or the completion word can still move at those edges. No later
  egress beat or completion word is sent for the frame.
- s_axis_tready rises within 4 cycles after rst_n is first sampled high, and
  the first beat offered then is accepted.
- The configuration returns to its reset values.

Scan
====

In mode ``shift`` (scan_en = 1) the 16 chains run from scan_in[k] to
scan_out[k]. In mode ``func`` scan_en must be 0. The RTL ties scan_out to 0,
since the chains are stitched after placement. In the final netlist scan_out
follows the last flip-flop of its chain in both modes, and its value in
``func`` carries no meaning.
