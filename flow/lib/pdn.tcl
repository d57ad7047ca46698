# Partition power grid

# Build M1 and M2 rails with M5 and M6 straps, and bring the supplies out as M6
# pins. Wide M5 straps at a 1.35 um pitch cross the SRAMs' M4 supply rails:
# at 2.7 um, most of the port's drop (2.85 of 3.94 mV) lay in those rails
# between the straps.
# The M5 pitch of the rows is the level's m5_strap_pitch.
proc build_partition_grid {} {
  global m5_strap_pitch
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  if {[llength [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64" *]] > 0} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
      -orient {R0 R180 MX MY} -halo {0.3 0.3 0.3 0.3}
    add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.5
    add_pdn_connect -grid sram -layers {M4 M5}
    add_pdn_connect -grid sram -layers {M5 M6}
  }

  pdngen
}
