add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps between the macros and the upper grid, whose M9 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch $::env(UPPER_STRAP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $::env(UPPER_STRAP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $::env(UPPER_STRAP_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the kit's rules want the V6 cuts farther apart than the default array
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# the default V8 array breaks the wire rules of M8 and M9
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partition pins on M6 join the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(PARTITIONS) -halo {2 2 2 2}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# line buffer rails on M4 join the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {2 2 2 2} -default
add_pdn_connect -grid macros -layers {M4 M5}
