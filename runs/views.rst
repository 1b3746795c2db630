Hand-off views on clock tree databases
======================================

``make views`` builds the hand-off views from the final database. No run
of the current netlist has one, so the scripts have been run on clock tree
databases with placement parasitics: first p64-12's, then p64-15's, on
which the Liberty model gained an early twin for hold and the cross-ratio
report a session for each corner.

p64-15's clock tree
-------------------

p64-15's tree (4_cts.odb) was copied into the build folder with a stamp of
its own, and its GDS streamed from its DEF with the gds stage's KLayout
command by hand (13 s)::

    make view-files VIEW_DB=4_cts VIEW_PARASITICS=placement NUM_CORES=2
    make views-read VIEW_DB=4_cts VIEW_PARASITICS=placement NUM_CORES=2

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - netlists, abstract
     - 17 s, 24 s
   * - SDC of the three modes
     - 401 s
   * - Liberty models, late and early, SS and FF
     - 160 s, 150 s
   * - cross-ratio report (two sessions and the report)
     - 312 s
   * - ``make views-read``
     - 1,837 s, about 13 min of it for each corner's port slacks on the netlist

Other flow runs shared the machine.

Output hold of the Liberty model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

write_timing_model gives each clock-to-output arc the late path's delay
alone, so the model overstated hold slack at every output::

    FAIL model_SS output hold: 894 ports, 894 differ by more than 1 ps, largest 322.2 ps
      hbm_cmd_valid          block     426.2 model     748.4

flow/timing_view.tcl now reads the early and the late arrival of every
output from the graph of the model's own session, before the model is
written and with the derates taken off, as the model has none. It then
writes vqm_func_SS_early.lib (and FF), a copy of the model in which each
clock-to-output table is moved by the early less the late arrival of its
port, its clock edge and its output edge. The 1,788 tables of each corner
moved by up to 322.2 ps at SS and 202.9 ps at FF. A timer reads the late
model for setup and the early one for hold (``read_liberty -max`` and
``-min``). OpenSTA keeps one arc of a cell between two pins with the same
timing type, so both delays cannot stand in one file: a second arc with
lower tables was read as a copy of the first.

The model session reads the hand-off SDC without its port budgets, which
the model leaves out anyway. With them, OpenSTA crashed in the first
timing update after the divided clocks were deleted (signal 11 in
ArrivalVisitor::enqueueRefPinInputDelays), and again after the budgets
were removed with unset_input_delay. The late models written this way are
byte for byte those of the previous script.

.. list-table:: Model against the netlist, largest difference of each group (tolerance 1 ps)
   :header-rows: 1

   * - Corner
     - Group
     - Late model alone
     - Late model for setup, early for hold
   * - SS
     - input setup, input hold, output setup
     - 0.1, 0.1, 0.0 ps, PASS
     - 0.1, 0.1, 0.0 ps, PASS
   * - SS
     - output hold
     - 322.2 ps, 894 of 894 ports over, FAIL
     - 0.0 ps, PASS
   * - FF
     - input setup, input hold, output setup
     - 0.0, 0.0, 0.1 ps, PASS
     - 0.0, 0.0, 0.1 ps, PASS
   * - FF
     - output hold
     - 192.7 ps, 894 of 894 ports over, FAIL
     - 0.0 ps, PASS

In this run ``make views-read`` ended in the first column's failure,
since flow/model_check.tcl read vqm_func_SS.lib alone for both setup and
hold. The second column comes from a copy of it in the build folder, in
which the model side reads the pair as the chip does. The check now reads
the pair with the same two lines, and has not been run since::

    read_liberty -max $views/vqm_func_$tag.lib
    read_liberty -min $views/vqm_func_${tag}_early.lib

One corner a session, and no clock port driver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty model was already written in a session with its own corner
alone loaded, from the hand-off SDC, which sets no driving cell. Two FF
models written the other way, each compared with the same netlist tables,
show what those settings are worth:

.. list-table:: FF model, largest difference of each group
   :header-rows: 1

   * - Written
     - Input setup, hold
     - Output setup, hold
   * - FF alone, no driver (the views, late model)
     - 0.0, 0.0 ps
     - 0.1, 192.7 ps
   * - both corners loaded, ``write_timing_model -scene fast``
     - 0.0, 0.0 ps
     - 263.7, 467.4 ps
   * - BUFx4 driving clk_core and clk_ring, as in constraints/vqm_func.sdc
     - 17.2, 17.3 ps
     - 17.3, 206.1 ps

With both corners loaded, the FF model's clock-to-output arcs took 124.0
to 274.7 ps of the slow corner's delay (hbm_cmd_valid at 748.4 ps, the SS
figure), and every other arc was unchanged. The driving cell moved every
arc by 12.9 to 17.4 ps.

flow/cross_ratio_view.tcl did load both corners in one session. There,
every clk_half and clk_quarter sink arrived 25.5 to 25.7 ps later at FF
than with FF alone, while the clk_core sinks kept their arrivals, since a
divided clock took the slow corner's latency up to its dividing gate. Each
corner now runs in a session of its own, and flow/cross_ratio_report.tcl
writes the report from both:

.. list-table:: Cross-ratio report
   :header-rows: 1

   * - Sessions
     - Pairs
     - Worst at SS
     - Worst at FF
     - Over 80 ps
   * - both corners in one
     - 26,014
     - 65.7 ps
     - 84.8 ps
     - 2 at FF (u_evict/g_out[*].u_out_stage.u_macro/clk to u_hbm_port/hbm_wr_data[*])
   * - one for each corner
     - 26,008
     - 65.7 ps
     - 59.3 ps
     - none

The report stops when the two sessions found different pairs, and it did
so on its first run: six pairs ended at scan_out[9] to [13], whose clock
pin is the output budget's -reference_pin, which sign-off's helper picks
again in each session (u_enqueue/free_list.map[1681] at SS,
u_read_xbar/bank_data[1249] at FF). Path ends at ports now make no pair,
which accounts for the six pairs fewer. scripts/clock_report.tcl still
counts them, and was left as it is.

Not run
~~~~~~~

- Any view of a final database, and the SPEF.
- The model pair in a timer other than OpenSTA. The early tables are the
  late ones moved by a constant, so they are exact at the port's own load
  and keep the late path's slope against load.
- flow/model_check.tcl with the two read_liberty lines above, as
  committed.

p64-12's clock tree
-------------------

This is the first run of the scripts. The early model and the cross-ratio
sessions above replace its finding that output hold can only be timed on
the netlist, and its FF arrivals of the divided clocks were 25 ps or so
late for the reason given above.

``make views`` builds the hand-off views from the final database. No run
of the current netlist has one: run p64-12's global route had not ended
when this record was made. The views of a final database have therefore
not been built. The scripts were run on p64-12's clock tree database
(4_cts.odb, copied from the main build folder with its stamp) with
placement parasitics, which the view sessions estimate as
scripts/clock_report.tcl does (clock wires on M5)::

    make view-files VIEW_DB=4_cts VIEW_PARASITICS=placement NUM_CORES=2
    make views-read VIEW_DB=4_cts VIEW_PARASITICS=placement NUM_CORES=2

The GDS was streamed from that database's DEF with the gds stage's own
KLayout command, by hand, since the gds stage reads 6_final.def alone.
In this mode the timing view sessions write their estimate as
vqm_placement_SS.spef and vqm_placement_FF.spef, which OpenSTA then reads
in place of the extracted SPEF. The stages took 14 s (netlists), 20 s
(abstract), 366 to 845 s (the three SDC files, on a loaded machine), 143
to 151 s (each Liberty model) and 458 s (cross-ratio report); the reads
took 35 min 20 s, 13 min of it for each corner's port slacks on the
netlist. The figures below are from the last run of each, with the
commands as committed; ``make views-read`` ends in error because of the
model's output hold (below).

What each tool reported
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Reported
   * - vqm.lef
     - OpenROAD 26Q2 (read_lef, against 4_cts.odb)
     - 457.92 x 231.12 um, equal to the die; all 1,856 pins on the
       database's layer, side and direction (signal pins on M4 and M6 west
       and east, M5 and M7 north and south); VDD and VSS with 42 shapes
       each on M7; obstructions over the outline on M1 to M7. PASS
   * - vqm_physical.v
     - OpenROAD 26Q2 (read_verilog and link_design on the kit's LEF)
     - 181,771 cells of 179 masters and 176,498 nets, every master's count
       equal to the database's (9,615 taps, the only physical-only cells
       before fill). The timer warns 48 times that the macros' Liberty has
       no VDD or VSS pin. PASS
   * - vqm.gds
     - KLayout 0.30.8
     - one top cell, vqm; its box 0 0 457.920 231.120 um, inside the
       abstract's outline; 181,771 placed cells of 179 masters and 129,182
       via instances, every master's count equal to the physical netlist's;
       the four macros have no shapes, as the kit ships them. PASS
   * - vqm.v with vqm_placement_SS.spef
     - OpenSTA 3.1.0 (sta)
     - 172,156 cells, 176,559 nets, 1,854 ports; 675 drivers without
       parasitics, all of them nets without loads (unread inputs, unused
       macro outputs, the tree's dummy loads)
   * - vqm_func.sdc, vqm_shift.sdc, vqm_capture.sdc
     - OpenSTA 3.1.0 (sta), on vqm.v and its SPEF, at SS
     - read without error; figures below
   * - vqm_func_SS.lib, vqm_func_FF.lib
     - OpenSTA 3.1.0 (sta), around a wrapper with the block's ports
     - read and linked; port slacks below
   * - vqm_SS.spef, vqm_FF.spef
     - not built
     - the extraction needs a routed database (below)

SPEF
~~~~

flow/spef_view.tcl extracts as sign-off does: the cut resistances of the
platform's setRC.tcl (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8
6.3 ohm), ``define_process_corner -ext_model_index 0`` and
``extract_parasitics`` with rcx_patterns.rules. Sign-off also sets V9 to
6.3 ohm, which the script leaves at 0, and no wire uses it. On 4_cts.odb
OpenRCX found no routed net::

    [WARNING RCX-0107] Nothing is extracted out of 176496 nets!
    [INFO RCX-0134] Can't execute write_spef command. There's no extraction data.

and the script stops with "extraction of 4_cts found no routed net". The
SPEF views and the change of divider for names that hold a slash have
therefore not run on any database.

The sessions' own SPEF path was tried once by giving the placement
estimate the names vqm_SS.spef and vqm_FF.spef in a folder of its own:
timing_view.tcl at FF and cross_ratio_view.tcl, which reads one file for
each corner (``read_spef -corner``), ran on them. The model written this
way gives the same port slacks as the estimate's (within 0.0 ps but
output hold), although 1,788 table entries away from the netlist's own
load differ by up to 36.3 ps, and the cross-ratio report is the same to
0.1 ps, 157 pairs over 80 ps at FF among them.

Constraints
~~~~~~~~~~~

The constraints files cannot be handed over as they are: standalone
OpenSTA stops in vqm_func.sdc at line 19 ("expected one pin
u_clocks/u_half_gate/u_icg/CLK, found 0"), since its pattern does not
match the flat name u_clocks/u_half_gate.u_icg on the netlist. The
hand-off files name that pin outright. OpenROAD on the database with the
constraints files, against sta on the netlist with the hand-off files, at
SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - constraints/ in OpenROAD: setup, hold, TNS
     - hand-off in sta: setup, hold, TNS
   * - func
     - -324.4 ps, +19.3 ps, -407.2 ns
     - -324.4 ps, +19.2 ps, -403.1 ns
   * - shift
     - +5,808.7 ps, -129.9 ps, 0
     - +5,820.2 ps, -126.5 ps, 0
   * - capture
     - +5,808.7 ps, -129.9 ps, 0
     - +5,820.2 ps, -126.5 ps, 0

The worst func path is the flow's own figure for p64-12's tree. The
drivers and loads are the one difference in content between the two
forms; how much of the remaining gap is theirs and how much lies between
the two tools was not separated. With the kit's own Liberty the test modes left 21,160 (shift) and
19,112 (capture) endpoints unconstrained in sta, because of the clock
gate's conditional arc that flow/icg_liberty.sh removes; the figures
above are with that platform, as sign-off times them, and the chip's
timing of the test modes needs the same. In func, sta warns of 187 ring
registers that clk_core reaches through the ring clock mux besides
clk_ring, and of 4 unconstrained endpoints, the D pins of the reset
synchronizers' first stages. OpenROAD's check_setup gives the same two
warnings on the database with constraints/vqm_func.sdc, so they come
with the constraints and not with the hand-off form; they were left as
they are.

Liberty model against the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

flow/model_check.tcl times the ports of vqm.v with its SPEF and of a
wrapper around the model with the same constraints (clk_core and
clk_ring at the pins, every other port at 0 ps against its clock, no
derate), and compares each port's worst slack at the loads that the
netlist has, with none added at the pins. The tolerance is 1 ps::

    PASS model_SS input setup: 841 ports, 0 differ by more than 1 ps, largest 0.1 ps
    PASS model_SS input hold: 839 ports, 0 differ by more than 1 ps, largest 0.0 ps
    PASS model_SS output setup: 894 ports, 0 differ by more than 1 ps, largest 0.1 ps
    FAIL model_SS output hold: 894 ports, 894 differ by more than 1 ps, largest 294.6 ps
      hbm_cmd_valid          block     432.5 model     727.1

and at FF::

    PASS model_FF input setup: 841 ports, 0 differ by more than 1 ps, largest 0.0 ps
    PASS model_FF input hold: 839 ports, 0 differ by more than 1 ps, largest 0.0 ps
    PASS model_FF output setup: 894 ports, 0 differ by more than 1 ps, largest 0.0 ps
    FAIL model_FF output hold: 894 ports, 894 differ by more than 1 ps, largest 164.3 ps
      in_ready               block     310.4 model     474.7

The ports without a count are the unread inputs and constant outputs
that sign-off's structure check lists, and the two clock ports.

The output hold miss is the model's, not the comparison's: OpenSTA's
write_timing_model gives each clock-to-output arc the late delay alone,
so the model overstates hold slack at every output by the spread
between the early and late paths (19.1 to 294.6 ps at SS, 11.5 to 164.3
ps at FF, largest on the outputs that the ports-open signal gates after
their registers). Hold at
the outputs is therefore to be timed on the netlist. The model has
every port's arcs only because the divided clocks are deleted before it
is written (README, "Hand-off views").

Cross-ratio report
~~~~~~~~~~~~~~~~~~

flow/cross_ratio_view.tcl found the same 28,537 pairs as
scripts/clock_report.tcl on this database, with the same arrivals at SS:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Pairs
     - Phase
     - Over 80 ps at SS
     - Over 80 ps at FF
   * - clk_core into clk_half
     - 8,474
     - odd
     - 0
     - 37
   * - clk_half into clk_core
     - 15,708
     - even
     - 0
     - 95
   * - clk_core into clk_quarter
     - 1,222
     - 3
     - 0
     - 8
   * - clk_quarter into clk_core
     - 3,131
     - 0
     - 0
     - 17
   * - clk_quarter into clk_half
     - 2
     - 0,1
     - 0
     - 0
   * - clk_half into clk_quarter
     - 0
     -
     -
     -

At SS the worst pair differs by 78.1 ps and none is over the limit. At FF
157 pairs in 28 families are over, the worst by 108.2 ps::

    launch      capture     phase   pairs   over       SS       FF  launch family to capture family
    clk_core    clk_half    odd        14      3     78.1    108.2  u_dequeue/u_onchip.depart_onchip_time[*]$_DFFE_PP_/CLK to u_descriptor/leave_time[*]$_DFF_P_/CLK
    clk_half    clk_core    even       14      7     72.3    102.1  u_sched_port/dram_used[*]$_SDFF_PP0_/CLK to u_dequeue/u_dram.slot_query_queue[*]$_DFF_P_/CLK

At that pair the clk_core tree's arrival falls from 364.3 ps at SS to
250.7 ps at FF, and the clk_half tree's only from 442.4 to 358.9 ps, so
the balance that the tree stage makes at SS does not hold at FF.
scripts/clock_report.tcl measures SS alone and was left as it is. The FF
figures rest on placement parasitics, with the same wire RC at both
corners.

The phases are the timer's. The two clk_quarter into clk_half pairs, from
the clk_quarter reset synchronizer into the clk_half close stage, are
timed from a phase 0 edge to the next clk_half edge, two core periods,
where the plan's section on crossings between clk_core and clk_half
speaks of single-cycle paths at the core period for all three clocks.

Faults
~~~~~~

Each reader that judges was run once on a planted bad input and failed:
read_lef.tcl on an abstract with clk_core moved to M4 ("FAIL clk_core is
{M4 south} in the abstract and {M5 south} in the database"),
read_gds.py against an abstract 450 um wide ("FAIL shapes lie outside the
abstract's outline"), read_physical.tcl on a netlist without one tap
("FAIL TAPCELL_ASAP7_75t_L: 9614 in the netlist, 9615 in 4_cts"), and
the model comparison fails on output hold as above.

Not run
~~~~~~~

- Every view of a final database, and the SPEF at SS and FF.
- The timing views of a routed database: the model comparison, the
  constraints and the cross-ratio report above rest on placement
  parasitics.
- The reference registers of the port budgets are those that sign-off's
  helper picks at SS; sign-off picks its own at FF, which can differ.
- The abstract was read back, not used to route a chip-level net.
- The model's tables were compared at the pins' own load only.
