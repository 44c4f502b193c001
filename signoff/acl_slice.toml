# Match slice, tested where it stands in the top
include = "signoff/acl_slice.limits.toml"
design = "designs/acl_slice.json"

# Chunk SRAM, simulated with the replace-write model
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

# Scan chains are stitched in layout, so the functional bench holds scan_en at 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout, and the functional runs keep scan off"
