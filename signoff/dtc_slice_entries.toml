# ============================================================================
# dtc_slice_entries.toml  Slice bench at other miss-status counts
# ============================================================================
# The slice's bench with MSHR_ENTRIES set by define, running case DR-01 alone.
# make bench-entries writes the design file of each count and runs the design
# and bench checks only.
include = "signoff/dtc_slice.limits.toml"
name = "dtc_slice-entries-$entries"
design = "$design_dir/dtc_slice_entries_$entries.json"

[vars]
entries = "8"
design_dir = "build/designs"

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]
