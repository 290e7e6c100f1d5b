# ==================================================================
# setup.tcl    Shared floorplan and scan facts of the vcq block
# ==================================================================

namespace eval vcq {

  # ----------------------------------------------------------------
  # Macro rows
  # ----------------------------------------------------------------

  # Back-to-back pairs from west to east. The first wrapper of a pair
  # is placed R0 with its pins facing west, the second MY facing east.
  # The empty entry on the south row is the gap left for the register
  # port, the memory-test controllers and the south pins.
  variable north_pairs {
    {u_qstate_owner u_qstate_progress}
    {u_vsid_bank0   u_vsid_bank1}
    {u_vsid_bank2   u_vsid_bank3}
    {u_vasid_bank0  u_vasid_bank1}
    {u_cpl_addr     u_cpl_data}
  }
  variable south_pairs {
    {u_vsid_bank4   u_vsid_bank5}
    {u_vsid_bank6   u_vsid_bank7}
    {}
    {u_vasid_bank2  u_vasid_bank3}
    {u_cmdbuf_lo    u_cmdbuf_hi}
  }

  # Die frozen with the RTL at release 1.1, in um (width, height); the
  # outline that outline.tcl derives from the netlist is reported beside it
  variable frozen_die {203.580 129.060}

  # Narrowest channel between pairs: five hold buffers on each macro
  # input and the collar logic need about 12 um beside a 42 um macro.
  variable min_channel 12.0

  # ----------------------------------------------------------------
  # Pins
  # ----------------------------------------------------------------

  variable pin_sides {
    west  {in_*}
    east  {iss_* ack_*}
    north {cpl_* err_*}
    south {reg_* scan_* bist_* test_mode core_clk core_rst_n mgmt_clk mgmt_rst_n}
  }

  # ----------------------------------------------------------------
  # Scan
  # ----------------------------------------------------------------

  variable scan_chains   24
  variable scan_balance  0.02
  variable scan_lockup   DLLx1_ASAP7_75t_L
  variable scan_enable   scan_en
  variable scan_domain   core_clk
  variable asynchronous_ports {bist_start core_rst_n mgmt_rst_n}

  # Flops that are mapped to a scan twin of the same drive
  variable scan_swap {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
  }

  # ----------------------------------------------------------------
  # Spare cells
  # ----------------------------------------------------------------

  # Clusters stand on a lattice whose columns are the centre lines of
  # the channels between macro pairs and of the pairs themselves (18 um
  # apart), and whose rows are 21 um apart. A lattice point within the
  # clearance of a macro is left out, so that a cluster stands on a
  # channel's centre line, clear of the pin escapes on both sides. The
  # first row and column keep the edge margin from the core's edge,
  # where the pins stand.
  variable spare_origin    {11.79 11.0}
  variable spare_pitch     {17.955 21.0}
  variable spare_clearance 6.0
  variable spare_edge      8.0

  # One cluster: the gates that a fix of control logic, the arbiter,
  # the sync tracker or the register port most often needs, and two
  # scan flops. All are LVT, the flavor of the logic; the flops are the
  # smallest of those that the design uses.
  variable spare_mix {
    inv   INVx2_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    xor2  XOR2x1_ASAP7_75t_L
    mux   AO22x1_ASAP7_75t_L
    ff0   SDFHx1_ASAP7_75t_L
    ff1   SDFHx1_ASAP7_75t_L
  }
  variable spare_tie   TIELOx1_ASAP7_75t_L
  variable tie_high    TIEHIx1_ASAP7_75t_L
  variable tie_low     TIELOx1_ASAP7_75t_L

  # The REVISION register's tie cells, one a bit, from the RTL
  variable revision_ties u_regs.u_revision.*
  variable revision_bits 16

  # ----------------------------------------------------------------
  # Pipeline stages
  # ----------------------------------------------------------------

  # Stage of the endpoints in each unit, for the timing reports. The
  # memory wrappers hold the macros, their collars and scan bypass.
  variable unit_stage {
    u_intake          IN/WC
    u_queue_state     IN/WC
    u_qstate_owner    WC
    u_qstate_progress WC
    u_translate       MR/EC
    u_vsid_bank0      MR
    u_vsid_bank1      MR
    u_vsid_bank2      MR
    u_vsid_bank3      MR
    u_vsid_bank4      MR
    u_vsid_bank5      MR
    u_vsid_bank6      MR
    u_vsid_bank7      MR
    u_vasid_bank0     MR
    u_vasid_bank1     MR
    u_vasid_bank2     MR
    u_vasid_bank3     MR
    u_rewrite         BW
    u_cmdbuf          BW/AR
    u_cmdbuf_lo       BW/IS
    u_cmdbuf_hi       BW/IS
    u_arbiter         AR
    u_issue           IS
    u_sync_tracker    sync
    u_completion      sync
    u_cpl_addr        sync
    u_cpl_data        sync
    u_regs            regs
    u_regport         regs
    u_core_reset      reset
    u_mgmt_reset      reset
  }

  # ----------------------------------------------------------------
  # Lookups
  # ----------------------------------------------------------------

  # The macro inside a memory wrapper, whatever generate blocks and
  # separators flattening left in its name
  proc macro_of { wrapper } {
    foreach inst [[ord::get_db_block] getInsts] {
      if { [[$inst getMaster] isBlock] &&
           [regexp "^${wrapper}\[./\](.*\[./\])?u_macro\$" [$inst getName]] } {
        return $inst
      }
    }
    utl::error FLW 901 "No macro found in wrapper $wrapper"
  }

  proc all_wrappers { } {
    variable north_pairs
    variable south_pairs
    return [concat {*}$north_pairs {*}$south_pairs]
  }

  proc um { dbu } {
    return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
  }

  proc dbu { um } {
    return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  }

  # ----------------------------------------------------------------
  # Tracing
  # ----------------------------------------------------------------

  proc driver_of { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return $iterm
      }
    }
    return NULL
  }

  # The branch net that drives a clock leaf, and up to two clock-buffer
  # branches above it, nearest first. A clock gate or the port ends the
  # climb.
  proc branches_above { net } {
    set branches [list $net]
    while { [llength $branches] < 3 } {
      set driver [driver_of $net]
      if { $driver == "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        break
      }
      set net [[$inst findITerm A] getNet]
      if { $net == "NULL" } {
        break
      }
      lappend branches $net
    }
    return $branches
  }

  proc move_input { iterm branch } {
    if { [$iterm getNet] != $branch } {
      $iterm disconnect
      $iterm connect $branch
    }
  }

  proc single_input { inst } {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] == 1 } {
      return [lindex $inputs 0]
    }
    return NULL
  }

  # Clock port behind a clock pin, through buffers, inverters and clock
  # gates.
  proc clock_port { net } {
    for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver [vcq::driver_of $net]
      if { $driver == "NULL" } {
        return ""
      }
      set inst [$driver getInst]
      if { [string match ICG* [[$inst getMaster] getName]] } {
        set input [$inst findITerm CLK]
      } else {
        set input [vcq::single_input $inst]
      }
      if { $input == "NULL" } {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }

  # Where a flop's D comes from, through buffers and inverters: a port
  # name, the clock port of a register, or empty for logic.
  proc data_source { inst } {
    set net [[$inst findITerm D] getNet]
    for { set depth 0 } { $depth < 4 && $net != "NULL" } { incr depth } {
      foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
      }
      set driver [vcq::driver_of $net]
      if { $driver == "NULL" } {
        return ""
      }
      set source [$driver getInst]
      set clock [$source findITerm CLK]
      if { $clock != "NULL" } {
        return "clock [vcq::clock_port [$clock getNet]]"
      }
      set input [vcq::single_input $source]
      if { $input == "NULL" } {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }

  # A synchronizer's first stage takes D straight from another clock
  # domain or from an asynchronous port. No chain may end on one, since
  # the scan output would then be timed from a crossing.
  proc is_first_stage { inst } {
    variable asynchronous_ports
    set domain [vcq::clock_port [[$inst findITerm CLK] getNet]]
    lassign [vcq::data_source $inst] kind source
    return [expr { ($kind == "port" && $source in $asynchronous_ports) ||
                   ($kind == "clock" && $source != $domain) }]
  }
}
