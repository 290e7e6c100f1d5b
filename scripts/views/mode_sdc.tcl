# ==================================================================
# mode_sdc.tcl    Constraints of one mode as applied to the block
# ==================================================================

source [file dirname [info script]]/load.tcl

set sdc    $::env(VIEWS_SDC)
set output $::env(VIEWS_OUTPUT)

if { ![file isfile $sdc] } {
  fail "constraints $sdc are missing"
}

# The port budgets name the register nearest the mean clock arrival,
# which is found here on this layout, so the written file holds plain
# pins where the sources call for a measurement.
read_sdc $sdc
write_sdc -no_timestamp $output

set handle [open $output]
set written [read $handle]
close $handle
foreach command {create_clock set_input_delay set_output_delay set_case_analysis} {
  if { ![regexp -line "^$command " $written] } {
    fail "$output has no $command"
  }
}
puts "VIEWS wrote $output from $sdc"
