# ==================================================================
# pdn.tcl    Power grid from M1 rails to the M8 and M9 mesh
# ==================================================================

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# The supply pins of the block are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps. The M5 straps also cross every macro and join its M4 supply
# pins through the macro grids below. M5 and M6 tap the rails every
# 2.7 um, since a drop analysis by layer of the r17 placement put most
# of the cells' drop in the rails and their via stacks.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# Mesh. M8 and M9 carry no signal, so their straps are dense: a pair
# of 1.8 um straps every 5.4 um covers 67% of each layer.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 0.8 -pitch 5.4 -offset 0.9
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 0.8 -pitch 5.4 -offset 0.9

# Vias. The default via arrays between M6 and M7, and between M8 and
# M9, break the cut spacing rules, so their cuts are spread.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------

# Macros are upright, R0 or MY, with supply pins on M4.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -orient {R0 MY} -halo {0 0 0 0} -default

# Dense M5 straps over each macro take its current out of the M4 pins
# through many more V4 cuts, which carried much of the drop at the
# north-row macros.
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
