Clock trees against their targets
=================================

The trees of flow/cts.tcl (commit 5c5859f) were built again on the
placement of run p64-14 (frozen netlist, 3_place.odb of that run) and
measured with scripts/clock_report.tcl on placement parasitics, with clock
wires estimated on M5. Seven changes to the tree were tried on the same
placement. None of them met every target. The last two meet skew and
cross-ratio arrival, but they miss insertion by more than the stock tree
and put many more clock pins over the slew limit at TT, so flow/cts.tcl is
unchanged. The last one is kept as runs/clock_own_tree.patch.

Ten more changes (trials 8 to 17) were tried on the placement of run
p64-17. Trial 17 beat the stock tree there on every target it measures,
and still missed clk_core insertion (403.8 ps against 350). On the
placement of run p64-18 (the gate 1 netlist) it was worse than the stock
tree on every domain (below), so flow/cts.tcl keeps the stock tree and
trial 17 is kept as runs/clock_two_sessions.patch. Trials 8 and 9 are
kept as runs/clock_repeaters.patch and runs/clock_root_buffer.patch.

Commands
--------

Tree, from the worktree root, with the environment of the ad hoc flow
sessions (BUILD, MACROS, SDC_FILE, FLOW_HOME)::

    openroad -no_init -exit -threads 3 flow/cts.tcl

Skew, insertion and cross-ratio arrival::

    FINAL_DB=build/flow/4_tree.odb openroad -no_init -exit -threads 3 scripts/clock_report.tcl

Clock pin slew at TT was read in a session of its own, which loads the TT
Liberty of LVT and SLVT cells and the macros, reads the functional SDC with
scan_en at 0, estimates placement parasitics with clock wires on M5, and
counts the clock pins of all_registers whose slew_max_rise or
slew_max_fall exceeds 60 ps. That session is not part of the project, and
sign-off's clocks check, which reads extracted parasitics, remains the
judge of slew.

Where the insertion comes from
------------------------------

The latest core register of the stock tree (u_dram_read/lengths[1399],
415.1 ps) sees this clock path::

    clk_core (in)                       48.8   port's driving cell into 22.7 fF, slew 105 ps at the root cells
    clk_core_tree_root (BUFx12f)        46.6   with its wire
    clkbuf_0_clk_core_tree (BUFx24)     30.8   the tree builder's root buffer, next to the one above
    seven branch and segment buffers   210.3   with their wires, 21 to 28 ps a cell, mostly into 10 to 17 fF
    wire to the leaf buffer             33.4   BUFx24 driving seven leaves, slew 104 ps
    leaf buffer and wire                45.3

The port stage and the two root buffers take 126 ps before the tree
spreads. The pin sits between banks 3 and 4, and the bank band has no rows,
so the 88 um from the pin to the root cells cannot be buffered. The tree
builder's H-tree then adds a stage for every 25 to 40 um of wire (path
depth 8 to 9 on clk_core_tree), and 382 dummy loads hold its branches
equal.

clk_quarter is later still. Balancing to the core's mean put five delay
buffers (78 ps) at its root, and a long-wire buffer of the tree builder's
repair (wire10379) drives 45 fF into leaf 40, whose registers
(u_hbm_port/ret_beat_last) see 444.5 ps, 119.2 ps after the earliest.

At TT, 46 clock pins exceed 60 ps. Of the 20 worst, 13 are bank and
staging macros (78.5 to 82.7 ps), each behind an ICGx2_ASAP7_75t_L that
drives the macro pin alone, and 7 are crossbar and eviction registers
(80.5 to 81.9 ps). No clock gate outside the root drives a
register: each of the 14 bank and staging gates drives one macro pin.

The clock pin of u_descriptor/link_write_desc_cell[2], which saw 604.7 ps
of slew in run p64-6's extraction, sees 42.6 ps at SS on this tree, like
its neighbours (27.5 to 46.7 ps). Run p64-6's final database is no longer
on the machine, so the cause of that figure was not found. Its route had
29,223 shorts, and its global route dropped the non-default rule of a
clock net (GRT-0273), so a broken or detoured leaf wire is the likely
cause, but this was not shown.

Trials
------

All trials ran on p64-14's placement with the same measurement.

#. ``-distance_between_buffers 150`` on the stock command. Path depth fell
   to 3 or 4, but the long unbuffered segments spread the arrivals.
#. BUFx16f and BUFx24 only, clusters of 40 within 50 um, no dummy loads,
   segment buffers every 150 um and branch buffers from 100 um.
#. A trunk of three levels of halves built by hand, buffers at the middle
   of each half, and the tree builder on the eight core taps (four on
   each divided clock) with ``-clk_nets``. The tree builder's repair put
   long-wire buffers on the root's net, and each tap buffer stood next to
   the root buffer of its subtree.
#. A trunk of halves and quarters (2, 4, 4 on clk_core), with each buffer
   at the middle of its parent driving one wire to the middle of its part,
   and the tree builder below 57 taps.
#. The same split carried down to leaves of about 36 registers, so that
   the tree builder builds only the ring tree.
#. Trial 5 with repeaters on hops over 70 um, scattered leaves split again,
   and every buffer given the latency of its latest child by delay buffers
   (310 in front of 185 buffers).
#. Trial 6 with repeaters from 100 um and no second split of the leaves.
   This is runs/clock_own_tree.patch.

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew core, half, quarter (ps)
     - Insertion core, half, quarter (ps)
     - Cross-ratio pairs over 80 ps (worst)
     - Clock pins over 60 ps at TT (worst)
   * - stock, 5c5859f
     - 66.9, 43.0, 119.2
     - 415.1, 395.1, 444.5
     - 104 of 28,537 (89.3)
     - 46 (82.7)
   * - trial 1
     - 245.1, 167.3, 112.5
     - 533.8, 441.5, 422.5
     - 8,260 (137.8)
     - not read
   * - trial 2
     - 81.1, 76.1, 137.6
     - 450.4, 442.0, 481.3
     - 85 (87.3)
     - not read
   * - trial 3
     - 111.1, 158.0, 78.2
     - 472.3, 534.0, 444.1
     - 1,646 (152.5)
     - not read
   * - trial 4
     - 123.7, 93.3, 164.3
     - 495.7, 473.7, 512.9
     - 4,276 (133.4)
     - not read
   * - trial 5
     - 139.6, 100.6, 71.6
     - 461.1, 442.5, 409.0
     - 1,097 (118.1)
     - not read
   * - trial 6
     - 73.0, 41.4, 23.0
     - 514.3, 495.3, 471.6
     - 0 (58.1)
     - 441 (96.8)
   * - trial 7
     - 75.1, 34.8, 35.3
     - 487.1, 462.1, 462.3
     - 0 (51.1)
     - 726 (197.4)

Trials 6 and 7 show that balancing each buffer's children from the
bottom up holds skew within each domain and the cross-ratio arrival, but
a tree balanced to its latest path is only as short as that path. In
trial 6 the latest core path runs from the root to the middle of the
west half, back east to the middle of a quarter, and out to a single
scattered register, with repeaters that the 70 um rule added, 378.6 ps
below the root buffer's output. Trial 7 dropped the second split and some
repeaters and gained 27 ps at the core, still 137 ps over the limit.
Buffers placed at centroids over the link macros were moved to the
macros' edges by the legalizer.

At about 0.45 ps per um of buffered M5 wire (an estimate from the stage
delays above), the farthest core register, 370 um from the root, could be
reached about 270 ps after the clock edge at the port. A trunk that runs
straight toward the far corners and keeps its buffers off the macros is
therefore the next step. The plan's section "Clock trees" describes the
stock tree and would need a new paragraph for such a trunk.

Current RTL
-----------

A placement of the current RTL on the same floorplan, run p64-15, was
built in the main build folder while main stood at edf01d3, and its tree
by flow/cts.tcl as at 5c5859f (3_place.odb of 10:12 and 4_tree.odb of
10:17 UTC). scripts/clock_report.tcl on a copy of its
4_tree.odb, and the TT slew session on the same copy, read:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Stock tree, current RTL
   * - skew clk_core, clk_half, clk_quarter
     - 80 ps
     - 58.7, 49.6, 66.1 ps (clk_ring 30.2)
   * - insertion clk_core
     - 350 ps
     - 409.6 ps at u_dequeue/u_merge.u_dram_fifo.entry[187]
   * - insertion clk_half, clk_quarter
     - 420 ps
     - 401.5, 405.6 ps
   * - cross-ratio pairs over 80 ps
     - none
     - 0 of 26,014, worst 67.3 ps
   * - clock pins over 60 ps at TT
     - none
     - 124, worst 106.3 ps at u_descriptor/rec_complete_own

On placement parasitics, then, the stock tree misses only clk_core
insertion (by 59.6 ps) and clock slew on this netlist.

Trials on p64-17's placement
----------------------------

Run p64-17 places the netlist of p64-16 again with the constraints of
37949b5. A copy of its 3_place.odb (written at 19:25 UTC) was the input of
every tree below. The stock tree is flow/cts.tcl as at 3205c0a, which main
still holds at 7218b6e. Each tree was written to a build folder of its
own, with BUILD set to that folder and 3_place.odb linked into it, and
measured with the commands above.

The latest core register of the stock tree, u_clocks/half_tick
(410.9 ps), sees this clock path. Each cell is listed with its own delay,
the delay of the wire to the next pin on the path, and the arrival at its
output::

    clk_core (in)                    port's driving cell into 22.9 fF      49.0 at the root cells, slew 106 ps
    clk_core_tree_root  BUFx12f_L    36.2 + 10.9 (70 um, one load)         85.2
    clkbuf_0            BUFx24       31.0 +  4.7                          127.1
    clkbuf_1_1_0        BUFx16f      21.8 +  5.7 (45 um, one load)        153.6
    clkbuf_1_1_1        BUFx16f      21.3 +  4.5                          180.6
    clkbuf_2_3_0        BUFx16f      20.9 +  5.7                          206.0
    clkbuf_3_7_0        BUFx16f      21.4 +  5.9 (46 um, one load)        233.2
    clkbuf_3_7_1        BUFx16f      27.7 + 12.6                          266.9
    clkbuf_5_30_0       BUFx16f      29.1 +  5.9                          308.7
    clkbuf_6_61__f      BUFx24       29.0 + 16.8                          343.6
    clkbuf_leaf_271     BUFx16f      29.4 + 21.0 (30 registers, 68 um)    389.9, 410.9 at the register

Three of the buffers drive a single buffer, and the trunk buffers of
levels 1 to 3 are 31 to 47 um apart, each taking about 21 ps for 5 ps of
wire. These single loads are what trials 8, 9 and 14 remove.

#. Trial 8 removes every buffer that is the only load of another buffer
   and makes the driver a BUFx24 (16 buffers). It also counts the Elmore
   delay of a straight M5 wire in the choice of a macro pin's tap. This is
   runs/clock_repeaters.patch.
#. Trial 9 removes only the tree builder's root buffer behind
   clk_core_tree_root, which becomes a BUFx24, and keeps the Elmore term.
   This is runs/clock_root_buffer.patch.
#. Trial 10 is trial 9 with ``-sink_clustering_max_diameter 40``.
#. Trial 11 was to build the core tree with clusters of 60 um and the
   divided and ring trees with clusters of 40 um, in two calls of
   clock_tree_synthesis in one session. It produced no tree (see below).
#. Trial 12 is trial 9 with ``-sink_clustering_max_diameter 50``.
#. Trial 13 is the stock tree with the Elmore term alone.
#. Trial 14 is trial 9 without the Elmore term.
#. Trial 15 builds the core tree of trial 9 in one session and the divided
   and ring trees with clusters of 40 um in a second one, after renaming
   the core tree's dummy loads.
#. Trial 16 is trial 15 with the delay buffer count of the balance taken
   down to the whole buffer, with at least 14 ps a buffer.
#. Trial 17 is trial 15 with that count rounded to the nearest buffer, with
   at least 14 ps a buffer. This is flow/cts.tcl with flow/cts_divided.tcl.

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew core, half, quarter (ps)
     - Insertion core, half, quarter (ps)
     - Cross-ratio pairs over 80 ps (worst)
     - Clock pins over 60 ps at TT (worst)
   * - stock, 3205c0a
     - 59.3, 58.3, 81.4
     - 410.9, 409.1, 413.4
     - 0 of 25,829 (72.3)
     - 156 (139.2)
   * - trial 8
     - 70.6, 58.3, 86.8
     - 395.4, 401.5, 407.3
     - 3 (80.4)
     - 156 (139.2)
   * - trial 9
     - 57.2, 58.3, 81.4
     - 403.8, 409.3, 413.9
     - 0 (64.8)
     - 156 (139.2)
   * - trial 10
     - 75.1, 55.2, 74.1
     - 418.7, 394.3, 404.5
     - 0 (67.8)
     - 99 (96.8)
   * - trial 11
     - no tree
     - no tree
     - not read
     - not read
   * - trial 12
     - 74.2, 53.0, 74.1
     - 414.5, 405.6, 404.4
     - 0 (70.6)
     - 111 (105.5)
   * - trial 13
     - 62.9, 58.3, 81.4
     - 410.9, 409.1, 413.4
     - 0 (72.3)
     - 156 (139.2)
   * - trial 14
     - 60.2, 58.3, 81.4
     - 403.8, 409.3, 413.9
     - 0 (64.8)
     - 156 (139.2)
   * - trial 15
     - 57.3, 55.0, 74.1
     - 422.6, 393.4, 418.8
     - 0 (74.0)
     - not read
   * - trial 16
     - 57.2, 55.0, 74.1
     - 403.8, 379.8, 390.0
     - 20 (84.0)
     - not read
   * - trial 17
     - 57.2, 55.0, 74.1
     - 403.8, 394.3, 404.5
     - 0 (69.6)
     - 103 (96.8)

Trial 17 is better than the stock tree on every item of the table. clk_core insertion stays over its limit in every
trial, by 45.4 ps at best (trial 8) and by 53.8 ps in trial 17. clk_ring
skew (17.9 ps) is unchanged.

Trial 8 gains early in the tree and loses it again below. At
u_link_store/hold_word[187], its latest core register, the end of level 1
arrives at 152.5 ps against 181.6 on the stock tree, and the end of
level 3 at 239.1 against 264.1. The merged level-3 net then spans 206 um
with 49 fF, its wire takes 34.1 ps, and the next buffer sees 107 ps of
slew, so the register is clocked at 395.4 ps, as on the stock tree
(395.7). Where the merged wire stays short the gain remains, so the
earliest core register moves from 351.5 to 324.8 ps and core skew grows
by 11.3 ps. By the Elmore estimate of the tap choice (1.66e-3 ps per
square um of M5 wire), a merged wire of 100 um already costs 16.6 ps
before the slew it adds, against about 21 ps for the buffer it replaces.

Trial 9 keeps the one merge that every core register shares. The root
BUFx24 drives the 139 um to clkbuf_1_1_0 with 28.4 ps of wire and 90 ps of
slew, and that buffer then takes 29.6 ps against 21.8, so removing
clkbuf_0 (31.0 ps of cell delay) yields 8.0 ps at the end of level 1 and
7.1 ps at u_clocks/half_tick (403.8 ps). The core's mean register arrival
fell from 371.8 to 364.4 ps, but the divided trees are balanced to it in
steps of 10 to 14 ps and ended where they were (367.4 and 367.1 ps mean against
367.2 and 366.9), so their insertion did not follow and moved by +0.2 and
+0.5 ps. Core skew moves with the macro taps, which each variant
chooses differently (57.2, 62.9 and 60.2 ps in trials 9, 13 and 14), and
the root merge alone leaves it 0.9 ps above the stock tree.

In trial 9 the latest divided registers sit on wide leaves. The leaf
buffer of u_descriptor/rec_length[10] (409.3 ps) drives 31 registers over
136 um, with 47.0 ps of wire and 142 ps of slew at SS (139.2 ps at TT, the
worst pin of the count). On clk_quarter of the stock tree,
u_hbm_port/fetch_entry[62] (413.4 ps) sits on a leaf of 129 um, and the
branch buffer above it drives 12 leaves over 138 um with 48.1 ps of wire
and 149 ps of slew. Clusters of 40 um (trial 10) bring clk_quarter skew
within its limit, cut the half and quarter insertion of trial 9 by 15.0
and 9.4 ps, and cut the pins over the slew limit from 156 to 99. The
same limit regroups the core tree, whose latest register
u_clocks/half_tick then sits below a branch buffer driving 10 leaves over
95 um with 33.8 ps of wire and 105 ps of slew (418.7 ps, core skew
75.1 ps). Clusters of 50 um (trial 12) give nearly the clk_quarter figures
of trial 10 and fall between trials 9 and 10 elsewhere, except for
clk_half skew (53.0 ps).

Trial 11 was to take the divided trees of trial 10 and the core tree of
trial 9. The tree builder of this OpenROAD build (26Q2) did not allow
two trees with different settings in one session. A second
clock_tree_synthesis call stopped with CTS-0065 ("Normalized values in the
LUT should be in the range [1, 1023") in either order. After
reset_cts_config the second call found the divided clock nets already
buffered by the first call's -repair_clock_nets (CTS-0105) and built no
tree. With the repair left to the second call, that call ended in a
segmentation fault.

The same crash came back when the divided trees were built in a session
of their own (trial 15), in the tree builder's dummy load step
(TritonCTS::placeDummyCell). The tree builder names its dummy loads
clkload0 onwards in every session, and the core tree's 435 loads already
held those names. Renamed first, the second session ran. In trial 15,
though, the balance put one delay buffer at the core root. After round 0
the step measured 8.8 ps a buffer, the next round counted three more for
clk_quarter, which then gained 14.2 ps each and ended at 379.8 ps mean
against 364.4 on the core, so the core tree was delayed by 18.9 ps. With
at least 14 ps a buffer and the count taken down (trial 16), the divided
trees stopped 11 to 13 ps ahead of the core and 20 cross-ratio pairs went
over. Rounded to the nearest buffer (trial 17), they ended at 367.5 and
365.5 ps mean against 364.4.

With runs/clock_two_sessions.patch the tree stage (``make cts``) runs flow/cts.tcl, which builds the core
tree and writes 4_core.odb and the list of detached pins, and then
flow/cts_divided.tcl, which builds the other trees, removes the root
buffer, joins the detached pins and balances the domains. The two
sessions took 258 s with 3 threads against 253 s for the stock tree. The
run of the committed files, with the Makefile's two commands at
``-threads 3``, read exactly the figures of trial 17.

Setup before the tree stage's repair is not better everywhere. An ad hoc
session that loads both corners, reads the functional constraints with
propagated clocks and scan_en at 0, and estimates placement parasitics
with clock wires on M5, as flow/cts_repair.tcl does before its repair,
read:

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS (ps)
     - Setup TNS (ns)
     - clk_core endpoints below 0
     - Hold WNS (ps)
   * - stock, 3205c0a
     - -98.2
     - -36.9 (clk_core -35.9)
     - 1,336
     - -90.5
   * - trial 9
     - -91.1
     - -39.4 (clk_core -38.5)
     - 1,387
     - -88.2
   * - trial 17
     - -88.0
     - -40.9 (clk_core -40.2)
     - 1,404
     - -77.0

The worst paths improve, but setup TNS grows by 4.0 ns, 2.5 ns of it
already with the root merge of trial 9. The endpoints that got worse were
not traced, and the repair was not run on either tree, so whether the
difference survives the repair is not known.

The Elmore term does not bring the macro pins closer to their registers.
Over the 26 detached pins, the mean distance between the macro's clock
and the mean register arrival of its tree was 19.5 ps on the stock tree
(44.0 ps at most) and 20.7 ps in trial 13 (44.0 ps at most).

Clock routing rule
------------------

flow/clock_route.tcl creates the rule clock_trunk and gives it to every
clock net that drives no register: twice the spacing on M5 to M7 and the
default width on every layer, since twice the minimum width breaks M5.W.3
and M6 and M7 allow 0.16 um as the next width. On the current RTL's
4_tree.odb it assigned the rule to 210 nets, the pin's net among them.
flow/global_route.tcl sources it ahead of the global route. Run p64-17's
global route kept 8 overflow on M6 in five gcells crossed by trunk nets
(runs/p64_17.rst).

Not run
-------

* The trees here were not globally routed, so the trunks' real lengths
  and detours are not known for them. Every figure above is on placement
  parasitics with clock wires estimated on M5, which is the wrong layer
  for the horizontal trunks (M6).
* Pulse width was not read. On p64-15's tree at SS,
  ``report_check_types -min_pulse_width`` printed no check at all, not even
  without -violators, so the timer found nothing to report there. Sign-off's
  slack check, which reads pulse width on its own, remains the judge.
* The planted fault vqm:faults:late_macro_clock was not run, because no
  tree meets its targets and there is no final database.
* The trees of trials 8 to 17 were not globally routed.
* The clock pins of trials 15 and 16 were not counted at TT.
* The tree stage's repair (flow/cts_repair.tcl) was not run on trial 17's
  tree, so its setup and hold after repair are not known, nor the cause of
  the larger setup TNS before it.

Trial 17 on another placement
-----------------------------

The netlist of the gate 1 fixes (run p64-18) was placed and given both
trees by ``make cts NUM_CORES=8``, first with the stock tree and then with
trial 17, and each was measured with scripts/clock_report.tcl on
placement parasitics (the stock tree after the stage's repair, trial 17
before it; the repair adds no clock buffer).

.. list-table::
   :header-rows: 1

   * - Tree on p64-18's placement
     - Skew core, half, quarter (ps)
     - Insertion core, half, quarter (ps)
     - Cross-ratio pairs over 80 ps (worst)
   * - stock
     - 61.2, 58.7, 76.4
     - 409.1, 408.6, 410.7
     - 0 of 25,967 (73.8)
   * - trial 17
     - 87.7, 52.8, 135.1
     - 430.4, 398.9, 443.7
     - 621 (112.9)

Trial 17's clustering and rounded balance were chosen on p64-17's
placement alone, and on this one clk_core's latest register
(u_read_xbar/bank_data[1203]) and clk_quarter's
(u_hbm_port/ret_beat_data[312]) arrive 20 to 30 ps later than on the
stock tree. The cause was not traced in the session. The flow went back
to the stock tree, which meets every target on this placement but clk_core
insertion.
