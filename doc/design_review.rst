=====================
Design review record
=====================

The plan was reviewed before design work in four independent passes that had
only the requirements and the plan (ordinary operation,
limits and errors, budgets, and the plan as a whole). A second reading of the
plan added case S1. Each row below gives the failing case as it was worked
through the plan, its severity, the fix that went into the specification, and
the test or run that covers it. A row whose test is not yet in place says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A group's rows reach staging at the end of cycle 4s+2 and its pairs run
       to 4s+7, but the next group's rows replace them at 4s+6, so the fourth
       pair mixes two groups and an error-free frame shows syndromes.
     - high
     - Staging is the first group buffer, and a row half is held until its
       group's last pair is taken.
     - Error-free frame in the directed set ends after one pass with success
       and a corrected count of 0; an assertion in the network that both
       halves at an engine input carry one group number.
   * - R2
     - With marks stored as flipped AND flag and flags changed only at a pass
       end, pass 2 saw marks gated by stale flags, a later write-back cleared
       them, and the last write-backs raced the flag update.
     - high
     - The bank stores a flip mark (flipped by the latest decode), and the
       erasure mark is formed at the engine input from it and the current
       class flag.
     - Directed frame with threshold 1 on class 3 whose pass-2 block-3
       codeword decodes only if such a bit is its first least reliable
       position, model against RTL.
   * - R3
     - Four live groups need about 14,300 flip-flops and the 2,048-bit
       rotation over 6,000 cells, against a network budget of 14,000 cells.
     - high
     - Held data stays in bank order, only the engine side rotates, flips are
       mapped back by adding k, engine latency at most nine cycles, budget
       restated.
     - Trial synthesis with cells and flip-flops per module at one and two
       engines (run record of the trial synthesis).
   * - R4
     - Scan swaps DFFHQNx1 (0.292 um2) for SDFHx1 (0.365 um2), so an outline
       sized at 46% from the synthesized netlist starts placement near 49%.
     - high
     - Utilization is counted at the start of global placement with scan
       flip-flops, taps and macros.
     - The floorplan check in CI reports that figure after global placement.
   * - R5
     - A registered m_axis_tready that drops for one cycle while tile 0 is
       shown still advances to tile 1, so tile 0 is lost; a safe registered
       design moves one beat every two cycles. cpl_ready is alike.
     - high
     - The ready inputs drive a two-entry output buffer's enables directly,
       and the outputs still leave flip-flops.
     - Bench run ``backpressure`` (single-cycle drops on the first beat and
       after every beat, scoreboard) and run ``workload`` (512-beat unload at
       one beat per cycle).
   * - R6
     - A register behind a closed clock gate sees no edge, so a synchronous
       reset never reaches it, and it stays stale in silicon and X in a
       four-state simulation.
     - high
     - The clock gate is open while the internal reset is asserted.
     - A four-state reset simulation at the minimum reset length, then a
       non-converging frame without a configuration beat stops at the default
       pass limit (set ``rate_high``).
   * - R7
     - B0 positions had a key equal to the best stored key and the lowest
       indices, so a block-1 row of class-0 bits chose positions 0 and 1 and
       lost three of its four patterns.
     - high
     - B0 positions carry key 8, above every stored key.
     - Directed block-1 row, all class 0, errors at 64, 80 and 90, model
       against RTL, and a model assertion that no block-1 test position is
       below 64. That row decodes by pattern 0 (to a miscorrection) whatever
       the B0 key is, so it cannot catch a wrong key on its own; a second
       block-1 row that only pattern 1 decodes was added to the same frame.
   * - R8
     - With ties going to the lower class number, a pass with no flip but a
       failed codeword inverted the pass-1 table.
     - medium
     - Tied classes keep their order from the previous table.
     - Model checks with counts (0,0,0,0) and (0,0,0,5), and a directed frame
       that converges only if class 2 stays below class 0.
   * - R9
     - At FF a strip flip-flop's clock-to-output (30 to 36 ps) is short of the
       SRAM's 50 ps hold plus 8 ps uncertainty on 2,112 inputs, and shift
       mode adds hold repair of its own.
     - medium
     - Banks are clocked about 40 ps early from an earlier tap, and chains are
       stitched within clock leaf clusters.
     - FF hold at the SRAM pins and at scan inputs in shift mode, with the
       hold-buffer count (flow/check/bank_hold.tcl). After the clock tree the
       banks lead their strips by 25 to 47 ps and hold at FF is +9.4 ps with
       7,920 hold buffers (runs/cts_gate_copies.rst); the check on the final
       block is in runs/first_pass.rst.
   * - R10
     - The plan put the bank address register both in the scheduler and in
       the bank strip, so the four-cycle count could be off by one.
     - medium
     - The register is in the strip and is loaded a cycle early by the
       scheduler.
     - Error-free frame of R1, and the stage count in the bank-to-engine
       report.
   * - R11
     - The bank-to-engine report was defined over paths from the capture
       registers to the engine inputs, which do not exist, and left the SRAM
       read out.
     - medium
     - The report covers each of the four cycles and their worst.
     - The report script fails if a cycle returns no path; run on the placed
       database.
   * - R12
     - From the west pin the farthest sinks are about 290 um away, so a stock
       tree overruns 350 ps; naming SLVT first would make every flip-flop
       SLVT, over the 35% cap.
     - medium
     - Root buffer at the pin, double-width trunk, flip-flops in LVT or RVT,
       clock cells allowed in SLVT, budget 330 ps.
     - Insertion delay at every corner and mode and the SLVT share
       (flow/check/insertion_delay.tcl, slvt_share.tcl). After the tree:
       241.7 to 319.1 ps at SS with the SRAM clock pins, SLVT 5.14%
       (runs/cts_gate_copies.rst); the final block is in
       runs/first_pass.rst.
   * - R13
     - "Chase disabled tries the first pattern" could mean flipping the first
       position.
     - low
     - Patterns are numbered 0 to 3, and Chase disabled tries pattern 0 alone.
     - Directed codeword with errors at 70 and 90 and a correct least
       reliable bit at 12, Chase disabled, model against RTL.
   * - S1
     - The plan left open whether the completion word waits for the unload or
       the unload for the completion word. A controller that holds
       m_axis_tready low until cpl_valid, against a block that sends the
       completion word after the last tile, hangs both, and so does the
       opposite choice. Random back-pressure passes with either design.
     - high
     - cpl_valid rises when decoding ends, the completion word and the egress
       beats move independently, and the next frame loads only after both.
     - Bench run ``order``: each ready held low until the other interface has
       finished.
