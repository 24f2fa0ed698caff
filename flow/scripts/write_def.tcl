# DEF of a stage's database, for tools that read no database of this one
read_db $::env(FLOW_ODB)
write_def $::env(FLOW_DEF)
