read_db $::env(VIEWS_SOURCE)/6_final.odb

# LEF ABSTRACT
# Every layer that the block uses is blocked over the whole outline, so chip routing crosses
# the block on no layer, and the supply pins are the M9 straps under the bumps.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/organetto_gsp.lef

# NETLIST WITH SUPPLIES
# Taps, decaps and fill stay in, because integration's LVS finds them in the GDS.
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/organetto_gsp_pg.v
