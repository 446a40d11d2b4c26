# ==============================================================================
# pdn.tcl : nsu power grid from the M1 rails to the M9 bump mesh
# ==============================================================================
source $::env(NSU_FLOW_DIR)/setup.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0

# M8 and M9 carry only the grid. At 1.6 um straps on a 25 um pitch they held
# 20 of the 28 mV that run F8's VDD dropped at the northwest macros. Each net
# now gets a 1.9 um strap, under the layers' 2 um limit, every 6 um, so every
# 16 um bump pad covers two or three straps of its own net.
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 0.5

# Cut pitches widen pdngen's default via arrays above M6 to the spacing that
# the ASAP7 deck checks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The SRAM supply pins are horizontal M4 bars, joined by the core grid's M5
# straps that cross them.
set halo $nsu::macro_halo
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeram_256x64 fakeram7_256x32 fakeram_256x128} \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

