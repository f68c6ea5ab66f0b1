==============================
Bank-to-engine cycles, release
==============================

Run: ``make handoff`` from the main checkout at commit 1d18e99, on the build
of the sign-off run (:doc:`closure`, Sign-off run), whose block of commit
6902831 is release 2.0 (:doc:`release`). The report is timed at SS on the
final database with its extracted parasitics
(flow/report/bank_to_engine.tcl), and its full text is bank_to_engine.txt in
the hand-off folder. Delays are in ps from the launching clock pin. "wire"
counts only the delay between instances, so a driver's extra delay under its
wire load counts as cell. "full" counts the wires in full: the same pins and
edges are timed again with every net outside the clock network cut to its pin
load, and the difference is the wire's::

    cycle  launch -> capture                            slack   delay    cell    wire  share    full  share  startpoint -> endpoint
    1      bank address register -> SRAM address pins   480.7   241.3   237.2     4.1   1.7%    17.9   7.4%  u_bank_4.addr_q[1]$_DFF_P_/QN -> u_bank_4.u_sram.u_sram/addr_in[1]
    2      SRAM read -> capture register                594.3   249.3   239.8     9.5   3.8%     9.5   3.8%  u_bank_6.u_sram.u_sram/rd_out[19] -> u_bank_6.rdata_q[19]$_DFF_P_/D
    3      capture register -> group buffer             536.3   276.6   233.5    43.1  15.6%   152.3  55.0%  u_bank_3.rdata_q[24]$_DFF_P_/QN -> u_network.g_col_first[3].hard_q[24]$_DFF_P_/D
    4      network -> engine input register             137.1   663.5   604.8    58.8   8.9%   263.3  39.7%  u_network.g_row_first[0].neighbor_q[0]$_DFF_P_/QN -> u_engine_0.in_key_q[320]$_DFF_P_/D
    worst  cycle 4                                      137.1   663.5   604.8    58.8   8.9%   263.3  39.7%  u_network.g_row_first[0].neighbor_q[0]$_DFF_P_/QN -> u_engine_0.in_key_q[320]$_DFF_P_/D

Cycle 4 sets the margin at +137.1 ps, 15% of the 893 ps period. Its delay is
60% logic by the full measure (400.2 of 663.5 ps): the rotation, transpose,
pair select and class lookup in front of the engine input. The wires that
cross from the network columns beside the banks to the engine at the centre
make up the other 40%. Cycles 1 and 2 pass through the SRAM's typical-only
view and are estimates.

Worst slack of each bank in ps. In cycle 4 a bank is the network lane that
holds its tiles, and the feed selects and new flip marks serve every lane::

    bank               cycle 1   cycle 2   cycle 3   cycle 4
    u_bank_0             515.3     626.6     611.7     137.1
    u_bank_1             496.9     622.8     571.0     151.2
    u_bank_2             497.7     595.0     544.4     196.6
    u_bank_3             526.7     610.0     536.3     167.0
    u_bank_4             480.7     622.9     594.6     138.0
    u_bank_5             504.5     620.6     578.5     154.5
    u_bank_6             502.5     594.3     601.3     158.7
    u_bank_7             527.2     608.0     561.0     176.4
    shared network           -         -         -     328.2

Release 1.0
-----------

The same report on release 1.0's database (the first closure run,
:doc:`closure`) gave the worst slacks below, in ps. Each cycle's worst path
has the same start and end pins in both releases and the same data path delay
to 0.1 ps, so the differences come from the clock side of the paths. Release
1.0's ECO saved the routed block unrepaired, while the incremental route of
the sign-off run's ECO reworked the wiring of the whole block (:doc:`closure`,
ECO).

=======  ============  ============
cycle    release 1.0   release 2.0
=======  ============  ============
1              +482.2        +480.7
2              +594.2        +594.3
3              +536.3        +536.3
4              +136.0        +137.1
=======  ============  ============
