# ==============================================================================
# pdn.tcl  Partition power grid on M1, M2, M5 and M6
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The M6 straps are the partition's supply pins, where the top drops its vias
# from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The macros' supply pins are M4 straps. M5 straps run over every macro and
# take them up to the core grid.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# ------------------------------------------------------------------------------
# Tag macros
# ------------------------------------------------------------------------------
# A tag macro draws two thirds of a data macro's current but is only 6 um
# (bank) or 5.5 um (root) across, under one or two M6 pairs, and its thin M4
# pins carry the current only as far as the nearest M5 strap. So the tag
# macros get wider M5 straps at a quarter of the pitch, where the level asks
# for them (TTC_TAG_GRID), at the pitch that the level sets. The bank's
# detailed route did not converge with them at 1.35 um (run part-ir1), so the
# bank takes half their number.
if {[info exists ::env(TTC_TAG_GRID)] && $::env(TTC_TAG_GRID)} {
  set tag_pitch [expr {[info exists ::env(TTC_TAG_PITCH_UM)] ? $::env(TTC_TAG_PITCH_UM) : 1.35}]
  set tag_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *g_tag* [$inst getName]]} {
      lappend tag_cells [[$inst getMaster] getName]
    }
  }
  define_pdn_grid -name tags -voltage_domains CORE -macro -cells [lsort -unique $tag_cells] -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe -grid tags -layer M5 -width 0.216 -spacing 0.096 -pitch $tag_pitch -offset 0.300
  add_pdn_connect -grid tags -layers {M4 M5}
  add_pdn_connect -grid tags -layers {M5 M6}
}
