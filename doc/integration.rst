Pottery-VQM integration notes
=============================

vqm is the buffer manager of one ingress slice, and the chip places it 16
times as a hard block. Each copy is a flat ASAP7 layout with 24 SRAM macros,
routed on M1 to M7, with one supply pair (VDD and VSS) and one power domain.
The chip drives two clocks, clk_core and clk_ring, and the block divides
clk_core into clk_half and clk_quarter for its scheduler and HBM ports. Its
function, ports and registers are specified in the documents "Pottery-VQM
specification" and "Pottery-VQM interface". The block is not signed off yet (see
"Results").

Outline
-------

The core is 453.6 x 226.8 um and the die 457.92 x 231.12 um, with a margin
of 2.16 um on every side. The die area is 105,834 um2 against the sign-off
goal of 105,835 um2. The outline was derived from the frozen netlist and is
fixed (specification, "Floorplan"). The HBM port lies on the north long edge,
ingress on the west edge and egress on the east edge. Scheduler, register
ring, clock, reset and test pins lie on the south edge, between the data
banks. The block uses no layer above M7, so the chip can route and lay its
supply straps over the whole block on M8 and above.

Pins
----

Coordinates are in um from the lower left corner of the die. Every pin is a
rectangle as wide as a wire of its layer and 0.5 um deep, on the die edge
and on a routing track. Neighbouring pins alternate between two layers,
M4 and M6 on the west and east edges and M5 and M7 on the north and south
edges. Within a row, pins follow the order of the table in ascending bit
order, from south to north on the side edges and from west to east on the
others.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - West
     - in_valid, in_ready, in_side[39:0], in_data[255:0]
     - y 88.5 to 179.9
     - clk_core
     - 400
     - 400
   * - East
     - out_valid, out_ready, out_side[39:0], out_data[255:0]
     - y 88.5 to 179.9
     - clk_core
     - 400
     - 400
   * - North
     - hbm_wr_data[511:0], over the outgoing staging pair
     - x 41.1 to 140.3
     - clk_quarter
     -
     - 1,780
   * - North
     - hbm_cmd_addr[31:0], hbm_cmd_ready, hbm_cmd_tag[1:0], hbm_cmd_valid,
       hbm_cmd_write, hbm_wr_valid, hbm_wr_ready, hbm_wr_last
     - x 143.0 to 176.7
     - clk_quarter
     - 1,780
     - 1,780
   * - North
     - hbm_rd_data[255:0], over the west returning staging pair
     - x 179.5 to 278.4
     - clk_quarter
     - 1,780
     -
   * - North
     - hbm_rd_valid, hbm_rd_ready, hbm_rd_last, hbm_rd_tag[1:0]
     - x 284.2 to 311.9
     - clk_quarter
     - 1,780
     - 1,780
   * - North
     - hbm_rd_data[511:256], over the east returning staging pair
     - x 317.7 to 416.7
     - clk_quarter
     - 1,780
     -
   * - South, banks 0 and 1
     - test_mode, scan_en, scan_in[14:0], scan_out[14:0]
     - x 49.3 to 76.9
     - clk_core
     - 400
     - 400
   * - South, banks 0 and 1
     - scan_in[15], scan_out[15] (the ring registers' chain)
     - x 49.3 to 76.9
     - clk_ring
     - 2,000
     - 2,000
   * - South, banks 2 and 3
     - sch_req_valid, sch_req[63:0]
     - x 159.7 to 187.7
     - clk_half
     -
     - 890
   * - South, between banks 3 and 4
     - clk_core, rst_n, div_sync, div_phase[1:0]
     - x 226.2 to 231.7
     - clk_core
     - 400 (div_sync)
     - 400 (div_phase)
   * - South, banks 4 and 5
     - sch_gnt_valid, sch_gnt[63:0]
     - x 270.2 to 298.3
     - clk_half
     - 890
     -
   * - South, banks 6 and 7
     - clk_ring, ring_rst_n, ring_in[7:0], ring_in_valid, ring_out[7:0],
       ring_out_valid
     - x 381.3 to 408.4
     - clk_ring
     - 2,000
     - 2,000

The budgets are the maximum input and output delays of the func constraints,
and the minimum delays are 0 ps. A budget counts from the mean arrival of
its clock at the block's own registers and not from the clock pin. The
registers at the far end of a port must therefore be clocked at that
arrival, or the difference comes out of the budget on the chip side. The
block keeps the rest of each period, less the setup uncertainty
(specification, "Clocking"). The constraints drive every input from a
BUFx4_ASAP7_75t_L and load every output with 5 fF, and the drivers in
the chip must be at least as strong and its loads no larger.

rst_n and ring_rst_n are asynchronous and have no budget. test_mode is
static, and the chip must hold both test_mode and scan_en low in function.
Constant output bits and unread input bits are listed in the interface
document ("Sideband", "HBM port" and "Scheduler port").

Clocks
------

===========  =======================  ==========  ==========================  ===========================
Clock        Source                   Frequency   Relation                    Ports
===========  =======================  ==========  ==========================  ===========================
clk_core     chip PLL, pin clk_core   1.125 GHz   reference                   west, east, clocking, test
clk_half     dividing gate in vqm     562.5 MHz   every second clk_core edge  scheduler
clk_quarter  dividing gate in vqm     281.25 MHz  every fourth clk_core edge  HBM
clk_ring     pin clk_ring             250 MHz     asynchronous                register ring
===========  =======================  ==========  ==========================  ===========================

The divided clocks never leave the block. Both dividing gates and the ring
clock mux sit at the clk_core pin, so all three core trees start there
(specification, "Clock trees"). Every path between clk_core, clk_half and
clk_quarter is timed as a single-cycle path, and the constraints set no
multicycle path (specification, "Crossings between clk_core and clk_half").
Paths between clk_ring and the other clocks pass synchronizers or the
register handshake and are bounded to one core period. Uncertainties are
given in the specification, "Clocking".

The HBM controller and the scheduler run on divided clocks of the chip,
whose rising edges must fall on the same clk_core edges as clk_quarter and
clk_half in the block. One div_sync pulse restarts the dividers of both
together. Take edge 0 as the first clk_core edge that samples div_sync low
after a pulse. The phase in the block is 0 in the cycle after edge 0, the
first clk_half edge is edge 2 and the first clk_quarter edge is edge 4, and
they repeat every second and every fourth edge from there. No divided edge
occurs from the edge after the one that samples div_sync high until edge 2,
so a divided period can only lengthen. The dividers of the chip must
restart in the same way, with the scheduler clock rising on edges 2, 4, 6
and on, and the HBM controller clock on edges 4, 8, 12 and on. div_phase
gives the phase of the current cycle at the boundary. A clk_half edge ends
every cycle with an odd div_phase and a clk_quarter edge every cycle with
div_phase 3, so a clk_core register of the chip can check its dividers
against it. div_sync must pulse during every reset, and otherwise only while
the north and south ports are idle. It may pulse at any time while rst_n is
low, and after rst_n rises until the ports open (interface document,
"Reset"). The bench's directed_4 run raises div_sync at every phase
(Pottery-VQM design review, DR-12).

Resets
------

rst_n resets the clk_core, clk_half and clk_quarter domains, and ring_rst_n
the clk_ring domain. Both are active low and asynchronous at the pins, and
each domain synchronizes both edges with its own clock, so clk_core must run
throughout rst_n and clk_ring throughout ring_rst_n. rst_n must also reset
the slice's channel in the HBM controller and the slice's state in the
scheduler (specification, "Resets").

At power-up the chip must apply the resets in this order:

#. Start clk_core and clk_ring with rst_n and ring_rst_n low.
#. Pulse div_sync while rst_n is low, and restart the dividers of the chip
   with it.
#. Raise rst_n, together with the resets of the slice's HBM channel and
   scheduler state, no earlier than the minimum hold after the last div_sync
   pulse falls that the interface document gives ("Reset").

ring_rst_n may rise before or after rst_n. Inside the block the core domain
enters reset first and clk_quarter last, and the three leave reset together
on one phase 0 edge. The timing at the pins is given in the interface
document, "Reset". A reset of one domain alone has these effects at the
interfaces:

.. list-table::
   :header-rows: 1

   * - Interface
     - rst_n alone
     - ring_rst_n alone
   * - Ingress (west)
     - in_ready is low while the core ports are closed. After release the
       block discards cells until a cell with a first mark, so a packet cut
       by the reset is lost.
     - No effect.
   * - Egress (east)
     - out_valid falls in the cycle the core ports close, also inside a
       packet, and that packet is never completed. The egress must drop a
       packet that ends without its last cell.
     - No effect.
   * - HBM (north)
     - hbm_cmd_valid, hbm_wr_valid and hbm_rd_ready are low while the
       clk_quarter ports are closed, also inside a bundle, and read returns
       are ignored. No command, beat or read survives, which is why the
       controller's channel takes the same reset.
     - No effect.
   * - Scheduler (south)
     - sch_req_valid is low and grants are ignored while the clk_half ports
       are closed. The scheduler's state of the slice, its credits included,
       takes the same reset. After release the block sends a record for every
       queue in queue order, the first carrying eight credits for each lane.
     - No effect.
   * - Register ring (south)
     - Frames keep passing. A request for this node is answered with status
       1 and not applied, also when it is still waiting as the core domain
       leaves reset.
     - ring_out_valid falls in the cycle the ring ports close, also inside a
       frame, and a frame cut by the reset is dropped. A register write in
       progress is applied whole or not at all, and its response can be
       lost, so the ring master must time out such an access or be reset
       with the ring. Register values and traffic are unaffected.
   * - Clocking (south)
     - The phase counter has no reset, so div_phase keeps counting.
     - No effect.

Every port opens in the first cycle after its domain leaves reset
(interface document, "Reset" and "Register ring"). The bench tests each reset alone in mid-traffic (runs core_reset and
ring_reset) and a reset at every phase (directed_3).

Test mode and scan
------------------

==========  =========  =======  ===========================  =============================
Mode        test_mode  scan_en  Clocks                       Period
==========  =========  =======  ===========================  =============================
function    0          0        clk_core and clk_ring        888.889 ps and 4 ns
shift       1          1        clk_core for every register  10 ns
capture     1          0        clk_core for every register  10 ns
==========  =========  =======  ===========================  =============================

test_mode opens both dividing gates and switches the ring clock mux to
clk_core, so in shift and capture every register of the four domains runs
on the clk_core pin, and clk_ring is not used. It also holds the outputs of
every reset synchronizer low, so every domain is out of reset and its ports
are open whatever rst_n and ring_rst_n do. scan_en opens the bank and
staging clock gates and selects the scan inputs. In capture the clock gates
follow their functional enables. Capture is clocked by clk_core pulses at
the test period, and it is timed at that period only, so at-speed capture
is not supported. In both test modes every port is budgeted 3 ns (30% of
the test period) against clk_core, with the drivers and loads of the
function. The capture constraints put no case analysis on scan_en, so its
paths to every scan flop and clock gate are timed with that budget: scan_en
may change up to 3 ns after the clk_core edge of the last shift pulse and
reaches every pin in time for the next edge.

Every register is a positive-edge scan flop (SDFH), and the chains are
stitched by location after global placement. A chain holds one clock domain
only and never ends on the first stage of a synchronizer. Chain i runs from
scan_in[i] to scan_out[i], each through a BUFx2 at its pin, and each flop's
QN drives the next SI. The 24 SRAM macros are on no chain and have no test
logic of their own, so a test program must treat their outputs as unknown
in capture.

=======  ==============  ================
Chains   Domain          Flops per chain
=======  ==============  ================
0 to 8   clk_core        2,078 or 2,079
9 to 13  clk_half        1,745 or 1,746
14       clk_quarter     1,260
15       clk_ring        187
=======  ==============  ================

These are the lengths that run p64-12 stitched (28,881 flops, synthesis of
fb79c2b), and every netlist changes them slightly. At 100 MHz the longest
chain loads in 20.8 us. The scan shift simulation passed through all 16
chains on the final netlist of run p64-6 (28,887 flops, an earlier
synthesis), and p64-12 has no final netlist on which to repeat it.

Power
-----

VDD and VSS are each one pin of 42 vertical M7 shapes, 0.544 um wide at a
pitch of 10.8 um, that run the height of the core (y 2.15 to 228.97). The
west edges of the VSS shapes lie at x 4.588 and every 10.8 um after it, and
those of the VDD shapes at x 5.612 and every 10.8 um after it. Below them
the grid has M1 rails with a copy on M2 along the rows, and M5 straps of
0.12 um and M6 straps of 0.288 um, both at a pitch of 5.4 um. The M5 straps
drop onto the M4 supply bars of the macros they cross. The chip must connect
its M8 straps to every one of the 42 shapes of each net, since the IR drop
of the block is measured with all of them fed.

Static IR drop is limited to 3% of the supply on each rail, from the bumps
to the cells, and the drops in the grids of chip and block add. The limit
is shared between the two levels as follows:

===========  =======================================  ==========
Level        Drop counted                             Share
===========  =======================================  ==========
block        from its M7 supply pins to every cell    1.5%
chip         from the bumps to the block's M7 pins    1.5%
===========  =======================================  ==========

The share of the block is set from its measured drop, 1.22% on VDD and 1.12% on
VSS (run p64-6, static, at the 206.3 mW of the sustained workload at TT,
with the supplies ideal at the 42 M7 pin shapes). The drop grows with the
block's current, and the netlist that reaches release will carry more
repair buffers and stronger drivers than that of p64-6. A share of 1.5% is
23% above the worse rail, so the current can rise by that much before the
block exceeds it. The chip level keeps the other 1.5%, because its grid
carries the current of all 16 slices from the bumps over M8 and above,
where the block has no say. Each share applies to both rails, and the chip
must meet its share at every pin shape of every copy.

Hand-off views
--------------

Every view is written from the final database. ``make gds`` and ``make
views`` first run each stage of the flow whose inputs changed, so both work
from a clean checkout.

========================  ==============  ======================================================================
View                      Command         Contents
========================  ==============  ======================================================================
GDS                       ``make gds``    the layout, with the kit's cell layouts merged in
netlist with fill         ``make views``  every instance, taps, fill and decaps included, for LVS at the chip level
netlist without fill      ``make views``  logic cells and macros only, for simulation and timing
SPEF                      ``make views``  one for each sign-off corner (SS, TT and FF)
SDC                       ``make views``  the func, shift and capture constraints
LEF abstract              ``make views``  outline, pins and obstructions
Liberty                   ``make views``  late and early timing models at SS and FF
cross-ratio skew report   ``make views``  clock arrival difference at every register pair between the core clocks
========================  ==============  ======================================================================

The kit has no layout for the SRAM macros, so they stay empty cells in the
GDS, and the chip's merge must allow them by name (fakeram7_* and
fakeregfile_*). The abstract blocks M1 to M7 over the whole outline apart
from the pins. The macros have a typical timing view only, so the Liberty
models and every timing figure below are estimates.

Each corner has two Liberty models of one cell, vqm. In vqm_func_SS.lib
every clock-to-output arc carries the late path to the port, and in
vqm_func_SS_early.lib the early path, while the rest of the two files is
the same (likewise at FF). The late model must be read for setup and the
early model for hold, for example in OpenSTA::

    read_liberty -corner ss -max vqm_func_SS.lib
    read_liberty -corner ss -min vqm_func_SS_early.lib

Read alone, the late model overstates hold slack at every output by the
spread between the two paths, 322.2 ps at most at SS and 192.7 ps at FF
on the clock tree database of run p64-15. The models hold no derate and
no clock port driver, so the chip's own derates and the cells that drive
clk_core and clk_ring apply on top.

Results
-------

No release run exists yet. The figures below come from the runs named in
each row, and the release run's figures will replace them. Sign-off on run
p64-6 ended SIGNOFF FAIL. Timing is at SS with 5% OCV unless a row says
otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup, func
     - met
     - -1,133.4 ps at SS, -660.5 at TT and -442.8 at FF, extracted. The
       current netlist reads -286.3 ps placed and -324.4 ps after the tree.
     - p64-6 sign-off, p64-12
   * - Hold, func
     - met
     - +15.8 ps at SS, +8.8 at TT, +2.7 at FF
     - p64-6 sign-off
   * - Setup, shift and capture
     - met
     - +5,906.8 ps at SS
     - p64-6 sign-off
   * - Hold, shift and capture
     - met
     - -121.6 ps at SS and -114.5 at FF, and ring_out output hold -30.6 ps
       in shift
     - p64-6 sign-off
   * - Clock pulse width
     - met
     - -131.8 ps at one descriptor register
     - p64-6 sign-off
   * - Skew within each domain
     - 80 ps
     - clk_core 120.9, clk_half 327.4, clk_quarter 153.0, clk_ring 11.2 ps
     - p64-6, extracted
   * - Insertion delay
     - 350 ps clk_core, 420 ps divided clocks
     - clk_core 458.6, clk_half 662.9, clk_quarter 476.6 ps
     - p64-6, extracted
   * - Arrival difference at cross-ratio register pairs
     - 80 ps
     - 2,598 of 28,537 pairs over, worst 303.4 ps
     - p64-6, extracted
   * - Port registers from their mean clock arrival
     - 5% of the period (sign-off)
     - clk_half 121.7 ps against 88.9 (16 of 57 over)
     - p64-6 sign-off
   * - Clock pin slew at TT
     - 60 ps
     - 172 of 28,887 pins over, worst 604.7 ps
     - p64-6 sign-off
   * - Slew and capacitance
     - the kit's limits
     - 6,155 pins over the slew limit at SS, 13 over the capacitance limit
     - p64-6 sign-off
   * - Starting utilization
     - 56%
     - 56.1%
     - p64-12
   * - Outline
     - 2:1, HBM port on a long edge
     - 453.6 x 226.8 um core, HBM port north
     - every run since p64
   * - Die area
     - 105,835 um2
     - 105,834 um2
     - p64-6 sign-off
   * - Routing layers
     - M1 to M7
     - M2 to M7
     - p64-6
   * - Routing, DRC and LVS
     - clean
     - 29,223 shorts and no open, 18 of 21 DRC items failing, 2,219 shorts
       in LVS
     - p64-6 sign-off
   * - Static IR drop
     - 3% per rail, 1.5% for the block
     - 1.22% on VDD, 1.12% on VSS
     - p64-6 sign-off
   * - SLVT share
     - 28% of cells
     - 2.3%
     - p64-6
   * - Cells
     - 300,000 at most
     - 144,290 logic cells
     - p64-6 sign-off
   * - RTL against the final netlist
     - equivalent
     - 155 registers differ, 4,582 have no partner
     - p64-6 sign-off
   * - Ingress and egress
     - 288 Gb/s each
     - as the README's row "Ingress, egress" gives
     - bench
   * - HBM write and read
     - 144 Gb/s each
     - 144.0 and 144.0 Gb/s
     - bench, 98e73c6
   * - Grant to first cell
     - 16 clk_core cycles
     - 13
     - bench, 98e73c6
   * - Bench runs
     - all pass
     - 12 of 12
     - bench, 98e73c6
   * - Coverage
     - 90% of lines and branches
     - 99.3% of lines, 99.2% of branches
     - p64-6 sign-off
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 19 of 20
     - p64-6 sign-off
   * - Power
     - reported
     - 206.3 mW at TT on the sustained workload
     - p64-6 sign-off

Each open miss has this cause:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
   * - Setup, func
     - The link chase of the eviction engine closes a loop through a link
       macro, the bypass compare and the next address in one clk_core
       cycle. Timed without wire, the current netlist misses by 133.6 ps
       (run p64-11), and the routed wire between the link store, the
       eviction engine and the link macros costs the loop about 390 ps more
       than the placement estimate (run p64-12). Five attempts have missed,
       and the figure of p64-6 also rests on a route that is not clean.
   * - Hold, shift and capture
     - The ring-to-register crossings meet in capture on one clk_core tree,
       and the flow did not time them in test mode before run p64-7, which
       repaired them to +5.0 ps on the flow's estimate, on a route that is
       not clean (Pottery-VQM design review, SR-5).
   * - Clock pulse width, clock pin slew, skew, insertion delay, cross-ratio
       arrival and port registers
     - The trees were balanced on placement estimates, and their trunk nets
       on M5 to M7 detour in the global route. Placement estimates of the
       same trees read 81.3, 106.4 and 99.7 ps of skew and 141 pairs over.
   * - Slew and capacitance
     - The routed wires' detours. The ECO that repairs them has not yet
       reached a clean route.
   * - Routing, DRC and LVS
     - The detailed route left 82,013 markers after two passes and 116,662
       after the hold ECO laid the block again, with the logic band at 85 to
       100% of its tracks.
   * - RTL against the final netlist
     - The synthesis of p64-6 named per-queue register arrays as slices of
       flat words. The synthesis of fb79c2b names them after their elements
       and passes the check on its floorplan database, but no run has taken
       it to a final database.
   * - Egress
     - Bundles of 58 and 60 cells spend HBM read beats on headers that
       full bundles would give to cells, and the sustained workload needs
       the whole read rate (plan, "Throughput and latency budgets").
