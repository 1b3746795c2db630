p64-17: the link read change with the scan port budgets, to the global route
============================================================================

The netlist of 3b293a2 (the link read change) built again from synthesis
on a new machine, with the constraints of 37949b5, which budget the ring
chain's scan ports on clk_ring, and the clock trunk rule of 872fee2
(``make cts NUM_CORES=8``, then ``make grt-repair NUM_CORES=8`` on
872fee2's flow). The netlist with the gate 1 fixes (975c4d0) was merged
after this run started, so the run measures the flow, not the release
netlist.

Placement and tree
------------------

Synthesis, floorplan and placement repeated run p64-16 to the cell: 172,596
cells, 0.8% SLVT, 61.0% of the core, and the same placed figures (clk_core
-4.2 ps, clk_half +16.7 ps, TNS -14.4 ps) in 2,951 s. The tree took 242 s
and its repair stage 1,420 s. The scan port no longer takes the repair's
iterations, and the stage ends inside gate 2's 5% on every clock::

    worst slack max -8.4          tns max -34.4
    worst slack min 3.5           tns min 0.0
    clk_core     -8.42 ps   u_link_store/evict_link_word[18]
    clk_half     -1.15 ps   u_sched_port/dram_credits[3]
    clk_quarter +13.49 ps   u_hbm_port/fetch_entry[29]
    path delay  +393.96 ps   u_ring_node/u_core_reset_sync.u_meta

.. list-table::
   :header-rows: 1

   * - Tree stage, SS, placement parasitics
     - p64-16 (constraints of b1f09b8)
     - p64-17 (constraints of 37949b5)
   * - clk_core WNS (ps)
     - -32.8
     - -8.4
   * - clk_half WNS (ps)
     - -7.6
     - -1.2
   * - clk_quarter WNS (ps)
     - -48.1
     - +13.5
   * - scan_in[15] to the ring registers (ps)
     - -156.4
     - met (clk_ring)
   * - TNS (ns)
     - -0.96
     - -0.03
   * - hold WNS (ps)
     - +5.2
     - +3.5

scripts/clock_report.tcl read the same tree as p64-16's: skew 60.2, 58.1,
80.9 (fails by 0.9) and 17.9 ps, insertion 409.1 (fails), 407.4 and 411.2
ps, and no cross-ratio pair over 80 ps among 25,829 (worst 75.4 ps). The
latest clk_core sink is the divider's own register,
u_clocks/half_tick, and the earliest register sees 348.9 ps, so the whole
core tree sits within 60 ps of the insertion limit's far side.

Global route
------------

Pin access took 10.5 minutes at 8 threads and the route 50 minutes. After
30 extra iterations 8 overflow remained on M6, in five gcells crossed by
clock nets with the trunk rule (one trunk net reads a usage of 200 against
a capacity of 20 in its gcell)::

    M2 36.09%  M3 48.04%  M4 38.27%  M5 28.76%  M6 30.39% (overflow 8)  M7 10.90%
    Total wirelength: 3169000 um, routed nets: 184433

    global route (before repair)
    worst slack max -254.9     tns max -11325.5
    worst slack min -15.4      tns min -265.8
    pins over the slew and capacitance limits: 2480 28

Against the tree's -8.4 ps on placement parasitics, the route costs 246 ps
of setup before repair, where p64-15's tree, routed with the earlier trunk
rule (twice the width on M5) and no overflow, lost nothing. The design
repair on global-route parasitics then ran at 4 to 18 nets a second and
still had 32,129 of 184,433 nets left after 2 h 40 min (1,551 buffers and
97 resized cells by then), so the stage could not end within the session
and was stopped. Its database was not written.

Where the route loses
---------------------

The stage writes no path before its repairs end, so the same tree was
routed again in a session of its own (4 threads, 5 extra iterations,
otherwise the stage's settings) and its routes were read back with
read_global_route_segments in a second session. On those parasitics setup
read -201.8 ps and -11.6 ns. The worst path runs from the link store into
the on-chip lane's owned-idle flags::

    u_link_store/lane_link_word[11]/CLK        345.3  launch clock
    fanout_1536/Y (BUFx12f, 20 loads, 82.7 fF)  776.8
    u_dequeue/_21314_/Y (NAND2x1)              1030.6  slew 99.5, 253.8 ps with its wire
    u_dequeue/u_onchip.owned_idle_unlinked/D   1365.4  required 1163.6, slack -201.8
    capture clock                               292.1  (1181.0 - 888.9)

One fanout buffer's net, 82.7 fF spread over 20 loads, gives a quarter of
the path's delay on global-route parasitics, and the launch register's
clock arrives 53 ps after the capture register's. The design repair on
global-route parasitics is the step that would split that net, and it is
the step that did not end. The routes read back this way carry no
congestion into later incremental routes, so that session measured the
path only.

In a third session on the same routes, setup repair alone
(``repair_timing -setup -repair_tns 100`` with scan_en held low, the
stage's setup step) took the worst slack from -201.8 ps to +0.1 ps and
TNS from -11.6 ns to 0 in eight minutes (-12.0 ps after six), without any
design repair before it. Its incremental routes saw no congestion, so the
figure is an estimate of what the stage's own repair can reach. The global-route stage now leaves out the whole-design rule
repair and goes straight to setup and hold repair (flow/global_route.tcl);
slew, capacitance and the test_mode net are left to the ECO's design
session on the extracted route. That stage has not yet run as a whole.
