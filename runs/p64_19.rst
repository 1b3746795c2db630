p64-19: the repaired netlist placed
===================================

The RTL of f26b3a1: the gate 1 netlist of p64-18 with the DRAM tier's
release rule, the outgoing staging ring, the per-macro link_full with
six-entry link write queues and the reset-time record checks
(doc/design_review.rst rows M-6, RF-1, SW-1 and BF-1), through placement
and the clock tree stage with p64-18's flow and constraints
(``make grt-repair NUM_CORES=8``, stopped with the session).

Synthesis and gate 1
--------------------

Synthesis gave 175,360 cells (57,900 um2), 3,832 more than p64-18's.
``make timing-gate TIMING_DB=2_scan`` failed with 15 endpoints below their
quarter-period margin, all in the DRAM read engine's new release logic::

    worst slack max 185.8
    endpoints below their margin: 15
        185.8      5  u_dram_read/eligible[*]
        199.3      6  u_dram_read/rerun_queue[*]      (clk_half launch)
        206.9      1  u_dram_read/continue_written
        212.2      1  u_dram_read/continue_match
        212.7      1  u_dram_read/withdraw_slot[*]    (clk_half launch)
        217.0      1  u_dram_read/withdraw_forced     (clk_half launch)

The engine's flush choice, its RELEASE_TIME compare and its continuation
lookup were moved off these paths afterwards (runs/release_rule.rst), and
the gate passes on that RTL (b5b806c, worst +233.5 ps). This run kept the
netlist it had started with, so its placement shows where the failing
families land without the fix.

scripts/check_floorplan.tcl on the global placement::

    OPEN utilization: 57.9% of the core (56 +/- 1), listed in signoff/pending as floorplan_utilization

signoff run --early on the same database passed its lock and placement
items.

Placement
---------

Placement took 5,672 s beside other jobs::

    cells 176496 (SLVT 2260, 1.3%), cell area 28347 um2, macro area 35051 um2
    utilization 61.6% of a 102876 um2 core
    setup WNS -15.5 ps, TNS -802.0 ps
    clk_core     u_enqueue/free_list.map[844]                 -15.49 (VIOLATED)
    clk_half     u_descriptor/dram_grantable[26]                8.06 (MET)
    clk_quarter  u_resets/u_quarter_sync.close_stage (SI)      67.59 (MET)

Gate 2's placed part (clk_core at -44 ps or better) is met. Against
p64-18 the placement loses 10.4 ps and the worst path moves from the
in_ready output to the enqueue's free list; the DRAM read engine's gate 1
endpoints do not lead.

.. list-table::
   :header-rows: 1

   * - SS, placement parasitics
     - p64-18 (gate 1 fixes)
     - p64-19 (repairs)
   * - cells synthesized
     - 171,528
     - 175,360
   * - placed WNS, TNS
     - -5.1 ps, -5.1 ps
     - -15.5 ps, -802.0 ps
   * - cells placed, SLVT
     - 172,253, 0.7%
     - 176,496, 1.3%
   * - utilization (check_floorplan, global placement)
     - 57.3%
     - 57.9%

Not run
-------

The clock tree stage had started when the session's work was written
down, and no later stage ran. The netlist with the gate 1 fix in the DRAM
read engine (b5b806c) is the one to lay out next. Its run, p64-20, gave
176,129 synthesized cells, no gate 1 endpoint below its margin (worst
+233.5 ps at u_dram_read/slot_query_count[5]) and 58.0% utilization at
global placement, and its placement was stopped with the session.
