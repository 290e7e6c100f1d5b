# ==================================================================
# load.tcl    One corner of the block for a view session
# ==================================================================

source $::env(VIEWS_PLATFORM)

set corner   $::env(VIEWS_CORNER)
set database $::env(VIEWS_DB)
set spef     $::env(VIEWS_SPEF)

proc fail { message } {
  puts "VIEWS FAIL $message"
  exit 1
}

if { ![file isfile $database] } {
  fail "database $database is missing"
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# VIEWS_LIBS names the platform variables that hold this corner's
# Liberty files, as the flow configuration reads them.
set libraries {}
foreach name $::env(VIEWS_LIBS) {
  if { ![info exists platform($name)] || $platform($name) == "" } {
    fail "the platform gives no files for $name"
  }
  lappend libraries {*}$platform($name)
}
foreach library $libraries {
  if { ![file isfile $library] } {
    fail "Liberty file $library is missing"
  }
  read_liberty $library
}

read_db $database
set block [ord::get_db_block]
if { $block == "NULL" } {
  fail "$database holds no design"
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# A built tree leaves the clock port a few root buffers to drive.
set clock_root_limit 16

set clock_net [[$block findBTerm core_clk] getNet]
if { $clock_net == "NULL" } {
  fail "core_clk is not connected in $database"
}
set ::clock_tree_built [expr { [llength [$clock_net getITerms]] <= $clock_root_limit }]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# An empty VIEWS_SPEF stands for a database that is not routed yet.
# Its wires are then estimated as the checks estimate placed wires.
# Wires are annotated again after any change of a port load, because
# OpenSTA then times the port's net without the resistance of its wire.
proc annotate_wires { } {
  global spef
  if { $spef != "" } {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}

if { $spef != "" } {
  if { ![file isfile $spef] } {
    fail "parasitics $spef are missing"
  }
  set parasitics "extracted ([file tail $spef])"
} else {
  source $platform(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set parasitics "estimated from placement, no SPEF"
}
annotate_wires

puts "VIEWS corner      $corner"
puts "VIEWS database    $database"
puts "VIEWS wires       $parasitics"
puts "VIEWS clock tree  [expr { $::clock_tree_built ? {built, clocks propagated} : {not built, clocks ideal} }]"
