define_pdn_grid -name core -voltage_domains Core -pins M9

# rails, joined straight to the M7 straps so that M5 and M6 stay free for signals in the band
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps over the whole die, an M8 and M9 mesh above
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0

# The SRAMs draw most of the band's current, and a mesh of 1.6 um straps at 21.6 um dropped 3.9% at the band's
# middle. M8 and M9 carry no signals, so they are filled close to the deck's 2 um width limit and 1 um spacing.
add_pdn_stripe -grid core -layer M8 -width 1.98 -spacing 1.62 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.98 -spacing 1.62 -pitch 7.2 -offset 2.0

# the kit's default via arrays from M6 up break cut spacing (V6 at 34 nm against 45)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# srams: M4 supply rails, crossed by M5, M6 and M7 straps of their own. The core's M7 pitch is wider
# than an SRAM, so each SRAM carries its own M7 pairs up to the M8 mesh.
define_pdn_grid -name sram -macro -cells fakeram7_256x32 -halo {2 2 2 2} -voltage_domains Core
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.48 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.078

# tiles: their M6 supply pins meet the M7 straps
define_pdn_grid -name tile -macro -cells vbp_tile -halo {0 0 0 0} -voltage_domains Core
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
