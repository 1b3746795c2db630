p64-4: bank band kept clear, first route attempt
================================================

The RTL of commit 50b5375, whose units register their own divider phase,
went through the flow with the bank band kept free of standard cells
(runs/p64_3.rst). Threads were fixed at 8.

Synthesis gave 160,878 cells. Global placement left the band clear, and the
floorplan check and ``signoff --early`` passed on 3_gpl.odb (utilization
56.1%, pins, macro pairs and rows, keep-outs, routing layers, 16 chains; sdc
30/30, constrained 26/26, exceptions 3/3).

Two legalization faults
-----------------------

Repair after placement put buffers along the nets that cross the band. The
legalizer, limited to 100 rows, could not move 713 of them out::

    [INFO DPL-0034] Detailed placement failed on the following 713 instances:
    [ERROR DPL-0036] Detailed placement failed.

Every detailed_placement now allows 400 um. With that, legalization passed,
but check_placement failed on the taps and end caps that tapcell had put in
the band's rows, which the blockage makes illegal::

    [WARNING DPL-0004] Placed in rows check failed (6400).

flow/floorplan.tcl now removes the band's rows before tapcell, which leaves
3,071 taps and 3,224 end caps. Setup at the failed placement was -646.7 ps
on clk_core, in the link store's address path to the link macros.
