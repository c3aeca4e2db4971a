# Writes a copy of an RTL file list in which one source file has lost one
# reset assignment, for the negative run of the reset check.
# Usage: tclsh drop_reset.tcl FILES.f SOURCE 'ASSIGNMENT' OUT_DIR
lassign $argv file_list source assignment out_dir
if {$out_dir eq ""} {
  error "usage: drop_reset.tcl FILES.f SOURCE ASSIGNMENT OUT_DIR"
}
file mkdir $out_dir

# CHANGED SOURCE
# The assignment must stand exactly once, so that the copy differs from the
# RTL in that one line and the run cannot pass on an unchanged file.
set input [open $source]
set lines [split [read $input] "\n"]
close $input
set matches [lsearch -all -exact [lmap line $lines {string trim $line}] $assignment]
if {[llength $matches] != 1} {
  error "$source holds '$assignment' [llength $matches] times, not once"
}
set copy [file join $out_dir [file tail $source]]
set output [open $copy w]
puts -nonewline $output [join [lreplace $lines [lindex $matches 0] [lindex $matches 0]] "\n"]
close $output

# FILE LIST
set input [open $file_list]
set entries [split [read $input] "\n"]
close $input
set replaced 0
set output [open [file join $out_dir files.f] w]
foreach entry $entries {
  if {[string trim $entry] eq $source} {
    puts $output $copy
    incr replaced
  } elseif {$entry ne ""} {
    puts $output $entry
  }
}
close $output
if {$replaced != 1} {
  error "$file_list lists $source $replaced times, not once"
}
puts "reset removed: '$assignment' at line [expr {[lindex $matches 0] + 1}] of $source, copy in $copy"
