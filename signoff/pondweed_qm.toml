include = "signoff/pondweed_qm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pondweed_qm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pondweed_qm/base/6_final.odb"
gds = "build/flow/results/asap7/pondweed_qm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after placement"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Clock-domain crossings (doc/specification.rst, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.access_ack", "u_cdc.access_toggle", "u_cdc.core_hold", "u_cdc.core_resetting", "u_cdc.fabric_hold", "u_cdc.ready_flag", "u_cdc.table_ack", "u_cdc.table_toggle"]
reason = "request and acknowledge toggles, the hold and reset states of each half and the ready flag, each into a two-flop synchroniser of the other domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through the core domain's two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_rst_sync.stage1", "u_fabric_rst_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through the fabric domain's two-flop reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write", "u_cdc.held_addr", "u_cdc.held_index", "u_cdc.held_command"]
reason = "register access fields, held in the fabric domain from the request toggle until its acknowledge returns; the core half loads them only on a change of the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.answer_data", "u_cdc.answer_error"]
reason = "read data and error of an access, held in the core domain from the acknowledge toggle until the next request; the fabric half loads them only on a change of the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot"]
reason = "failover table snapshot, held in the fabric domain from the table toggle until its acknowledge returns; the core copy's clock gate opens only on a change of the synchronised table toggle"
