Run p64-6: global-route shares, the incremental route, and a one-pass route
===========================================================================

Netlist and placement: those of run p64-5 (RTL of 1446f61, NUM_VOQ 64).
This run starts from p64-5's clock tree (4_cts.odb) in the same build
folder, and changes only the stages from the global route on. Flow: the
commits named below, ``make ... NUM_CORES=8``.

Global route with more held back on M2 to M4
--------------------------------------------

Run p64-5's global route held back a tenth of each layer and had no
overflow, but the detailed router could not lay it (117,594 markers after
three passes). The global route was run again with 0.35, 0.30 and 0.20
held back on M2, M3 and M4 and a tenth on M5 to M7 (commit 4f9bf5f), the
shares whose two-iteration trial overflowed only over the link macros and
one north macro (runs/p64_5.rst). The resources the router saw::

    Layer     Direction    Original      Derated      Reduction (%)
    M2         Horizontal    2624295       1590272          39.40%
    M3         Vertical      3309783       2264261          31.59%
    M4         Horizontal    2538552       1909695          24.77%
    M5         Vertical      3002893       2500294          16.74%
    M6         Horizontal    2548168       2235148          12.28%
    M7         Vertical      2573812       2264120          12.03%

The first pass overflowed, and 30 congestion iterations, from 1.5 to 5
minutes each and 80 minutes in all, did not remove the overflow. The
router then dropped the non-default rule of a clock net (GRT-0273,
net10745) and began another 30; the stage was stopped there, and it
wrote no database, so the overflow left is not known. A trial with M5 to
M7 at 0.05 (flow/grt_trial.tcl) went the same way. The flow went back to
a tenth on every layer; p64-5's global route, made by the identical
script, stands as this run's (5_grt.odb).

Hold repair on the global route routed its nets blind
-----------------------------------------------------

flow/usage_map.py reads the router's capacity and usage for every gcell
of a global-routed database. On p64-5's repaired route (5_repair.odb), at
the shares it was routed with, 13,052 gcells of M2 and 8,120 of M3 carried
more wire than they had tracks, although the router reported no overflow;
every such M3 gcell, and 85% of the M2 ones, held wire of a net that the
hold repair had routed again.

The repair ran inside ``global_route -start_incremental``. In a session
that opens the database, that command builds an empty grid, and routes
read before it (estimate_parasitics reads them through grt::have_routes)
never reach it, so the repaired nets were routed as if the block held no
other wire. On p64-4's global route, an unchanged incremental route kept
210,385 of sampled M2 usage when the routes were read after the grid was
built, and 157,876 in the flow's order (a probe script on p64-4's 5_grt.odb, not kept,
sampled every fourth gcell).

With the routes read in the right order, hold repair stopped after 200
moves with::

    [ERROR GRT-0183] Net u_descriptor/packets_next\[98\]: heap underflow during 3D maze routing.

which is a known fault of this OpenROAD's incremental route in a crowded
region. The stage after the global route (flow/grt_repair.tcl) therefore
only reports hold and fills the rows, and hold is repaired by the ECO on
the routed database (flow/eco.tcl, up to 3% of the cells).

Usage of the global route
-------------------------

On this run's database before detailed routing (5_repair.odb, the global
route with fill), make usage-map gives, as a share of gcells::

    core, 316808 gcells
    layer       <50%   50-70%   70-85%  85-100%    >100%  no room
    M2          35.0     10.8      8.7     11.8      0.0     33.7
    M3          31.0     14.1     10.1     10.8      0.0     34.0
    M4          40.4      8.1      8.6      9.1      0.0     33.8
    M5          75.0     11.1      7.2      4.7      0.0      1.9
    M6          67.3     18.6      5.7      6.7      0.0      1.7
    M7          92.2      4.4      0.8      0.6      0.0      2.0
    worst       37.4     19.4     14.9     28.2      0.0      0.0

    north band, top 50 um, 70048 gcells
    M2          35.2      9.7      6.6      8.0      0.0     40.5
    M3          32.5     11.5      7.5      7.7      0.0     40.9
    M4          41.9      5.8      5.7      5.7      0.0     40.9
    M5          85.4      5.5      3.8      3.0      0.0      2.3
    M6          66.9     21.5      5.4      2.9      0.0      3.4
    M7          96.7      1.1      0.1      0.1      0.0      2.0
    worst       44.2     23.4     12.9     19.5      0.0      0.0

"No room" is the area under the macros, where M2 to M4 are blocked.
p64_6_usage.png shows the worst layer of each gcell over the core, and
p64_6_usage_north.png the north band: the logic band between the macro
rows is at 85 to 100% of what the router may use nearly throughout, the
north band's channels less so, and the bank band is free but for the
buses that rise over the banks.

Detailed route, two passes
--------------------------

The router ran on this global route with 14 threads and
``-droute_end_iter 1``, which is two passes, since it counts from 0
(commit d957eb4; ``make gds views NUM_CORES=8``). Pin access took 4 min
50 s. The first pass took 45 min 34 s and left 178,468 markers, against
258,410 in p64-5's first pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   2922      0   1464      0    303      0     40      0
    EOL                  0   9963      0   4702      0   2255      0    278      0     64      0      6
    Metal Spacing      573   5154      0  10477      0   2726      0    337      0    184      0      8
    Recheck             74  11453      0   8059      0   2840      0    855      0    225      0     31
    Short                0  21072   1425   9571    190   5063    141   1006     54    740     16     24
    eolKeepOut           0  45733      0  14859      0  11708      0   1565      0    285      0     18

The second took 51 min 44 s and left 82,013, against 123,414 in p64-5's
second pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   2129      0   1593      0    180      0     53      0
    EOL                  0   4273      0   2549      0   1858      0    414      0     98      0      9
    Metal Spacing      440   1961      0   6641      0   1745      0    365      0    103      0      9
    Recheck             29    836      0    610      0     83      0      3      0      0      0      0
    Short                0   7234    543   4769     99   3900     89    663     18    303      4     10
    eolKeepOut           0  17733      0   8106      0   9890      0   2129      0    510      0     30

Wire length is 2,634,059 um, peak memory 47.7 GB, and check_antennas
finds nothing (the kit's technology LEF has no antenna rules). The
router's report (reports/route_drc.rpt) lists 45,472 markers, fewer than
its count in the log. The stage took 6,294 s in all.

Where the markers are
---------------------

p64_6_markers.png (flow/marker_map.py, ``make marker-map``) counts the
report's markers per 5 um tile: 945 tiles hold 1 to 10, 540 hold 11 to
40, 158 hold 41 to 100, and 88 more than 100. The worst tiles lie in
three places, all in the logic band: the west half of the descriptor
(about x 60 to 100 um, y 95 to 150 um), where its per-queue registers and
their read multiplexers sit; the enqueue and link chase logic under the
link macros (y 95 to 110 um); and the DRAM read engine and enqueue
between the link macros and the north macros. The east half, with the
dequeue and the register file, holds few, and the bank band almost none.
The global route's usage map shows the same band at 85 to 100% of its
allowed tracks throughout, so the router's trouble follows the cell
density of these units rather than a single choke point.

Hold ECO on the routed database
-------------------------------

flow/extract.tcl extracted the route (2,253,745 RC segments), and the ECO
(flow/eco.tcl, fast corner alone, ``ECO_ROUTE_ITERATIONS=0``) read hold
at -152.0 ps, TNS -54.9 ns, with 1,942 endpoints under the margin. The
repair inserted 189 hold buffers and resized one cell in 1,960 moves,
and reported +5.0 ps at its end; it held at -69.2 ps on
u_hbm_port/ret_beat_data[215] for most of the moves and cleared the rest
in its last 20. Legalization moved 2,199 cells, by 11.3 um at most.

The ECO's router did not keep the route. Its one pass took 42 min 35 s
(8 threads, peak 47.7 GB) over the whole block and left 116,662
markers, 34,649 more than the route it started from::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   3160      0   2931      0    365      0    228      0
    EOL                  0   4804      0   3254      0   2437      0    670      0    191      0     39
    Metal Spacing      460   2617      0   7562      0   2131      0    624      0    217      0     39
    Recheck              0    291      0    365      0    472      0    240      0     96      0     16
    Short                0  11550    868   9321    181   7290    238   2371     69   1420     38    230
    eolKeepOut           0  20491      0  10716      0  13777      0   3631      0   1130      0    129

The script found no wire to take up on the 2,199 cells' nets ("wires
taken up on 0 nets"), although 5_route.odb holds wires on 173,843 of its
174,001 signal nets, and the incremental global route ended "with
congestion" on a grid that holds no stored route. Both point at the
incremental global route, opened from the database, routing and
re-guiding far more than the changed nets, so that the router then laid
the block again; this was not traced further. The next ECO should give
the router guides for the changed nets alone, without the incremental
global route, and keep every other wire.

Final database, GDS and sign-off
--------------------------------

flow/finish.tcl first stopped at write_verilog: find_physical_only_masters
belongs to the stock flow's scripts, not to OpenROAD. With the cells that
have no Liberty view found in the script itself (commit d7ea712), the
final stage wrote the database, DEF, netlist, abstract and SPEF; the GDS
took 45 s, and the fast corner's timing view 191 s.
All wire lies on M2 to M7 (2,647,574 um, none on M8 or M9).

The project's own scripts on the final database and netlist:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift (scripts/scan_shift_sim)
     - pass: 16 chains, 28,887 flops, each chain's pattern seen at its output
   * - SLVT share
     - pass: 3,886 of 171,756 cells, 2.3%
   * - clock skew (extracted)
     - fail: clk_core 120.9, clk_half 327.4, clk_quarter 153.0 ps; clk_ring 11.2 passes
   * - insertion delay (extracted)
     - fail: 458.6, 662.9, 476.6 ps
   * - cross-ratio arrival (extracted)
     - fail: 2,598 of 28,537 pairs over 80 ps, worst 303.4 ps
   * - four-state simulation
     - failed to read the RTL (``$onehot0`` in an assertion); passes since commit 950f82c

``signoff run signoff/vqm.toml -j 6 --only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical``
ran on this final database. Placement, grid and antenna passed (the kit
has no antenna rules), so their pending rows were removed. From the
per-corner timing reports it had written when this record was made:
func at SS, setup -1,133.4 ps on clk_half (u_descriptor/leave_valid to
u_descriptor/over[42]) and -1,075.9 ps on clk_core
(u_link_store/lane_read_macro[0] into the link macros), against a worst
of -593.9 ps after the tree on placement estimates, and hold +15.8 ps; func at FF, hold +5.0 ps (u_evict/u_pick.all_first[13]) and
setup -32.1 ps (u_ring_node/in_byte[1]); shift at SS, setup +5,906.8 ps
and hold -121.6 ps at the first stage of a register-handshake
synchronizer (u_regs/u_request_sync.u_meta), -114.5 ps there at FF
(setup +6,212.1 ps). The route holds 116,662
markers, so its parasitics overstate and understate in places. The run
had not ended, and capture mode and func at TT had not been written,
when this record was made.

Whole sign-off
--------------

``signoff run signoff/vqm.toml -j 8 --record`` then ran on this final
database, netlist and GDS with the configuration of commit 8575b9f, in
4 h 13 min, and ended SIGNOFF FAIL. The figures it recorded are in
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, size (144,290 logic cells against 150,000), bench, design,
       coverage (99.3% lines, 99.2% branches), mutants (29 of 30, 19 of
       20), placement, grid
   * - pass, but for a pending row that had nothing left to cover
     - gatesim (every run on both netlists, from three random starts and
       all ones), equiv, macros, corners, parasitics, power (206.3 mW at
       TT on the workload), ir (1.22% on VDD, 1.12% on VSS), record
   * - pass
     - sdc, constrained, exceptions
   * - open on the configuration
     - structure (47 constant outputs, 68 unread inputs) and crossings
       (scan_out[15] from the ring registers), which pass with the entries
       added since
   * - open on the design
     - rtl, routing, drc, lvs, slack, clocks, electrical, goals (egress)
   * - error
     - faults: two own checks failed on the clean copy, one for want of
       its netlist in the copy, one because the tree misses its targets

Timing at each corner, with the wires of the ECO's route extracted::

    mode     corner  setup (ps)   hold (ps)
    func     SS       -1,133.4      +15.8
    func     TT         -660.5       +8.8
    func     FF         -442.8       +2.7
    shift    SS       +5,906.8     -121.6
    shift    FF       +6,212.1     -114.5
    capture  SS       +5,906.8     -121.6
    capture  FF       +6,212.1     -114.5

The test modes' hold misses are the ring-to-register crossings, which
the flow's test-mode sessions did not time (runs/p64_7.rst). The routing
check counts 29,223 shorts and no open net, and lvs traces 2,219 shorts
between nets, VDD to VSS among them. 6,155 pins are over the slew limit at
SS, test_mode worst at 1.58 ns, and one descriptor register's clock pin
sees 604.7 ps of slew, which also gives a pulse-width miss of 131.8 ps.
