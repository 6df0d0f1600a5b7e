include = "signoff/sawfly_met.limits.toml"
design = "eco/design_eco1.json"
# Tool time-outs are tripled for a flat block of about 70,000 cells.
patience = 3

# ECO 1 on the routed database of release 1.0 (make eco1): the patched copy of the tree and its synthesis
[files]
synth = "build/eco1/tree/build/flow/base/1_synth.v"
odb = "build/flow/eco1/final.odb"
gds = "build/flow/eco1/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into nine chains after placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
  "link0_data[50]", "link0_data[51]", "link0_data[52]", "link0_data[53]", "link0_data[54]", "link0_data[55]", "link0_data[56]", "link0_data[57]", "link0_data[58]", "link0_data[59]", "link0_data[60]", "link0_data[61]", "link0_data[62]", "link0_data[63]",
  "link1_data[50]", "link1_data[51]", "link1_data[52]", "link1_data[53]", "link1_data[54]", "link1_data[55]", "link1_data[56]", "link1_data[57]", "link1_data[58]", "link1_data[59]", "link1_data[60]", "link1_data[61]", "link1_data[62]", "link1_data[63]",
  "link2_data[50]", "link2_data[51]", "link2_data[52]", "link2_data[53]", "link2_data[54]", "link2_data[55]", "link2_data[56]", "link2_data[57]", "link2_data[58]", "link2_data[59]", "link2_data[60]", "link2_data[61]", "link2_data[62]", "link2_data[63]",
  "link3_data[50]", "link3_data[51]", "link3_data[52]", "link3_data[53]", "link3_data[54]", "link3_data[55]", "link3_data[56]", "link3_data[57]", "link3_data[58]", "link3_data[59]", "link3_data[60]", "link3_data[61]", "link3_data[62]", "link3_data[63]",
]
reason = "the interface ignores bits 63:50 of every link word, so the receivers register bits 49:0 only"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
reason = "asynchronous reset ports, each released through its own reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req_q_reg", "u_ring.status_ack_q_reg"]
reason = "configuration request and status acknowledge from the ring into bit_sync in config_shadow"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_ack_q_reg", "u_config.cfg_want_q_reg", "u_config.status_req_q_reg"]
reason = "configuration acknowledge and request, and status request, from the core into bit_sync in ring_node"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_hold_q*"]
reason = "configuration held still while cfg_req is high, captured by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_hold_q*"]
reason = "status counts held still while status_req is high, captured by the ring on the synchronized request"

# FROZEN
# The ECO changes the window compare of the eight alpha lanes and nothing else. Placement keeps every start cell
# where it was, except the old compare gates, listed below as eco/eco1_edit.tcl writes them to
# build/flow/eco1/edit.odb.removed.
[frozen]
start = "build/flow/base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_104430_", "_104424_", "_104429_", "_104422_", "_104423_", "_104428_", "_104420_", "_104421_",
  "_104288_", "_104282_", "_104287_", "_104280_", "_104281_", "_104286_", "_104278_", "_104279_",
  "_104169_", "_104163_", "_104168_", "_104166_", "_104167_", "_104164_", "_104165_", "_104042_",
  "_104036_", "_104041_", "_104034_", "_104035_", "_104040_", "_104032_", "_104033_", "_103904_",
  "_103898_", "_103903_", "_103896_", "_103897_", "_103902_", "_103894_", "_103895_", "_103755_",
  "_103749_", "_103754_", "_103747_", "_103748_", "_103753_", "_103745_", "_103746_", "_103605_",
  "_103599_", "_103604_", "_103597_", "_103598_", "_103603_", "_103595_", "_103596_", "_104755_",
  "_104749_", "_104754_", "_104747_", "_104748_", "_104753_", "_104745_", "_104746_",
]
reason = "the old window compare gates of the eight lanes, which the ECO removes and replaces (doc/eco1.rst)"

# ECO FIGURES
# Bounds from the change itself. A lane's old compare has at most 12 gates of its own and its new one at most 8
# gates. Its nets are the 16 distance bits and the near flag that the compare reads, the outputs of at most 8 gates
# and the window net, 26 a lane, and the route rounds may take up to 32 kept nets that a marker names.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 64

[[goal]]
figure = "cells_removed"
max = 96

[[goal]]
figure = "nets_rerouted"
max = 240

# FAULTS
# The old outer bound planted in the patched copy must fail the bench.
[[fault]]
patch = "tests/cases/eco1_old_bound.patch"
fails = "bench"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco1/sawfly_met.lef"
built = "build/views/eco1/lef/sawfly_met.lef"

[[rebuilt]]
committed = "views/eco1/sawfly_met_*.lib"
built = "build/views/eco1/liberty/sawfly_met_*.lib"

[[rebuilt]]
committed = "views/eco1/sdc/*.sdc"
built = "build/views/eco1/sdc/*.sdc"
