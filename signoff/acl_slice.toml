# Match slice
include = "signoff/acl_slice.limits.toml"
design = "designs/acl_slice.json"

# The SRAM's view without power; the kit's own Liberty serves a drop study at the abstract model's power
[vars]
sram_lib = "build/views_sram/fakeram_256x128.lib"

# Routed layout
[files]
synth = "build/synth_acl_slice/acl_slice.v"
def = "build/acl_slice/results/asap7/acl_slice/base/6_final.def"
gds = "build/acl_slice/results/asap7/acl_slice/base/6_final.gds"

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/acl_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_slice_shift.sdc"]

# Port budgets of the slice, derived in the specification (Budgets, Slice ports)
[[timing.port]]
name = ["rst", "cmp_*", "rule_*", "upd_*"]
modes = ["func"]
input_ns = [-0.020, 0.400]
output_ns = [-0.035, 0.400]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan outputs hold for 80 ps, the worst corner's need (SS, at the top's scan registers) with its allowance
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.080, 0.2836]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.080, 1.6]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Each SRAM counts at 1.5 mW, as the specification's drop budget takes it
[power]
macro_mw.fakeram_256x128 = 1.5

# Chunk SRAM, simulated with the replace-write model. Sign-off adds power.macro_mw to the power that Liberty states,
# so every corner reads a view that make builds from the kit's Liberty with its timing and without its power, and
# each SRAM counts at 1.5 mW alone.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]
lib = { slow = "$sram_lib", typical = "$sram_lib", fast = "$sram_lib" }

# Scan chains are stitched in layout, so the functional bench holds scan_en at 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout, and the functional runs keep scan off"
