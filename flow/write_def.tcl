# DEF of a database, for the floorplan check and the pictures
read_db $::env(FLOW_DATABASE)
write_def $::env(FLOW_DEF)
