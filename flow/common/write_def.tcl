# Write a DEF of a layout database

read_db $::env(LEVEL_DB)
write_def $::env(LEVEL_DEF)
