# The detailed router's own rule check (drt::check_drc) on a routed database, in tiles over the ECO route's guides
# (ECO_GUIDES, each box grown by 2 um), one tile at a time: on a quarter of the die the check grew to 46 GB. The
# markers go to ECO_CHECK_OUT, one line each: type, layer, box in DBU and the nets involved, and the tiles to
# ECO_CHECK_OUT.tiles (with ECO_CHECK_TILES_ONLY=1, only the tiles). eco/route_repair.py compares the ECO database's
# markers with those of the release database in the same tiles.
read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the router's guides would be taken into its data for every net
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}

set tile [expr {20 * $dbu}]
set margin [expr {2 * $dbu}]
set die [$block getDieArea]
set tiles [dict create]
set input [open $::env(ECO_GUIDES)]
set boxes 0
while {[gets $input line] >= 0} {
  if {[llength $line] != 5} continue
  lassign $line x1 y1 x2 y2
  incr boxes
  for {set i [expr {($x1 - $margin) / $tile}]} {$i <= ($x2 + $margin) / $tile} {incr i} {
    for {set j [expr {($y1 - $margin) / $tile}]} {$j <= ($y2 + $margin) / $tile} {incr j} {
      dict set tiles "$i $j" 1
    }
  }
}
close $input
if {$boxes == 0} {
  error "route_check: no guide boxes in $::env(ECO_GUIDES)"
}

# Each check reads the whole design into the router's data (some 8 s), so runs of up to three tiles in a row go
# to one check.
set rows [dict create]
foreach key [dict keys $tiles] {
  lassign $key i j
  dict lappend rows $j $i
}
set runs {}
foreach j [lsort -integer [dict keys $rows]] {
  set start ""
  foreach i [lsort -integer [dict get $rows $j]] {
    if {$start ne "" && $i == $last + 1 && $i - $start < 3} {
      set last $i
      continue
    }
    if {$start ne ""} {
      lappend runs [list $start $last $j]
    }
    set start $i
    set last $i
  }
  lappend runs [list $start $last $j]
}

# a net in the report as the database names it: the report escapes every bracket, the database only some
proc cse_source_name {source} {
  if {![string match "net:*" $source]} {
    return $source
  }
  set name [string range $source 4 end]
  foreach candidate [list $name [string map {\\ ""} $name]] {
    if {[$::block findNet $candidate] ne "NULL"} {
      return $candidate
    }
  }
  error "route_check: no net $name in the database"
}

# the tiles, for eco/route.sh to see whether the release's markers of an earlier round cover the same ground
set output [open $::env(ECO_CHECK_OUT).tiles w]
foreach run $runs {
  puts $output $run
}
close $output
if {[info exists ::env(ECO_CHECK_TILES_ONLY)] && $::env(ECO_CHECK_TILES_ONLY)} {
  puts "route_check: [dict size $tiles] tiles of [expr {$tile / $dbu}] um in [llength $runs] runs"
  exit 0
}

set output [open $::env(ECO_CHECK_OUT) w]
set markers 0
set count 0
foreach run $runs {
  lassign $run first last j
  set x1 [expr {max($first * $tile, [$die xMin])}]
  set y1 [expr {max($j * $tile, [$die yMin])}]
  set x2 [expr {min(($last + 1) * $tile, [$die xMax])}]
  set y2 [expr {min(($j + 1) * $tile, [$die yMax])}]
  if {$x2 <= $x1 || $y2 <= $y1} continue
  set report $::env(ECO_CHECK_OUT).tile
  file delete $report
  drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $report
  if {![file exists $report]} {
    error "route_check: the check of tiles $run wrote no report"
  }
  incr count
  set input [open $report]
  set type ""
  set sources ""
  while {[gets $input line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources ""
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    } elseif {[regexp {^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)} $line \
                 -> bx1 by1 bx2 by2 layer]} {
      set nets [lsort [lmap source [regexp -all -inline {\S+} $sources] {cse_source_name $source}]]
      set box [lmap value [list $bx1 $by1 $bx2 $by2] {expr {round($value * $dbu)}}]
      puts $output [join [list [string map {" " _} $type] $layer {*}$box [join $nets ","]] "\t"]
      incr markers
    } elseif {[string trim $line] ne ""} {
      error "route_check: unread line in the check's report: $line"
    }
  }
  close $input
}
file delete $::env(ECO_CHECK_OUT).tile
close $output
puts "route_check: [dict size $tiles] tiles of [expr {$tile / $dbu}] um checked in $count runs, $markers markers"
