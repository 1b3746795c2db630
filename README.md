# Pottery-VQM

Pottery-VQM is the two-tier virtual output queue buffer manager of one ingress
slice of a deep-buffer router chip. It holds arriving packets as 32-byte cells
in eight on-chip banks, keeps them in per-destination queues, moves the backlog
of congested queues to DRAM in 2 KB bundles over a 512-bit HBM port, and sends
packets to the egress on scheduler grants, in order within each queue. It is
built from SystemVerilog RTL to an ASAP7 layout at 1.125 GHz, with four clocks
(clk_core, clk_half, clk_quarter, clk_ring), two sign-off modes (func, shift)
and 24 SRAM macros.

![Placement of run p64-27 (`make picture`): macros grey, each unit in its own colour](runs/p64_27_placement.png)

The design is **not signed off**. The status below names what is closed and
what is open.

## Targets and results

The last whole sign-off, `signoff run signoff/vqm.toml -j 8 --record`,
ran on run p64-6 (the frozen RTL of 1446f61, flow of f95a870 to 950f82c)
and ended **SIGNOFF FAIL** (runs/p64_6.rst, runs/signoff.csv). Every miss
stands in signoff/pending. The netlist and the flow have changed since, so
`make` at this commit builds a different database; the runs named below
measured each stage of it. runs/README.rst lists every run. Timing is
against macros with a typical view only, so every timing figure is an
estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS | met | -1,133.4 ps at sign-off. Current RTL (1a9ff3c, the merge's registered credit return): +1.3 ps and TNS 0 placed, -16.8 ps and TNS -0.16 ns after its tree's repair, hold -4.7 ps at one endpoint; -34.0 ps and TNS -1.32 ns on its first global route, -16.8 ps and TNS -0.13 ns after threshold swaps, worst at a string of 21 buffers in one spot that the global-route stage now removes before it routes; with the removal -36.1 ps and TNS -2.08 ns on the route, -20.6 ps and TNS -45.7 ps after threshold swaps (u_clocks/half_tick to the on-chip lane's departure records), hold -5.2 ps left to the ECO (p64-27, runs/p64_27.rst). RTL of 9019f51: -184.4 ps and TNS -91.1 ns placed, 771 of 1,548 failing endpoints in the merge's on-chip buffer, whose push logic shares an inverter placed 300 um away by the on-chip lane; -86.5 ps, TNS -64.6 ns and hold +3.9 ps after its tree's repair (p64-26, runs/p64_26.rst). RTL of e20c8dc (the current RTL but for the eviction engine's held cell write): -39.6 ps and TNS -6.15 ns placed, -35.6 ps and TNS -16.5 ns after its tree's repair, hold +5.0 ps (p64-23, runs/p64_23.rst); -66.7 ps and TNS -5.15 ns on its global route, -4.6 ps and TNS -45 ps after threshold swaps and 22 cells sized up, hold -9.1 ps on the route (p64-24, runs/p64_24.rst); -18.6 ps and TNS -0.84 ns after threshold swaps alone, the stage now in the flow (p64-25). RTL of 58a9c1c: +2.6 ps placed, -17.2 ps and TNS -0.35 ns after its tree's repair (p64-22). Gate 1 netlist's tree again with setup repaired on the route by threshold swaps only: +0.1 ps and TNS 0 on the route, then -117.1 ps and TNS -0.51 ns once the hold buffers were legalized and routed (runs/p64_22.rst). Repaired netlist before its gate 1 fix: -15.5 ps and TNS -0.80 ns placed (p64-19). Gate 1 netlist: -33.6 ps and TNS -1.6 ns on its global route, +0.1 ps and TNS 0 after the stage's setup repair, and -237.0 ps and TNS -9.7 ns once the changed nets were legalized and routed again (p64-18). Gate 1 netlist: -5.1 ps placed (in_ready output, every register path met), -14.4 ps and TNS -0.34 ns after its tree's repair (p64-18). Link read change alone: -8.4 ps after the tree with the scan ports on clk_ring, -254.9 ps on its global route before repair (p64-17). Placed with the link read change: clk_core -4.2 ps, clk_half +16.7 ps, TNS -14.4 ps (p64-16), and -32.8 ps after its tree's repair; p64-15's tree -93.8 ps on a global route with no overflow, before the stage's repairs. Earlier, placed: clk_core -63.6 ps, clk_half +11.8 ps, TNS -2.2 ns on the merged pipeline changes (p64-15); after its tree's repair clk_core -98.5 ps, clk_half -82.2 ps, TNS -8.6 ns; p64-12's tree -533.1 ps on a 10-iteration global route, -440.8 ps with the route settings now in the flow (runs/grt_gap.rst) | p64-6; p64-27; p64-26; p64-23; p64-24; p64-25; p64-22; p64-18; p64-17; p64-16; p64-15; grt-gap |
| Setup without wire, quarter-period margin (`make timing-gate`) | every path | 54 endpoints below their margin on the current RTL, worst +180.9 ps at u_link_store/macros[*].queue.nearly_full, then u_dram_read/expired (+182.7) and the link macros' addr_in (+190.2), a miss (1a9ff3c, p64-27's synthesis); 92 on 9019f51, worst +158.1 ps in the same family (p64-26's synthesis); none in the eviction engine, whose new held write keeps +285.8 ps or more (runs/bundle_write_hold.rst); 90 on e20c8dc, worst +182.4 ps in the same family (p64-23's synthesis, runs/div_sync_records.rst); 80 with the record queues loaded straight from the lane (6861483); none on 58a9c1c, worst +240.1 ps at u_dram_read/expired[2] (p64-22's synthesis); none on the repaired RTL, worst +233.5 ps at u_dram_read/slot_query_count[5] (p64-20's synthesis, runs/release_rule.rst); 15 in u_dram_read's new release logic, worst +185.8 ps, before that engine's fix (f26b3a1, p64-19); 1,406 endpoints below margin on the frozen RTL (worst -133.6 ps); 165, all in the link store's loop, worst +96.7 ps, with the four unit changes (runs/timing_gate.rst); 2, worst +221.9 ps against +222.2, in u_dram_read, with the link read change; none, worst +223.6 ps at the link macros' addr_in, with the gate fixes TG-1 to TG-3 (runs/link_loop.rst) | p64-27; p64-26; e20c8dc; 58a9c1c; b5b806c; f26b3a1; e4b056b; 24c7170; cad9f43; 975c4d0 |
| Hold, func and test modes, SS and FF | met | func +2.7 ps at FF after the ECO; shift and capture -121.6 ps at SS and -114.5 ps at FF on the ring-to-register crossings; ring_out -30.6 ps in shift | p64-6 |
| Clock pulse width | met | -131.8 ps at u_descriptor/link_write_desc_cell[2] (604.7 ps of clock slew) | p64-6 |
| Skew within each domain | 80 ps | clk_core 120.9, clk_half 327.4, clk_quarter 153.0, clk_ring 11.2 ps extracted; 77.9, 54.4, 65.5, 16.5 ps on p64-27's tree (current RTL, 1a9ff3c) with placement parasitics; 65.7, 36.8, 109.6, 13.1 ps on p64-23's tree (RTL of e20c8dc) with placement parasitics; 69.7, 45.3, 104.8, 25.2 ps on p64-22's; 61.2, 58.7, 76.4, 24.2 ps on p64-18's tree with placement parasitics (60.2, 58.1, 80.9 ps on p64-16's) | p64-6; p64-27, p64-23, p64-22, p64-18, scripts/clock_report.tcl |
| Insertion delay | 350 ps clk_core, 420 ps divided | 458.6, 662.9, 476.6 ps extracted; 423.3, 409.4, 411.6 ps on p64-27's tree; 414.8, 405.4, 427.7 ps on p64-23's tree; 418.7, 394.0, 425.0 ps on p64-22's tree and 409.1, 408.6, 410.7 ps on p64-18's, with placement parasitics | p64-6; p64-27; p64-23; p64-22; p64-18 |
| Arrival difference at cross-ratio pairs | 80 ps | 2,598 of 28,537 pairs over, worst 303.4 ps, extracted; none of 29,212 over on p64-27's tree, worst 66.3 ps (u_evict/write_bundle_addr to u_hbm_port/hbm_cmd_addr); 65 of 29,212 over on p64-23's tree, worst 86.1 ps (u_hbm_port/ret_beat_data to u_dram_read/first_mask); 10 of 29,394 over on p64-22's tree, worst 94.9 ps (u_dram_read/fetch_addr to u_hbm_port/fetch_entry), and none of 25,967 over on p64-18's tree (worst 73.8 ps), at SS with placement parasitics | p64-6; p64-27; p64-23; p64-22; p64-18 |
| Starting utilization | 56% | 56.1% at the freeze, which fixed the outline; 59.6% on the current netlist (1a9ff3c, p64-27), a listed miss; 59.2% on 9019f51 (p64-26); 59.0% on e20c8dc (p64-23); 58.8% on 58a9c1c (p64-22); 58.0% on the repaired netlist of b5b806c (p64-20); 57.9% on f26b3a1 (p64-19); 57.3% on the gate 1 netlist in the same outline, a listed miss (scripts/check_floorplan.tcl on p64-18's global placement); 57.0% on dd89d7f | p64-12; p64-27; p64-26; p64-23; p64-22; p64-20; p64-19; p64-18; dd89d7f |
| Outline and die area goal | 2:1, HBM port north; 105,835 um2 | core 453.6 x 226.8 um, die 457.92 x 231.12 um (105,834 um2), fixed in flow/floorplan.tcl | every run since p64-5 |
| Routing layers | M1 to M7 | M2 to M7 | p64-6 |
| Global route | no overflow | none after 24 extra iterations on p64-27's tree (current RTL, 1a9ff3c, with the stage's buffer-string removal; 3,751 s for the stage, 3,279,514 um, M3 the fullest layer at 48.8%), and none after 23 before that removal; none after 18 extra iterations on p64-23's tree (RTL of e20c8dc) with the clock trunks given M4 (p64-24, 13d77eb; 57 min 20 s, 3,214,657 um); the same tree with trunks on M5 to M7 kept overflow after 30 (p64-23's route, stopped), as the trunk nets meet pins in rows where the M6 straps leave no track (runs/p64_24.rst); 64 on M6 after 60 extra iterations on p64-22's tree (58a9c1c), with the stage of 4c7bfa4; none after 30 extra iterations on p64-18's tree with the trunk rule now in the flow, repeated exactly by a second route of that tree; p64-20's tree still had overflow after 30 extra iterations, when the router dropped a clock net's non-default rule and began 30 more (stopped with the session); 8 on M6 after 30 extra iterations on p64-17's tree; none after 18 extra iterations on p64-15's tree with the settings now in the flow (M3 47.5% of its tracks); p64-12's tree: 182 (M6 177) in p64-13; none after 30 iterations in a later route with the same settings, at -596.0 ps; 125 (M6 124) after 10 iterations with the route settings now in the flow | p64-27; p64-24; p64-23; p64-22; p64-18; p64-20; p64-17; p64-16; p64-13; grt-gap |
| Detailed route, DRC, LVS | clean | current RTL (1a9ff3c): 244,220 router markers after the first pass and 196,430 at 60% of the second, where the route was stopped (p64-28, runs/p64_28.rst); RTL of 1446f61: 82,013 router markers after two passes, 29,223 shorts, drc 18 of 21 items, lvs 2,219 shorts at sign-off | p64-28; p64-6 |
| Static IR drop | 3% per rail in all; block share 1.5% (doc/integration.rst) | 1.22% VDD, 1.12% VSS | p64-6 |
| Power | reported | 206.3 mW at TT on the sustained workload | p64-6 |
| SLVT share | 28% of cells | 1.1% placed on the current netlist (1,987 of 188,938 cells, p64-27); 5.6% placed on 9019f51 (p64-26); 0.8% placed on 58a9c1c (1,544 of 182,295 cells, p64-22); 1.3% placed on the repaired netlist (2,260 of 176,496 cells, p64-19); 0.7% placed on the gate 1 netlist (1,201 of 172,253 cells); 0.8% with the link read change; 4.2% (7,141 of 170,286 cells) on p64-15; 2.3% at sign-off | p64-27; p64-26; p64-22; p64-18; p64-16; p64-15; p64-6 |
| Cells | about 150,000 planned, ceiling 300,000 | 188,235 synthesized on the current RTL (1a9ff3c, p64-27), 3,955 of them more than 9019f51's for the merge's eight-entry buffer; 184,280 on 9019f51 (p64-26); 183,005 on e20c8dc (p64-23); 181,472 synthesized and 182,295 placed on 58a9c1c (p64-22), 5,211 of them the DRAM read engine's 64-entry short bundle table; 176,129 synthesized on the repaired RTL (b5b806c, p64-20); 175,360 synthesized and 176,496 placed before the DRAM read engine's gate 1 fix (p64-19); 163,611 synthesized on the frozen RTL; 171,359 with the pipeline and link read changes; 172,596 placed on 3b293a2; 171,528 synthesized and 172,253 placed with the gate fixes | p64-27; p64-26; p64-23; p64-22; fb79c2b; cad9f43; p64-16; p64-18 |
| Ingress, egress | 288 Gb/s | 288.0, 288.0 Gb/s in the window of the bench's sustained workload on the current RTL (1a9ff3c), 8,191 of 8,192 cells out (287.96 Gb/s, printed to one decimal); 288.0, 283.01 Gb/s in the line_rate run of `make sim-more`, a listed miss, since the merge's eight egress credits; before them 288.0, 287.8 Gb/s in the window of the bench's sustained workload (`make sim`, and sign-off's bench check), 5 cells lost; a window started up to 6,144 cycles later reads an egress of 287.82 to 287.93, and from the fourth window after it none is lost (runs/workload_window.rst); 288.0, 281.67 Gb/s in the line_rate run of `make sim-more` (random on-chip queues, DRAM grants first), a listed miss, 261.4 before the 64-entry short bundle table; 288.0, 287.9 before the HBM write repair | 1a9ff3c; ac63877; e20c8dc; b5b806c; 3b293a2 |
| HBM write, read | 144 Gb/s | 143.9, 144.0 Gb/s in the workload window on the current RTL (2,046 and 2,048 beats of 2,048); 144.0, 144.0 on e20c8dc; write 144.0 with 4 and with 8 evicted queues (hbm_write_rate, 141.0 and 137.9 before the repair) | 1a9ff3c; e20c8dc; ac63877 |
| Grant to first cell | 16 clk_core cycles | 13 | 1a9ff3c |
| Bench runs | all pass | 12 of 12 in `make sim` and in sign-off's bench check, on 7ab8b3e with hold_at_reset in the core_reset run (a core reset while the link store's hold keeps link writes; it fails on the RTL with the hold's reset clear removed, runs/reset_hold.rst); `make sim-more` 21 of 23, its misses chase_cases and line_rate listed below; div_sync_eviction and div_sync_bundle_write pass since the held cell write (runs/bundle_write_hold.rst) | 7ab8b3e; 1a9ff3c; 090f9bd |
| Bench run time | 40 s for the twelve runs | 45 s in sign-off's bench check on 7ab8b3e at a load average of 0.0 before it, a miss, and 49 s on 7008a01 the same way in the same session, so the runs were over 40 s on this machine before hold_at_reset, which adds about 9,300 cycles to core_reset (3.5 s against 2.9 s); earlier, 24.7 s in sign-off's bench check on a quiet machine; 59 s at a load average of 16 to 18; 40 s in the CI run beside a placement; `make sim` 27.2 s at a load average of about 4, 37.5 s at 11 to 14 | p64-6; 49807d2; dd5f1b2; 3c2bb75 |
| Coverage | 90% of lines and branches | 99.1% lines, 98.9% branches (sign-off's coverage check, -j 8, on 7ab8b3e and on 1a9ff3c with -j 4); 99.3% and 99.0% on a3eb953 (-j 6) | 7ab8b3e; 1a9ff3c; a3eb953 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 on the current RTL and bench (7ab8b3e, 1a9ff3c, 090f9bd, and a3eb953 before the held cell write; survivors: the half reset's port close, desc_retry, and the descriptor's select of a write step's queue, which the record queue now shows ahead of its step); the DRAM read engine's clear of a withdrawn slot's count is caught since release_after_kept keeps a bundle in slot 1; 29 of 30, 18 of 20 on 58a9c1c and on f26b3a1 | 7ab8b3e; 1a9ff3c; 090f9bd; a3eb953; 58a9c1c; f26b3a1 |

## Status

Closed:

- The specification (doc/plan.rst, doc/interface.rst, doc/units.rst), the review table with its rounds and the review of the gate 1 changes (doc/design_review.rst, runs/gate1_review.rst), two Murphi models (`make model`) and the integration notes for the chip team (doc/integration.rst).
- The RTL of every unit at full size, NUM_VOQ 64, with the 24 macros behind wrappers, and the self-checking bench written from the specification: 12 runs in CI with coverage above 99%, and `make sim-more` for the counter limits and four further random seeds.
- Constraints for func, shift and capture; the flow through global placement in CI, with scripts/check_floorplan.tcl and `signoff --early`.
- The project's own checks (scan shift, four-state simulation, SLVT share, clock skew, insertion and cross-ratio arrival), each seen to fail on a planted fault, and `make timing-gate`, which fails on the frozen RTL. The four-state simulation passes on the merged RTL (`make four-state-sim` at ad07c56 and again at c6e4aed: no control output unknown in the 120 clk_core cycles after release).
- scripts/check_floorplan.tcl, which holds utilization to 56 +/- 1 and to the global placer's density of 60% in the fixed outline. tests/check_floorplan_faults.sh sees it fail on a netlist grown by three bank macros (65.4%) and on a pending row with nothing failing under it.
- scan_en is timed in capture mode, which leaves it without case analysis, against the 3 ns scan port budget: +5,701.1 ps setup at SS and +49.6 ps hold at FF on p64-18's tree with placement parasitics (runs/scan_en_capture.rst).
- Every core event for a clk_half record survives a clk_half period that div_sync stretches, in reset or during traffic: departures, head write-backs and region write steps wait in record queues, and the eviction engine holds a packet's last cell while its previous take waits (doc/design_review.rst row BF-2, runs/div_sync_records.rst). div_sync_departure in `make sim-more` (div_sync pulses of 1 to 3 cycles at each of a long packet's last 8 cells, on both lanes) fails on 4c7bfa4 and passes on ac63877; reset_at_departure passes as before. div_sync_eviction (35 rounds of pulses as the eviction engine takes packets and opens bundles) fails on 4c7bfa4 through take_record_lost and region_step_lost, and loses no record here (below).
- No cell or header write of the outgoing staging falls in a beat cycle, whatever div_sync does: a cell whose write a restart of the divider moves onto phase 2 is held in one register and written in the next free cycle, and bank reads pause while it is held. `make formal` (in CI) proves it with the eviction engine and the divider for any div_sync, grants and beat reads. div_sync_bundle_write in `make sim-more` (a 6,400-byte evicted packet, div_sync pulses in the 8 cycles before the first bundle's write command and while it is packed, every written cell compared) fails on d5fc5ba, where a pulse in the cycle before the command writes a cell of the second bundle with an older cell's data, and passes on 9019f51 with the assertions on, as does div_sync_eviction (runs/bundle_write_hold.rst).
- A core reset empties the link store's hold: hold_at_reset in the core_reset run resets the block while the hold keeps link writes and checks at the pins that a 64-cell packet offered from the first open cycle has its first 16 cells taken in 16 consecutive cycles. It fails, in tb/run.sh and in sign-off's bench check, on an RTL copy whose hold keeps its valid bits through the reset, and passes on 7ab8b3e, where sign-off's lock, design, bench, coverage and mutants checks pass (runs/reset_hold.rst). A hold that keeps three writes or fewer through a reset would, by the timing of that run, go unseen (reasoned, not run).
- One pass through every stage to GDS and a whole sign-off (run p64-6).
- Hand-off view scripts (`make views`, `make views-read`), exercised on p64-12's tree (runs/views.rst).
- The static IR-drop share between block and chip (1.5% each per rail, doc/integration.rst).

Open (each miss of a sign-off check stands in signoff/pending with its figure and cause):

- **Not signed off.** The last layout that went through detailed route, ECO, GDS and a whole sign-off is run p64-6, of the RTL of 1446f61, which holds none of the later repairs. The current netlist (1a9ff3c, unchanged at this commit) was placed, given its tree, routed globally with no overflow and filled in p64-27 and again, with the same figures, in p64-28, whose detailed route was stopped at 60% of its second pass with nothing stored (runs/p64_28.rst). It has no ECO, GDS, views or sign-off. The first pass left 244,220 router markers, more than p64-6's 178,468 on the frozen netlist of 1446f61 (24,624 fewer cells), most of them on M2 to M4, and 196,430 at 60% of the second, so the route does not converge in the present floorplan; p64-6's route kept 82,013 after two passes. The netlist of e20c8dc reached a detailed route at 10 threads that the kernel's out-of-memory kill stopped at 34.5 GB while other jobs ran beside it (runs/p64_24.rst).
- **Long loops.** The frozen RTL keeps less than a quarter period without wire at 1,406 endpoints. Five unit changes, each written into the specification and reviewed before its RTL (doc/design_review.rst, rows LL-1 to LL-11), take every loop to its margin but one: on cad9f43 two endpoints in the DRAM read engine (u_dram_read/step_release_group) keep +221.9 ps against +222.2. Three further changes (doc/design_review.rst, rows TG-1 to TG-3) move the engine's release choice onto registers and take the write queues' count and port b's room out of link_full. On the synthesis of 975c4d0 no endpoint is below its margin, and the worst, the lane's claim to the link macros' addr_in, keeps +223.6 ps, 1.4 ps over it (runs/link_loop.rst). That family moved by 22 ps between syntheses without a change to its RTL, so gate 1 must be measured again on every netlist. The netlist with the gate fixes was placed in run p64-18 (below). The DRAM tier's new release rule first failed the gate at 15 endpoints (worst +185.8 ps, f26b3a1); with its flush choice, RELEASE_TIME compare and continuation lookup moved onto registers no endpoint is below its margin (worst +233.5 ps at u_dram_read/slot_query_count[5], 11.3 ps over it; runs/release_rule.rst).
- **Placed timing** is met on the current netlist and missed after its tree: p64-27 placed 1a9ff3c at +1.3 ps and TNS 0, and after its tree's repair it reads -16.8 ps, TNS -0.16 ns and hold -4.7 ps at one endpoint (runs/p64_27.rst). p64-26 had placed 9019f51 at -184.4 ps and TNS -91.1 ns, worst in the merge's on-chip buffer, whose push logic shared an inverter with the combinational credit return to the on-chip lane 300 um west, where the placer put it; 1a9ff3c returns that credit from a register (runs/p64_26.rst). The gate 1 netlist placed at -5.1 ps, at the in_ready output, with every register path met, and read -14.4 ps (clk_core -13.5 ps at scan_out[14], clk_half -14.4 ps), TNS -0.34 ns and hold +5.1 ps after its tree's repair (runs/p64_18.rst). The netlist with the link read change alone read -4.2 ps placed and -8.4 ps after the tree, once the ring chain's scan ports were budgeted on clk_ring (runs/p64_17.rst). The netlist of the repairs below, before the DRAM read engine's gate 1 fix, placed at -15.5 ps (u_enqueue/free_list.map[844]) and TNS -0.80 ns (runs/p64_19.rst). The netlist of b5b806c placed at +1.4 ps and read -7.2 ps after its tree's repair (p64-20), and the netlist of 58a9c1c (with the RR-4 fix and the 64-entry short bundle table) placed at +2.6 ps with TNS 0 and read -17.2 ps (u_evict/ready_queue), TNS -0.35 ns and hold +1.2 ps after its tree's repair (p64-22, runs/p64_22.rst). The current netlist (e20c8dc, with the record queues), which misses gate 1, placed at -39.6 ps and TNS -6.15 ns with 4.7% SLVT, at u_link_store/lane_link_word_short in the family that gate 1 flagged, and read -35.6 ps, TNS -16.5 ns and hold +5.0 ps after its tree's repair (p64-23, runs/p64_23.rst).
- **Global route.** p64-27's tree (current RTL, 1a9ff3c) routes with no overflow after 24 extra iterations, and reads -20.6 ps and TNS -45.7 ps after the stage's threshold swaps (runs/p64_27.rst). p64-23's tree (RTL of e20c8dc) routes with no overflow after 18 extra iterations once the clock trunks may use M4 (p64-24, 13d77eb). With trunks on M5 to M7 the same tree kept overflow after 30, as p64-20's and p64-22's did: the router holds only the trunk nets to the clock layers, and where the M6 VSS and VDD straps fall in one gcell row they leave M6, the one horizontal layer from M5 to M7, without a track, so a trunk that meets a pin there from the side cannot be routed, while the 2D route sees room (runs/p64_24.rst). On p64-24's route the block read -66.7 ps and TNS -5.15 ns, and threshold swaps with 22 cells sized up took it to -4.6 ps and TNS -45 ps; the hold buffers' incremental route then ran its 3D maze passes for over an hour. Sizing and hold buffers at this stage need a legalization and an incremental route, which also took back most of p64-18's repair (-237.0 ps after it, runs/p64_22.rst), so since 9dbf599 the stage stores the route before repair, repairs setup by threshold swaps alone and leaves hold to the ECO (on the same route: -18.6 ps and TNS -0.84 ns, hold -9.1 ps, p64-25), and the route stage takes the overflow from the router's own table, since the router's congestion report can outlive a route that ends clean. The stage leaves design rules to the ECO, since repair_design on global-route parasitics could not end within a session on p64-17 (runs/p64_17.rst).
- **Clock trees.** On p64-23's tree (RTL of e20c8dc) with placement parasitics, clk_core and clk_half skew (65.7, 36.8 ps) and clk_half insertion meet their limits; clk_quarter skew (109.6 ps), clk_core insertion (414.8 ps), clk_quarter insertion (427.7 ps) and 65 cross-ratio pairs (worst 86.1 ps) miss (runs/p64_23.rst). On p64-16's tree with placement parasitics, clk_core and clk_half skew (60.2, 58.1 ps) and cross-ratio arrival (worst 75.4 ps) meet their limits, clk_quarter skew misses by 0.9 ps (80.9) and clk_core insertion by 59.1 ps (409.1 against 350). On p64-15's tree 124 clock pins exceed 60 ps of slew at TT on an ad hoc count. Seven trials, hand-built trees among them, did not beat the tool's own tree. Of ten more on p64-17's placement, trial 17 (divided and ring trees in a session of their own with 40 um leaf clusters, the root buffer merged) beat it on every clock target there, but on p64-18's placement it read skew 87.7 and 135.1 ps on clk_core and clk_quarter and 621 cross-ratio pairs over 80 ps, so the flow keeps the stock tree (runs/clock_tree.rst, runs/clock_two_sessions.patch). p64-6's extraction, the last one, misses every clock item. The planted late-macro-clock fault cannot be judged until the clean design passes.
- **Detailed route, ECO, drc, lvs and electrical** are open on p64-6 (runs/p64_6.rst, runs/p64_7.rst). The detailed route needs more passes than a working session allows, so `make route` stores its database every two passes and a later `make route` goes on from the last stored chunk.
- **Bank band.** Cells stay out of the band between the banks. Fences per pair channel were ignored by the placer or made it diverge (GPL-0304), and the crossbar's first stage held at the bank pins did not improve the placement after repair_design (runs/p64_14.rst, runs/bank_channel_first_stage.patch).
- **Egress** misses 288 Gb/s (figures in the table above). The window of the bench's sustained workload loses 1 cell of 8,192 on 1a9ff3c (5 on e20c8dc, which on 58a9c1c were the headers of 58- and 60-cell bundles with every read beat used); every clk_half cycle of the window has a grant. The loss is not steady: later windows lose fewer cells and from the fourth after the bench's none, so the figure's last digit depends on where the window starts (signoff/pending, runs/egress_short_table.rst, runs/workload_window.rst). The line_rate run of `make sim-more` (31 in 64 packets to four DRAM queues chosen at random, the rest to 32 on-chip queues at random, DRAM grants first) reads 283.01 Gb/s on 1a9ff3c and loses 142 cycles of its window. The merge's eight egress credits took it from 281.67, and a combinational credit return with seven read 283.46 in an RTL copy, so part of the loss is the on-chip lane waiting for credits (runs/p64_27.rst). With 8 entries in the short bundle table it read 261.4, when 353 of 2,027 read beats were empty reads of short bundles. On 58a9c1c's RTL, in 81 clk_quarter cycles of its window no read beat returned, 75 of them with all four returning slots busy, since bundles closed short bring few beats per slot (a probe in an RTL copy); a queue switch on the on-chip lane and the DRAM lane's phase-2 read gap each also cost a cycle (runs/egress_short_table.rst, runs/dequeue_repairs.rst). A monitor in a copy of the bench classed the 142 lost cycles of line_rate on f2d2858: in 82 the DRAM lane held no grant, in 77 of them with staged DRAM packets that no status record had yet reported, since a DRAM queue's record waited in the scheduler port's round robin behind the marked on-chip queues, and 60 came with the DRAM lane's phase-2 read gap. Serving a queue marked by its DRAM eligibility ahead of the round robin took line_rate to 285.89 Gb/s but the sustained workload to 287.6 (12 cells lost) and HBM read to 143.8, below sign-off's goals, so it is kept out of the RTL as runs/record_order.patch against f2d2858 (runs/record_order.rst). Ingress reads 288.0 in both, with no stall since link_full stops only the cell's own macro (runs/port_a_room.rst).
- **Directed cases of the four unit changes** run in `make sim-more` (runs/directed_cases.rst). On 3c2bb75 every case of the four lists is written and 9 of the 11 runs pass. A follow read dropped as stale is reached in core_reset, from retained cells' words left from before a core reset, and dram_cases reaches the release for a continuation with no free slot. chase_cases misses six targets: three (the lane holding or starting from an unlinked word) cannot be reached within the specification, link_replay reaches neither its replay nor, since the link read change, its hold hit, and the replay before a last cell is not reached. The DRAM tier drains at every RELEASE_TIME since the release rule keeps a staged bundle while a grant of its queue is checked, queued, held or in service and until 16 clk_half cycles after a record has reported its packets (runs/release_rule.rst): release_time_zero and release_time_low at RELEASE_TIME 0, 1, 2, 94 and 1024 pass, each bundle fetched once. dram_cases now reaches the grant that meets a withdrawal, in place of the grant at a release, which the rule rules out.
- **Review of the repairs** (doc/design_review.rst rows RR-1 to RR-4, runs/repair_review.rst, worked by hand). All four are fixed: RR-1 in the interface, RR-2 and RR-3 in the documents, and RR-4 in the RTL (a4f06e3), where the release floor is now cleared in the cycle that restarts a slot's answer count. grant_after_last_read in `make sim-more` fails on b5b806c (39 of 68 rounds refused) and passes since; its continuation rounds cannot reach the fault, and grants reach 13 of the 16 clk_half cycles of the window.
- **Mutants.** On the current RTL and bench (1a9ff3c, as on 090f9bd and a3eb953) sign-off's mutants check passes at 29 of 30 and 18 of 20. The half reset's port close and desc_retry survive as before (no test within the specification can catch them, runs/bench_limits.rst, runs/link_loop.rst). A third survivor is new: the descriptor's select of a write step's queue inverted (vqm_descriptor.sv:348). The write-step record queue loads its register with the open queue in every cycle, so the queue is shown before its step, and the inverted select differs only when two write steps of different queues leave in successive clk_half records. One eviction ownership at a time, which needs two clk_half edges to begin, makes that unreachable by the argument in runs/div_sync_records.rst; no proof was run and no test is written. The DRAM read engine's clear of a withdrawn slot's count, which survived on 58a9c1c because the draw mutates slot 1 and the case kept its bundle in slot 0, is now caught by directed_5: release_after_kept runs a second round with the kept bundle in slot 1 and checks the refetched bundle's status record (runs/repair_tests.rst).
- **Bench run time.** Sign-off's bench check read 81 s of runs on a3eb953 and 78 s on 58a9c1c, at load averages above 10, `make sim` took 82.2 s on b5b806c and sign-off's bench check 85 s on f26b3a1, both at a load average of 12 to 16 beside flow runs. On a quiet machine (load average 0.0) it read 45 s on 7ab8b3e and 49 s on 7008a01 in one session, against 24.7 s on p64-6's bench in an earlier one, so the twelve runs are over 40 s on this machine without load (runs/reset_hold.rst). It was over 40 s at a load average of 16 to 18 (49807d2). Sign-off's bench check in the CI run of dd5f1b2, beside a placement, read 40 s, at the limit.
- **CI time.** `.ci/run` on a clean clone of d149203 passed in 32 min 53 s beside `make sim-more` (21 of 23, its listed misses chase_cases and line_rate), over the 20-minute aim. On a clean clone of cd38747 it passed in 25 min 20 s beside a placement, with sign-off's mutants check at 1,111 s of it. On a clean clone of 75cf5e0 it passed in 25 min 1 s beside a global route and smaller jobs, 5 minutes over the 20-minute aim, with sign-off's mutants check at 1,136 s of it (28 min 30 s on dd5f1b2 at low priority). On dd89d7f it took 52 minutes on this machine beside two flow runs, with sign-off's mutants check alone at 2,201 s, against the 20-minute aim (21 min 18 s on 011bbb5 beside two flow runs). CI on 5c5859f passed in 2,610 s, and `.ci/run` on a clean clone of f6e1e5e in 43 min 24 s, with sign-off's mutants check at 1,956 s of it.
- **Starting utilization** is 59.6% against 56 +/- 1 on the current netlist (1a9ff3c, p64-27) in the outline fixed at the freeze, since later RTL added about 24,600 cells, 5,211 of them the short bundle table and 3,955 the merge's eight-entry buffer (59.2% on 9019f51, 59.0% on e20c8dc, 58.8% on 58a9c1c, 58.0% on b5b806c). The miss stands in signoff/pending as floorplan_utilization, which scripts/check_floorplan.tcl reads: a higher figure fails CI.
- **Size:** 188,235 cells synthesized on the current RTL (1a9ff3c, p64-27; 184,280 on 9019f51, 183,005 on e20c8dc, 181,472 on 58a9c1c, 163,611 on the frozen RTL), against the corrected plan of about 150,000 and the ceiling of 300,000.
- **Hand-off views** have not been built from a final database, and the Liberty model overstates output hold slack (runs/views.rst).

Where the signoff command cannot serve, the pending row's reason starts with 'tool:'. There is no such row now. The figures above come from the runs and commits named in each row.

## Tools

The project needs these tools on the machine, and installs none of them:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off (`signoff run signoff/vqm.toml`); only its SIGNOFF PASS signs the design off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform | synthesis (Yosys with read_slang), and the KLayout stream-out script |
| OpenROAD | floorplan, power grid, scan, placement, clock tree, routing |
| KLayout (with its Python module) | GDS and the layout pictures |
| Verilator | the testbench and the scan shift simulation |
| Icarus Verilog | the four-state simulation |
| SymbiYosys (`sby`) with Yosys's read_slang and the Yices SMT solver | `make formal` |
| rumur (Debian package) | the Murphi protocol models, `make model` only |

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in `signoff`, the flow through global placement, `signoff --early` on the placed database, the floorplan and scan check, and `make formal` |
| `make sim` | all bench runs (tb/run.sh) |
| `make sim-more` | the counter-limit cases, random seeds 7, 12, 36 and 52 and the directed cases of the unit changes, outside CI |
| `make model` | the Murphi models (about 6 minutes) |
| `make formal` | the SymbiYosys proof of the eviction engine's held cell write (formal/evict_hold.sby, a few seconds) |
| `make place`, `make cts`, `make global-route`, `make grt-repair`, `make route`, `make gds` | the flow up to each stage; each stage runs only when its inputs changed |
| `make signoff` | the flow to GDS and timing views, `signoff run signoff/vqm.toml`, and the project's own scripts |
| `make layout-picture` | the routed layout as a picture, from the GDS |
| `make own-checks` | the project's own scripts on the final views |
| `make grt-timing GRT_DB=4_cts` | setup of a tree database on placement and on global-route parasitics in one session, without the global-route stage's repairs, grouped as by timing-families |
| `make timing-gate TIMING_DB=2_scan` | setup without wire against a quarter of each path's window; fails when a path keeps less (flow/timing_gate.tcl) |
| `make timing-families TIMING_DB=3_place` | failing setup endpoints of a database grouped by register array or macro pin bus (TIMING_NO_WIRE=1: without wire parasitics) |
| `make views` | the hand-off views in build/views from the final database (Hand-off views, below) |
| `make view-files VIEW_DB=4_cts VIEW_PARASITICS=placement` | the same views from an earlier database of the build folder, on placement parasitics and without SPEF, to try the scripts |
| `make views-read` | each view read once by the tool that uses it, and the Liberty model's port slacks held to the netlist's |

## Hand-off views

`make views` writes these files to build/views from the final database
(build/flow/6_final.odb) and the GDS that sign-off reads. None is
committed. No final database of the current netlist exists yet, so the
scripts have been run only on the clock tree databases of runs p64-12 and
p64-15, on placement parasitics and without SPEF (runs/views.rst).

| File | Contents |
|---|---|
| vqm.gds | the stream-out that sign-off reads (build/flow/6_final.gds) |
| vqm.v | logical netlist: every cell that has a signal pin, without fill, decap, tap and end-cap cells, as in sign-off's own netlist |
| vqm_physical.v | physical netlist: every placed cell, fill, decap, tap and end-cap cells included, with VDD and VSS connected |
| vqm_SS.spef, vqm_FF.spef | parasitics extracted as sign-off extracts them (OpenRCX, the platform's rcx_patterns.rules, the cut resistances of its setRC.tcl) |
| vqm_func.sdc, vqm_shift.sdc, vqm_capture.sdc | constraints of each mode for integration |
| vqm.lef | abstract: outline, every pin on its side and layer, obstructions over the outline on M1 to M7, VDD and VSS on M7 |
| vqm_func_SS.lib, vqm_func_FF.lib | Liberty timing model of the func mode at SS and at FF, clock-to-output arcs from the late paths |
| vqm_func_SS_early.lib, vqm_func_FF_early.lib | the same models with clock-to-output arcs from the early paths, for hold |
| vqm_cross_ratio_skew.txt | arrival difference at every register pair between clk_core, clk_half and clk_quarter, at SS and at FF |

The kit has one set of extraction rules, which sign-off uses at every
corner, so both SPEF files hold the same extraction. Where the name map
holds a slash the divider is '|', as in sign-off's copy, and OpenSTA reads
them with its path divider set to the file's.

The files in constraints/ do not serve the chip as they are. They source
sign-off's helper, which measures the mean clock arrival in the session,
take scan_en from an environment variable, find the dividing gates through
a Tcl procedure whose pattern standalone OpenSTA does not match on the
netlist, and set the block's own drivers and loads. flow/sdc_view.tcl
reads each mode's file as sign-off does at SS, writes it out with
write_sdc and keeps: the clocks, propagated, with the generated clocks on
the dividing gates' pins by name; case analysis fixed for the mode; the
port budgets, each against the register that sign-off's helper picks
near its domain's mean arrival on this database; the exceptions with
their reasons, as written in the constraints file; and the derates.
Drivers and loads are left out, since the chip's own cells drive and load
the pins. Sign-off picks its reference register at FF in a session of its
own, so the FF register can differ from the one named. The test modes
must be timed with the clock gate's Liberty as flow/icg_liberty.sh writes
it: with the kit's own, OpenSTA leaves about 20,000 endpoints behind the
dividing gates unconstrained.

write_timing_model makes arcs only to clocks defined at the block's pins.
The model is therefore written with clk_half and clk_quarter deleted:
their registers are timed from clk_core through the dividing gates, and
the arcs of the south (sch_*) and north (hbm_*) ports are related to
clk_core. The chip must give those arcs the divided clock's relation, a
multicycle path of two core cycles for sch_* and four for hbm_*, from the
edges that the dividing gates pass (an even phase of div_phase for
sch_*, phase 0 for hbm_*). The model holds no derate.

write_timing_model gives each clock-to-output arc the late path's delay
alone, which overstates hold slack at every output by the spread between
the early and late paths. flow/timing_view.tcl therefore also writes an
early model of each corner, the same cell with each clock-to-output table
moved by the early less the late arrival at the port, taken from the
graph of the same session. A timer reads the late model for setup and the
early one for hold (read_liberty -max and -min in OpenSTA). Each model is
written in a session that has its own corner alone loaded, from the
hand-off SDC, which sets no driving cell on the clock ports. With both
corners loaded, the FF model's clock-to-output arcs took 124 to 275 ps of
the slow corner's delay, and a BUFx4 driving each clock port moved every
arc of the FF model by 13 to 17 ps (runs/views.rst). The port budgets are
left out of the model session, since OpenSTA crashed in the timing update
after the budgets on a deleted divided clock were removed. flow/model_check.tcl
reads the pair in the same way. Read as a pair, the models matched the
netlist's port slacks within 0.1 ps at both corners on p64-15's tree, in
a copy of the check made before it read the pair; the check as committed
has not been run yet (runs/views.rst).

The cross-ratio report heads each crossing family (launch and capture
clock, divider phase, register arrays with bit numbers folded) with its
pair count, pairs over 80 ps and worst difference at each corner, and
then lists every pair worst first. Its phase is the div_phase of the core
cycles between the launch and the capture edge of the pair's setup
check, taken from the timer: odd for clk_core into clk_half, even for
clk_half into clk_core, 3 for clk_core into clk_quarter and 0 for
clk_quarter into clk_core. The two clk_quarter into clk_half pairs, in
the reset synchronizers, are timed from a phase 0 edge to the next
clk_half edge, over phases 0 and 1.

flow/cross_ratio_view.tcl times each corner in a session of its own,
since with both loaded a divided clock took the slow corner's latency up
to its dividing gate at FF too, and flow/cross_ratio_report.tcl writes
the report from the two. Path ends at ports make no pair, because their
reference register is picked again at each corner.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | the specification (plan.rst), ports and registers (interface.rst), unit channels (units.rst), the design review table, the protocol models and the integration notes for the chip team (integration.rst) |
| rtl/ | the RTL, one module per file, listed in rtl/files.f |
| models/ | behavioural models of the two macros whose kit models are unusable, and of three kit cells |
| tb/ | the self-checking top-level testbench |
| model/ | the reference model, its case generator and the Murphi models |
| formal/ | SymbiYosys proofs and their environments |
| tests/ | cases written by the generator, and the checks' planted faults |
| constraints/ | SDC for the func, shift and capture modes |
| flow/ | synthesis settings and the flow's Tcl stages |
| signoff/ | the sign-off configuration, its locked limits and the pending list |
| scripts/ | the project's own checks |
| runs/ | the run table, run records and layout pictures |
