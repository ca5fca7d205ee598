# A saved step as DEF, for sign-off's early run and the layout check
read_db $::env(OCC_ODB)
write_def $::env(OCC_DEF)
