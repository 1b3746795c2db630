p64-18: the gate 1 netlist placed, with its clock tree
======================================================

The RTL of 975c4d0 (the link read change and the gate 1 fixes TG-1 to
TG-3), as merged on main, through placement and the clock tree stage
(``make cts NUM_CORES=8``) with the flow and constraints of p64-17. The
tree stage ran twice, with the stock tree and with trial 17 of
runs/clock_tree.rst, and the flow keeps the stock tree.

Placement
---------

Synthesis gave 171,528 cells. Global placement took 286 s and placement
2,644 s::

    cells 172253 (SLVT 1201, 0.7%), cell area 27598 um2, macro area 35051 um2
    utilization 60.9% of a 102876 um2 core
    setup WNS -5.1 ps, TNS -5.1 ps
    clk_core     in_ready (output)                          -5.15 (VIOLATED)
    clk_half     u_descriptor/head_other_cell[5]             17.72 (MET)
    clk_quarter  u_resets/u_quarter_sync.close_stage (SI)     85.89 (MET)

Every register-to-register path of the placement meets its period. The
one failing endpoint is the in_ready output against its budget, by 5.1 ps.
Gate 2's placed part (clk_core at -44 ps or better) is met.

.. image:: p64_18_placement.png

The picture (``make picture``) shows the units' regions: the enqueue at
the west pins, the link store east of it among the western small macros, the
descriptor across the middle, the DRAM read engine under the north
staging row and the dequeue at the east pins. The band between the banks
holds no cells.

Clock tree stage
----------------

The stock tree took 205 s and its repair 1,126 s, with 3,077 hold
buffers::

    worst slack max -14.4     tns max -342.3
    worst slack min 5.1       tns min 0.0
    clk_core     scan_out[14] (output)                 -13.46 (VIOLATED)
    clk_half     u_descriptor/settle_keep[58]          -14.42 (VIOLATED)
    clk_quarter  u_resets/u_quarter_sync.close_stage   +15.39 (MET)

scripts/clock_report.tcl on the stock tree, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - clk_core
     - clk_half
     - clk_quarter
     - clk_ring
   * - skew (ps)
     - 80
     - 61.2
     - 58.7
     - 76.4
     - 24.2
   * - insertion (ps)
     - 350 / 420
     - 409.1 (fails)
     - 408.6
     - 410.7
     -

No pair of the 25,967 cross-ratio register pairs differs by more than
80 ps (worst 73.8 ps). Trial 17 on the same placement read skew 87.7,
52.8 and 135.1 ps and 621 pairs over 80 ps, so it was dropped
(runs/clock_tree.rst).

.. list-table::
   :header-rows: 1

   * - SS, placement parasitics
     - p64-17 (link read change)
     - p64-18 (gate 1 fixes)
   * - placed WNS, TNS
     - -4.2 ps, -14.4 ps
     - -5.1 ps, -5.1 ps
   * - after the tree's repair, WNS, TNS
     - -8.4 ps, -34.4 ps
     - -14.4 ps, -342.3 ps
   * - hold WNS after the tree's repair
     - +3.5 ps
     - +5.1 ps
   * - cells placed, SLVT
     - 172,596, 0.8%
     - 172,253, 0.7%

Global route
------------

The same RTL, flow and constraints were built again on a new machine, from
synthesis to the tree, at 8 threads: every stage gave the figures above
(171,528 cells synthesized, -5.15 ps at in_ready placed, -13.5 and -14.4 ps
and hold +5.1 ps after the tree's repair), so the stages repeat exactly at
a fixed thread count. ``make grt-repair`` then ran the changed stage of
flow/global_route.tcl (route, setup repair with an incremental route, hold
repair with an incremental route) for the first time. Pin access, the
route with 30 extra iterations and the setup repair took about two hours
beside other jobs::

    M2 37.73%  M3 48.57%  M4 37.30%  M5 27.19%  M6 29.74%  M7 10.65%
    overflow 0 on every layer
    Total wirelength: 3158274 um, routed nets: 184060

    global route (before repair)
    worst slack max -33.6      tns max -1624.2
    worst slack min -8.4       tns min -24.5
    pins over the slew and capacitance limits: 2381 9

This tree, routed with twice the spacing on M5 to M7 for its trunks, has
no overflow, where p64-17's tree kept 8 on M6 with the same rule, so that
overflow belonged to p64-17's tree. The route costs 19 ps of setup against
the tree's -14.4 ps, where p64-17's cost 246 ps. Setup repair on the
route's parasitics took the block to +0.1 ps with no failing endpoint
(54 cells resized, 4 buffers inserted, 1 removed)::

    final | 1 | 54 | 4 | 0 | 1 | +0.0% | 0.081 | -79226.4 | 0.0 | 0 | u_link_store/evict_link_word[3]

The stage then routed the changed nets again (global_route
-start_incremental, detailed_placement with a displacement of up to
1000 by 400 sites, global_route -end_incremental) and read the timing on
the new routes::

    after setup repair
    worst slack max -237.0     tns max -9679.6
    worst slack min -8.3       tns min -146.6
    pins over the slew and capacitance limits: 2499 20

The incremental route and legalization took back 237 ps of the repair,
close to the 246 ps that p64-17 lost from its tree to its global route.
Gate 2's global-route part (clk_core at -44 ps or better after the stage's
repairs) is therefore missed. Which of the two steps lost the time (cells
moved by the legalizer, or the changed nets' new routes) was not traced:
the stage's session writes no path before its end. Hold repair then took hold to +0.7 ps at the fast corner, and the stage
ended after 12,427 s::

    after hold repair
    worst slack max -237.0     tns max -10172.1
    worst slack min 0.7        tns min 0.0
    pins over the slew and capacitance limits: 2507 20

The worst path is the one that led p64-17's route, from the descriptor's
head response (clk_half) into the on-chip lane's owned_idle (clk_core)::

    clock network delay, launch (clk_half)               351.9
    fanout_1537/Y (BUFx12f, 18 loads, 86.4 fF)     39.1   767.1
    u_dequeue/_36834_/Y (OA211x2, 0.9 fF load)    259.3  1026.4
    clock network delay, capture (clk_core)              285.5
    slack                                               -237.0

The OA211 cell drives 0.9 fF with an output slew of 39.5 ps, so nearly all
of its 259.3 ps is the wire from fanout_1537 to its input, and the launch
clock arrives 66.4 ps after the capture clock. Both were also seen on
p64-17 (fanout_1536, 82.7 fF, 53 ps late). The next step is to find that
net's route in the database and the placement of the fanout buffer's 18
loads, and to compare the path before and after the stage's legalization.

Not run
-------

The detailed route and every later stage. The netlist has since changed (run p64-19), so this database will
not be routed further.
