# Top scan flops

source [file join [file dirname [info script]] .. common scan_swap.tcl]

# Read the constraints again
# The swap makes every flop anew under its old name, and the timer drops each exception whose cells are gone
# (the 1063 ps bound from u_ahb_regs.command_*). The committed file names the same instances, so reading it
# once more restores those exceptions for the rest of the flow.
read_sdc $::env(LEVEL_SDC)
