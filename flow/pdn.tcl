# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows, and M9 straps drop a via stack to every M2 rail they cross. The M9 pitch is
# under half an SRAM's width, so both nets cross every macro. Horizontal M8 straps are left out, because pdngen then
# insists on landing each stack on M8 and reports the rails between them as channels it cannot repair (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}

# SRAM GRID
# The SRAMs carry their supply on M4 rows. The M9 straps above reach them by via stacks, at a wider cut pitch
# because the default arrays on V6 and V7 break spacing.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_128x64} \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114
