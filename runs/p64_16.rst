p64-16: the link read change placed, and a global route of p64-15's tree
========================================================================

The netlist of 3b293a2 (the four pipeline changes and the link read
change) through placement and the clock tree stage with the flow and
constraints of b1f09b8 (``make cts NUM_CORES=8``). Its databases were
lost with the machine before a global route finished, and run p64-17
builds the same netlist again with the constraints changed below.

Placement
---------

Placement took 3,546 s. The bounded repair after legalization brought
setup from -544.6 ps to the figures below::

    cells 172596, SLVT 0.8%, utilization 61.0%
    clk_core     WNS  -4.2 ps   u_link_store/lane_link_word_short
    clk_half     WNS +16.7 ps
    clk_quarter  WNS +143.2 ps
    setup TNS -14.4 ps

Gate 2 asks for clk_core at -44 ps or better on the placed database, and
this placement meets it with 39.8 ps to spare. The link store's loop,
which held the worst paths of every earlier placement, now ends at a
single endpoint a few picoseconds short.

Clock tree stage
----------------

The tree took 286 s and its repair stage 1,800 s::

    path delay group  -156.4 ps   scan_in[15] to the ring node's first scan flop (SI)
    clk_core           -32.8 ps   u_link_store/lane_link_word[13]
    clk_half            -7.6 ps   u_descriptor/drop_region_valid
    clk_quarter        -48.1 ps
    setup TNS -961 ps, hold +5.2 ps with 5,916 hold buffers

The worst path was a scan port. scan_in[15] feeds the chain of the ring
registers, which is the last chain because the chains are sorted by
domain, and the constraints timed it from clk_core under the 888.9 ps
bound of the crossings. Its flop sits in the ring node, 300 um east of
the west pins, and the path carries no data in function. The constraints
now budget scan_in[15] and scan_out[15] on clk_ring (37949b5, with the
port tables of doc/interface.rst and doc/integration.rst). Timed on the
same tree with the new constraints, the path reads +155.0 ps and
clk_quarter -26.3 ps.

scripts/clock_report.tcl on the tree, with placement parasitics:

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
     - 60.2
     - 58.1
     - 80.9 (fails)
     - 17.9
   * - insertion (ps)
     - 350 / 420
     - 409.1 (fails)
     - 407.4
     - 411.2
     -

Of 25,829 cross-ratio register pairs, none differs by more than 80 ps
(worst 75.4 ps). The select inverter of the ring clock's test mux,
u_clocks/u_ring_mux.u_select_inv/A, sees 2,019 ps of slew: its input is
test_mode, which the repair leaves alone under case analysis. That net
is not a clock in func and is listed with the electrical items.

Global route of p64-15's tree
-----------------------------

The global-route stage of 05f2690 (no share of M6 held back,
resistance-aware layer assignment, the clock trunk rule) ran on p64-15's
tree database in a build folder of its own with 4 threads. Pin access
took about 50 minutes. Overflow reached zero after 18 of the 30 extra
iterations::

    layer usage  M2 37.5%  M3 47.5%  M4 37.4%  M5 26.2%  M6 28.5%  M7 8.3%
    wire length 3,062,581 um, 182,033 nets, overflow 0
    setup WNS -93.8 ps, TNS -6.67 ns, hold WNS -20.3 ps (before the stage's repairs)

The same tree read -98.5 ps on placement parasitics, so the route now
costs no setup against placement, where p64-12's tree lost 92 ps on its
route (runs/grt_gap.rst). The stage was stopped during its design repair
when the session ended, so the figures after repair were not measured.

A global route of p64-16's tree with the new constraints was at its
third extra iteration when the session ended, and nothing of it was
measured.

Not run
-------

Detailed routing, the ECO and sign-off were not run on this netlist.
The databases of this run and of the global route above were lost with
the machine. The figures above come from the stage logs as read during
the run; the logs themselves were not kept.
