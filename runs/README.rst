Runs
====

Each row is one run of the flow that decided something. Figures are at
the slow corner (SS, 0.63 V, 100 C) with the constraints' 5% derates and
10% on the macros, whose views are typical only, so every timing figure
here is an estimate. WNS and TNS are setup figures with ideal clocks and
placement parasitics unless the row says otherwise. Hold, global-route
overflow and DRC are not measured before the clock tree and routing; DRC
here is the detailed router's count of markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - NUM_VOQ 128
     - synthesis
     -
     -
     -
     -
     -
     - 30,654 cells, 35,051 macros
     - `synth_size.rst`_
   * - synth-2
     - NUM_VOQ 128
     - synthesis
     -
     -
     -
     -
     -
     - 30,427 cells
     - `synth_size.rst`_
   * - synth-3
     - NUM_VOQ 64, e93fb60
     - global placement (CI rehearsal)
     -
     -
     -
     -
     -
     - 162,188 cells (16,884 synthesis buffers); signoff size passes
     - this table
   * - p64
     - NUM_VOQ 64, tree after cf73e81
     - placement, repair stopped
     - -1,188 after repair_design, -406 when stopped
     - -709 (start points) after repair_design
     - not run
     - not run
     - not run
     - core 453.6 x 226.8 um, 56.1%
     - `p64.rst`_
   * - p64-2
     - NUM_VOQ 64, 1468de2
     - detailed placement
     - -650.3
     - -2,230.3
     - not run
     - not run
     - not run
     - 24,659 cells, 58.0%
     - `p64_2.rst`_
   * - p64-3
     - NUM_VOQ 64, 1468de2
     - clock tree, hold repair, global route stopped
     - -538.5 after the tree
     - -2,074.6
     - +5.7 at FF, 6,222 hold buffers
     - 101,753 (M2, M4, M6), 2 iterations
     - not run
     - 24,659 cells before the tree
     - `p64_3.rst`_
   * - p64-4
     - NUM_VOQ 64, 50b5375, bank band clear
     - clock tree, hold repair, global route
     - -664.9 placed, -600.1 after the tree
     - -1,258.3 after the tree
     - +2.8 at FF, 7,612 hold buffers
     - 11,623 (2 iterations, a quarter held back); 0 (30 iterations, a tenth)
     - not run
     - 25,054 cells placed, 58.4%
     - `p64_4.rst`_

   * - p64-5
     - NUM_VOQ 64, 1446f61 (RTL freeze), flow f95a870
     - clock tree, hold repair, global route, hold repair on it, detailed route stopped after its third pass
     - -670.1 placed, -593.9 after the tree, -918.5 on global-route parasitics
     - -1,401.2 after the tree
     - +4.7 at FF after the tree (6,947 buffers); -139.5 on global-route parasitics, -13.7 after its repair (2,498 buffers)
     - 0 (30 iterations, a tenth held back)
     - 258,410 after the first pass, 123,414 after the second, 117,594 after the third
     - 160,990 cells placed, 58.5%; 172,575 after the repairs
     - `p64_5.rst`_

   * - p64-6
     - NUM_VOQ 64, 1446f61, p64-5's tree and global route; flow 0d2ee27 and later
     - global route with more held back (stopped), fill, detailed route in two passes, hold ECO and later stages; whole sign-off, SIGNOFF FAIL (setup -1,133.4 ps at SS, hold -121.6 ps in the test modes)
     - as p64-5 to the global route
     - as p64-5
     - -139.5 at FF on global-route parasitics, hold left to the ECO
     - 0 (p64-5's route); not removed in 30 iterations with 0.35, 0.30 and 0.20 held back on M2 to M4
     - 178,468 after the first pass, 82,013 after the second
     - as p64-5
     - `p64_6.rst`_
   * - p64-7
     - NUM_VOQ 64, 1446f61, p64-6's route; flow 9065096
     - ECO keeping the route: design rules and hold in three modes, changed nets laid among the stored wires; GDS
     - as p64-5 to the global route
     - as p64-5
     - func -151.9 at FF on the extracted route, +5.0 after repair; shift -114.3, +5.0 after repair
     - as p64-5
     - 82,013 before the ECO, 421,879 after its one pass (9,909 changed nets)
     - as p64-5, with 4,676 ECO cells
     - `p64_7.rst`_
   * - p64-8
     - NUM_VOQ 64, 1446f61, bank band open (trials)
     - placement and global placement, global-route trials of two iterations
     - -588.9 placed with the band open (clk_core), against -670.1
     - -1,242.7 placed with the band open
     - not run
     - 53,722 with the band open, 2,269 with the bank bus registers held at the foot of the logic band, against 608 and 12 closed
     - not run
     - 159,861 cells placed, 58.2%
     - `p64_8.rst`_

   * - p64-9
     - NUM_VOQ 64, 1446f61, p64-6's tree; flow db0b508
     - global route with design and hold repair and incremental routes, fill, detailed route
     - -918.5 on the global route, -979.2 after its repairs
     - -1,948.5 after the repairs
     - -139.5 on the global route, -2.8 at FF after 1,117 hold buffers
     - 0 after each route
     - see the record
     - 1,574 design and 1,117 hold buffers added to p64-6's tree
     - `p64_9.rst`_
   * - p64-10
     - NUM_VOQ 64, 1446f61, synthesis fb79c2b; flow db0b508
     - global route with its repairs
     - -600.5 placed, -525.0 after the tree, -924.5 on the global route
     - -1,188.2 placed, -1,232.3 after the tree
     - -2.3 after the tree (6,737 buffers), -89.4 on the global route
     - 107 after 30 iterations (M6 103), before the repairs
     - not run
     - 163,611 cells synthesized; 162,437 placed, 58.5%
     - `p64_10.rst`_

   * - p64-11
     - NUM_VOQ 64, 1446f61, synthesis fb79c2b
     - global route, stopped in its hold repair; placement with two open-ended setup repairs
     - -303.3 placed (clk_half -264.0), -343.2 after the tree, -676.1 on the global route; -133.6 without wire (synthesized netlist)
     - -364.2 placed, -530.6 after the tree
     - -2.3 after the tree (6,854 buffers), -117.2 on the global route
     - 0 (5 gcells after the design repair's incremental route)
     -
     - 162,950 cells placed, 58.6%, SLVT 2.0%
     - `p64_11.rst`_
   * - p64-12
     - NUM_VOQ 64, 1446f61, synthesis fb79c2b
     - clock tree, buffer trees of BUFx12f at placement; a global route of the tree without repairs (flow/grt_timing.tcl)
     - -286.3 placed (clk_half -194.6), -324.4 after the tree; the tree -712.9 on its global route without repairs (-799.0 before the tree's repairs)
     - -257.6 placed, -409.6 after the tree
     - +6.5 after the tree (7,009 buffers)
     - 0 on the repaired tree; 145 (M6 139) on the tree before its repairs
     -
     - 163,409 cells placed, 59.6%, SLVT 2.0%
     - `p64_12.rst`_

   * - p64-13
     - NUM_VOQ 64, 1446f61, synthesis fb79c2b
     - global route of p64-12's tree with pin access (flow of 243cb44); stopped in the design repair
     - -890.3 on the global route before repair
     - -1,010.0
     - -129.9 at the route, both corners
     - 182 (M6 177) after 30 iterations
     -
     - 3,081,723 um of route
     - `p64_13.rst`_

   * - p64-14
     - NUM_VOQ 64, 1446f61, synthesis fb79c2b
     - placement on the floorplan of 2d7c1ee (link cluster west of the regfiles over the middle of the south edge) with SLVT on failing paths
     - -174.1 placed (clk_half -29.1); -735.7 after repair_design
     - -24.7 placed; -872.4 after repair_design
     - not run
     - not run
     - not run
     - 162,278 cells placed, 59.4%, SLVT 4.9%
     - `p64_14.rst`_
   * - grt-gap
     - NUM_VOQ 64, 1446f61, p64-12's tree
     - global route with pin access in 10 iterations and one-change trials, no repairs (flow/grt_gap.tcl, slow corner)
     - -533.1 on the route; -450.6 with M6 held back 0; -489.7 resistance-aware; -440.8 with both; -596.0 after 30 iterations
     - -809.4; -723.0; -670.0; -639.0; -1,209.3
     -
     - 292 (M6 253); 123 (M6 122); 328 (M6 289); 125 (M6 124); 0 after 30 iterations
     -
     - 3,018,980 um of route
     - `grt_gap.rst`_

   * - descriptor-flags
     - NUM_VOQ 64, descriptor flag paths (4959ffd)
     - scan insertion (2_scan), timed without wire
     - -170.8 without wire (link store), 1,261 endpoints below margin; none of u_descriptor or u_sched_port
     -
     -
     -
     -
     - 163,525 cells synthesized, u_descriptor 46,328
     - `descriptor_flags.rst`_

   * - chase-1
     - NUM_VOQ 64, 518e162 (follow reads, registered bypass)
     - floorplan, scan, power grid; timing gate without wire
     - -64.6 without wire (u_dram); chase loop +76.1, link macros' addresses +90.6 against +222.2
     -
     -
     -
     -
     - 163,498 cells synthesized; 1,170 endpoints below the margin (main 1,406)
     - `chase_loop.rst`_

   * - dram-lane
     - NUM_VOQ 64, 8387416 to 258b708 (registered slot query)
     - scan database, timing gate without wire
     - u_dequeue/u_dram +230.4 and u_dram_read +229.8 on 258b708, none below the 222.2 ps margin (-45.7 at 120 endpoints on e4b056b); the whole netlist 1,121 endpoints below it, worst -200.6 in u_link_store
     -
     -
     -
     -
     - 164,733 cells synthesized (258b708)
     - `dram_lane.rst`_

   * - enqueue-1
     - NUM_VOQ 64, enqueue pipeline (da25f73, ac0dc9c)
     - floorplan and scan, no-wire timing gate
     - without wire: enqueue 8 endpoints below the 222.2 ps margin (worst +204.2) on da25f73 and 24 (+156.5) on ac0dc9c, from 763 on main; block 718 and 636 below (worst -212.9 and -140.7, link store)
     -
     -
     -
     -
     - 165,566 and 162,453 cells synthesized
     - `enqueue_pipeline.rst`_

   * - cases-1
     - NUM_VOQ 64, RTL of 5c5859f, bench of 62b8dd2
     - bench only, ``make sim-more``
     -
     -
     -
     -
     -
     - 8 of 11 runs pass; the directed cases' misses are listed
     - `directed_cases.rst`_

   * - reset-hold
     - NUM_VOQ 64, RTL of 1a9ff3c, bench of 7ab8b3e
     - bench only, core_reset run and sign-off's function checks
     -
     -
     -
     -
     -
     - hold_at_reset passes, and fails with the hold's reset clear removed
     - `reset_hold.rst`_

   * - record-order
     - NUM_VOQ 64, RTL of f2d2858 with runs/record_order.patch
     - bench only, line_rate seeds 1 to 3, the 12 runs and the workload
     -
     -
     -
     -
     -
     - line_rate 285.89 against 283.01, workload egress 287.6 against 288.0, so kept as a patch
     - `record_order.rst`_

   * - gate-1
     - NUM_VOQ 64, the four unit changes merged (24c7170)
     - scan database, timing gate without wire
     - +96.7 without wire; 165 endpoints below the 222.2 ps margin, all in the link store (1,406 on e4b056b)
     -
     -
     -
     -
     - 169,093 cells synthesized
     - `timing_gate.rst`_

   * - p64-15
     - NUM_VOQ 64, merged pipeline changes, synthesis of 24c7170
     - placement with long-wire buffers and a repair after legalization, clock tree stage
     - -63.6 placed (clk_half +11.8); -98.5 after the tree's repair (clk_half -82.2)
     - -2.2 placed; -8.6 after the tree
     - -5.7 at FF, 5,835 hold buffers
     - not run
     - not run
     - 170,286 cells placed, 60.6%, SLVT 4.2%
     - `p64_15.rst`_
   * - clocks-1
     - NUM_VOQ 64, 1446f61, synthesis fb79c2b
     - clock tree (4_tree) on p64-14's placement, the stock tree and seven trials; the stock tree measured on p64-15's tree too
     - not run
     - not run
     - not run
     - not run
     - not run
     - stock tree: skew 66.9, 43.0, 119.2 ps, insertion 415.1, 395.1, 444.5 ps, 104 cross-ratio pairs over 80 ps; on p64-15 only clk_core insertion misses (409.6 ps)
     - `clock_tree.rst`_
   * - clocks-3
     - NUM_VOQ 64, the netlist of p64-16 on p64-17's placement
     - clock tree (4_tree), the stock tree and trials 8 to 17
     - not run
     - not run
     - not run
     - not run
     - not run
     - stock tree: skew 59.3, 58.3, 81.4 ps, insertion 410.9, 409.1, 413.4 ps, worst cross-ratio pair 72.3 ps, 156 clock pins over 60 ps at TT; trial 17, now the flow: 57.2, 55.0, 74.1 ps, 403.8, 394.3, 404.5 ps, 69.6 ps, 103 pins
     - `clock_tree.rst`_
   * - link-loop
     - NUM_VOQ 64, cad9f43 (lane's claim, late retire, registered lane request)
     - scan database, timing gate without wire
     - +221.9 without wire; 2 endpoints below the 222.2 ps margin, u_dram_read (165 in the link store on 24c7170); link store +230.2 and above
     -
     -
     -
     -
     - 171,359 cells synthesized
     - `link_loop.rst`_
   * - p64-16
     - NUM_VOQ 64, link read change, synthesis of 3b293a2
     - placement, clock tree stage; and a global route of p64-15's tree
     - -4.2 placed (clk_half +16.7); -32.8 after the tree's repair, beside -156.4 on scan_in[15] (+155.0 with the constraints of 37949b5); p64-15's tree -93.8 on its global route before repair
     - -0.01 placed; -0.96 after the tree; -6.67 on p64-15's global route
     - +5.2, 5,916 hold buffers
     - 0 after 18 extra iterations (p64-15's tree)
     - not run
     - 172,596 cells placed, 61.0%, SLVT 0.8%
     - `p64_16.rst`_
   * - gate-2
     - NUM_VOQ 64, 975c4d0 (DRAM read compare a cycle ahead, registered four-entry flags, link_full's retry from the descriptor macro's flag)
     - scan database, timing gate without wire
     - +223.6 without wire; no endpoint below the 222.2 ps margin (17 on 0c81a1f, 5 on 07201ae)
     -
     -
     -
     -
     - 171,528 cells synthesized
     - `link_loop.rst`_
   * - review-tg
     - NUM_VOQ 64, RTL of c6e4aed against 0c81a1f^ and 07201ae^
     - bench with event counters, equivalence and induction proofs (Yosys)
     -
     -
     -
     -
     -
     - 12 of 12 and 8 of 11 runs pass; the changed units equal the old ones
     - `gate1_review.rst`_
   * - p64-17
     - NUM_VOQ 64, link read change, synthesis of 3b293a2 (as p64-16)
     - placement and clock tree stage (constraints of 37949b5); global route stopped in its design repair
     - -4.2 placed; -8.4 after the tree's repair (clk_half -1.2, clk_quarter +13.5); -254.9 on the global route before repair
     - -0.01 placed; -0.03 after the tree; -11.3 on the global route
     - +3.5 after the tree; -15.4 on the global route
     - 8 on M6 after 30 extra iterations
     - not run
     - 172,596 cells placed, 61.0%, SLVT 0.8%
     - `p64_17.rst`_
   * - p64-18
     - NUM_VOQ 64, gate 1 fixes, synthesis of 975c4d0
     - placement and clock tree stage (stock tree; trial 17 also built and dropped); rebuilt with equal figures, then global route and its setup repair
     - -5.1 placed (in_ready output; every register path met); -14.4 after the tree's repair; -33.6 on the global route, +0.1 after its setup repair, -237.0 after the incremental route of the repaired nets
     - -0.005 placed; -0.34 after the tree; -1.6 on the global route, 0 after its setup repair, -9.7 after the incremental route
     - +5.1, 3,077 hold buffers; -8.4 on the global route before hold repair, +0.7 after it
     - 0 after 30 extra iterations
     - not run
     - 172,253 cells placed, 60.9%, SLVT 0.7%
     - `p64_18.rst`_
   * - p64-19
     - NUM_VOQ 64, DRAM tier, HBM write, ingress and reset repairs, synthesis of f26b3a1 (gate 1 fails by 36.4 ps in u_dram_read)
     - placement; clock tree stage stopped with the session
     - -15.5 placed (u_enqueue/free_list.map[844])
     - -0.80 placed
     - not run
     - not run
     - not run
     - 175,360 cells synthesized, 176,496 placed, 61.6%, SLVT 1.3%
     - `p64_19.rst`_
   * - p64-18, second global-route stage
     - NUM_VOQ 64, gate 1 fixes, synthesis of 975c4d0 (p64-18's tree)
     - global-route stage with setup repaired by threshold swaps only, 4 threads
     - -33.6 on the global route (as p64-18), +0.1 after its setup repair; -117.1 after the hold repair's incremental route
     - -1.6 on the global route, 0 after its setup repair; -0.51 after the hold repair's incremental route
     - -8.4 before hold repair; 0.0 after it
     - 0 after 30 extra iterations (route repeated exactly)
     - not run
     - 74 hold buffers
     - `p64_22.rst`_
   * - p64-20
     - NUM_VOQ 64, the repairs with the DRAM read engine's gate 1 fix, synthesis of b5b806c (gate 1 met, worst +233.5 ps)
     - placement and clock tree stage; global route stopped with the session in its second round of 30 extra iterations
     - +1.4 placed; -7.2 after the tree's repair
     - 0 placed; -0.08 after the tree
     - +4.6 after the tree
     - left after 30 extra iterations (not counted)
     - not run
     - 176,129 cells synthesized, 177,057 placed, 61.7%, SLVT 1.0%; 58.0% at global placement
     - `p64_22.rst`_
   * - p64-21
     - NUM_VOQ 64, release floor fix (RR-4), synthesis of a4f06e3 (gate 1 met, worst +243.7 ps)
     - placement and clock tree stage
     - -16.1 placed; -13.3 after the tree's repair
     - -0.02 placed; -1.27 after the tree
     - -2.4 after the tree
     - not run
     - not run
     - 175,880 cells synthesized, 176,995 placed, 61.7%, SLVT 0.9%
     - `p64_22.rst`_
   * - p64-22
     - NUM_VOQ 64, release floor fix and 64-entry short bundle table, synthesis of 58a9c1c (gate 1 met, worst +240.1 ps)
     - global route and its threshold-swap setup repair; stopped before the hold step
     - +2.6 placed; -17.2 after the tree's repair; -270.2 on the global route, -90.9 after threshold swaps
     - 0 placed; -0.35 after the tree; -58.1 on the route, -1.45 after threshold swaps
     - +1.2 after the tree; -31.7 on the route
     - 64 on M6 after 60 extra iterations
     - not run
     - 181,472 cells synthesized, 182,295 placed, 62.6%, SLVT 0.8%; 58.8% at global placement
     - `p64_22.rst`_
   * - p64-23
     - NUM_VOQ 64, record queues to clk_half, synthesis of e20c8dc (gate 1 missed at 90 endpoints, worst +182.4 ps)
     - placement and clock tree stage
     - -39.6 placed; -35.6 after the tree's repair
     - -6.15 placed; -16.5 after the tree
     - +5.0 after the tree
     - not run
     - not run
     - 183,005 cells synthesized, 183,706 placed, 62.8%, SLVT 4.7%; 59.0% at global placement
     - `p64_23.rst`_
   * - p64-23, route
     - p64-23's tree, global-route stage of 2578385 (clock nets on M5 to M7)
     - global route, stopped
     - not measured
     - not measured
     - not measured
     - overflow kept after 30 extra iterations; 30 more begun, stopped after 2 h 6 min
     - not run
     - as p64-23
     - `p64_23.rst`_
   * - p64-24
     - p64-23's tree, global-route stage of 61840a3 (clock nets on M4 to M7)
     - global route, threshold-swap setup repair and hold repair; incremental route stopped unfinished after more than three hours
     - -66.7 on the route, -4.6 after threshold swaps (22 sized up)
     - -5.15 on the route, -0.045 after the repair
     - -9.1 on the route (76 endpoints), +5.1 after 77 hold buffers
     - 0 after 18 extra iterations (57 min 20 s), 3,214,657 um
     - not run
     - as p64-23
     - `p64_24.rst`_
   * - p64-25
     - p64-23's tree, global-route stage of 7046088 (route stored, threshold swaps alone, hold left to the ECO)
     - global route and threshold-swap setup repair (5_grt)
     - -66.7 on the route, -18.6 after 134 threshold swaps
     - -5.15 on the route, -0.84 after the repair (156 endpoints)
     - -9.1 on the route, left to the ECO
     - 0 after 18 extra iterations (1 h 2 min), the same route as p64-24's
     - not run
     - as p64-23
     - `p64_24.rst`_
   * - p64-25, route
     - p64-25's global route, detailed-route stage of d5fc5ba at 10 threads
     - detailed route, stopped by the out-of-memory kill at 34.5 GB, 38 minutes into the first pass
     - not measured
     - not measured
     - not measured
     - as p64-25
     - 61,559 violations at 40% of the first pass
     - as p64-23
     - `p64_24.rst`_
   * - p64-26
     - NUM_VOQ 64, held cell write in the eviction engine, synthesis of 9019f51 (gate 1 missed at 92 endpoints, worst +158.1 ps)
     - placement and clock tree stage
     - -184.4 placed; -86.5 after the tree's repair
     - -91.1 placed; -64.6 after the tree
     - +3.9 after the tree (3,449 hold buffers)
     - not run
     - not run
     - 184,280 cells synthesized, 185,025 placed, 63.0%, SLVT 5.6%; 59.2% at global placement
     - `p64_26.rst`_
   * - p64-27
     - NUM_VOQ 64, the merge's registered credit return with eight credits, synthesis of 1a9ff3c (gate 1 missed at 54 endpoints, worst +180.9 ps), the current RTL
     - placement, clock tree, global route (twice, the second with buffer strings removed) and fill
     - +1.3 placed; -16.8 after the tree's repair; -36.1 on the second global route, -20.6 after threshold swaps
     - 0 placed; -0.16 after the tree; -2.08 on the second global route, -0.05 after threshold swaps
     - -4.7 after the tree (one endpoint); -5.2 on the global route, left to the ECO
     - 0 after 24 extra iterations (23 on the first route)
     - not run
     - 188,235 cells synthesized, 188,938 placed, 63.5%, SLVT 1.1%; 59.6% at global placement
     - `p64_27.rst`_

   * - p64-28
     - NUM_VOQ 64, synthesis of 1a9ff3c, the same netlist as p64-27
     - p64-27's stages again, with the same figures, then the detailed route, stopped at 60% of its second pass
     - -20.6 after the global route's threshold swaps
     - -0.05
     - -5.2 on the global route, left to the ECO
     - 0 after 24 extra iterations
     - 244,220 markers after the first pass, 196,430 at 60% of the second
     - 188,235 cells synthesized, 188,938 placed, 63.5%
     - `p64_28.rst`_

.. _synth_size.rst: synth_size.rst
.. _p64.rst: p64.rst
.. _p64_2.rst: p64_2.rst
.. _p64_3.rst: p64_3.rst
.. _p64_4.rst: p64_4.rst
.. _p64_5.rst: p64_5.rst
.. _p64_6.rst: p64_6.rst
.. _p64_7.rst: p64_7.rst
.. _p64_8.rst: p64_8.rst
.. _p64_9.rst: p64_9.rst
.. _p64_10.rst: p64_10.rst
.. _p64_11.rst: p64_11.rst
.. _p64_12.rst: p64_12.rst
.. _p64_13.rst: p64_13.rst
.. _p64_14.rst: p64_14.rst
.. _p64_15.rst: p64_15.rst
.. _p64_16.rst: p64_16.rst
.. _p64_17.rst: p64_17.rst
.. _p64_18.rst: p64_18.rst
.. _p64_19.rst: p64_19.rst
.. _p64_22.rst: p64_22.rst
.. _p64_23.rst: p64_23.rst
.. _p64_24.rst: p64_24.rst
.. _p64_26.rst: p64_26.rst
.. _p64_27.rst: p64_27.rst
.. _grt_gap.rst: grt_gap.rst
.. _chase_loop.rst: chase_loop.rst
.. _descriptor_flags.rst: descriptor_flags.rst
.. _dram_lane.rst: dram_lane.rst
.. _enqueue_pipeline.rst: enqueue_pipeline.rst
.. _timing_gate.rst: timing_gate.rst
.. _directed_cases.rst: directed_cases.rst
.. _clock_tree.rst: clock_tree.rst
.. _link_loop.rst: link_loop.rst
.. _gate1_review.rst: gate1_review.rst
.. _reset_hold.rst: reset_hold.rst
.. _record_order.rst: record_order.rst
.. _p64_28.rst: p64_28.rst
