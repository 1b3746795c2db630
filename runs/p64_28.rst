p64-28: detailed route of the current RTL
=========================================

The build cache of run p64-27 was gone, so the RTL of 1a9ff3c (unchanged
at f2d2858) was laid out again with the flow of f2d2858 at 8 threads
(``make grt-repair NUM_CORES=8``) and then routed in detail
(``make route NUM_CORES=8``, 14 router threads). The stages up to fill
repeated p64-27's figures exactly. The detailed route's first pass left
more markers than p64-6's, the second was no better at its 60% mark, and
the route was stopped there, with nothing stored.

Stages up to fill
-----------------

=====================  =====================  =====================
figure                 p64-27                 p64-28
=====================  =====================  =====================
cells synthesized      188,235                188,235
placed setup           +1.3 ps, TNS 0         +1.3 ps, TNS 0
tree, after repair     -16.8 ps, hold -4.7    -16.8 ps, hold -4.7
global route           3,279,514 um, 0        3,279,514 um, 0
after threshold swaps  -20.6 ps, -45.7 ps     -20.6 ps, -45.7 ps
=====================  =====================  =====================

The stages took longer than in p64-27: placement 3,092 s (2,501), the
tree's repair 1,011 s (762) and the global-route stage 4,894 s (3,751),
of which global routing itself took 60 min 39 s against 45 min 27 s. A
bench build and simulations with 4 threads ran beside the placement and
the tree's repair, but the global route ran alone and was slower still, so
the machine itself was slower in this session. The global route stage again read 2,217 pins over the slew
limit and 4 over the capacitance limit after its swaps, left to the ECO.

Since the first two passes and pin access took most of the session, the
route now stores its database every two passes (ROUTE_CHUNK 2, commit
7457004) rather than every three.

Detailed route
--------------

Pin access and the router's set-up took 17 min from the stage's start.
The first pass took 75 min 51 s (peak 47.2 GB) and left 244,220 markers,
against 178,468 in p64-6's first pass (45 min 34 s)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      5      0      3      0      1      0      1      0      0      0      0
    CutSpcTbl            0      0      0      0   4541      0   2944      0    900      0    462      0
    EOL                  0  11797      0   6362      0   3704      0    870      0    346      0     74
    Metal Spacing      743   6398      0  12770      0   3961      0   1104      0   1533      0    301
    Recheck             72  12568      0   9232      0   3546      0   1324      0    575      0     83
    Short                0  27140   1880  13320    276   8628    309   2172    147   3287     73    269
    eolKeepOut           0  53808      0  20206      0  19839      0   4641      0   1780      0    225

Wire length after the first pass is 2,852,811 um. Most markers lie on M2
to M4, as in p64-6, where the logic band's pins are.

The second pass had reached 60% of the block after 51 min 31 s, with the
router counting 196,430 markers (217,912 at 40%, 207,190 at 50%), at
45.9 GB. At that rate, by a straight extrapolation, it would have ended near 90
minutes with about 150,000 markers, against 82,013 after p64-6's second pass, and been stored
after the working session's end. The route was stopped at 60%, so no
chunk was stored and the next ``make route`` starts from the fill again.

The route does not converge in the present floorplan. p64-6, on the
frozen netlist of 1446f61 (163,611 cells synthesized, 24,624 fewer),
already kept 82,013 markers after two passes, and its global route used
85 to 100% of the allowed tracks over most of the logic band, while the
band between the banks holds no cell (runs/p64_6.rst). This netlist's
usage map was not drawn. The global route's 0.10 share held back per
layer lets it pass with no overflow where the detailed router cannot
finish. A route that finishes needs fewer pins per unit of area in the
logic band: more room for cells within the fixed outline (the bank band's
channels) or fewer cells, which the 56% utilization target also asks for
(59.6% now). Neither was tried in this run.

Not run
-------

ECO, final database, GDS, views and sign-off of this layout.
