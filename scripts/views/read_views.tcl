# Read the abstract and the timing models alone

read_lef $::env(VIEWS_TECH_LEF)
puts "read_views: reading $::env(VIEWS_LEF)"
read_lef $::env(VIEWS_LEF)
foreach lib $::env(VIEWS_LIBS) {
  puts "read_views: reading $lib"
  read_liberty $lib
}
puts "read_views: done"
