# The DEF of a database (DATABASE), for a GDS of it (DEF).
read_db $::env(DATABASE)
write_def $::env(DEF)
