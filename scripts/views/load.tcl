# Corners, database and parasitics for the views

# Read each corner's Liberty files
set views_corners $::env(VIEWS_CORNERS)
set views_several [expr {[llength $views_corners] > 1}]
if {$views_several} {
  define_corners {*}[lmap corner $views_corners { lindex $corner 0 }]
}
foreach corner $views_corners {
  lassign $corner name libs spef
  foreach lib $libs {
    if {$views_several} {
      read_liberty -corner $name $lib
    } else {
      read_liberty $lib
    }
  }
}

# Read the database
puts "views: reading $::env(VIEWS_DB)"
read_db $::env(VIEWS_DB)

# Read each corner's extraction, or estimate from placement where there is none
proc views_read_parasitics {} {
  set estimate 0
  foreach corner $::views_corners {
    lassign $corner name libs spef
    if {$spef eq ""} {
      set estimate 1
      continue
    }
    puts "views: reading $spef"
    # Take the divider from the file, because sign-off's extraction writes |
    # where names hold a slash.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {$::views_several} {
      read_spef -corner $name $spef
    } else {
      read_spef $spef
    }
    sta::set_path_divider /
  }
  if {$estimate} {
    puts "views: estimating parasitics from placement"
    source $::env(VIEWS_RC)
    estimate_parasitics -placement
  }
}
