# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Block pins on M9 give the abstract its supply pins. Sign-off feeds the grid at the bump map's
# points instead.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over cells and macros
# M5 ties the rails to M6 only every 5.4 um, so that few M2 to M5 via stacks stand in the
# signal layers. At 10.8 um the rows of a bank channel reached one pair, and VSS peaked there
# (signoff-r6). M7 at 5.4 um and the M8 mesh carry the current sideways from the bump
# columns, where most of the drop lay with M8 under the bump rows alone.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.0 \
  -starts_with POWER -extend_to_boundary

# Straps under the bumps
# Each bump column has two VDD-VSS pairs of M9 straps inside its pad, so every bump sits on
# straps of its own net. An offset counts from the core edge to the centre of the first strap.
set width $::gsp::strap_width
foreach {vdd vss} $::gsp::strap_offsets {
  set spacing [expr {$vss - $vdd - $width}]
  set x_offset [expr {$::gsp::bump_x0 + $vdd - $::gsp::core_x0}]
  add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $::gsp::bump_pitch \
    -offset $x_offset -starts_with POWER -extend_to_boundary
}

# Vias
# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing of
# the kit's rules, so those two connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The macros' supply pins are M4 stripes across their width. M5 straps reach them by V4 and
# join the core grid on M6. The register files draw about 4.4 mW each in less than 300 um2,
# so the straps over every macro stand at 1.08 um, two pairs to each 2.16 um of its width.
define_pdn_grid -name macros -macro -cells [dict keys $::gsp::macro_size] -voltage_domains CORE \
  -halo [list $::gsp::halo_x $::gsp::halo_y $::gsp::halo_x $::gsp::halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
