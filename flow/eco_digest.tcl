# Digest of every cell's name, master, place and orientation

proc layout_digest {block path} {
  set lines {}
  foreach inst [$block getInsts] {
    lappend lines "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  set file [open $path w]
  puts $file [join [lsort $lines] \n]
  close $file
  return "sha256 [lindex [exec sha256sum $path] 0] cells [llength $lines]"
}
