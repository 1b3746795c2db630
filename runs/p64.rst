p64: first placement of the full design
=======================================

The RTL of the working tree after commit cf73e81 (NUM_VOQ 64, before the HBM
write pipelining and the enqueue and crossbar reductions of 3586d0a) went
through synthesis, floorplan, scan flop swap, power grid and global
placement with the committed flow, on 4 threads.

=============================  =====================================
Figure                         Value
=============================  =====================================
synthesized cells              170,605 (17,701 synthesis buffers)
flops                          27,667
cell area without buffers      22,535 um2 with scan flops
macro area                     35,051 um2
core                           453.60 x 226.80 um (2:1), 56.1%
synthesis time                 18 min 51 s (941 s in ABC)
global placement time          about 10 min
=============================  =====================================

From the floorplan check (scripts/check_floorplan.tcl) on 3_gpl.odb::

    PASS utilization: 56.1% of the core (56 +/- 1)
    PASS outline: core 453.60 x 226.80 um, 2.000:1 (2:1)
    PASS pins: 1854 of 1854 signal pins on their edge (hbm north, in west, out east, others south)
    PASS macro_pairs: 24 of 24 macros face a partner across their channel
    PASS macro_rows: banks flush south, staging flush north
    PASS keepouts: 0 row segments within the 2.16 um halo of a macro
    PASS routing_layers: settings clock M7, signal M7; top pin layer M7 (signals up to M7)
    PASS scan_chains: 16 chains of 1819/1818/1819/1818/1819/1818/1819/1818/1819/1818/2009/2010/2009/2009/1258/187 flops

The chains follow the clock domains: ten clk_core chains, four clk_half
chains, one clk_quarter chain and one clk_ring chain, so their lengths
differ by domain size.

From ``signoff run signoff/vqm.toml --early build/run64/3_gpl.odb``::

    PASS  placement    2 of 2 items passed, 48 s
    PASS  exceptions   3 of 3 items passed, 538 s
    PASS  constrained  26 of 26 items passed, 540 s
    PASS  sdc          30 of 30 items passed, 542 s
    figures: timed_endpoints=1.811e+05 exceptions=10 excepted_endpoints=190 max_delays_ns=0.88889

Setup slack after global placement is -230.6 ns, with a TNS of -4.73e9
ps. This is not a timing figure of the design: no net has been buffered at
this stage, and nets such as scan_en, which reaches every SE pin (27,667
loads), and the per-queue index decodes drive thousands of loads through
one cell.

The next stage, repair_design on the placed database, made no progress in
50 minutes. It rebuilds a net's Steiner tree after each buffer it adds, so
nets of thousands of loads cost hours. flow/fanout.tcl now builds a buffer
tree by location on every net of more than 32 loads before repair_design
(1,147 nets, 6,342 buffers on this netlist).

The placement picture of this run was placement.png; that file now shows run p64-5.

Repair after global placement
-----------------------------

flow/place.tcl was then run on this database (6 threads). The buffer trees
by location took the fanout of 1,147 nets down to 32 with 6,342 buffers,
and repair_design then fixed the remaining slew and capacitance faults::

    [INFO RSZ-0034] Found 3307 slew violations.
    [INFO RSZ-0036] Found 147 capacitance violations.
    [INFO RSZ-0039] Resized 1653 instances.
    [INFO RSZ-0038] Inserted 8259 buffers in 3311 nets.
    [INFO RSZ-0094] Found 36189 endpoints with setup violations.

=======================  ===========  ==================  ==========
Point                    WNS (ps)     TNS, start points   Endpoints
=======================  ===========  ==================  ==========
after repair_design      -1,188.2     -709.2 ns           36,189
repair_timing, 2,960     -405.6       -259.8 ns           36,189
moves, stopped
=======================  ===========  ==================  ==========

repair_timing was stopped after 2,960 moves (about 50 minutes), so no
repaired database was written and the figures are from its log. The worst
endpoints throughout were the address pins of the link macros (the link
chase loop: link macro output, bypass select, next address, back to the
macro) and the descriptor engine's per-queue threshold flags (over[q]).
Both are single-cycle loops that the plan's timing section already names
as the critical paths. They need restructuring in the RTL (a registered
bypass in the link chase, and the flags computed from registered operands)
before repair can be expected to close the rest.
