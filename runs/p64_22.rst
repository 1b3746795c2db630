p64-20 to p64-22: the repaired netlists placed, and setup repair on the route by threshold swaps
================================================================================================

Three netlists of the repairs were placed and given their trees with the
flow of c14f2b8, all at 8 threads: b5b806c (run p64-20), a4f06e3 with the
release floor fix of review row RR-4 (p64-21) and 58a9c1c, which adds the
DRAM read engine's 64-entry short bundle table (p64-22, the current RTL).
The global-route stage was changed to repair setup by threshold swaps
only, and run again on p64-18's tree to compare with that run's own stage.

The global-route stage on p64-18's tree
---------------------------------------

On p64-18 the stage's setup repair on the route's parasitics reached
+0.1 ps by resizing 54 cells, inserting 4 buffers and removing one, and the
legalization and incremental route that followed ended with congestion
(GRT-0115) at -237.0 ps. In that database the worst path's net,
fanout_net_1537, runs from its driver at (226.0, 105.6) um to 18 loads at
x = 309 to 317 um by way of the die's south edge::

    net fanout_net_1537 hpwl 190.242 um guides 271 span per layer (um) M4 7 M5 8 M6 188 M7 259
    guide M7 233.7 0.57 234.27 81.51
    guide M6 233.7 0.57 269.04 1.14

Its wire to u_dequeue/_36834_/B took 131.4 ps with a slew of 392 ps, and
the OA211 itself 127.9 ps at that slew. The repair's own estimate had the
net short, so the detour was made by the incremental route.

flow/global_route.tcl now repairs setup on the route with
``repair_timing -sequence vt_swap``, with no legalization or incremental
route after it. The same tree was routed again with the changed stage, at
4 threads in a build folder of its own (/var/cache/vqm-ab, not kept). The
route repeated p64-18's exactly (3,158,274 um, 0 overflow, -33.6 ps before
repair).

.. list-table:: Global-route stage on p64-18's tree, SS, route parasitics
   :header-rows: 1

   * - Step
     - p64-18 (sizing and buffering)
     - p64-18 again (threshold swaps)
   * - before repair
     - -33.6 ps, TNS -1.62 ns
     - -33.6 ps, TNS -1.62 ns
   * - setup repair
     - 54 resized (37 threshold, 17 up), 4 inserted, 1 removed
     - 65 resized (62 threshold, 3 up)
   * - after setup repair
     - -237.0 ps, TNS -9.68 ns (after the incremental route)
     - +0.1 ps, TNS 0
   * - hold repair
     - 163 endpoints, buffers to +0.7 ps
     - 74 endpoints, 74 buffers to +5.0 ps on the repair's estimate
   * - after hold repair
     - -237.0 ps, TNS -10.17 ns, hold +0.7 ps
     - -117.1 ps, TNS -0.51 ns, hold 0.0 ps

The last pass of the repair sized up three cells as well. They change
width, so they are legalized with the hold buffers in the hold step.

The hold step's legalization and incremental route ended without
congestion this time, but setup fell from +0.1 to -117.1 ps. Both group
leaders carry a hold buffer that the hold repair placed on a path with
little setup slack (it runs with -allow_setup_violations)::

    clk_core  u_enqueue/write_data_inverted[42] to g_bank[7] wd_in[42]   -117.1
        hold18366/Y (HB4xp67)                         116.6
        load_slew10817/Y (BUFx12f, 35.5 fF)           403.3
    clk_half  u_dequeue/u_onchip.head_wb_queue[4] to
              u_descriptor/head_other_cell[0]                             -21.9
        u_dequeue/hold18214/Y (HB4xp67)                84.3

The 403.3 ps stage on the bank's write data was not traced to its route.
The incremental route after the hold repair took about two hours at 4
threads, most of the stage. A second threshold-swap repair on the stage's database, in a session of
its own at the slow corner (/var/cache/vqm-ab/vt_after_hold.tcl, not
committed), swapped 9 cells, sized up 4 and swapped the pins of one::

    worst slack max -117.1      tns max -476.8    (database read again)
    worst slack max -22.8       tns max -83.1     (after the repair)
    clk_core  u_dequeue/u_onchip.owned_idle       -22.82
    clk_half  u_descriptor/head_other_cell[0]      +0.20

Hold at the fast corner after that repair was not measured, and the four
sized cells were not legalized. The next change to the stage is to repair
setup by threshold swaps again after the hold step, and to weigh hold
repair without -allow_setup_violations.

Placement and tree of the three netlists
----------------------------------------

.. list-table:: SS, placement parasitics
   :header-rows: 1

   * - 
     - p64-20 (b5b806c)
     - p64-21 (a4f06e3)
     - p64-22 (58a9c1c)
   * - cells synthesized
     - 176,129
     - 175,880
     - 181,472
   * - gate 1, worst setup without wire
     - +233.5 ps
     - +243.7 ps
     - +240.1 ps (u_dram_read/expired[2])
   * - utilization at global placement
     - 58.0%
     - not measured
     - 58.8%
   * - placed WNS, TNS
     - +1.4 ps, 0
     - -16.1 ps, -0.02 ns
     - +2.6 ps, 0
   * - cells placed, utilization, SLVT
     - 177,057, 61.7%, 1.0%
     - 176,995, 61.7%, 0.9%
     - 182,295, 62.6%, 0.8%
   * - after the tree's repair, setup
     - -7.2 ps, TNS -0.08 ns
     - -13.3 ps, TNS -1.27 ns
     - -17.2 ps, TNS -0.35 ns
   * - after the tree's repair, hold
     - +4.6 ps
     - -2.4 ps, TNS -3.8 ps
     - +1.2 ps

On p64-22 the tree stage leaves clk_core at -17.2 ps
(u_evict/ready_queue), clk_half at -3.1 ps (a scan input of
u_descriptor/departed[46]) and clk_quarter at +9.1 ps. Gate 2's placed
part (clk_core at -44 ps or better) is met on all three.

scripts/clock_report.tcl on p64-22's tree with placement parasitics
(``make clock-report FINAL_DB=build/flow/4_cts.odb``)::

    PASS skew clk_core: 69.7 ps ... (at most 80)
    FAIL insertion clk_core: 418.7 ps at u_read_xbar/bank_data[1552]$_DFF_P_/CLK (at most 350)
    PASS skew clk_half: 45.3 ps ... (at most 80)
    PASS insertion clk_half: 394.0 ps at u_descriptor/u_tail_rf.u_macro/rclk (at most 420)
    FAIL skew clk_quarter: 104.8 ps over 1267 register and 0 macro clock pins (at most 80)
    FAIL insertion clk_quarter: 425.0 ps at u_hbm_port/hbm_wr_data[143]$_DFFE_PP_/CLK (at most 420)
    PASS skew clk_ring: 25.2 ps ... (at most 80)
    FAIL cross_ratio_skew: 29394 pairs, 10 over 80 ps, worst 94.9 ps

Against p64-18's tree (61.2, 58.7, 76.4 ps of skew, no cross-ratio pair
over 80 ps) clk_quarter's skew and the cross-ratio pairs between the DRAM
read engine and the HBM port are worse.

p64-20's global-route stage, with the changed stage, ran the first 30
extra iterations without removing the overflow, then dropped the
non-default rule of clknet_3_6_1_clk_core_tree (GRT-0273) and began 30
more. It was stopped with the session, so its overflow was not reported.

p64-22's global route
---------------------

p64-22's tree was routed with the stage of 4c7bfa4 (threshold-swap setup
repair, hold repair that may not take setup below zero, and a second
threshold-swap repair after the hold buffers' route), at 8 threads. Like
p64-20's, its route kept overflow after 30 extra iterations, dropped the
non-default rule of clknet_2_2_0_clk_quarter and ran 30 more. It ended
congested after 2 h 16 min (GRT-0115)::

    M6             2548168        806053           31.63%             1 /  0 / 64
    Total         14541502       4905936           33.74%             1 /  0 / 64

On the route's parasitics the block read -270.2 ps (TNS -58.1 ns, 1,447
endpoints, worst u_dram_read/count_groups[2]) and hold -31.7 ps, against
-17.2 ps and TNS -0.35 ns after the tree with placement parasitics, and
2,818 pins were over the slew limit. The threshold-swap repair took it to
-90.9 ps and TNS -1.45 ns at 49 endpoints (1,059 threshold swaps, 57 cells
sized up), worst u_dram_read/next_length[15]. Half-way through the repair
the worst endpoint was the clk_quarter gate's enable
(u_clocks/u_quarter_gate.u_icg/ENA, -172.7 ps). The run was stopped before
the hold step, since its netlist had been replaced (run p64-23) and the
route was congested, so the stage's hold step and second repair were not
measured. Gate 2's global-route part is missed on p64-22.

The route's congestion report lists two gcells. One, at (345.4, 110.6) um
beside the clk_core leaf buffer clkbuf_leaf_612 (BUFx16f, 4 um north of
bank 6), has a horizontal capacity of 21 and a usage of 200 for the leaf
net clknet_6_34__leaf_clk_core_tree, which carries no non-default rule; the
other, in the descriptor, is over by one. Why one leaf net reaches that
usage in one gcell was not traced.

Not run
-------

No global route of p64-21, no hold repair on p64-22's route, and no
detailed route, ECO or sign-off of any of the three. p64-21's netlist was replaced by p64-22's
before its tree was done, and its utilization was not measured.
