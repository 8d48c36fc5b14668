source flow/setup.tcl
read_db $build/floorplan.odb
restrict_cells

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over the whole core and the macros, M7 straps every 21.6 um, and an M8 and M9
# mesh that carries power alone. M8 and M9 take straps of nearly the 2 um maximum width, 1.08 um apart as wide metal
# needs, so each rail covers a third of both layers. The block's supply pins are its M9 straps.
# M7 is the top routing layer. Its straps stay at r09's 21.6 um, where detailed routing converged in 2 h 22 min; with
# straps every 10.8 um and twice the M6 to M7 and M7 to M8 via arrays, r11's passes took two to three times as long.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.92 -spacing 1.08 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.92 -spacing 1.08 -pitch 6.0 -offset 2.0

# The stock via arrays break the cut spacing above M6: M6 to M7 cuts at 78 nm pass the deck. M8 to M9 cuts stand
# 228 nm apart, twice the densest pitch that passes: a 1.92 um crossing then holds 64 cuts, not 256, and the mesh's
# 3,200 crossings keep about 200,000 cuts in place of 820,000, for a via resistance that stays far below the straps'.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.228

# MACROS
# SRAM supply pins are horizontal M4 bars, joined by the M5 straps that cross them.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
write_db $build/pdn.odb

# SUPPLY CHECK
# The flow stops unless the grid reaches every macro, tap and placed cell on both rails. M8 and M9
# need a resistance for the analysis to run.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
file mkdir $build/reports
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/grid_$net.rpt
}
