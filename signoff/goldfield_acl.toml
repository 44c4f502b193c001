# Goldfield-ACL top, with eight acl_slice partitions
include = ["signoff/goldfield_acl.limits.toml", "signoff/goldfield_acl_bumps.toml"]
design = "designs/goldfield_acl.json"

# Routed layout, with the slices merged into the GDS
[files]
synth = "build/goldfield_acl/synth/goldfield_acl.v"
def = "build/goldfield_acl/results/asap7/goldfield_acl/base/6_final.def"
gds = "build/goldfield_acl/results/asap7/goldfield_acl/base/6_final.gds"

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/goldfield_acl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/goldfield_acl_shift.sdc"]

# Hardened slice, with its views from the slice flow
[[macro]]
name = "acl_slice"
lef = "build/acl_slice/views/acl_slice.lef"
gds = "build/acl_slice/results/asap7/acl_slice/base/6_final.gds"
lib = { slow = "build/acl_slice/views/acl_slice_slow.lib", typical = "build/acl_slice/views/acl_slice_typical.lib", fast = "build/acl_slice/views/acl_slice_fast.lib" }

# Chunk SRAM, simulated with the replace-write model
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

# Scan chains are stitched in layout, so the functional bench holds scan_en at 0. Layout also puts pipeline flops
# between the scan ports and the slices' scan pins, which only the slices' chains read while shifting, so those
# pins are held in the comparison.
[[inserted]]
hold = { scan_en = 0, "u_slice_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their pipeline flops are inserted in layout, and the functional runs keep scan off"

# AHB-Lite signals that a slave with single-cycle, word-wide, error-free transfers has no use for
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every transfer completes in one cycle with an OKAY response, as the interface document states for the register block"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]"]
reason = "registers are 32 bits wide and word aligned, so the byte address and size are not decoded, and SEQ and NONSEQ transfers are served alike"

# Command handshake between the fabric and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.req"]
reason = "request level of the command handshake, taken by two flops in the executor"

[[crossing]]
scheme = "synchroniser"
from = ["u_executor.ack", "u_executor.busy"]
reason = "acknowledge and busy levels of the command handshake, taken by two flops in the AHB block"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.command_op", "u_ahb_regs.command_table", "u_ahb_regs.command_slice", "u_ahb_regs.command_slot", "u_ahb_regs.command_attr", "u_ahb_regs.command_value", "u_ahb_regs.command_mask"]
reason = "fabric command register, loaded only at an accepted GO and held until the next one, copied by the executor on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_executor.code"]
to = ["u_ahb_regs.result"]
reason = "result code, held from one core cycle before the acknowledge rises until the request falls, sampled on the synchronized acknowledge"

# Asynchronous resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, asserted asynchronously, released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
reason = "fabric reset pin, asserted asynchronously, released through a two-flop synchronizer"
