# The bumps feed the supply mesh in the drop analysis, see flow/ferrite_glu/bumps.py.
include = ["signoff/ferrite_glu.limits.toml", "signoff/ferrite_glu_bumps.toml"]
design = "designs/ferrite_glu.json"

# The top holds four partitions' layouts and over a million vias, so every
# tool gets four times its usual time.
patience = 4

# Views of the hardened partition. CI points this at views written from the
# partition's global placement, a full build at those of its routed layout.
[vars]
bank_views = "build/merge_bank/views"

# SRAMs of the partitions and of the lane store
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

# The hardened partition
[[macro]]
name = "merge_bank"
lef = "$bank_views/merge_bank.lef"
gds = "build/merge_bank/merge_bank_final.gds"
lib = { slow = "$bank_views/merge_bank_ss.lib", typical = "$bank_views/merge_bank_tt.lib", fast = "$bank_views/merge_bank_ff.lib" }

# Flow products
[files]
synth = "build/ferrite_glu/ferrite_glu_synth.v"
odb = "build/ferrite_glu/ferrite_glu_final.odb"
gds = "build/ferrite_glu/ferrite_glu_final.gds"

# Modes
# One SDC serves both. It reads SIGNOFF_MODE, holds scan_en and scan_mode by
# case analysis (0 in func, 1 in shift) and sets both clocks to 10 ns in shift.
[[mode]]
name = "func"
sdc = ["constraints/ferrite_glu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ferrite_glu.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the synchronizer stages for its scan twin and stitches the chains after placement"

# Crossings
# In shift the tester drives both resets on its own clock, so they are
# asynchronous in func only.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "each raw reset reaches only its own sync_2ff and the gates that hold the port handshakes inactive"

# Synthesis merges the bridge's request with busy, its equal register, so the
# request level leaves the APB side under that name.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.busy", "u_apb_bridge.acknowledge", "u_reset_control.ready_stages"]
reason = "the request and acknowledge levels of the APB bridge's four-phase handshake, and the core's reset state seen from pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write", "u_apb_bridge.held_address", "u_apb_bridge.held_write_data", "u_apb_bridge.core_read_data", "u_apb_bridge.core_error"]
reason = "held for the whole handshake, loaded on the other side only after the synchronized request or acknowledge has changed, and never loaded during a reset"
