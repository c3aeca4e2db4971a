# FLOORPLAN PICTURE
# Run with openroad -gui, because highlights and labels need the GUI. Only
# Metal1 and the cells stay visible, so the bands read between the macros.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY QUERY
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "eq_lane"} {
    if {![regexp {u_lane([0-3])} $name -> column]} {
      error "lane $name has no column in its name"
    }
    lappend band(lanes) $inst
    set lane($column) $inst
  } elseif {$master eq $sram_master} {
    if {![regexp {u_([dh])([01])_c[0-3]} $name -> kind antenna]} {
      error "SRAM $name has no bank in its name"
    }
    lappend band([string toupper $kind]$antenna) $inst
  }
}
foreach row {H0 D0 lanes D1 H1} {
  if {![info exists band($row)] || [llength $band($row)] != 4} {
    error "row $row does not hold four macros"
  }
}

# BAND EDGES
proc band_span {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low {}
  set high {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  return [list [expr {double([tcl::mathfunc::min {*}$low]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$high]) / $dbu}]]
}
foreach row {H0 D0 lanes D1 H1} {
  set span($row) [band_span $band($row)]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_low [expr {double([$core yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# HIGHLIGHTS
set group [dict create H0 3 D0 2 lanes 0 D1 2 H1 3]
dict for {row number} $group {
  foreach inst $band($row) {
    gui::highlight_inst [$inst getName] $number
  }
}

# LABELS
# The band names sit in a margin east of the die, each at its band's middle.
set label_size 48
set label_x [expr {$die_right + 60.0}]
set labels [list \
  "south strip" $core_low [lindex $span(H0) 0] \
  "row H0" {*}$span(H0) \
  "channel A" [lindex $span(H0) 1] [lindex $span(D0) 0] \
  "row D0" {*}$span(D0) \
  "lane row" {*}$span(lanes) \
  "row D1" {*}$span(D1) \
  "channel B" [lindex $span(D1) 1] [lindex $span(H1) 0] \
  "row H1" {*}$span(H1)]
foreach {text low high} $labels {
  add_label -position [list $label_x [expr {($low + $high) / 2.0}]] -anchor "left center" \
    -color white -size $label_size $text
}
for {set column 0} {$column < 4} {incr column} {
  set box [$lane($column) getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  add_label -position $centre -anchor center -color black -size $label_size "lane $column"
}

# IMAGE
# Cells narrower than about a pixel are not drawn, so the picture is taken
# at 3000 pixels and reduced afterwards. Fillers are hidden, so that the
# channels show how densely they are placed.
set border 20.0
set area [list -$border -$border [expr {$die_right + 720.0}] [expr {$die_top + $border}]]
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "Metal1"} {
    lappend hidden -display_option [list Layers/[$layer getName] false]
  }
}
save_image -area $area -width 3000 {*}$hidden \
  -display_option {Misc/Instances/Names false} -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
