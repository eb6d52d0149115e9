# Cells added by buffering and repair join the supply nets before each database is written.
global_connect
