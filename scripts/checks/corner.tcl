# ==================================================================
# corner.tcl    One corner, database and parasitics for a check
# ==================================================================

set platform /opt/orfs/flow/platforms/asap7
set library_dir $platform/lib/NLDM
set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set out $::env(CHECK_OUT)
file mkdir $out

if { $corner ni {SS FF} } {
  puts "$check_word FAIL unknown corner $corner, SS or FF expected"
  exit 1
}
if { ![file isfile $database] } {
  puts "$check_word FAIL database $database is missing"
  exit 1
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The macros have a typical view only, which stands in at both corners.
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries \
    asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries fakeram7_256x32.lib fakeregfile_64x64.lib fakeregfile_128x64.lib
foreach library $libraries {
  if { ![file isfile $library_dir/$library] } {
    puts "$check_word FAIL Liberty file $library_dir/$library is missing"
    exit 1
  }
  read_liberty $library_dir/$library
}

read_db $database
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "$check_word FAIL $database holds no design"
  exit 1
}

# ------------------------------------------------------------------
# Database state
# ------------------------------------------------------------------

proc is_placed { block } {
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      return [$inst isPlaced]
    }
  }
  return 0
}

proc is_routed { block } {
  foreach net [$block getNets] {
    if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
      return 1
    }
  }
  return 0
}

# Before tree synthesis the clock port drives every gate and register
# of its domain directly. A built tree leaves it a few root buffers.
set clock_root_limit 16

proc clock_port_loads { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    return -1
  }
  return [llength [[$bterm getNet] getITerms]]
}

set placed [is_placed $block]
set routed [is_routed $block]
set root_loads [clock_port_loads $block core_clk]
if { $root_loads < 0 } {
  puts "$check_word FAIL core_clk is not a connected port of $database"
  exit 1
}
set tree_built [expr { $root_loads <= $clock_root_limit }]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# A routed database is extracted. A placed one gets the platform's wire
# estimate, with clock wires on M5 as the tree builder assumes.
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/extracted.spef
  read_spef $out/extracted.spef
  set parasitics "extracted from the routing"
} elseif { $placed } {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none, the database is not placed"
}

puts "$check_word database  $database"
puts "$check_word corner    $corner"
puts "$check_word wires     $parasitics"
