read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc pin {inst name} {
  [[ord::get_db_block] findInst $inst] findITerm $name
}

proc move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# An island goes with its cells and nets, and the chain is joined around its flops, so that the chain itself
# stays whole and only the spare items can fail.
proc remove_island {island} {
  set block [ord::get_db_block]
  set cells [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_${island}_*]
  set flops [lsearch -all -inline -glob $cells spare_${island}_flop*]
  set entry NULL
  set next NULL
  foreach name $flops {
    set flop [$block findInst $name]
    set scan_net [[$flop findITerm SCD] getNet]
    foreach iterm [$scan_net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getName] ni $flops} {
        set entry $scan_net
      }
    }
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $flops} {
        set next $iterm
      }
    }
  }
  if {$entry eq "NULL" || $next eq "NULL"} {
    error "no chain link around $island"
  }
  move $next $entry
  foreach name $cells {
    odb::dbInst_destroy [$block findInst $name]
  }
  foreach net [$block getNets] {
    if {[string match spare_${island}_* [$net getName]] && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

switch $::env(DAMAGE) {
  island_removed {
    remove_island band33
  }
  north_gap_removed {
    remove_island gap_west
    remove_island gap_east
  }
  corner_removed {
    remove_island corner_nw
  }
  input_untied {
    [pin spare_band22_nand0 B] disconnect
  }
  output_loaded {
    set net [odb::dbNet_create $block spare_band22_nand0_loaded]
    [pin spare_band22_nand0 Y] connect $net
    move [pin spare_band22_mux1 A0] $net
  }
  scan_enable_tied {
    move [pin spare_band41_flop2 SCE] [[pin spare_band41_flop2 D] getNet]
  }
  leaf_on_tap_net {
    move [pin spare_band10_clock A] [$block findNet clk_smp_tap_west_registers_net]
  }
  ring_flop_on_island_clock {
    move [pin spare_ring0_flop0 CLK] [$block findNet spare_band00_clock_net]
  }
  gap_clk_smp_on_hclk {
    foreach island {gap_west gap_east} {
      foreach index {4 5 6 7} {
        move [pin spare_${island}_flop$index CLK] [$block findNet hclk]
      }
    }
  }
  default {
    error "unknown damage $::env(DAMAGE)"
  }
}

write_db $::env(ODB_FILE)
