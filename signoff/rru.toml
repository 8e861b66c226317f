# Wallflower-RRU A0 sign-off
include = "signoff/rru.limits.toml"
design = "design.json"
patience = 4

# The flow variant whose layout is judged: base, slew after the slew stage of
# the timing ECO, eco after its threshold voltage stage, or a
# run's own variant folder, each with the synthesized netlist it was made from.
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/rru/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/rru/$variant/6_final.odb"
gds = "build/flow/results/asap7/rru/$variant/6_final.gds"

# The macro's power is the configuration's 4 mW alone, so its Liberty here is
# the run-time copy without internal or leakage power (make macro-liberty).
[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]
lib = { slow = "build/views/fakeram_32x46.lib", typical = "build/views/fakeram_32x46.lib", fast = "build/views/fakeram_32x46.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and the chains stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.meta"]
modes = ["func"]
reason = "The core reset pin is asynchronous and enters only its two-flop synchronizer, whose output resets the core domain synchronously through one register per unit."

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.u_sync.meta"]
modes = ["func"]
reason = "The fabric reset pin is asynchronous and enters only its two-flop synchronizer, whose output resets the fabric domain synchronously."

# Bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_req"]
to = ["u_bridge.u_request_sync.meta"]
reason = "The request is a registered level that stays high until the acknowledge returns, so a two-flop synchronizer carries it."

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack"]
to = ["u_bridge.u_ack_sync.meta"]
reason = "The acknowledge is a registered level that follows the synchronized request, so a two-flop synchronizer carries it."

[[crossing]]
scheme = "synchroniser"
from = ["bridge_rst"]
to = ["u_bridge.u_core_reset_sync.meta"]
reason = "The bridge's copy of the synchronized core reset is a registered level that the fabric side reads only as status, through a two-flop synchronizer. It equals the copies that reset the core units, so the fabric side never sees the core out of reset before its registers."

# Bridge data
[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_addr", "u_ahb.bridge_write"]
to = ["u_regs.*", "u_bridge.bridge_rdata"]
reason = "Address and direction are held on fabric flops, with no reset, while the request is high, and the core registers and read hold take them only in the access cycle that follows u_bridge.u_request_sync."

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_wdata"]
to = ["u_regs.*"]
reason = "Write data is held on fabric flops, with no reset, while the request is high, and the core registers take it only in the access cycle that follows u_bridge.u_request_sync."

[[crossing]]
scheme = "qualified"
from = ["u_bridge.bridge_rdata"]
to = ["u_ahb.ahb_hrdata"]
reason = "Read data is held in the core while the acknowledge is high, and the AHB read register loads it only after u_bridge.u_ack_sync shows the acknowledge."

# Unread AHB inputs
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "The slave answers word accesses at ahb_haddr[11:2] and errors every other size, so the byte offset is not read."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "ahb_htrans[1] alone tells a transfer from IDLE or BUSY, and the slave treats NONSEQ and SEQ alike."
