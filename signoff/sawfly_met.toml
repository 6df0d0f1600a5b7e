include = "signoff/sawfly_met.limits.toml"
design = "design.json"

[files]
synth = "build/flow/base/1_synth.v"
odb = "build/flow/base/final.odb"
gds = "build/flow/base/final.gds"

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
