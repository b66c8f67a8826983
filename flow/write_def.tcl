# Placed design as DEF, for the checks and tools that cannot read the database

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
