Run p64-7: an ECO that keeps the route
======================================

Netlist, placement, tree and route: those of run p64-6 (5_route.odb, 82,013
router markers), copied into a build folder of its own. Flow: the ECO
stage of commits fe881ac to 9065096, ``make gds views NUM_CORES=8``
(router 8 threads, one pass).

Why the ECO changed
-------------------

Run p64-6's ECO laid the whole block again: its incremental global route,
opened from the database, re-routed most nets at its end and took up their
detailed wires. A probe on p64-6's 5_route.odb counted, after each step::

    after read_db, read_constraints, remove_fillers   173,843 of 174,001 nets with wires
    after global_route -start_incremental             173,843
    after repair_timing -hold (capped early)          173,691 of 174,132
    after global_route -end_incremental                41,613 of 174,132

Sign-off on p64-6's final database also showed two misses that the flow
could not see:

* shift and capture mode hold at -114.5 ps (FF) on the ring-to-register
  crossings, u_ring_node/access_request to u_regs/u_request_sync.u_meta
  and 63 more. The kit's ICG clock arc carries the condition
  ``(ENA) + (!ENA * SE)``, which OpenSTA reads as no arc once test_mode
  holds SE high, so every register behind the dividing gates was untimed
  in the flow's test-mode sessions ("No paths found" to u_meta). With
  the condition removed (flow/icg_liberty.sh builds a run-time platform
  view) the flow reads the same path at -114.2 ps.
* 6,155 pins over the slew limit at SS, test_mode at 1.58 ns among them
  (repair leaves a net under case analysis alone), and 13 over the
  capacitance limit. The extracted 5_route reads 6,131 and 11 with the
  flow's settings, so the misses come from the routed wires, not the
  ECO.

What the stage now does
-----------------------

Extraction is a stage of its own (5_extract). flow/eco.tcl then runs a
session per step on that SPEF, with no incremental global route, and
legalizes only the cells it adds or resizes:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
     - Cells
   * - design rules, SS, func
     - 6,131 slew and 11 capacitance misses
     - 622 and 1
     - 1,858 new (1,857 repair buffers and the test_mode driver), 483 resized
   * - hold, FF, func
     - -151.9 ps, TNS -58.9 ns
     - +5.0 ps
     - 2,625 new
   * - hold, FF, shift
     - -114.3 ps, TNS -5.3 ns
     - +5.0 ps
     - 193 new
   * - hold, FF, capture
     - +5.0 ps
     - nothing to do
     -

flow/eco_route.tcl took up the wires of the nets on the 5,159 changed
cells (9,909 nets, 4,592 of them longer than 22 gcells), gave them guides
around their pins, and left every other wire in place. On the platform's
gcd example the router kept the stored wires of every unchanged net
through a pass, even with their guides removed, so it does not lay them
again.

Result
------

The router's one pass took 1 h 22 min (peak 42.7 GB) and left 421,879
markers, against 82,013 in the route it started from::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0  25730      0  15404      0   5714      0    116      0
    EOL                  0   7317      0   7789      0   5412      0   2814      0   1195      0     11
    Metal Spacing      477   5747      0  13988      0   6128      0   3821      0   1567      0     11
    Short                0  49620   3508  50077   2051  30798   1806  11075    886   3433     17     22
    eolKeepOut           0  34350      0  38506      0  42658      0  30591      0   7455      0     39

The router moves no stored wire to make room, and the logic band, at 85
to 100% of its tracks in the global route, has none to spare, so the
9,909 nets went in over the existing wires. The count rose through the
pass as the workers reached the logic band (0 at 10%, 93,971 at 20%,
305,555 at 70%). Keeping the route serves a handful of changed nets, not
thousands. Sign-off was not run on this database.

Decision
--------

The ECO keeps its sessions. Its route now takes up every signal wire,
keeps the unchanged nets' guides, and lays the block again in as many
passes as the main route (ECO_KEEP_WIRES 0, the default); ECO_KEEP_WIRES
1 keeps the stored wires for a small change. The slew repair belongs
before detailed routing, on the global route's parasitics, so that the
ECO is left with hold alone; that needs a full global route after the
repair, since the incremental one cannot be used here (runs/p64_6.rst).
On placement parasitics, p64-6's database before detailed routing
(5_repair.odb) has 217 slew misses at SS and no capacitance miss (a probe
session, not kept), against 6,131 and 11 on the extracted route, so the
misses come from the routed wires' length and detours, and the repair has
to see the global route's wires to find them.
