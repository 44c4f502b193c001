# Parasitics of a routed level

set started [clock milliseconds]

# Stop the session as failed
proc stop {message} {
    puts "parasitics: FAIL ($message)"
    exit 1
}

# Read the settings
foreach name {HANDOFF_ODB HANDOFF_CORNER HANDOFF_RULES HANDOFF_SPEF} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
}
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
foreach input [list $::env(HANDOFF_ODB) $::env(HANDOFF_RULES)] {
    if {![file readable $input]} {
        stop "no file $input"
    }
}

# Load the routed database
if {[catch {read_db $::env(HANDOFF_ODB)} message]} {
    stop "read_db: $message"
}
set block [ord::get_db_block]
puts "parasitics: [$block getName] at $corner from $::env(HANDOFF_ODB)"

# Extract one corner
# The kit's rules hold a single model, so every corner takes model 0 and the corners' files come out the same.
# Each corner still gets a session of its own, as the timing views do.
file delete -force $spef
if {[catch {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
    write_spef $spef
} message]} {
    stop "extraction: $message"
}

# Count the nets written
if {![file exists $spef] || [file size $spef] == 0} {
    stop "no SPEF written at $spef"
}
set nets 0
set input [open $spef]
while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr nets
    }
}
close $input
if {$nets == 0} {
    stop "no net in $spef"
}
puts [format "parasitics: %d nets, %.1f MB in %s, %.1f s" $nets [expr {[file size $spef] / 1e6}] $spef \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
