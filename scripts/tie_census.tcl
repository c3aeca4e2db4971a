# INPUTS
set db_file $::env(LAYOUT)
if {![file readable $db_file]} {
  puts "tie census: FAIL, cannot read $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

# LOADS BEHIND EACH TIE
# A tie's loads are followed through the buffers and inverters behind it.
# Each tie is counted under the pins that it drives, named by master and pin
# without the bit index, and the buffers behind it under the same name.
proc tie_loads {net} {
  set loads {}
  set buffers 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      lappend loads "port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
        incr buffers
        set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
        continue
      }
      set pin [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}]
      lappend loads [expr {[[$inst getMaster] isBlock] ? "$master/$pin" : "cell $pin"}]
    }
  }
  return [list $loads $buffers]
}

set ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  incr ties
  set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  if {[$output getNet] eq "NULL"} {
    dict incr tie_count "$master, nothing"
    continue
  }
  lassign [tie_loads [$output getNet]] loads buffers
  set kind "$master, [join [lsort -unique $loads] {, }]"
  if {[string match spare_* [$inst getName]]} {
    set kind "$master, spare cluster"
  }
  dict incr tie_count $kind
  dict incr pin_count $kind [llength $loads]
  dict incr buffer_count $kind $buffers
}

# REPORT
puts [format "%6s %8s %7s  %s" ties buffers pins "drives"]
foreach kind [lsort [dict keys $tie_count]] {
  puts [format "%6d %8d %7d  %s" [dict get $tie_count $kind] \
    [expr {[dict exists $buffer_count $kind] ? [dict get $buffer_count $kind] : 0}] \
    [expr {[dict exists $pin_count $kind] ? [dict get $pin_count $kind] : 0}] $kind]
}
puts "tie census: $ties tie cells"
