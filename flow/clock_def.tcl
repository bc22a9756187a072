read_db $::env(CLOCK_ODB)
write_def $::env(CLOCK_DEF)
