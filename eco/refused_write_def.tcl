# Release 1.4 revision: DEF of a routed copy

read_db $::env(REVISION_ODB)
write_def $::env(REVISION_DEF)
puts "revision: wrote $::env(REVISION_DEF)"
