# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and the block's supply pins on M8 and M9, which the
# chip's grid reaches from above. M6 and M8 both run east to west, so sparse M7 straps under the
# M9 ones join them.
# M8 runs at the M6 pitch rather than the M9 one. A bump feeds M9 alone (0.4 ohm a square), and
# at a 21.6 um M8 pitch its current ran along up to 22 um of M9 to reach an M8 crossing. At 5.4 um
# every bump lies within 2 um of a crossing of its own net, and the 1.1 um gap keeps the wide-metal
# spacing of M8. The 3.6 um offset keeps the M8 edges off the M6 straps, to avoid sliver M6 to M7
# vias where the SRAM grid's M7 straps end.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 21.6 -offset 5.928
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 3.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs' M4 supply pins join M5 straps of their own, clear of the signal pins on the edge.
# Each bank draws about 4.5 mA in a 16.7 by 21.6 um area, more than 0.288 um M6 straps can carry
# from M7 straps 21.6 um apart. So M5 runs at 2.7 um over the banks, and M7 straps stacked on the
# M5 ones take the current from M6 up to M8 within the bank. They replace the core M7 over the array.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
