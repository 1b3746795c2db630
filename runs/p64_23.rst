p64-23: the netlist with the record queues to clk_half
======================================================

The RTL of e20c8dc, whose records to clk_half wait in queues across a
period that div_sync stretches (runs/div_sync_records.rst), was synthesized
and placed with the flow of 4c7bfa4 at 8 threads, and given its tree with
the tree stage of 2578385. A first synthesis, of 6861483, whose queues were
loaded straight from the lanes, was measured at gate 1 only.

Synthesis and gate 1
--------------------

=================================  ================  ================  ================
                                   58a9c1c (p64-22)  6861483           e20c8dc
=================================  ================  ================  ================
cells synthesized                  181,472           182,020           183,005
endpoints below the gate 1 margin  0                 80                90
worst, family                      +240.1, expired   +205.8, addr_in   +182.4, nearly_full
=================================  ================  ================  ================

The families below the margin on e20c8dc are the link store's nearly_full,
addr_in, shared_full and ce_in, through the on-chip lane's decision on the
delivered word, and the DRAM read engine's idle_time and expired, which the
change does not touch (runs/div_sync_records.rst).

Placement
---------

scripts/check_floorplan.tcl on the global placement: 59.0% of the core,
listed in signoff/pending as before (58.8% on p64-22). The placement stage
left::

    cells 183706 (SLVT 8712, 4.7%), cell area 29578 um2, macro area 35051 um2
    utilization 62.8% of a 102876 um2 core
    setup WNS -39.6 ps, TNS -6152.0 ps
    u_link_store/lane_link_word_short$_DFFE_PP_/D  836.80  876.39  -39.59 (VIOLATED)

p64-22 placed at +2.6 ps and TNS 0 with 0.8% SLVT. The worst endpoint is in
the link store family that gate 1 flagged, so the gate's miss shows in the
placement. Gate 2's placed part (clk_core at -44 ps or better) is met.
The stage took 7,120 s, against about an hour on p64-22, at load averages
of 10 to 13.

The worst placed path lies inside the link store. u_link_store/lookup_index[0]
reaches its 14 compare loads through three buffers (245.5 ps at the
fanout buffer), an XOR, OR4 and OR5 compare drives 17 loads (469.2 ps), and
a select chain ends at lane_link_word_short (876.4 ps against 836.8 ps
required). Why the register sits that far from its compare was not traced.

Tree
----

The tree stage of 4c7bfa4 built the tree (4_tree: -110.6 ps setup and
-92.8 ps hold before repair), then its setup repair reached -34.6 ps with
1,845 endpoints failing at the 200-iteration cap and aborted in the last
gasp pass::

    stl_stack.h:232: std::stack<...odb::dbJournal*...>::top(): Assertion '!this->empty()' failed.
    6# odb::dbDatabase::commitEco(odb::dbBlock*)
    7# rsz::Resizer::journalEnd()
    8# rsz::RepairSetup::repairSetup_LastGasp(...)

The same abort after an iteration cap is reported for OpenROAD's
repair_timing (The-OpenROAD-Project/OpenROAD issue 10097, open). Since
2578385 the stage skips the last gasp pass.

With the stage of 2578385 the setup repair ended at the cap at -34.0 ps
(1,390 endpoints), and after the hold repair the tree reads::

    worst slack max -35.6
    tns max -16496.2
    worst slack min 5.0
    tns min 0.0

The worst endpoints are u_link_store/lane_link_word[31] (clk_core,
-35.6 ps) and u_sched_port/dram_credits[3] (clk_half, -23.8 ps). p64-22's
tree read -17.2 ps and TNS -0.35 ns. The stage took 1,678 s.

scripts/clock_report.tcl on the tree with placement parasitics
(``make clock-report FINAL_DB=build/flow/4_cts.odb``)::

    PASS skew clk_core: 65.7 ps ... (at most 80)
    FAIL insertion clk_core: 414.8 ps at u_dram_read/dram_idle_mask[18]$_DFF_P_/CLK (at most 350)
    PASS skew clk_half: 36.8 ps ... (at most 80)
    PASS insertion clk_half: 405.4 ps at u_descriptor/departed[14][3]$_DFF_P_/CLK (at most 420)
    FAIL skew clk_quarter: 109.6 ps over 1267 register and 0 macro clock pins (at most 80)
    FAIL insertion clk_quarter: 427.7 ps at u_hbm_port/ret_beat_valid$_SDFF_PP0_/CLK (at most 420)
    PASS skew clk_ring: 13.1 ps ... (at most 80)
    FAIL cross_ratio_skew: 29212 pairs, 65 over 80 ps, worst 86.1 ps

Against p64-22's tree (69.7, 45.3, 104.8 ps of skew, 10 cross-ratio pairs
over 80 ps) clk_quarter's skew and the pairs between the HBM port and the
DRAM read engine are worse again.

Global route
------------

The tree was routed with the stage of 2578385 (clock nets on M5 to M7)
beside p64-24, which differs in the clock layers alone. After 30 extra
iterations the route still had overflow, the router dropped the
non-default rule of clknet_2_2_0_clk_quarter (GRT-0273) and began 30
more, as on p64-20's and p64-22's trees. It was stopped 2 h 6 min after
it started (runs/p64_24.rst).

Not run
-------

Repairs on the global route, detailed route, ECO and sign-off of p64-23's
route. The tree goes on as p64-24 and p64-25.
