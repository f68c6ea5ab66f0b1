=================================
Laatzen-GPC decoder specification
=================================

Laatzen-GPC decodes one staircase product-code frame at a time for the soft
read-retry path of an SSD controller. It is hardened as one flat ASAP7 block,
``gpc``, on one clock ``clk`` of 893 ps at the SS corner (0.63 V, 100 C), with
eight fakeram7_64x256 banks. The controller carries four instances. This
document is the plan of record: it fixes the code, the decoding rules, the
pipeline, the floorplan and the clocking. The ports, the stream formats and
the behaviour seen at the ports are in the interface document (Laatzen-GPC
interface).

Frame and code
==============

A frame is eight blocks B1 to B8 of 64 x 64 bits. B0 is all zeros and is
never stored. Bit (R, C) of a block is row R, column C, both 0 to 63.

Row r of block i, placed after column r of block i-1, is one codeword of a
(128,112) BCH code, so a frame has 512 codewords and every bit of B1 to B7
lies in two of them. Position p of codeword (i, r) is

======== ===========================
p        bit
======== ===========================
0..63    B(i-1) bit (p, r)
64..127  B(i) bit (r, p-64)
======== ===========================

The code is the (255,239) two-error-correcting BCH code over GF(2^8),
shortened to 128 positions. The field is built on x^8+x^4+x^3+x^2+1 (0x11D)
and alpha = x (0x02) is primitive. Position p is the coefficient of
x^(127-p), so the codeword polynomial is

    c(x) = sum over p of c_p x^(127-p)

and the 16 parity bits sit at positions 112 to 127, which are columns 48 to 63
of B(i). The generator is m1(x) m3(x), the minimal polynomials of alpha and
alpha^3. A frame that leaves the encoder has every codeword divisible by it.

The syndromes are S1 = c(alpha) and S3 = c(alpha^3). Position p contributes
alpha^(127-p) to S1 and alpha^(3(127-p)) to S3.

Storage
=======

Each block is cut into 8 x 8 tiles. Tile (b, tr, tc) of block index b (0 to 7
for B1 to B8) holds rows 8tr to 8tr+7 and columns 8tc to 8tc+7. Bit 8*row+col
of a tile plane is the bit at tile row ``row`` and tile column ``col``. A bank
word holds one tile:

=========== =====================================================
word bits   plane
=========== =====================================================
63:0        hard decision
127:64      soft read (1 means the soft read disagreed)
191:128     neighbor state
255:192     flip mark (the bit's latest decode flipped it)
=========== =====================================================

Tile (b, tr, tc) is stored in bank (tr + tc) mod 8 at address {b, tr} (b in
bits 5:3). A tile row or a tile column touches each bank exactly once, so one
read of all eight banks returns either eight rows of a block or eight columns
of its predecessor. The flip mark is written 0 at ingest. The soft-read and
neighbor planes never change after ingest, but because the SRAM has no write
mask every write-back carries them along.

Decoding one codeword
=====================

Reliability keys
----------------

A stored bit's class is c = 2*soft + neighbor (0 to 3). The estimator's
current table gives each class a reliability rel[c] (0 to 3, a permutation,
0 the least reliable) and an erasure flag flag[c]. The bit's erasure mark is
its stored flip mark AND flag[c]. Its search key is

    key = 4*(1 - mark) + rel[c]

so a marked bit (key 0 to 3) is always less reliable than an unmarked one (4
to 7). The 64 B0 positions of a block-1 codeword have key 8 and hard value 0.

Least reliable positions
------------------------

The first least reliable position p1 is the position with the smallest key,
the lowest position winning a tie. The second, p2, is the smallest of the
other 127 by the same rule. Because a block-1 codeword still has 64 stored
positions of key 7 or less, p1 and p2 never fall in B0.

Test patterns
-------------

Pattern 0 flips nothing, pattern 1 flips p1, pattern 2 flips p2 and pattern 3
flips both. Let T be a pattern's test set. Its syndromes are S1 and S3 with
the contributions of the positions in T added. Each pattern is decoded by the
direct two-error solution:

- S1 = 0 and S3 = 0: no error (E is empty).
- S1 != 0 and S3 = S1^3: one error with locator X1 = S1.
- S1 != 0 and S3 != S1^3: let c = (S1^3 + S3) / S1^3. If the trace of c
  is 1 the pattern fails. Otherwise y0 is the root of y^2 + y + c = 0 whose
  bit 0 is 0 (the two roots differ only by 1, and the solution is a fixed
  linear map of c), and the locators are X1 = S1 y0 and X2 = X1 + S1.
- S1 = 0 and S3 != 0: the pattern fails.

A locator X maps to position p = 127 - log(X), with log(X) in 0 to 254. The
pattern fails if log(X) > 127 (outside the shortened code) or, in block 1, if
p < 64 (a B0 position). E is the set of these positions.

The pattern's flip set is F = T xor E (a position in both is not flipped) and
its metric is the sum of the keys of the positions in F. Among the patterns
that do not fail, the one with the smallest metric wins, and a tie goes to the
lower pattern number. The winner's F is applied to the hard plane. If every
pattern fails, the codeword fails and nothing is flipped. With Chase disabled
only pattern 0 is tried. A codeword whose syndromes are both zero is left
alone, since pattern 0 then has metric 0 and wins every tie.

Every stored position of the codeword gets its flip mark rewritten: 1 if the
position is in the applied F, 0 otherwise. A failed codeword and a codeword
with zero syndromes clear them.

A worked example is given below, computed by the reference model.

Passes and classes
==================

A pass decodes the blocks in the order 1, 3, 5, 7, 2, 4, 6, 8, and all 64
codewords of a block. The codewords of one block share no bit, and two blocks
adjacent in that order share no stored block, so the result is the same as
decoding the codewords one after another in that order, each seeing every
earlier write-back. The reference model decodes exactly so.

The table for pass 1 is fixed: rel[c] = 3 - c (class 3 least reliable) and
every flag clear. During a pass the estimator counts, for each class, the
flips applied to bits of that class (count[c], at most 2,048). A bit that its
row codeword and its column codeword both flip in one pass counts twice. At the end of the pass
the classes are ranked by count: the class with the most flips gets rel 0, and
classes with equal counts keep their order from the previous table. flag[c] is
set when threshold[c] is not 0 and count[c] >= threshold[c]. The counts are
then cleared.

For example, with the pass-1 table and counts (0, 0, 0, 0) the table is
unchanged, and with counts (0, 0, 0, 5) it is unchanged too, because class 3
already had rel 0 and the tied classes 0, 1 and 2 keep their order. With
counts (7, 0, 0, 5), class 0 gets rel 0, class 3 rel 1, class 2 rel 2 and
class 1 rel 3.

A pass with no flip and no failed codeword ends the frame with success 1.
Otherwise, when the number of passes run equals the pass limit, the frame ends
with success 0. Passes used counts every pass run, the clean one included. The
corrected count is the number of bit flips applied over all passes (a bit
flipped in two passes counts twice). It is at most 15 x 2,048, so it never
saturates its 16 bits.

Architecture
============

Units
-----

============ =============== ==================== ===========================================================
unit         module          instance             job
============ =============== ==================== ===========================================================
ingest       gpc_ingest      u_ingest             stream sink, configuration and header beats, tile writes
bank         gpc_bank        u_bank_0..u_bank_7   SRAM wrapper with address, capture and write-data registers
network      gpc_network     u_network            group buffers, rotation and transpose, flip apply
engine       gpc_engine      u_engine_0..         syndromes, least-reliable search, four Chase decodes
estimator    gpc_estimator   u_estimator          per-class flip counts, ranking, erasure flags
scheduler    gpc_scheduler   u_scheduler          pass, block and group order, bank slots, frame control
egress       gpc_egress      u_egress             corrected tiles out, completion word
============ =============== ==================== ===========================================================

The SRAM is instantiated only in ``gpc_sram``, the kit's ICG only in
``gpc_clock_gate``. ``NUM_ENGINES`` (1 or 2) sets the engine count.

Engine interface
----------------

The engine takes one codeword per cycle and answers a fixed ``LATENCY`` of 8
cycles later. Its input register is the end of the bank-to-engine path.

================= ===== ======================================================
port              width meaning
================= ===== ======================================================
in_valid          1     a codeword is presented
in_hard           128   hard value of position p at bit p
in_key            512   key of position p at bits 4p+3:4p
in_block1         1     block-1 codeword (B0 positions may not be flipped)
in_chase          1     Chase enabled
in_tag            8     passed through unchanged
out_valid         1     result, LATENCY cycles after in_valid
out_tag           8     in_tag of that codeword
out_fail          1     every pattern failed
out_flip_valid    4     which of the four flip slots are used
out_flip_pos      28    flip slot k at bits 7k+6:7k, a position 0 to 127
out_flip_rel      8     rel bits (key bits 1:0) of flip slot k at bits 2k+1:2k
================= ===== ======================================================

Because rel is a permutation of the classes, the estimator finds a flipped
bit's class from its rel bits through the inverse of the current table. B0
positions are never flipped, so key 8 never reaches it.

Schedule
--------

With two engines a group (eight codewords: tile row k of B(i) with tile
column k of B(i-1)) takes a four-cycle slot on the banks: read the tile row,
read the tile column, write back the tile row and tile column of the group
four slots older. Every bank is busy in every cycle of a pass. A block is
eight slots and a pass 64 slots plus a drain of four slots, 272 cycles in
all. The drain lets the last write-backs and the last flip counts reach the
estimator before the table changes. For block 1 the column read and write
slots are idle and the B0 half of every codeword has key 8 and value 0. With
one engine a slot is eight cycles (the banks are idle for four of them), a
group is written back three slots after its read, and a pass is 64 slots
plus a drain of two, 66 slots or 528 cycles. The slot, write-back and drain
counts follow from the engine latency in the scheduler's constants.

The path from a bank's address register to the tile at an engine input is
four cycles:

===== ====================================================== ================================
cycle from                                                   to
===== ====================================================== ================================
1     bank address register (in the bank strip)              SRAM address pins
2     SRAM read                                              capture register in the strip
3     capture register                                       group buffer, in bank order
4     group buffer, rotation by k, transpose, pair select,   engine input register
      key formation
===== ====================================================== ================================

The scheduler loads the bank address register one cycle before cycle 1.

A group buffer holds a group's 16 tiles in bank order from their reads until
their write-back. The row half stays in its buffer until the group's last
codeword pair has been taken, so a later group's reads never overwrite it. A
flip position from the engine is mapped back to bank order by adding k to its
tile index and applied to the held hard plane, so the write words need no
inverse rotation. With two engines four group buffers are live and the engine
latency must be at most nine cycles.

Frame control
-------------

The ingest writes the 512 tile beats of a frame through the banks' write
ports. Decoding starts when the last tile is written and runs passes until the
frame ends. The completion word is then offered, and the egress reads the
hard planes back in ingest order at one tile per cycle and offers them. The
two proceed independently, and the next frame's first beat is accepted only
once both have finished.

Reset
-----

rst_n is synchronous and active low. It is registered at the boundary and
fanned out by one more register stage as the internal reset, so the internal
reset follows rst_n two cycles late. rst_n must be held low for at least 4
rising edges of clk. While the internal reset is asserted every clock gate is
open, so registers behind a gate are reset too. The SRAM contents are kept.

Sizes and budgets
=================

The requirements estimate the block at about 50,000 cells. The trial
synthesis (runs/trial_synthesis.rst) corrected that figure and fixed
``NUM_ENGINES`` at 1, the engine count nearer the estimate:

======================================== ============
count                                    cells
======================================== ============
requirements' estimate                   about 50,000
trial synthesis by unit, two engines     113,359
trial synthesis by unit, one engine      76,161
flow's flat synthesis, one engine        66,973
======================================== ============

The planned size is therefore 66,973 cells synthesized at one engine. The
counts by unit keep the hierarchy and include the eight SRAMs, and the flat
count is of standard cells alone (66,981 with the SRAMs). The network is the
largest unit and the main difference from the estimate, with 39,015 cells
(12,320 of them flip-flops) at one engine.

With one engine the frame time for a frame that converges in four passes is

    513 (load) + 4 x 528 (passes) + 17 (end of decoding) + 512 (unload) = 3,154 cycles

which is what the bench measures, against the 3,950 that the requirements
allow for one engine. With two engines the passes take 4 x 272 cycles, about
2,130 cycles in all against a limit of 2,900. The block has one engine, so its
bound, and the signoff goal ``bench_four_pass_cycles``, is 3,950 cycles.

Floorplan
---------

The die is a rectangle 1.4 times as tall as wide, sized so that the cells at
the start of global placement (scan flip-flops and taps included) and the
eight banks fill 46% of the core. The banks stand in two columns of four:
banks 0 to 3 on the west edge, mirrored so that their pins face east, and
banks 4 to 7 on the east edge with their pins facing west. Each column has two
banks at the top and two at the bottom, which leaves 86 um in the middle of
each side for the ports (Integration notes, Outline and pins). The floorplan
script places the banks and the ports but no unit, so the units stand where
the placer put them.

The block has one engine, and it fills the centre of the die between the two
bank columns. Each bank's address, capture and write-data registers sit in a
strip in front of its pin edge, and with the network lanes that its tiles feed
they fill a column in front of the bank, with clock gate copies among them.
The network therefore stands in two columns, one in front of each bank column,
and not at the centre. The estimator, scheduler and egress sit east of the
engine, with the egress reaching the east ports, and the ingest sits at the
west ports. The macros block M1 to M4, so signals cross them on M5 to M7.
Signals route on M1 to M7, and M8 and M9 carry power.

.. figure:: ../runs/gpc_units.png
   :width: 560

   Placed cells of the signed-off block's database coloured by unit (the
   same placement as release 1.0; the ECO moves only a few cells), by
   flow/report/unit_picture.py, beside the routed picture
   runs/gpc_layout.png.

Because the group buffers sit beside the banks, cycle 3 of the bank-to-engine
path is short in logic and long in wire, and cycle 4 carries the wires to the
engine (Integration notes, Bank-to-engine cycles).

RTL freeze
----------

The RTL is frozen as of the commit that declares it, with one engine and the
RTL of commit 2a78497, after the bench reached 100% of lines and branches and
caught 27 of 30 mutants overall and 18 of 20 in control logic. The freeze
fixes the outline:

============================ =====================================
item                         value
============================ =====================================
die                          199.26 x 278.91 um (55,576 um2)
core                         194.94 x 274.59 um (53,529 um2)
aspect (height over width)   1.3997
utilization at global place  45.92% (cells, scan flip-flops, taps, banks)
============================ =====================================

After the freeze an RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

Clocking
--------

There is one clock, ``clk``, at 893 ps in mode ``func`` (scan_en at 0) and 5
ns in mode ``shift`` (scan_en at 1). The clock enters on the west edge, where
its root buffer sits, and runs on a double-width trunk to a tree centered in
the core, built on M4 to M7. Each RTL clock gate is copied once for every group
of at most 16 of its registers whose box spans at most 30 um in half-perimeter,
split by placement. Every copy sits at the centre of its group's box, is a leaf
of the one register tree and drives its group directly. Its size (ICGx4DC to
ICGx8DC) is the one whose delay comes nearest that of a full group while its
registers see at most 40 ps of clock slew at SS. The ungated registers take
delay buffers at the root of their subtree until both sets arrive together. Insertion delay is at most 350 ps at SS, SRAM
clock pins included, against a budget of about 330 ps. The SRAMs hold every
input for 50 ps at every corner, which is more than a strip flip-flop's
clock-to-output at FF, so the banks are clocked about 40 ps ahead of their
strip registers from an earlier tap of the tree. Flip-flops stay LVT or RVT,
and clock buffers and gates may be SLVT, so the SLVT share stays under 35%.

Full scan is 16 balanced chains stitched by placement. Once the tree is
built, each chain is reordered a leaf clock net at a time, so that only the
links from one net to the next cross branches of the tree and need hold
buffers. The banks are not in the chains.

Worked example
==============

The three codewords below were decoded by the reference model. In each the
codeword sent is all zeros, so the hard bits are exactly the errors, and every
position not listed has key 7 (class 0, unmarked, pass-1 table). S1 and S3 are
in hex.

Two errors in a block-2 codeword
--------------------------------

Positions 30 and 100 are wrong. Position 12 is a correct bit of class 3,
position 30 is class 3 and position 100 is class 2, so their keys are 4, 4 and
5. The least reliable positions are p1 = 12 and p2 = 30, position 12 winning
the tie at key 4 because it is lower.

======= ======== ==== ==== ======================= ============ ======
pattern T        S1   S3   E                       F            metric
======= ======== ==== ==== ======================= ============ ======
0                A3   C2   30, 100                 30, 100      9
1       12       DF   1D   fails, log(X1) = 232
2       30       0C   E7   100                     30, 100      9
3       12, 30   70   38   12, 100                 30, 100      9
======= ======== ==== ==== ======================= ============ ======

Patterns 0, 2 and 3 tie at metric 9, so pattern 0 wins and positions 30 and
100 are flipped.

Three errors that Chase corrects
--------------------------------

A block-2 codeword has errors at 34, 81 and 96. Position 34 is class 3 (key
4), 96 is class 2 (key 5) and 81 is class 0 (key 7), so p1 = 34 and p2 = 96.

======= ======== ==== ==== ======================= ============ ======
pattern T        S1   S3   E                       F            metric
======= ======== ==== ==== ======================= ============ ======
0                E9   18   fails, trace of c is 1
1       34       5F   97   81, 96                  34, 81, 96   16
2       96       29   AE   34, 81                  34, 81, 96   16
3       34, 96   9F   21   81                      34, 81, 96   16
======= ======== ==== ==== ======================= ============ ======

Pattern 0 sees three errors and fails. The other three reach the same flip
set, and pattern 1 wins the tie.

A block-1 codeword
------------------

A block-1 codeword in a later pass has errors at 108, 111 and 114. Position
108 carries an erasure mark of a class with rel 0 (key 0), position 114 has
key 5, and positions 0 to 63 (B0) have key 8. So p1 = 108 and p2 = 114.

======= ========= ==== ==== ========================= ============== ======
pattern T         S1   S3   E                         F              metric
======= ========= ==== ==== ========================= ============== ======
0                 91   C9   fails, position 25 in B0
1       108       CB   73   111, 114                  108, 111, 114  12
2       114       16   FC   108, 111                  108, 111, 114  12
3       108, 114  4C   46   111                       108, 111, 114  12
======= ========= ==== ==== ========================= ============== ======

Pattern 0 would flip a B0 position and fails. Pattern 1 wins the tie among the
rest and corrects all three errors.
