# Load the routed top for a flavor-swap ECO on sign-off's parasitics

# Settings from the environment:
#   ECO_ODB        routed database (6_1_fill.odb)
#   ECO_SPEF_DIR   folder of the parasitics that the sign-off run before the ECO extracted, one file a corner
#   ECO_CORNERS    corners to load, as CORNER:ROLE (SS:slow TT:typical FF:fast); more than one are defined as scenes
#   ECO_KIT_LIBS   the kit's NLDM library folder
#   ECO_SLICE_VIEWS the slice's timing views, acl_slice_ROLE.lib
#   ECO_SLICE_SLOW  the view read for the slow role in place of acl_slice_slow.lib (optional): the budget view,
#                   so that the ECO's moves hold each slice input to its budget as the layout did
#   ECO_SDC        constraints of the functional mode
#   ECO_SWAPS      files of swaps to make first, one "instance master" a line (optional)
#   ECO_TIMING     0 to read no parasitics or constraints (default 1)
# The swaps are made before the parasitics and constraints are read, so that the port delays count from the
# mean clock arrival of the layout as swapped, as sign-off will count them.

proc eco_setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  error "eco: $name is not set"
}

proc eco_read_swaps {files} {
  set swaps {}
  foreach file $files {
    if {![file readable $file]} {
      error "eco: no swap file $file"
    }
    set input [open $file]
    while {[gets $input line] >= 0} {
      set line [string trim $line]
      if {$line eq "" || [string match "#*" $line]} {
        continue
      }
      if {[llength $line] != 2} {
        error "eco: unparsed swap line in $file: $line"
      }
      lappend swaps {*}$line
    }
    close $input
  }
  return $swaps
}

# Swap one instance's master; the kit's flavors of a cell share its footprint, so no wire moves
proc eco_swap {name master} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} {
    error "eco: no master $master"
  }
  set old [$inst getMaster]
  if {[$old getName] eq $master} {
    return 0
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "eco: $master does not fit the footprint of [$old getName] at $name"
  }
  # The tree's cells are held against the flow's repairs; a swap of flavor keeps the cell and its wires
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $new
  $inst setDoNotTouch $held
  return 1
}

set eco_corners {}
set eco_roles {}
foreach pair [eco_setting ECO_CORNERS] {
  lassign [split $pair :] corner role
  lappend eco_corners $corner
  dict set eco_roles $corner $role
}
set eco_multi [expr {[llength $eco_corners] > 1}]
if {$eco_multi} {
  define_corners {*}$eco_corners
}
set kit [eco_setting ECO_KIT_LIBS]
foreach corner $eco_corners {
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  set libs [lmap file $files {file join $kit $file}]
  set role [dict get $eco_roles $corner]
  if {$role eq "slow" && [eco_setting ECO_SLICE_SLOW none] ne "none"} {
    lappend libs [eco_setting ECO_SLICE_SLOW]
  } else {
    lappend libs [file join [eco_setting ECO_SLICE_VIEWS] acl_slice_$role.lib]
  }
  foreach lib $libs {
    if {![file readable $lib]} {
      error "eco: no library $lib"
    }
    if {$eco_multi} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
read_db [eco_setting ECO_ODB]
set eco_swaps_made {}
if {[eco_setting ECO_SWAPS none] ne "none"} {
  set eco_swaps_made [eco_read_swaps [eco_setting ECO_SWAPS]]
}
set eco_swaps_changed 0
foreach {name master} $eco_swaps_made {
  incr eco_swaps_changed [eco_swap $name $master]
}
if {[eco_setting ECO_TIMING 1] eq "1"} {
  foreach corner $eco_corners {
    set spef [file join [eco_setting ECO_SPEF_DIR] $corner.spef]
    if {![file readable $spef]} {
      error "eco: no parasitics $spef"
    }
    if {$eco_multi} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
  set ::clock_tree_built 1
  read_sdc [eco_setting ECO_SDC]
}
puts "eco: loaded [eco_setting ECO_ODB] at [join $eco_corners {, }], [expr {[llength $eco_swaps_made] / 2}] swaps read, $eco_swaps_changed of them changing a cell"
