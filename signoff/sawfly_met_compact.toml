include = "signoff/sawfly_met_compact.limits.toml"
name = "sawfly_met_compact"
design = "design_compact.json"
# Tool time-outs are tripled for a flat block of about 70,000 cells.
patience = 3

# The compact derivative is the flow variant compact (make signoff-compact), built with its own design file and the
# constraints of 1.0.
[vars]
variant = "compact"

[files]
synth = "build/flow/$variant/1_synth.v"
odb = "build/flow/$variant/final.odb"
gds = "build/flow/$variant/final.gds"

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

# HAND-OFF VIEWS
# The abstract, the late and early timing models and the hand-off SDC kept under views/compact must be those that make
# views writes from this database.
[[rebuilt]]
committed = "views/compact/sawfly_met.lef"
built = "build/views/$variant/lef/sawfly_met.lef"

[[rebuilt]]
committed = "views/compact/sawfly_met_*.lib"
built = "build/views/$variant/liberty/sawfly_met_*.lib"

[[rebuilt]]
committed = "views/compact/sdc/*.sdc"
built = "build/views/$variant/sdc/*.sdc"
