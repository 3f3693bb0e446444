# Partition abstract

# Write the abstract with TopMetal1 open between the supply pins
# The partition routes signals on Metal1 to Metal5 only, and on TopMetal1 it holds nothing but its supply stripes, which
# are pins. The bloated obstruction would close TopMetal1 over the whole outline, where the chip routes its vertical
# band-to-crossing nets, so the TopMetal1 obstruction is dropped and the pins alone remain.
proc write_partition_lef {path} {
  write_abstract_lef -bloat_occupied_layers $path
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obs 0
  set skipping 0
  set dropped 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "LAYER"} {
      set skipping [expr {[lindex [string trim $line] 1] eq "TopMetal1"}]
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
      set skipping 0
    }
    if {$skipping} {
      if {$word eq "RECT" || $word eq "POLYGON"} {
        incr dropped
      }
      continue
    }
    lappend kept $line
  }
  set file [open $path w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "abstract: dropped $dropped TopMetal1 obstructions from $path"
}
