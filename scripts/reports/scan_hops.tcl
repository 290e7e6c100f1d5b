# ==================================================================
# scan_hops.tcl    Direct scan hops between clock-gate subtrees
# ==================================================================

read_db $::env(HOPS_DB)
set block [ord::get_db_block]

# The clock gate (or the root) above a register: its clock net is
# followed up through tree buffers and inverters
proc gate_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 40 } { incr depth } {
    if { $net == "NULL" } {
      return root
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return root
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return [$driver getName]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
  return root
}

set hops 0
set crossing 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set source [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match SDFH* [[$source getMaster] getName]] } {
      incr hops
      if { [gate_of $source] != [gate_of $inst] } {
        incr crossing
      }
    }
  }
}
puts "HOPS $hops scan hops with no cell between QN and SI, $crossing of them between clock-gate subtrees"
