# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$::env(DESIGN) eq "mactx_slice"} {
    # Rails on M1 and M2, straps on M5 and M6; the M6 straps are the block's power pins.
    # The M5 straps stand 2.7 um apart: at 5.4 um the drop in the middle band came to 2 to
    # 3.6 mV, near the slice's 0.4% share of 2.8 mV.
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # Memories: their M4 rails meet M5 straps of their own, closer than the core's
    # The sign-off counts 4 mW in each buffer memory and 2 mW in the context memory, which
    # is 8 W/mm2 under the context memory. With the core's straps alone, one or two M5
    # straps crossed it and the drop there was 1.8% of the supply.
    set pdn_halo 0.5
    foreach {cell pitch} {fakeram7_64x256 2.16 fakeregfile_64x64 0.54} {
        define_pdn_grid -name $cell -voltage_domains CORE -macro -cells $cell -halo [lrepeat 4 $pdn_halo]
        add_pdn_stripe -grid $cell -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.27
        add_pdn_connect -grid $cell -layers {M4 M5}
        add_pdn_connect -grid $cell -layers {M5 M6}
    }
} else {
    source flow/pdn_top.tcl
}

pdngen
