=====================================
Clock tree with gates at the leaves
=====================================

Run: ``make cts`` at commit 9ecd9e7 (flow/gpc/clock.tcl, flow/lib/clock_tree.tcl,
flow/lib/cts.tcl), on a placement rebuilt at commit 2f30d72 with the scan
stitching fix. RTL as frozen. Eight threads.

Diagnosis
=========

On the first tree (:doc:`cts_one_engine`) the latest register sat at 413.4 ps.
Its clock path, read with ``report_checks -format full_clock_expanded``::

     1   21.8   18.1   27.6   38.6 ^ clock_root/Y (BUFx24_ASAP7_75t_SL)
     2    7.5   18.6   55.2   93.8 ^ clock_centre/Y (BUFx24_ASAP7_75t_SL)
     1    2.6    9.2   19.7  113.5 ^ delaybuf_50_clk/Y (BUFx16f_ASAP7_75t_SL)
   ... five more delay buffers of about 17 ps each ...
     1    4.2    9.8   17.4  215.8 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_SL)
   ... five levels of the register tree ...
     6   17.4   23.5   58.1  408.9 ^ clkbuf_leaf_87_clock_core_regs/Y (BUFx16f_ASAP7_75t_SL)

The tree builder had hung a tree of up to four levels below each of the 117
clock gates and then delayed the ungated registers through six delay buffers
to match, so every register paid for the gated trees' depth. The same column
of trees, stacked on the core's centre, was where global route overflowed
(:doc:`route_one_engine`).

Fix
===

Each gate is copied once for every group of at most 16 of its registers,
split by placement (1,078 copies), and every copy sits at the centre of its
group. After the tree builder has run, the copies are swapped to
ICGx8DC_ASAP7_75t_L and drive their groups directly: the builder's trees
below the gates (4,395 buffers) and its 134 delay buffers are removed. The
ungated registers then led the gated ones by 22.4 ps on the mean, and one
delay buffer at the root of their subtree brought that to -5.1 ps (a second
gave -27.0 ps and came out again). Tool lines::

    Clock gates copied 1078 times, for groups of at most 16 registers
    Clock gates drive their groups as ICGx8DC_ASAP7_75t_L: 4395 tree buffers and 134 delay buffers removed
    Gated registers lag the ungated ones by 22.4 ps before delay buffers
    Ungated registers behind 1 delay buffers: gated registers lag them by -5.1 ps
    Bank 0: SRAM clocked from clknet_0_clock_trunk through 0 delay buffers, 25.4 ps ahead of its 521 strip registers
    Bank 7: SRAM clocked from clknet_2_1_0_clock_trunk through 0 delay buffers, 47.0 ps ahead of its 521 strip registers

The repair in the session that had edited the tree crashed at the start of
``repair_design`` (make: Error 139). The tree is now saved
(build/gpc/cts/gpc_tree.odb) and repaired in a session of its own, which
ran through.

Figures
=======

From build/gpc/cts/reports, at SS for setup and FF for hold, placement
parasitics with clock wires on M5:

=============================== ================ ================ ===============
figure                          first tree       before repair    after repair
=============================== ================ ================ ===============
insertion delay (SRAM included) 325.4 to 413.4   241.7 to 319.2   241.7 to 319.1
register skew                   64.3             53.7             53.7
setup WNS                       +2.3             -430.5           +0.9
setup TNS                       0                -78,518.5        0
hold worst at FF                -13.0            -44.8            +9.4
hold buffers                    11,963           0                7,920
cells                           82,221           69,335           77,423
SLVT share                      7.08%            5.73%            5.14%
utilization                     49.90%           48.10%           49.68%
=============================== ================ ================ ===============

The setup miss before repair came from the copied gates' enables, whose
fanout grew tenfold (a BUFx2 drove 128 enable pins); ``repair_design`` buffered
them. The SRAM clock pins sit at 241.7 to 268.7 ps, 25 to 47 ps ahead of their
strip registers. Not run at this stage: extraction, TT, and the shift mode.
