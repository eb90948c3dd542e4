# DEF of a placed database for the layout picture
#
# openroad -no_init -exit scripts/layout_picture.tcl
# Environment: FIGURE_ODB, FIGURE_DEF (the DEF to write).

read_db $::env(FIGURE_ODB)
write_def $::env(FIGURE_DEF)
