p64-24: clock trunks on M4 to M7 in the global route
====================================================

p64-23's tree (the RTL of e20c8dc, tree stage of 2578385) was routed twice
side by side at 8 threads: once with the global-route stage of 2578385
(clock nets on M5 to M7) as the control, and once as p64-24 with the
stage of 13d77eb, which gives the clock nets M4 to M7.

Cause of the lasting overflow
-----------------------------

The global router holds a clock net to the clock layers only if it
reaches no register, so the limit binds the trunk nets of the tree. The
M6 straps of VSS and VDD lie 0.09 um apart every 5.4 um, and where the
pair falls in one 0.57 um gcell row it leaves that row at most one free M6
track (32 of the grid's 406 rows). M6 is the only horizontal layer from
M5 to M7, so a trunk net that reaches a pin in such a row from the side
has no track there. The 2D route counts every layer's capacity and sees
room in that row, so its congestion iterations do not move the net; the
same mismatch between the 2D and 3D routes is described for non-default
rules in OpenROAD issue 8032. That mechanism is inferred from the
reports and the router's code, not traced inside the router.

On p64-22's tree the one gcell over its capacity by 179 holds the input
pin of clkbuf_leaf_612_clk_core_tree at (345.85, 111.11) um, a load of the
trunk net clknet_6_34__leaf_clk_core_tree, in a row with at most one free
M6 track. Of that tree's 193 trunk nets, 114 pins lie in such rows. The
count came from an ad hoc script on the tree's database, not a flow
target.

Global route
------------

=============================  ===========================  ============================
                               control (M5 to M7)           p64-24 (M4 to M7)
=============================  ===========================  ============================
extra iterations               30, overflow kept, then the  18, no overflow
                               router dropped the rule of
                               clknet_2_2_0_clk_quarter
                               and began 30 more; stopped
route time                     2 h 5 min when stopped       57 min 20 s (pin access
                                                            included)
wirelength                                                  3,214,657 um
=============================  ===========================  ============================

p64-24's congestion report::

    M2             2214168        847150           38.26%             0 /  0 /  0
    M3             2888743       1384606           47.93%             0 /  0 /  0
    M4             2125145        828493           38.99%             0 /  0 /  0
    M5             2499175        666106           26.65%             0 /  0 /  0
    M6             2548168        806281           31.64%             0 /  0 /  0
    M7             2264120        259919           11.48%             0 /  0 /  0
    Total         14539519       4792555           32.96%             0 /  0 /  0

The stage's repairs on the route's parasitics (build/flow/reports/global_route.txt)::

    global route
    worst slack max -66.7
    tns max -5153.4
    worst slack min -9.1
    tns min -36.1
    pins over the slew and capacitance limits: 2451 7
    after setup repair
    worst slack max -4.6
    tns max -44.9
    worst slack min -9.1
    tns min -36.1
    pins over the slew and capacitance limits: 2378 7

The first threshold-swap repair resized 149 cells (127 threshold swaps and
22 sized up in its last gasp pass) and left 20 endpoints, worst
u_link_store/macros[1].queue.entry_word[151]. Hold repair found 76
endpoints and inserted 77 buffers (+5.1 ps at its end). The 99 new and
sized cells were legalized (342 um of displacement in all, 14.4 um at
most), and the incremental route of their nets then ran in the router's
3D maze passes on one thread for over an hour (a stack sample at
12:13 showed FastRouteCore::mazeRouteMSMDOrder3D under endIncremental).

The route's congestion report, written at 11:06 during the congestion
iterations, lists three gcells over by one in the descriptor, while the
router's final table, at 11:15, reads no overflow. The router does not
write the report again once its iterations end clean, so the route stage's
check, which read that report, would have refused this route.

Since 9dbf599 the stage stores the route before any repair
(5_grt_route.odb), takes the overflow from the last total of the router's
table (reports/grt_overflow.txt, which the route stage reads), and
repairs setup by threshold swaps alone, without the last gasp pass, so
that nothing is legalized or routed again. Hold is left to the ECO's
three hold steps on the extracted route. p64-25 is that stage on the
same tree. Its first run routed to the end of the congestion iterations
(1 h 30 min) and then stopped, since the stage handed the route to tee as a
braced body and the router got the report's path with $build
unsubstituted (ODB-0269). Since 7046088 the command is given as a list
and the route is stored before its overflow is read. With 64 written as
the overflow, the route stage stopped as it should::

    Error: detail_route.tcl, 37 global route left overflow (64), see .../reports/congestion.rpt

ECO setup step
--------------

The ECO now ends with a setup step of threshold swaps alone (61840a3).
It was run on p64-22's tree with a SPEF of placement estimates standing
in for the route: 223 threshold swaps, no other change. Run again with
the sequence set to sizing (ECO_SETUP_SEQUENCE=sizeup), it stopped as it
should::

    Error: eco.tcl, 166 eco: the setup step changed u_clocks/half_tick$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx4_ASAP7_75t_L, not a threshold swap

Clock gate enables
------------------

The dividing gates' enables (u_clocks/half_tick and quarter_tick) are
launched by registers at the end of the clk_core tree (496 to 508 ps)
and checked at the gates' clock pins at the root (56 ps), so the path has
about half the period. On p64-23's tree with placement parasitics the
half gate's enable keeps +10.6 ps through three buffers, since half_tick
also drives the core's logic and is placed among its loads; the quarter
gate's keeps +174.7 ps. A register that feeds the gate alone, clocked
from the root, would give the path back its period. That is an RTL and
tree change for a later netlist; nothing was changed here.

p64-25
------

The stage of 7046088 on the same tree, at 8 threads, repeated p64-24's
route exactly (18 extra iterations, 1 h 2 min 29 s of routing, no
overflow, -66.7 ps and TNS -5.15 ns on its parasitics). The threshold-swap
repair without the last gasp pass then left::

    after setup repair
    worst slack max -18.6
    tns max -844.7
    worst slack min -9.1
    tns min -36.1
    pins over the slew and capacitance limits: 2378 7

134 threshold swaps and no other change; 156 endpoints still fail, the
worst u_link_store/macros[7].queue.entry_word[137]. p64-24's repair with
the last gasp pass reached -4.6 ps and TNS -45 ps with 22 cells sized up,
which needed the legalization and incremental route that p64-25 avoids.
The setup and hold that remain are left to the ECO on the extracted
route, whose last step swaps thresholds again.

Detailed route of p64-25
------------------------

``make route ROUTE_CORES=10`` on p64-25's route (fill 163 s, then the
router) was stopped by the kernel's out-of-memory kill 38 minutes into the
first pass, with the process at 34.5 GB of the machine's 47 GB, while a
bench build and two syntheses ran beside it::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 46032 violations.
        elapsed time = 00:18:18, memory = 28636.35 (MB).
        Completing 30% with 61559 violations.
        elapsed time = 00:25:29, memory = 28623.82 (MB).
        Completing 40% with 61559 violations.
        elapsed time = 00:37:50, memory = 32492.96 (MB).
    Out of memory: Killed process 29489 (openroad.bin) ... anon-rss:34508016kB

p64-5 and p64-6 peaked at 47.3 and 47.7 GB in their first passes at 14
and 8 threads, so the router needs the whole machine's memory, whatever
else is idle. The stamp key of this attempt (10 threads) is not the
flow's (14), so nothing of it is reused.

Not run
-------

ECO and sign-off of p64-25's route; its detailed route did not pass its
first pass (above). p64-24's incremental route was stopped unfinished
after more than three hours, so its hold step and second repair were not
measured.
