# Pottery-VQM

Pottery-VQM is the two-tier virtual output queue buffer manager of one ingress
slice of a deep-buffer router chip. It holds arriving packets as 32-byte cells
in eight on-chip banks, keeps them in per-destination queues, moves the backlog
of congested queues to DRAM in 2 KB bundles over a 512-bit HBM port, and sends
packets to the egress on scheduler grants, in order within each queue. It is
built from SystemVerilog RTL to an ASAP7 layout at 1.125 GHz, with four clocks
(clk_core, clk_half, clk_quarter, clk_ring), two sign-off modes (func, shift)
and 24 SRAM macros.

![Global placement of run p64-4: macros grey, units by colour](runs/placement.png)

The design is **not signed off**. The status below names what is closed and
what is open.

## Targets and results

Bench, coverage and mutant figures are from `signoff run --only
lock,design,bench,coverage,mutants` on commit 98e73c6, and the bench runs
were repeated with tb/run.sh on 1446f61 with the same figures. Flow
figures come from run p64-4, which used the RTL of 50b5375; the region
step fix of 1446f61 is not in its netlist. Flow figures name
their run in runs/README.rst. Timing from the flow is at SS with the
constraints' derates and placement or global-route parasitics, against macros
that have a typical view only, so it is an estimate until sign-off extracts
the routed layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup and hold, func and shift, four clocks, SS and FF | met | setup WNS -600.1 ps (clk_core) and hold +2.8 ps at FF after the tree; -998.8 and -115.8 ps with global route parasitics; sign-off not run | p64-4 |
| Skew within each domain | 80 ps | clk_core 69.9, clk_half 106.3, clk_quarter 77.6, clk_ring 4.2 ps | p64-4 after repair, scripts/clock_report.tcl |
| Insertion delay | 350 ps clk_core, 420 ps divided clocks | 420.4, 437.0, 407.3 ps | p64-4 after repair, scripts/clock_report.tcl |
| Arrival difference at cross-ratio register pairs | 80 ps | 4 of 28,537 pairs over, worst 83.5 ps | p64-4 after repair, scripts/clock_report.tcl |
| Starting utilization | 56% | 56.1% | p64-4, scripts/check_floorplan.tcl |
| Outline | 2:1, HBM port on the north long edge | 453.6 x 226.8 um, 2.000:1, hbm_* north | p64-4 |
| Routing layers | M1 to M7 | M7 top in every setting | p64-4 |
| Static IR drop | 3% per rail | not run | |
| SLVT share | 28% of cells | 2.2% after the tree | p64-4, scripts/slvt_share.tcl |
| Cells | about 50,000 planned; sign-off ceiling 150,000 without buffers | 160,878 synthesized at NUM_VOQ 64 | p64-4 |
| Ingress throughput | 288 Gb/s | 288.0 Gb/s | bench, 98e73c6 |
| Egress throughput | 288 Gb/s | 287.9 Gb/s | bench, 98e73c6 |
| HBM write | 144 Gb/s | 144.0 Gb/s | bench, 98e73c6 |
| HBM read | 144 Gb/s | 144.0 Gb/s | bench, 98e73c6 |
| Grant to first cell | 16 clk_core cycles | 13 | bench, 98e73c6 |
| Bench runs | all pass | 12 of 12 | bench, 98e73c6 |
| Coverage | 90% of lines and branches | 99.3% lines, 99.2% branches | coverage, 98e73c6 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 caught | mutants, 76b68a0 |

## Status

Closed:

- The specification (doc/plan.rst, doc/interface.rst, doc/units.rst), the review table with both review rounds and the protocol model findings (doc/design_review.rst), and two Murphi models that pass on the specified rules (`make model`).
- The RTL of every unit at full size, NUM_VOQ 64, with all 24 macros behind wrappers.
- The self-checking bench, written from the specification: 12 runs pass, including the sustained workload, both resets alone in mid-traffic, the directed cases of the serious review findings and every Murphi counterexample. Coverage is above 99% and runs in CI.
- Constraints for the func, shift and capture modes.
- The flow through global placement, checked in CI by scripts/check_floorplan.tcl and `signoff --early`. CI runs the sign-off checks and the layout half side by side, and took 20 min 12 s on a clean clone of commit d61adf2 (aim 20 minutes).
- The project's own scripts for scan shift, four-state simulation, SLVT share, and clock skew, insertion and cross-ratio arrival, each seen to fail on a planted fault.

Open (each stands in signoff/pending with its figure):

- Placed timing is not within 5% of the period (clk_core -44 ps). Three rounds of RTL restructuring have been tried: the best placement, on the floorplan before the bank band was cleared, reached clk_core -470.5 ps and clk_half -392.2 ps (commit 50b5375, TNS -1,093 ns, from -650.3 and -400.7). On the current floorplan the same RTL places at -664.9 and -353.0 ps (run p64-4). The remaining paths are single-cycle logic depth in the enqueue's bank choice and allocation, the link chase through the bypass compare, the DRAM lane's slot query and the descriptor's threshold update. Closing them needs pipeline changes: a free-map search one allocation ahead, a two-cycle chase or a write-through link store, and a registered slot query with hazard handling.
- The clock trees miss the insertion targets on clk_core and clk_half, the skew target on clk_half, and the cross-ratio target on 4 pairs (figures above, with placement parasitics). The divider gates sit at the root, the domains are balanced on mean register arrival, and macro clocks join the tree by measured arrival.
- Routing, GDS and the whole sign-off in both modes have not run on any layout. Run p64-3 overflowed its global route over the banks by 101,753; with the bank band cleared, run p64-4 overflowed by 11,623 after two congestion iterations, over the link macro cluster, one staging macro and the top of bank 4, and with a tenth of each layer held back instead of a quarter its global route ended with no overflow (runs/p64_4.rst). Fill failed on that run for want of SLVT fill cells, which the stage now has; detailed routing has not run yet.
- Egress at 287.9 of 288 Gb/s.
- Size: 160,878 synthesized cells at NUM_VOQ 64, three times the planned 50,000. The per-queue state of the descriptor and DRAM read engines in flip-flops, with several read ports each, is most of the excess (runs/synth_size.rst).
- RTL freeze is not declared.

Where the signoff command cannot serve, the pending row's reason starts with 'tool:'. There is no such row now.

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
| rumur (Debian package) | the Murphi protocol models, `make model` only |

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in `signoff`, the flow through global placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make sim` | all bench runs (tb/run.sh) |
| `make model` | the Murphi models (about 6 minutes) |
| `make place`, `make cts`, `make route`, `make gds` | the flow up to each stage; each stage runs only when its inputs changed |
| `make own-checks` | the project's own scripts on the final views |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | the specification (plan.rst), ports and registers (interface.rst), unit channels (units.rst), the design review table and the protocol models |
| rtl/ | the RTL, one module per file, listed in rtl/files.f |
| models/ | behavioural models of the two macros whose kit models are unusable, and of three kit cells |
| tb/ | the self-checking top-level testbench |
| model/ | the reference model, its case generator and the Murphi models |
| tests/ | cases written by the generator, and the checks' planted faults |
| constraints/ | SDC for the func, shift and capture modes |
| flow/ | synthesis settings and the flow's Tcl stages |
| signoff/ | the sign-off configuration, its locked limits and the pending list |
| scripts/ | the project's own checks |
| runs/ | the run table, run records and layout pictures |
