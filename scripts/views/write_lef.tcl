# Abstract of the block

puts "write_lef: reading $::env(VIEWS_DB)"
read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
puts "write_lef: wrote $::env(VIEWS_OUT)"
