Records across a stretched clk_half period
==========================================

A div_sync pulse keeps half_tick low, so a clk_half period can last several
core cycles, and the chip may pulse div_sync during traffic. Each core event
for a clk_half record waited in one register until the next half_tick. With
two grants held, the on-chip lane can end two or three packets and switch
its owned queue twice in such a period, and the second departure and head
write-back overwrote the first. VOQ_STATUS then kept a packet of an empty
queue, and a later packet left with another queue's sideband. The checks on
these registers allowed the loss only in reset. The DRAM lane's departure,
the eviction engine's take and the DRAM read engine's region write step had
the same register.

Fix
---

Departures (on-chip and DRAM), on-chip head write-backs and region write
steps wait in record queues (rtl/vqm_record_queue.sv). A queue registers the
event in the cycle it comes, sends it from that register at a tick that
finds the queue empty, and otherwise queues it behind the older records, so
records of a period of normal length leave exactly as before. A lane takes a
grant only in half_first, which bounds the events of one period by the
packets it holds: four departures and three write-backs on the on-chip lane,
three departures on the DRAM lane and three write steps (the two outgoing
bundles). Each queue asserts record_lost if it would overflow, in reset and
out of it. A head request waits while a write-back is queued behind the one
that leaves with it, so it cannot overtake a write-back of its own queue.
The eviction engine's takes are bounded by no grant, so it holds a packet's
last cell, or the second read of a last word, while its previous take waits
in a stretched period (take_record_lost). The reset_seen exception and its
port are gone.

The first version loaded the queue straight from the lane's last-cell
decision. Gate 1 on its synthesis (run p64-23's first netlist, 6861483) put
80 endpoints below their margin, the worst the link macros' addr_in at
+205.8 ps through the on-chip lane. The registered event of e20c8dc leaves
the decision one flop to drive.

Results
-------

=====================================  ================  =================
Run                                    4c7bfa4           ac63877
=====================================  ================  =================
div_sync_departure                     fails, record     pass, 24 and 24
                                       lost at 761 ns    rounds, 6.5 s
div_sync_departure, no assertions      9 of 24 on-chip   pass
                                       rounds fail
make sim                               12 of 12          12 of 12 (e20c8dc)
make sim-more                          18 of 21          19 of 21
workload figures                       288.0, 287.8,     unchanged
                                       144.0, 144.0, 13
=====================================  ================  =================

With the on-chip departure queue cut to one entry in a copy of ac63877,
div_sync_departure fails at 1,242 ns::

    [1242000] %Error: vqm_record_queue.sv:69: Assertion failed in vqm_tb.dut.u_dequeue.u_onchip.u_depart_records.record_lost: 'assert' failed.

Synthesis of e20c8dc (run p64-23) gives 183,005 cells, 1,533 more than
58a9c1c. Gate 1 on it fails at 90 endpoints, worst +182.4 ps against a
222.2 ps margin:

=====================================================  ======  =========
Family                                                 Worst   Endpoints
=====================================================  ======  =========
u_link_store/macros[*].queue.nearly_full               182.4   8
u_dram_read/expired[*]                                 182.7   2
u_link_store/macros[*].link_macro.u_macro/addr_in[*]   193.1   64
u_link_store/macros[*].queue.shared_full               204.4   3
u_dram_read/idle_time[*]                               207.9   10
u_link_store/macros[*].link_macro.u_macro/ce_in        219.7   3
=====================================================  ======  =========

The DRAM read engine's idle_time to expired path, which this change does
not touch, read +240.1 ps on 58a9c1c, +217.5 ps or more on 6861483 and
+182.7 ps here, its 16-bit increment mapped each time to a different chain
of OR gates. The link store families run through the on-chip lane's
decision on the delivered word, which the change leaves as it was. How much
of their loss is the change and how much the mapping was not separated.

Not checked
-----------

* No bench run reaches the eviction engine's hold or a region write step
  in a stretched period (runs/repair_tests.rst).
* NUM_VOQ 128 was not simulated.
* The queue depths are derived above from the lanes' grant rules and were
  not proved, and the depth each queue reached in the bench was not measured.

Sign-off's checks on a3eb953
----------------------------

lock, design, bench, coverage and mutants pass (coverage 99.3% of lines,
99.0% of branches; mutants 29 of 30 and 18 of 20). One survivor is new: the
descriptor's select of a write step's queue inverted (vqm_descriptor.sv,
``region_step_valid && region_step_write ? region_step_write_queue :
write_step_queue``). The write-step queue loads its event register with
the eviction engine's open queue in every cycle and sends it at every tick,
so region_step_write_queue already holds a step's queue one clk_half period
before the step. The inverted select then differs only when two write
steps of different queues leave in successive records. A queued open and a
later one of another queue would need a new ownership within one stretched
period, which takes two clk_half edges, so the case is taken as
unreachable. This is an argument; no proof was run and no test is written.
