p64-4: bank band kept clear, first route attempt
================================================

The RTL of commit 50b5375, whose units register their own divider phase,
went through the flow with the bank band kept free of standard cells
(runs/p64_3.rst). Threads were fixed at 8.

Synthesis gave 160,878 cells. Global placement left the band clear, and the
floorplan check and ``signoff --early`` passed on 3_gpl.odb (utilization
56.1%, pins, macro pairs and rows, keep-outs, routing layers, 16 chains; sdc
30/30, constrained 26/26, exceptions 3/3).

Two legalization faults
-----------------------

Repair after placement put buffers along the nets that cross the band. The
legalizer, limited to 100 rows, could not move 713 of them out::

    [INFO DPL-0034] Detailed placement failed on the following 713 instances:
    [ERROR DPL-0036] Detailed placement failed.

Every detailed_placement now allows 400 um. With that, legalization passed,
but check_placement failed on the taps and end caps that tapcell had put in
the band's rows, which the blockage makes illegal::

    [WARNING DPL-0004] Placed in rows check failed (6400).

flow/floorplan.tcl now removes the band's rows before tapcell, which leaves
3,071 taps and 3,224 end caps. Setup at the failed placement was -646.7 ps
on clk_core, in the link store's address path to the link macros.

Placement and clock tree
------------------------

With the band's rows removed, placement passed. Setup after 300 repair
moves: clk_core -664.9 ps (u_enqueue/free_list.next_free), clk_half
-353.0 ps (u_descriptor/count_keep), TNS -1,136 ns, 160,584 cells at
58.4%.

The tree stage joined every detached clock pin by measured arrival and
balanced the domains in two rounds::

    mean register arrival, round 0: clk_core 369.6 clk_half 338.6 clk_quarter 311.7
    round 0: clk_half 2 clk_quarter 4 delay buffers, 10.1 ps each
    round 1: clk_half 1 clk_quarter 1 delay buffers, 14.2 ps each
    mean register arrival, round 2: clk_core 369.6 clk_half 371.8 clk_quarter 367.3

Repair after the tree: 200 setup moves took clk_core from -727.0 to
-600.1 ps, and hold repair at FF found 7,231 endpoints and inserted 7,612
buffers, leaving hold WNS +2.8 ps. The stage took 3,091 s.

scripts/clock_report.tcl on 4_cts.odb (SS, placement parasitics)::

    PASS skew clk_core: 69.9 ps over 18678 register and 22 macro clock pins
    FAIL insertion clk_core: 420.4 ps (at most 350)
    FAIL skew clk_half: 106.3 ps over 8735 register and 2 macro clock pins
    FAIL insertion clk_half: 437.0 ps (at most 420)
    PASS skew clk_quarter: 77.6 ps, insertion 407.3 ps
    PASS skew clk_ring: 4.2 ps
    FAIL cross_ratio_skew: 28537 pairs, 4 over 80 ps, worst 83.5 ps

scripts/slvt_share.tcl: 3,663 of 169,840 cells SLVT (2.2%).

Global route
------------

A trial global route with two congestion iterations on 4_cts.odb::

    Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
    M2      1892635    737893   38.99%   5 / 0 / 1754
    M4      1896003    832436   43.90%   5 / 1 / 6028
    M6      1726184    745227   43.17%   4 / 0 / 3606
    Total                                       11,623 (all layers)

That is a ninth of run p64-3's 101,753. The map (``p64_4_congestion.png``)
shows what is left, with the units whose nets cross the overflowing
cells: the crossbar, enqueue, descriptor and link store over the link
macro cluster in the middle of the logic band; the DRAM read engine and
the crossbar over the east macro of the west returning staging pair; and
the crossbar and the bank read buses along the top of bank 4.

Tree settings tried
-------------------

Each variant below rebuilt the tree stage on the same placed database and
was measured by scripts/clock_report.tcl before repair (SS, placement
parasitics). None beat the committed setting, leaf clusters of up to 30
registers within 60 um.

==================================  =========  =========  ==========  ==========  ============
Variant                             clk_core   clk_core   clk_half    clk_half    cross-ratio
                                    skew       insertion  skew        insertion   pairs > 80
==================================  =========  =========  ==========  ==========  ============
clusters 30 / 60 um (committed)     72.3       423.7      105.7       438.7       4
clusters 20 / 40 um                 84.6       444.7      146.3       479.8       47
clusters 16 / 30 um                 81.5       501.7      146.1       558.0       58
==================================  =========  =========  ==========  ==========  ============

On the placement of run p64-3 (before the bank band), clusters of 40 within
80 um with larger buffers raised the mean clk_core arrival from 371 to
401 ps, and a buffer distance of 150 or 300 um lowered it to 333 and 319 ps
but doubled the clk_core skew (181.7 and 228.6 ps), since the long
unbuffered branches arrive unevenly. The clk_core insertion target of
350 ps is missed by all of them: 19,000 sinks over a 454 um band take 8 to
9 buffer levels of about 40 ps at SS.

Layer adjustment
----------------

The full global route with a quarter of each layer held back was still
iterating at the 13th of 30 congestion iterations after about 45 minutes,
and was stopped. A second trial with two iterations and a tenth held back
gave::

    Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
    M2      2237833    785807   35.11%   1 / 0 / 7
    M4      2127130    808242   38.00%   2 / 0 / 40
    M5      2500294    621789   24.87%   1 / 0 / 1
    M6      2235148    739907   33.10%   2 / 0 / 293

flow/global_route.tcl now holds back a tenth. The stage then ran its 30
congestion iterations and ended with no overflow on any layer::

    Total   14253535   4485662   31.47%   0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 3005578 um
    [INFO GRT-0303] Global routing runtime = 00:27:00
    [ERROR DPL-0050] No fillers found for SLVTN.

Fill then stopped, since the list held LVT fill and decap cells only and
the repairs had put SLVT cells in the rows. Both flavours are now listed,
and the stage was started again. Detailed routing has not run, so whether
the router closes the tighter tracks is not known.

Not checked
-----------

Detailed routing, extraction, GDS and sign-off did not run on this
placement. Every timing and clock figure above rests on placement
parasitics and on macros with a typical view only, so each is an
estimate.

The restarted stage placed 209,792 fill and decap cells and wrote
5_grt.odb (2,499 s). With global route parasitics::

    worst slack max -998.8     tns max -2250852.8
    worst slack min -115.8     tns min -64395.8

Hold, repaired with placement parasitics, misses by 115.8 ps at FF here,
and setup by 998.8 ps at SS. Both need repair on the global route before
detailed routing.

Clock tree on global route parasitics
-------------------------------------

scripts/clock_report.tcl was run on 5_grt.odb with a SPEF that
``estimate_parasitics -global_routing -spef_file`` wrote at SS::

    FAIL skew clk_core: 161.6 ps (356.7 to 518.3 ps), insertion 518.3 ps
    FAIL skew clk_half: 213.5 ps (379.7 to 593.2 ps), insertion 593.2 ps
    PASS skew clk_quarter: 68.4 ps, insertion 407.7 ps
    PASS skew clk_ring: 4.5 ps
    FAIL cross_ratio_skew: 28537 pairs, 4980 over 80 ps, worst 229.4 ps

against 69.9, 106.3, 77.6 and 4.2 ps of skew and 4 pairs over 80 ps with
placement parasitics. Per leaf buffer, 937 of the 957 leaf nets add less
than 20 ps from their driver to their last sink; the spread is in the
drivers' arrivals, 336 to 587 ps. The latest clk_half leaves hang below
clknet_5_21_0_clk_half, whose route guides run about 338 um for a
100 um half-perimeter (M5 157, M6 74, M7 83, M4 24 um). Its load reads
60.8 fF against 21.9 fF estimated from placement, and the two stages
below it take 120.6 and 85.5 ps where placement gave 37.1 and 85.5. The
trunk nets may use M5 to M7 only, and the 30 congestion iterations detour
them round the crowded M5 and M6. The tree was balanced on the
placement estimate, so the detours show up as skew, and as hold misses
(8,714 endpoints at FF, worst -115.8 ps) at sign-off's corners.

Two tree variants were built on the placement of this run and measured
with every clock wire estimated on M3 (a stand-in for the signal layers
that the leaf nets take): estimating clock wires on M3 in the tree
builder left the tree unchanged (clk_core skew 110.8 ps in both), and
leaf clusters of 30 um in place of 60 um gave 118.4 ps. Neither was
kept. Routing the trunks before the signal nets, or wider trunk layers,
have not been tried.

Hold repair on the global route
-------------------------------

A trial of repair_timing -hold on the global route, with both corners
loaded, brought hold TNS from -64,396 to -893 ps in about 25 minutes and
then kept adding buffers at u_descriptor/rec_first_cell[9] SI (-54.3 ps)
without changing TNS, and was stopped. The capture path there reads the
slow corner's clock up to the dividing gate (50.4 ps at clk_core against
29.0 on the launch side), the multi-corner trap that sign-off, one
corner at a time, does not have. flow/grt_repair.tcl therefore repairs
with the fast corner alone, bounds the buffers at 5% of the cells, and
then places the fill.

The stage ran on the global route of this run (the fill placed by the
earlier stage removed first) in 19 min 55 s and 3.8 GB: 3,485 endpoints
under the 10 ps margin at FF, 2,078 hold buffers, and hold WNS +4.2 ps
with TNS 0 at FF on the rerouted nets' global route parasitics (from
-113.7 ps and -52,138.8 ps). No overflow was reported after the
incremental route.
