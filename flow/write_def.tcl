# Placed DEF for the early sign-off check

read_db $::env(DB)
write_def $::env(DEF)
puts "def: wrote $::env(DEF)"
