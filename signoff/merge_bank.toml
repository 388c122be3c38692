include = "signoff/merge_bank.limits.toml"
design = "designs/merge_bank.json"

# SRAMs of the partition
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]
