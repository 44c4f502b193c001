# Estimated parasitics of the top

# Check the inputs
# The layout is a database (PLACED_DB) or a DEF with its LEFs (PLACED_DEF, PLACED_LEFS, technology first).
# PLACED_NETLIST, where set, is written from the same layout.
proc stop {message} {
    puts "parasitics: FAIL ($message)"
    exit 1
}
proc setting {name} {
    expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}
}
foreach name {PLACED_LIBS PLACED_LAYER_RC PLACED_SPEF} {
    if {[setting $name] eq ""} {
        stop "$name is not set"
    }
}
set database [setting PLACED_DB]
set def [setting PLACED_DEF]
if {($database eq "") == ($def eq "")} {
    stop "give either PLACED_DB or PLACED_DEF"
}
foreach file [concat [setting PLACED_LIBS] [setting PLACED_LAYER_RC] $database $def [setting PLACED_LEFS]] {
    if {![file readable $file]} {
        stop "no file $file"
    }
}

# Read the kit's libraries
# The wire values are read in the units of the first library. Without one, the estimate came out a
# billion times too large.
foreach lib [setting PLACED_LIBS] {
    read_liberty $lib
}

# Read the layout
if {$database ne ""} {
    read_db $database
} else {
    foreach lef [setting PLACED_LEFS] {
        read_lef $lef
    }
    read_def $def
}
puts "parasitics: read [concat $database $def]"

# Write the netlist without the cells that have no signal pins (taps, fillers)
set netlist [setting PLACED_NETLIST]
if {$netlist ne ""} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    set signal 1
                    break
                }
            }
            if {!$signal} {
                lappend physical [$master getName]
            }
        }
    }
    file mkdir [file dirname $netlist]
    write_verilog -remove_cells $physical $netlist
    puts "parasitics: wrote $netlist"
}

# Estimate every net with the top's own wire values
# No constraints are read, so that clock and constant nets are estimated like the others. With clocks
# defined, the estimate leaves out the unbuilt clock nets and the scan_en tree, and the flat session
# then finds those nets unannotated.
source [setting PLACED_LAYER_RC]
set spef [setting PLACED_SPEF]
file mkdir [file dirname $spef]
file delete -force $spef
estimate_parasitics -placement -spef_file $spef
if {![file exists $spef]} {
    stop "no SPEF written at $spef"
}
puts "parasitics: wrote $spef"
