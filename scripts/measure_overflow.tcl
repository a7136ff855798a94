set database $::env(OVERFLOW_DB)
set out $::env(OVERFLOW_OUT)
set route_args $::env(OVERFLOW_ROUTE_ARGS)
set worst_count $::env(OVERFLOW_WORST)
set root [file normalize [file join [file dirname [info script]] ..]]
set started [clock milliseconds]
file mkdir $out
set_thread_count $::env(OVERFLOW_THREADS)

proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# SETTINGS
# The top's configuration and then the platform's, read as the flow's make reads them. An assignment
# that needs more of make than variables and abspath is passed over, and one that is needed below then
# fails as a missing variable.
proc read_settings {path known} {
  set text [string map [list "\\\n" " "] [file_text $path]]
  foreach line [split $text \n] {
    if {![regexp {^\s*(?:export\s+)?(\w+)\s*([:?]?=)\s*(.*?)\s*$} $line -> name kind value]} {
      continue
    }
    if {$kind eq "?=" && ([dict exists $known $name] || [info exists ::env($name)])} {
      continue
    }
    while {[regexp {\$\((\w+)\)} $value reference inner]} {
      if {[dict exists $known $inner]} {
        set value [string map [list $reference [dict get $known $inner]] $value]
      } elseif {[info exists ::env($inner)]} {
        set value [string map [list $reference $::env($inner)] $value]
      } else {
        break
      }
    }
    while {[regexp {\$\(abspath ([^()$]+)\)} $value call inner]} {
      set value [string map [list $call [file normalize [string trim $inner]]] $value]
    }
    if {[string first {$(} $value] < 0} {
      dict set known $name $value
    }
  }
  return $known
}

set flow_dir $root/flow/shaper_top
set known [dict create flow_dir $flow_dir PORT_VIEWS [file normalize $::env(OVERFLOW_PORT_VIEWS)]]
set known [read_settings $flow_dir/config.mk $known]
dict set known PLATFORM_DIR $::env(FLOW_HOME)/platforms/[dict get $known PLATFORM]
set known [read_settings [dict get $known PLATFORM_DIR]/config.mk $known]
dict for {name value} $known {
  set ::env($name) $value
}

# LIBRARIES AND DATABASE
# The global route is timing driven, so the session is timed as the flow's was.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $database
read_sdc [file rootname $database].sdc
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# DETAILED WIRES
# The router takes a net with detailed wires as routed and its wires as blockages, so on a routed
# database it routes no net at all. Every signal net's wires are dropped, in this session only.
set nets 0
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr nets
  }
}
puts "Dropped the detailed wires of $dropped nets; $nets nets have two or more pins."

# TRACKS
# The database's tracks are made again by the flow's track script, and must come out the same.
proc track_patterns {block} {
  set patterns {}
  foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
      lappend patterns [list $layer x {*}[$grid getGridPatternX $index]]
    }
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
      lappend patterns [list $layer y {*}[$grid getGridPatternY $index]]
    }
  }
  return [lsort $patterns]
}
set stored [track_patterns $block]
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)
if {[track_patterns $block] ne $stored} {
  error "The tracks of $database differ from those of $::env(MAKE_TRACKS)."
}

# ROUTING SETTINGS
# The hook's first part places antenna diodes at the partitions, which a final database already
# holds, so only what follows its detailed_placement runs here. OVERFLOW_WHOLE_HOOK=1 runs it all, as
# the flow did on its database before global routing. The hook finds its folder by info script.
# FASTROUTE_TCL is left out, as the flow sources it only at the floorplan and the hook sets every
# routing layer again.
set hook [file_text $::env(PRE_GLOBAL_ROUTE_TCL)]
if {![regexp -indices -line {^detailed_placement\s*$} $hook placement]} {
  error "$::env(PRE_GLOBAL_ROUTE_TCL) has no detailed_placement line to start after."
}
if {!$::env(OVERFLOW_WHOLE_HOOK)} {
  set hook [string range $hook [expr {[lindex $placement 1] + 1}] end]
}
set caller [info script]
info script $::env(PRE_GLOBAL_ROUTE_TCL)
uplevel #0 $hook
info script $caller

# GLOBAL ROUTE
# -allow_congestion lets a route that ends over capacity finish, so that it can be measured.
set report $out/congestion.rpt
pin_access
set routed_at [clock seconds]
set route_started [clock milliseconds]
tee -variable route_log [list global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS) \
  -allow_congestion {*}$route_args]
set route_seconds [expr {([clock milliseconds] - $route_started) / 1000.0}]

set routed 0
regexp {Routed nets: (\d+)} $route_log -> routed
if {$routed != $nets} {
  error "The global route routed $routed of $nets nets."
}
if {![regexp {Total wirelength: (\d+) um} $route_log -> wire_length]} {
  error "The global route gave no wire length."
}
if {![regexp {Final number of vias: (\d+)} $route_log -> vias]} {
  error "The global route gave no via count."
}
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log]
if {![llength $totals]} {
  error "The global route gave no final congestion table."
}
set logged_overflow [lindex $totals end]

# GCELL EDGES BY LAYER
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
    lappend layers $layer
  }
}

set edges {}
set edges_at [dict create]
set layer_rows {}
set overflow 0
foreach layer $layers {
  set capacity 0
  set usage 0
  set layer_overflow 0
  set layer_edges 0
  for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
    for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
      set edge_capacity [expr {int([$grid getCapacity $layer $x $y])}]
      set edge_usage [expr {int([$grid getUsage $layer $x $y])}]
      incr capacity $edge_capacity
      incr usage $edge_usage
      if {$edge_usage > $edge_capacity} {
        incr layer_overflow [expr {$edge_usage - $edge_capacity}]
        incr layer_edges
        lappend edges [list [$layer getName] $x $y $edge_capacity $edge_usage]
        dict lappend edges_at $x,$y [lindex $edges end]
      }
    }
  }
  lappend layer_rows [list [$layer getName] [string tolower [$layer getDirection]] $capacity $usage \
    $layer_overflow $layer_edges]
  incr overflow $layer_overflow
}
if {$overflow != $logged_overflow} {
  error "The gcell grid holds $overflow tracks of overflow, the route's table $logged_overflow."
}

# REGIONS
# A gcell is named by the part of the floorplan that holds its centre, and by the macro under it.
set partitions {}
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [string map {\\ {}} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getName] eq "shaper_port"} {
    lappend partitions $entry
  } else {
    lappend memories $entry
  }
}
set west [tcl::mathfunc::min {*}[lmap entry $partitions { lindex $entry 1 }]]
set south [tcl::mathfunc::min {*}[lmap entry $partitions { lindex $entry 2 }]]
set east [tcl::mathfunc::max {*}[lmap entry $partitions { lindex $entry 3 }]]
set north [tcl::mathfunc::max {*}[lmap entry $partitions { lindex $entry 4 }]]
set column_west [tcl::mathfunc::min {*}[lmap entry $partitions { lindex $entry 3 }]]
set column_east [tcl::mathfunc::max {*}[lmap entry $partitions { lindex $entry 1 }]]
set row_south [tcl::mathfunc::min {*}[lmap entry $partitions { lindex $entry 4 }]]
set row_north [tcl::mathfunc::max {*}[lmap entry $partitions { lindex $entry 2 }]]

proc inside {entry x y} {
  lassign $entry name x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc region {x y} {
  global west south east north column_west column_east row_south row_north partitions memories
  if {$x < $west} {
    set name "west strip"
  } elseif {$x > $east} {
    set name "east strip"
  } elseif {$y > $north || $y < $south} {
    set name [expr {$y > $north ? "north strip" : "south strip"}]
    if {$x > $column_west && $x < $column_east} {
      append name " at the vertical channel"
    }
  } elseif {$x > $column_west && $x < $column_east && $y > $row_south && $y < $row_north} {
    set name "channel crossing"
  } elseif {$x > $column_west && $x < $column_east} {
    set name "vertical channel"
  } elseif {$y > $row_south && $y < $row_north} {
    set name "horizontal channel"
  } else {
    set name "channel"
  }
  foreach entry $partitions {
    if {[inside $entry $x $y]} {
      set name "over [lindex $entry 0]"
    }
  }
  foreach entry $memories {
    lassign $entry memory x0 y0 x1 y1
    if {[inside $entry $x $y]} {
      append name ", over $memory"
    } elseif {$x >= $x0 && $x <= $x1 && (($y > $north && $y < $y0) || ($y < $south && $y > $y1))} {
      append name ", in front of $memory"
    }
  }
  return $name
}

proc gcell {x y} {
  global grid_x grid_y dbu
  set x0 [lindex $grid_x $x]
  set x1 [lindex $grid_x $x+1]
  set y0 [lindex $grid_y $y]
  set y1 [lindex $grid_y $y+1]
  format "x %.1f %.1f y %.1f %.1f region %s" [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] [region [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# CONGESTION REPORT
# Each entry is one gcell and direction, over all layers of that direction, with the layer left out.
# The layers are taken from the gcell grid, whose edges there must add up to the entry.
if {![file exists $report] || [file mtime $report] < $routed_at} {
  error "The global route wrote no congestion report $report."
}
set text [file_text $report]
set pattern {violation type: (Horizontal|Vertical) congestion\n\s*srcs:([^\n]*)\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
set entries {}
foreach {- direction sources capacity usage entry_overflow x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
  lappend entries [list $direction [regexp -all {net:} $sources] $capacity $usage $entry_overflow $x0 $y0]
}
set stated [regexp -all {violation type:} $text]
if {[llength $entries] != $stated} {
  error "$report: [llength $entries] of its $stated entries could be read."
}
set reported [tcl::mathop::+ 0 {*}[lmap entry $entries { lindex $entry 4 }]]
if {$reported != $overflow} {
  error "$report adds up to $reported tracks of overflow, the gcell grid to $overflow."
}

set directions [dict create]
foreach row $layer_rows {
  dict set directions [lindex $row 0] [lindex $row 1]
}
set worst {}
foreach entry $entries {
  lassign $entry direction net_count capacity usage entry_overflow x0 y0
  set x [lsearch -exact -integer $grid_x [expr {round($x0 * $dbu)}]]
  set y [lsearch -exact -integer $grid_y [expr {round($y0 * $dbu)}]]
  if {$x < 0 || $y < 0} {
    error "$report: ($x0, $y0) is no gcell corner."
  }
  set names {}
  set sum 0
  set here [expr {[dict exists $edges_at $x,$y] ? [dict get $edges_at $x,$y] : {}}]
  foreach edge $here {
    lassign $edge name - - edge_capacity edge_usage
    if {[dict get $directions $name] eq [string tolower $direction]} {
      lappend names $name
      incr sum [expr {$edge_usage - $edge_capacity}]
    }
  }
  if {$sum != $entry_overflow} {
    error "$report: the $direction entry at ($x0, $y0) gives $entry_overflow tracks, its layers $sum."
  }
  lappend worst [list $entry_overflow [expr {double($usage) / max($capacity, 1)}] $direction [join $names +] \
    $x $y $capacity $usage $net_count]
}
set worst [lsort -real -decreasing -index 1 $worst]
set worst [lsort -integer -decreasing -index 0 $worst]

# REPORT
set channel [open $out/overflow.rpt w]
puts $channel "overflow_report shaper_top"
puts $channel "database [file normalize $database]"
puts $channel "threads $::env(OVERFLOW_THREADS)"
puts $channel "whole_hook $::env(OVERFLOW_WHOLE_HOOK)"
puts $channel "route_args $::env(GLOBAL_ROUTE_ARGS) -allow_congestion $route_args"
puts $channel "nets $nets routed $routed wires_dropped $dropped"
puts $channel "wire_length_um $wire_length vias $vias"
puts $channel "overflow $overflow edges [llength $edges]"
foreach row $layer_rows {
  puts $channel [format "layer %s %s capacity %d usage %d overflow %d edges %d" {*}$row]
}
set rank 0
foreach item [lrange $worst 0 $worst_count-1] {
  lassign $item entry_overflow ratio direction names x y capacity usage net_count
  puts $channel [format "worst %d %s %s capacity %d usage %d overflow %d nets %d %s" [incr rank] \
    [string tolower $direction] $names $capacity $usage $entry_overflow $net_count [gcell $x $y]]
}
foreach edge $edges {
  lassign $edge name x y capacity usage
  puts $channel [format "edge %s %d %d capacity %d usage %d overflow %d %s" $name $x $y $capacity $usage \
    [expr {$usage - $capacity}] [gcell $x $y]]
}
puts $channel [format "run_time_s route %.1f session %.1f" $route_seconds \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $channel "end"
close $channel
puts "Overflow $overflow tracks on [llength $edges] gcell edges, wire length $wire_length um: $out/overflow.rpt"
