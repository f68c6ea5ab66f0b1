=====================================
Route with the gates at the leaves
=====================================

Run: ``make route`` at commit 9ecd9e7, on the clock tree of
:doc:`cts_gate_copies`. Eight threads.

Global route
============

Layer adjustments 0.5 on M2, 0.4 on M3, 0.25 on M4 and 0.15 on M5 to M7;
clock nets on M4 to M7, signals on M2 to M7. The tool's congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              697179        214071           30.71%             0 /  0 /  0
    M3             1143532        424973           37.16%             0 /  0 /  0
    M4             1141366        317269           27.80%             0 /  0 /  0
    M5             1376457        316570           23.00%             0 /  0 /  0
    M6             1032239         59947            5.81%             0 /  0 /  0
    M7             1112564         26690            2.40%             0 /  0 /  0
    Total          6503337       1359520           20.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 917196 um

No overflow, against 162 on the first tree, whose overflow sat in the one
column of gcells where the trees below the clock gates stacked their branches
(:doc:`route_one_engine`). With the gates at the leaves that column is gone.

Timing on the guides, at SS for setup and FF for hold
(build/gpc/route/global_reports):

=============== ================= ===============
figure          before repair     after repair
=============== ================= ===============
setup WNS       -13.4             0.0
setup TNS       -42.0             0
hold worst      -3.6              +9.8
hold buffers    7,920             8,824
cells           77,423            78,331
utilization     49.68%            49.85%
=============== ================= ===============

The worst setup endpoints after repair are u_ingest.mode_q[0] (+0.03 ps), a
copy of the egress skid register's clock gate (+1.0 ps) and the engine's
locator registers (+1.7 ps). The stage took 24 minutes, 13 of them in pin
access and the parasitic estimate.
