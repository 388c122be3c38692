include = "signoff/merge_bank.limits.toml"
design = "designs/merge_bank.json"

# SRAMs of the partition
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

# Flow products
[files]
synth = "build/merge_bank/merge_bank_synth.v"
odb = "build/merge_bank/merge_bank_final.odb"
gds = "build/merge_bank/merge_bank_final.gds"

# Modes
# One SDC serves both. It reads SIGNOFF_MODE and holds scan_en and scan_mode
# by case analysis, at 0 in func and at 1 in shift.
[[mode]]
name = "func"
sdc = ["constraints/merge_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merge_bank.sdc"]

# Port budgets
# The partition keeps 25% of the period between each pin and its register.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Ports of the plan that this size leaves idle
[[allow]]
what = "constant_output"
names = ["req_entry[5]"]
reason = "the port is six bits wide for up to 64 entries, and at 28 entries its top bit is always 0"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no test-mode logic of its own; its clock gates take scan_en as their test enable"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"
