include = "signoff/vqm.limits.toml"
design = "design.json"

# The flat block has about 170,000 cells, so every tool gets four times
# its usual time.
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# modes
# The flow leaves scan_en free, so that shift paths get hold repair at the
# functional clock. Sign-off holds it low in func through SCAN_ENABLE.
[[mode]]
name = "func"
sdc = ["constraints/vqm_func.sdc"]
vars = { SCAN_ENABLE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/vqm_shift.sdc"]
corners = ["SS", "FF"]

# Capture runs on the shift clock. Ring and core registers then share
# clk_core, so their crossings are timed for hold here and in no other mode.
# scan_en is left free, so that its own paths are timed here as an input.
[[mode]]
name = "capture"
sdc = ["constraints/vqm_shift.sdc"]
vars = { SCAN_ENABLE = "free" }
corners = ["SS", "FF"]

[[timing.clock]]
name = ["clk_core"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# macros
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops become scan flops after floorplan and are stitched after global placement. The RTL ties scan_out low."

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The core reset pin is asynchronous. Assertion and release both pass the vqm_reset_sync of each core domain."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "The ring reset pin is asynchronous. Assertion and release both pass the vqm_reset_sync of the ring domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request"]
reason = "request of the register handshake, into clk_half"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_ack"]
reason = "acknowledge of the register handshake, back into clk_ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.u_half_sync.reset_stage"]
reason = "core domain reset, so that the ring node answers accesses during it with status 1"

[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out*"]
reason = "The scan chain of the ring registers ends at a scan_out port. That port is read only in shift mode, where every register runs on the test clock, and carries no data in func mode."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_write", "u_ring_node.access_write_data"]
reason = "The ring node holds the access steady from before the request rises until the acknowledge is seen. The register file takes it only on the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_read_data", "u_regs.access_status"]
reason = "The register file holds the answer steady while the acknowledge is high. The ring node takes it only on the synchronized acknowledge."

# coverage
[[coverage.exclude]]
module = "vqm_evict"
text = ["default: begin"]
reason = "mode is reset to SCAN and only ever loaded with one of its five enumerated codes, so no input gives it codes 5 to 7 and the default item cannot be reached."

[[coverage.exclude]]
module = "vqm_ring_node"
text = ["default: begin"]
reason = "state is reset to IDLE and only ever loaded with one of its five enumerated codes, so no input gives it codes 5 to 7 and the default item cannot be reached."

# own checks
[[fault]]
name = "pin_off_its_edge"
build = "openroad -no_init -exit -threads 4 tests/faults/moved_pin.tcl"
command = "make check-floorplan"
says = "FAIL pins"
needs = ["build/flow/3_gpl.odb"]

[[fault]]
name = "routing_above_m7"
build = "sed -i 's/-signal M2-M7/-signal M2-M8/' flow/global_place.tcl"
command = "make check-floorplan"
says = "FAIL routing_layers"
needs = ["build/flow/3_gpl.odb"]

[[fault]]
name = "broken_scan_chain"
build = "openroad -no_init -exit -threads 4 tests/faults/broken_chain.tcl"
command = "make scan-shift-sim"
says = "FAIL chain 5"
needs = ["build/flow/6_final.odb", "build/flow/6_final.v"]

[[fault]]
name = "lost_output_reset"
patch = "tests/faults/lost_reset.patch"
command = "make four-state-sim"
says = "FAIL out_valid"

[[fault]]
name = "cells_swapped_to_slvt"
build = "openroad -no_init -exit -threads 4 tests/faults/slvt_swap.tcl"
command = "make slvt-share"
says = "FAIL slvt_share"
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "late_macro_clock"
build = "openroad -no_init -exit -threads 4 tests/faults/late_macro_clock.tcl"
command = "make clock-report"
says = "FAIL cross_ratio_skew"
needs = ["build/flow/6_final.odb"]

# structure
[[allow]]
what = "constant_output"
names = [
  "hbm_cmd_addr[0]", "hbm_cmd_addr[1]", "hbm_cmd_addr[2]", "hbm_cmd_addr[3]",
  "hbm_cmd_addr[4]", "hbm_cmd_addr[5]", "out_side[28]", "out_side[29]",
  "out_side[30]", "out_side[31]", "out_side[32]", "out_side[33]",
  "out_side[34]", "out_side[35]", "out_side[36]", "out_side[37]",
  "out_side[38]", "out_side[39]", "sch_req[35]", "sch_req[36]",
  "sch_req[37]", "sch_req[38]", "sch_req[39]", "sch_req[40]", "sch_req[41]",
  "sch_req[42]", "sch_req[43]", "sch_req[44]", "sch_req[45]", "sch_req[46]",
  "sch_req[47]", "sch_req[48]", "sch_req[49]", "sch_req[50]", "sch_req[51]",
  "sch_req[52]", "sch_req[53]", "sch_req[54]", "sch_req[55]", "sch_req[56]",
  "sch_req[57]", "sch_req[58]", "sch_req[59]", "sch_req[60]", "sch_req[61]",
  "sch_req[62]", "sch_req[63]"
]
reason = "doc/interface.rst: hbm_cmd_addr carries zero in bits 5:0 (a bundle is 2 KB aligned and the beat count sits in 10:6), out_side is zero in bits 39:28, and status records are zero in bits 63:35."

[[allow]]
what = "unread_input"
names = [
  "in_side[28]", "in_side[29]", "in_side[30]", "in_side[31]", "in_side[32]",
  "in_side[33]", "in_side[34]", "in_side[35]", "in_side[36]", "in_side[37]",
  "in_side[38]", "in_side[39]", "sch_gnt[8]", "sch_gnt[9]", "sch_gnt[10]",
  "sch_gnt[11]", "sch_gnt[12]", "sch_gnt[13]", "sch_gnt[14]", "sch_gnt[15]",
  "sch_gnt[16]", "sch_gnt[17]", "sch_gnt[18]", "sch_gnt[19]", "sch_gnt[20]",
  "sch_gnt[21]", "sch_gnt[22]", "sch_gnt[23]", "sch_gnt[24]", "sch_gnt[25]",
  "sch_gnt[26]", "sch_gnt[27]", "sch_gnt[28]", "sch_gnt[29]", "sch_gnt[30]",
  "sch_gnt[31]", "sch_gnt[32]", "sch_gnt[33]", "sch_gnt[34]", "sch_gnt[35]",
  "sch_gnt[36]", "sch_gnt[37]", "sch_gnt[38]", "sch_gnt[39]", "sch_gnt[40]",
  "sch_gnt[41]", "sch_gnt[42]", "sch_gnt[43]", "sch_gnt[44]", "sch_gnt[45]",
  "sch_gnt[46]", "sch_gnt[47]", "sch_gnt[48]", "sch_gnt[49]", "sch_gnt[50]",
  "sch_gnt[51]", "sch_gnt[52]", "sch_gnt[53]", "sch_gnt[54]", "sch_gnt[55]",
  "sch_gnt[56]", "sch_gnt[57]", "sch_gnt[58]", "sch_gnt[59]", "sch_gnt[60]",
  "sch_gnt[61]", "sch_gnt[62]", "sch_gnt[63]"
]
reason = "doc/interface.rst: in_side bits 39:28 are ignored, and a grant uses only bits 6:0 (queue) and 7 (lane) of sch_gnt."
