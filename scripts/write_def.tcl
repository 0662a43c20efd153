# ----------------------------------------------------------------------------
# write_def.tcl  DEF of a database for the layout picture
# ----------------------------------------------------------------------------

read_db $::env(DESIGN)
write_def $::env(DEF)
