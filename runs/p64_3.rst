p64-3: first clock tree and global route
========================================

The placed database of run p64-2 (RTL of commit 1468de2, NUM_VOQ 64) was
rebuilt with the same flow and went through the new clock tree stage
(flow/cts.tcl), the repair after it (flow/cts_repair.tcl) and a first global
route. Threads were fixed at 8. The placement figures equal those of p64-2
(setup WNS -650.3 ps, 159,598 cells).

Clock tree
----------

The two dividing gates (swapped to ICGx4 SLVT), the ring clock mux and a
BUFx12f that drives the whole clk_core tree were put on the pin's net at the
pin. 26 clock pins were taken off before the tree: 8 link macros, the two
descriptor regfiles (4 pins), 8 bank gates and 6 staging gates.

On a first trial the tree builder moved the dividing gates to the middle of
their sinks and put 19 BUFx24 delay buffers ahead of the clk_half gate, which
gave the clk_half registers 885 ps of insertion delay. The root cells are now
held with FIRM status, any such delay chain is removed, and the domains are
balanced on the timer's mean register arrival::

    mean register arrival before balance: clk_core 371.0 clk_half 330.0 clk_quarter 303.9
    clk_half: 2 delay buffers, clk_quarter: 3 delay buffers
    mean register arrival after balance:  clk_core 371.0 clk_half 343.5 clk_quarter 333.1

The trees have 9 to 10 buffer levels on clk_core (18,483 sinks), 7 to 8 on
clk_half and 4 to 5 on clk_quarter, 1,174 clock buffers in all. The delay
buffers added about 7 ps each, not the 21 ps assumed, so the balance is
incomplete. Insertion at the clk_core registers is about 370 ps on average
at SS with placement parasitics, above the 350 ps limit.

Repair after the tree
---------------------

=================================  ==============  ==============
Point                              Setup WNS (SS)  Hold WNS (FF)
=================================  ==============  ==============
after the tree                     -697.5 ps       -99.3 ps
after 500 setup moves              -538.5 ps
after hold repair                  -538.5 ps       +5.7 ps
=================================  ==============  ==============

Hold repair found 6,840 failing endpoints at FF and inserted 6,222 buffers,
most of them HB delay cells on the bank macros' write data and on scan
paths. The stage took 1,947 s.

Global route
------------

The first global route stopped at pin access: every west and east port
(596 pins) had no access point. Their pins were 0.5 um tall and one wire
wide, across ten M4 or M6 tracks. flow/floorplan.tcl now makes them 0.5 um
long into the die and one wire wide. For this run only, the pins were
reshaped the same way on a copy of the database.

The global route then overflowed on the horizontal layers. A trial with two
congestion iterations gave::

    Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
    M2      1826309    714250   39.11%   8 / 0 / 13014
    M4      1886613    756403   40.09%  11 / 0 / 60658
    M6      1726184    716091   41.48%   7 / 0 / 28033
    M7      1739132     86321    4.96%   1 / 1 / 10
    Total  11798023   3876115   32.85%  28 / 2 / 101753

The map (``p64_3_congestion.png``, macros grey, overflow from light to
dark red) puts nearly all of it over the six inner banks. The read
registers and the crossbar sat in the bank channels and gaps, so the 2,048
read data wires crossed the banks toward the middle, where M6 is the only
horizontal layer. The vertical layers were barely used.

Fix
---

flow/floorplan.tcl now keeps standard cells out of the bank band, except a
4.32 um strip along the south edge for the port buffers and the clock root.
The bank buses then rise on M5 and M7 to the logic band, where all three
horizontal layers are free. The run with 50 congestion iterations on the
old placement was stopped.

Not checked
-----------

Detailed routing, parasitic extraction and sign-off did not run on this
placement. Skew per domain was not measured at one corner alone (the
latency report of this stage mixes the slow and fast corners).
