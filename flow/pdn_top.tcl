# Power grid of the top: rails and M5/M6 straps where the top's own cells stand, M7 bundles
# across the outline, and an M8/M9 mesh for the bumps

# Own cells: the strip at the north end and the channels between slices
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Under the track rule only minimum-width M7 wires fit between the reserved tracks, so M7
# carries power as bundles of three such wires on the free tracks of a group of four.
# A bundle of VDD and one of VSS repeat every 16 tracks (1.024 um).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[$block getTech] findLayer M7]
set grid [$block findTrackGrid $m7]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
set pitch [expr {[$m7 getPitch] / double($dbu)}]
set width [expr {[$m7 getWidth] / double($dbu)}]
set period [expr {16 * $pitch}]
foreach {net tracks} {VDD {1 2 3} VSS {9 10 11}} {
    foreach track $tracks {
        add_pdn_stripe -grid core -layer M7 -nets $net -width $width -pitch $period \
            -offset [expr {$first + $track * $pitch - $width / 2 - $core_lx}]
    }
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 2.0

# Vias above M6 stand at the cut pitches that the kit's spacing rules ask for
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 straps meet the M7 bundles
# The halo beside them is no wider than the rows' halo there, so that the margins' rows
# keep their rails
set side [expr {min($::env(MACRO_HALO), $::env(ROW_HALO_X))}]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells mactx_slice \
    -halo [list $side $::env(MACRO_HALO) $side $::env(MACRO_HALO)]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
