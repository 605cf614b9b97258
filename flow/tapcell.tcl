# Taps and row ends

set tap_master TAPCELL_ASAP7_75t_R
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Cut the rows around the macros and tap every row piece, endcaps included
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Report the rows that are left, so that a lost row beside a macro shows in the log
set rows [[ord::get_db_block] getRows]
puts "tapcell: [llength $rows] row pieces"
