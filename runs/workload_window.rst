Sustained workload window
=========================

The workload run of ``make sim`` takes one window of 8,192 clk_core cycles,
once two successive spans of 4,096 cycles agree within 2%. At 288 Gb/s a
window carries 8,192 cells, and each cell lost costs 0.035 Gb/s, so the
figure's last digit rests on two or three cells. The start of the window
was moved, and the eight windows after it were read, with
runs/workload_window.patch applied to the bench of e20c8dc (a plusarg
window_offset delays the window, and STUDY lines print each window's
egress). The patch is kept outside the bench, whose figures it leaves
unchanged.

======  ===========  ==========================================  ==============
Offset  Window       Eight further windows, each                 Eight together
======  ===========  ==========================================  ==============
0       287.824      287.895 287.930 287.965 then 288.000 (5)    287.974
128     287.859      287.895 287.930 287.965 then 288.000 (5)    287.974
256     287.895      287.895 287.930 287.965 then 288.000 (5)    287.974
512     287.930      287.895 287.930 287.965 then 288.000 (5)    287.974
768     287.895      287.930 287.930 287.965 then 288.000 (5)    287.978
1024    287.895      287.930 287.930 287.965 then 288.000 (5)    287.978
1536    287.859      287.965 287.930 287.965 then 288.000 (5)    287.982
2048    287.895      287.965 287.930 287.965 then 288.000 (5)    287.982
3072    287.859      287.930 288.000 287.965 then 288.000 (5)    287.987
4096    287.859      287.930 288.000 287.965 then 288.000 (5)    287.987
6144    287.859      287.930 287.965 then 288.000 (6)            287.987
======  ===========  ==========================================  ==============

Offset 0 is the window of ``make sim`` (cycles 12,986 to 21,178), which
loses 5 cells. Within 6,144 cycles of that start one window reads 287.82 to
287.93 Gb/s, that is 287.8 or 287.9 once rounded. The loss falls window by
window, and from the fourth window after the bench's own no cell is lost.
The workload's shortfall is therefore not a steady loss, and it ends about
three windows after the one that the bench takes. In that window it came
from bundles of 58 and 60 cells on 58a9c1c (runs/egress_short_table.rst).
The bundles of the later windows were not traced.

Every run passed (BENCH PASS). Ingress and the HBM rates were not read
from the further windows.
