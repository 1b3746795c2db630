p64-26: the netlist with the held cell write
============================================

The RTL of 9019f51, which holds an eviction cell write that a div_sync
restart moves onto a beat cycle (runs/bundle_write_hold.rst), on top of the
record queues of e20c8dc, was synthesized and laid out with the flow of
d5fc5ba at 8 threads, in the worktree of 090f9bd.

Synthesis and gate 1
--------------------

=================================  ====================  ====================
                                   e20c8dc (p64-23)      9019f51
=================================  ====================  ====================
cells synthesized                  183,005               184,280
endpoints below the gate 1 margin  90                    92
worst, family                      +182.4, nearly_full   +158.1, nearly_full
=================================  ====================  ====================

Synthesis took 918 s. ``make timing-gate TIMING_DB=2_scan`` lists the same
families as on e20c8dc, none in the eviction engine::

    158.1      8  u_link_store/macros[*].queue.nearly_full$_SDFF_PP0_/D
    167.9     64  u_link_store/macros[*].link_macro.u_macro/addr_in[*]
    182.7      2  u_dram_read/expired[*]$_DFF_P_/D
    184.3      4  u_link_store/macros[*].link_macro.u_macro/ce_in
    207.9     10  u_dram_read/idle_time[*]$_SDFFE_PP0P_/D
    215.0      1  u_link_store/stage_valid[*]$_SDFF_PP0_/D
    221.3      3  u_link_store/macros[*].link_macro.u_macro/we_in

The link store's nearly_full lost 24 ps against p64-23's synthesis without
a change to its RTL. That family has moved by similar amounts between
syntheses before (runs/link_loop.rst).

Placement
---------

scripts/check_floorplan.tcl on the global placement (523 s): 59.2% of the
core, listed in signoff/pending (59.0% on p64-23).

The placement stage (6,117 s) left::

    cells 185025 (SLVT 10393, 5.6%), cell area 29788 um2, macro area 35051 um2
    utilization 63.0% of a 102876 um2 core
    setup WNS -184.4 ps, TNS -91101.1 ps
    u_dequeue/u_merge.u_onchip_fifo.entry[642]$_DFFE_PP_/D  833.69  1018.10  -184.42 (VIOLATED)

p64-23 placed the netlist of e20c8dc at -39.6 ps and TNS -6.15 ns. Of
1,548 failing endpoints (``make timing-families TIMING_DB=3_place``), 771
are entries of the merge's on-chip buffer (-184.4 ps), which on p64-23's
placement read -39.2 ps at 151 endpoints; the link store's families follow
at -91.8 ps and better, and u_dram_read/next_length at -109.0 ps.

The buffer's worst path starts at its count (u_dequeue/u_merge.u_onchip_fifo.count[1]),
whose decode (AND3 u_dequeue/_23818_ at x 441 um) feeds both the merge's
push logic beside it and loads in the on-chip lane at x 135 um. The one
inverter that serves both (u_dequeue/_23819_, INVx3) was placed by the
lane's loads, so the push side's signal runs 300 um west through seven
repeaters and 300 um back east (about 330 ps of the 1,018 ps), an ad hoc
query of the placed database::

    u_dequeue/_23818_   AND3x2   441.4 178.7
    u_dequeue/_23819_   INVx3    136.1 109.3   (lane loads at x 134.9 to 136.0)
    u_dequeue/_28023_   OA21x2   439.4 171.4   (push side, after the inverter)

The placement's timing repair did not split that inverter's loads. Which
RTL signal the shared net carries was not traced; the merge's
onchip_credit and onchip_push both come from its load decision.

Tree
----

The tree stage built the tree in 300 s (-214.2 ps setup and -86.0 ps
hold before repair). Its setup repair ended at the 200-iteration cap at
-88.1 ps, and the hold repair inserted 3,449 buffers (6,642 endpoints
failed hold before it). The stage took 1,800 s and left::

    worst slack max -86.5
    tns max -64588.2
    worst slack min 3.9
    tns min 0.0

``make timing-families TIMING_DB=4_cts`` (903 endpoints failing on its own
estimate)::

    -81.5     16  u_dram_read/next_length[*]$_DFFE_PP_/D
    -72.4     17  u_link_store/lane_link_word[*]$_DFFE_PP_/D
    -61.2    462  u_dequeue/u_merge.u_onchip_fifo.entry[*]$_DFFE_PP_/D
    -51.2      1  u_link_store/lane_link_word_short$_DFFE_PP_/D
    -45.2      8  u_enqueue/bank_write_valid[*]$_SDFF_PP0_/D

p64-23's tree read -35.6 ps, TNS -16.5 ns and hold +5.0 ps. The merge's
buffer is no longer the worst family, but the repair left it at 462
endpoints. The clock report (scripts/clock_report.tcl) was not run on this
tree.

Not run
-------

Global route, detailed route, ECO and sign-off. The tree's setup miss
(-86.5 ps, TNS -64.6 ns) is about two and a half times p64-23's, mostly
from the placement above, so the path through the shared inverter is to
be settled before this tree is routed.
