# ==================================================================
# netlist.tcl    Final netlist with and without physical cells
# ==================================================================

source $::env(VIEWS_PLATFORM)

set database $::env(VIEWS_DB)
set logical  $::env(VIEWS_NETLIST)
set physical $::env(VIEWS_PHYSICAL)

proc fail { message } {
  puts "VIEWS FAIL $message"
  exit 1
}

if { ![file isfile $database] } {
  fail "database $database is missing"
}
read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Physical cells
# ------------------------------------------------------------------

# Fillers, decaps and taps as the platform names them, and any other
# master that the LEF declares as a spacer, tap or end cap
set removed [concat $platform(FILL_CELLS) $platform(TAP_CELL_NAME)]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match CORE_SPACER* [$master getType]] ||
         [string match CORE_WELLTAP* [$master getType]] ||
         [string match ENDCAP* [$master getType]] } {
      lappend removed [$master getName]
    }
  }
}
set removed [lsort -unique $removed]

set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { $name in $removed } {
    dict incr counts $name
  }
}
set physical_count 0
dict for {name count} $counts {
  incr physical_count $count
}

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

write_verilog -include_pwr_gnd $physical
write_verilog -remove_cells $removed $logical

# Each physical master must be gone from the logical netlist.
set handle [open $logical]
set text [read $handle]
close $handle
dict for {name count} $counts {
  if { [regexp -line "^\\s*$name\\s" $text] } {
    fail "$logical still holds $name cells"
  }
}
puts "VIEWS wrote $physical with all [llength [$block getInsts]] cells"
puts "VIEWS wrote $logical without $physical_count physical cells: $counts"
