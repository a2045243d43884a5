read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

switch $::env(DAMAGE) {
  macro_flipped {
    set macro [$block findInst {g_ring\[0\].u_ring.u_sram.u_macro}]
    $macro setPlacementStatus PLACED
    $macro setOrient MX
    $macro setPlacementStatus FIRM
  }
  pin_moved {
    set bterm [$block findBTerm trig_out]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    lassign [list [$box yMin] [$box yMax]] bottom top
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer 0 $bottom $width $top
    $bpin setPlacementStatus FIRM
  }
  chain_end {
    # chain 11 ends on u_request_sync.q; the port buffer is moved to the first stage before it, and the
    # second stage takes its scan input from its reset tie
    set first [$block findInst {u_ahb.u_request_sync.meta$_DFF_P_}]
    set second [$block findInst {u_ahb.u_request_sync.q$_DFF_P_}]
    set port_buffer [[[[$block findBTerm {scan_out[11]}] getNet] getFirstOutput] getInst]
    set input [$port_buffer findITerm A]
    $input disconnect
    $input connect [[$first findITerm Q] getNet]
    set scan_input [$second findITerm SCD]
    $scan_input disconnect
    $scan_input connect [[$second findITerm RESET_B] getNet]
  }
  top_metal2 {
    set net [$block findNet VDD]
    set wire [odb::dbSWire_create $net ROUTED]
    set core [$block getCoreArea]
    set layer [$tech findLayer TopMetal2]
    odb::dbSBox_create $wire $layer [$core xMin] [$core yMin] [expr {[$core xMin] + 10000}] [$core yMax] STRIPE
  }
  register_in_strip {
    set core [$block getCoreArea]
    set register NULL
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[[$inst getMaster] isSequential] && [string match {g_lane\[0\].u_lane.sample_s0*} $name]} {
        set register $inst
        break
      }
    }
    $register setLocation [expr {[$core xMin] + 20000}] [expr {[$core yMax] - 100000}]
  }
  read_data_far {
    # the register behind one A_DOUT pin of the first macro, found by query, moves 200 um away from its pin
    set macro [$block findInst {g_ring\[0\].u_ring.u_sram.u_macro}]
    set register NULL
    foreach load [[[$macro findITerm {A_DOUT[5]}] getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        set register [$load getInst]
      }
    }
    if {$register eq "NULL"} {
      error "no register on A_DOUT\[5\] of [$macro getName]"
    }
    lassign [$register getLocation] x y
    $register setLocation [expr {$x + 200000}] $y
  }
  default {
    error "unknown damage $::env(DAMAGE)"
  }
}

write_db $::env(ODB_FILE)
