Run p64-5: the first pass to a routed layout
=============================================

Netlist: RTL of 1446f61 (unchanged since), NUM_VOQ 64, synthesized with
flow/config.mk as committed. Flow: the stages of f95a870 and later, run
by ``make route NUM_CORES=8`` in a fresh build folder. This is the first
run through global-route repair and detailed routing.

Stages and figures
------------------

All timing at SS for setup and FF for hold, with the constraints'
derates. Stage times are wall clock on 15 cores shared with one other run
at most.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - synthesis
     - 457
     - 161,065 cells, 5.61E+04 um2 with macros
   * - floorplan, scan swap, power grid
     - 34
     - core 453.6 x 226.8 um, utilization 56.0%; 28,887 flops; 16 chains
   * - global placement
     - 224
     -
   * - placement and repair
     - 1,560
     - 160,990 cells, SLVT 0.9%, 58.5%; setup WNS -670.1 ps, TNS -1,374.8 ns (placement parasitics)
   * - clock tree
     - 215
     - 26 macro and gate clock pins joined by measured arrival
   * - repair after the tree
     - 2,116
     - setup WNS -593.9 ps, TNS -1,401.2 ns; hold +4.7 ps at FF; 6,947 hold buffers; 169,553 cells
   * - global route
     - 3,138
     - no overflow on any layer, 3,020,398 um (38 min 23 s in the router); on its parasitics with both corners loaded setup WNS -918.5 ps (a link macro's ce_in), hold -139.5 ps
   * - hold repair on the global route
     - 868
     - fast corner alone: hold -139.5 ps (TNS -45.4 ns) before; 2,877 endpoints under the 10 ps margin; 2,498 hold buffers; -13.7 ps (TNS -52.2 ps) after legalization and the incremental route; 172,575 cells
   * - detailed route, three passes, stopped
     - 9,640 (to the end of the third pass)
     - 14 threads; pin access 5 min 14 s; 258,410 markers after the first pass, 123,414 after the second, 117,594 after the third; 2,672,437 um of wire; peak memory 47.3 GB

Detailed routing
----------------

The first pass of the router ended with 258,410 violations, nearly all on
M2 to M4 and their vias::

    Viol/Layer      M1     V1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl        0      0      0      0      0   6176      0   2421      0
    EOL              0      0  12879      0   6916      0   3626      0    489
    Metal Spacing  879      0   7067      0  13443      0   3328      0    506
    Recheck         75      0  13417      0  10018      0   3754      0    996
    Short            0      1  35918   2548  18718    377   7947    212   1181
    eolKeepOut       0      0  56770      0  23646      0  20104      0   2679

The global route holds back a tenth of each layer, and its M3 reads 45.6%
used over the whole core; around the cell rows the lower layers are full
enough that end-of-line keep-outs and shorts on M2 and M3 make up two
thirds of the markers. With 14 threads the router's memory rose to
45.9 GB of the machine's 47 GB in the first pass; a 24 GB swap file was
added to the machine during the run. It is not part of the flow, and a
later run should use fewer router threads.

The second pass took 56 min 20 s and left 123,414 markers, with memory
at a peak of 47.3 GB (the swap file in use)::

    Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl        0      0      0      0   3398      0   2611      0
    EOL              0   5803      0   3864      0   2809      0    743
    Metal Spacing  672   2943      0   8337      0   2306      0    636
    Short            0  12747    972   8229    176   6461    175   1215
    eolKeepOut       0  23409      0  12424      0  15914      0   3869

The third pass took 50 min 13 s and left 117,594 markers, 5% fewer, with
the same mix on the same layers::

    Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl        0      0      0      0   3375      0   2899      0
    EOL              0   5176      0   3754      0   2771      0    772
    Metal Spacing  710   2685      0   7964      0   2238      0    666
    Short            0  11442    919   7572    158   6424    187   1284
    eolKeepOut       0  20956      0  12078      0  15715      0   4090

The router was not converging, and was stopped after its third pass; it
writes no database before it ends, so this run has none after the
global route.

Diagnosis and next steps
------------------------

The markers sit where the cells are. The bank band keeps no rows, so all
172,575 cells are in the middle band and between the north macros, placed
at a density of 0.60; the global route, with a tenth of each layer held
back, finds room on average (M3 45.6% used), but the router cannot lay
M2 to M4 over the cells without end-of-line and spacing conflicts. None
of these has been tried through detailed routing; the second was tried
in a global-route trial only (below):

- rows in the channels between the bank macros, with a lower placement
  density, so that the cells spread over more area;
- a larger share held back on M2 and M3 in the global route and less on
  M5 to M7, so that the global route itself sends more wire up;
- fewer cells: 16,742 of the synthesized cells are synthesis buffers,
  and 9,445 are hold buffers.

placement.png is this run's placement after repair, before the tree
(flow/picture.tcl and flow/picture.py on 3_place.odb). The lower half of
the core holds the eight banks and no cells.

Trial global route with more held back on the lower layers
----------------------------------------------------------

flow/grt_trial.tcl routed the repaired tree of this run (4_cts.odb) again
with M2 0.35, M3 0.30, M4 0.20 and M5 to M7 0.10 held back, and two
congestion iterations (3 min 48 s in the router)::

    GRT_ADJUST="M2 0.35 M3 0.30 M4 0.20 M5 0.10 M6 0.10 M7 0.10" \
      GRT_ITERATIONS=2 openroad -no_init -exit -threads 8 flow/grt_trial.tcl

    Layer   Resource   Demand    Usage    Max H / Max V / Total Overflow
    M2      1590272    607582    38.21%   2 / 0 / 105
    M3      2264261    1088327   48.07%   0 / 2 / 9
    M4      1909695    841765    44.08%   3 / 0 / 277
    M5      2500294    786948    31.47%   1 / 1 / 9
    M6      2235148    857062    38.34%   3 / 0 / 770
    M7      2264120    244015    10.78%   1 / 2 / 10
    Total   12763790   4425699   34.67%   10 / 5 / 1180

p64_5_trial_congestion.png (flow/congestion.py) shows the 901 congested
gcells: over the link macro cluster in the middle band and over one
north macro, mostly on M6 and M4, and none over the cell rows at large.
The global route thus finds room over the cells even with a third of M2
and M3 held back; where the router's markers lie was not written, since
the router writes its report only at its fifth pass.

That trial read no constraints, so the router knew no clock net ("Found
0 clock nets") and routed the clock trunks as signals on M2 to M7,
unlike flow/global_route.tcl; the script now reads the constraints, and
the figures above are from the version without them. A second trial with
30 congestion iterations, also without the constraints, had not ended
after 83 minutes: after its 30th iteration the router dropped the
non-default rule of clknet_0_clk_half to relieve congestion and started
its iterations again, and it was stopped there. Its overflow was not
printed.
