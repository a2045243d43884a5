# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid on Metal1 and TopMetal1, with its pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {2.0 2.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM rows
# Metal5 straps cross each macro's Metal4 bars. VDD! reaches only a short way from the pin edge and VDDARRAY!
# starts a little beyond it, so the first VDD strap from the pin edge lies in the VDD! strip and the others over
# VDDARRAY!. Both extents come from the macro's own pins. Offsets count from the macro's lower edge, which is the
# pin edge in R0 and the far edge in MX.
set sram_master [[ord::get_db] findMaster $::env(TRG_SRAM)]
set sram_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_height [expr {double([$sram_master getHeight]) / $sram_dbu}]
set vdd_strip 0.0
set array_start $sram_height
foreach mterm [$sram_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$mterm getName] eq "VDD!"} {
                set vdd_strip [expr {max($vdd_strip, double([$box yMax]) / $sram_dbu)}]
            } elseif {[$mterm getName] eq "VDDARRAY!"} {
                set array_start [expr {min($array_start, double([$box yMin]) / $sram_dbu)}]
            }
        }
    }
}
set strap_width 4.0
set strap_spacing 14.0
set strap_pitch 36.0
set first_strap 12.0
set vdd_far [expr {$first_strap + $strap_spacing + 2 * $strap_width}]
if {$vdd_far > $vdd_strip || $first_strap + $strap_pitch < $array_start} {
    utl::error FLW 120 "$::env(TRG_SRAM): VDD! ends [format %.2f $vdd_strip] um and VDDARRAY! starts\
        [format %.2f $array_start] um from the pin edge, off the strap pattern"
}
set south_offset [expr {fmod($sram_height - $vdd_far, $strap_pitch)}]

define_pdn_grid -name sram_north -macro -cells $::env(TRG_SRAM) -orient R0 -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_north -layer Metal5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $first_strap
add_pdn_connect -grid sram_north -layers {Metal4 Metal5}
add_pdn_connect -grid sram_north -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_south -macro -cells $::env(TRG_SRAM) -orient MX -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_south -layer Metal5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $south_offset
add_pdn_connect -grid sram_south -layers {Metal4 Metal5}
add_pdn_connect -grid sram_south -layers {Metal5 TopMetal1}
