source [file join [file dirname [info script]] zones.tcl]
set block [ord::get_db_block]
set track 0.048

# bus bits in index order, so that bit i of a north bus can stand over bit i of its south partner
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index -1
      regexp {\[(\d+)\]$} $name -> index
      lappend names [list [regsub {\[\d+\]$} $name ""] $index $name]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lmap entry [lsort -index 1 -integer [lsort -index 0 $names]] {lindex $entry 2}]
}

# each pin takes the first free track at or after its position, one track apart from its neighbours
set ::pin_tracks {}
proc place_row {names layer side start pitch} {
  set track 0.048
  set offset 0.012
  set position $start
  foreach name $names {
    set index [expr {round(($position - $offset) / $track)}]
    while {[dict exists $::pin_tracks $side [expr {$index - 1}]] || [dict exists $::pin_tracks $side $index] || [dict exists $::pin_tracks $side [expr {$index + 1}]]} {
      incr index
    }
    dict set ::pin_tracks $side $index 1
    set center [expr {$offset + $index * $track}]
    # pins are drawn along their layer's direction, vertical M5 on the long edges and horizontal M4 on the west
    switch $side {
      north {set location [list $center $zone::die_height]; set size {0.024 0.144}}
      south {set location [list $center 0]; set size {0.024 0.144}}
      west {set location [list 0 $center]; set size {0.144 0.024}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# north and south restore groups: l2_rr data bit i stands directly over fb_rd data bit i
set restore_north [concat [port_names l2_rr_valid] [port_names l2_rr_ready] [port_names l2_rr_err] \
  [port_names l2_rr_id*] [port_names l2_rr_beat*] [port_names l2_rr_data*]]
set restore_south [concat [port_names fb_rd_valid] [port_names fb_rd_ready] [port_names fb_rd_tag*] \
  [port_names fb_rd_beat*] [port_names fb_rd_data*]]
set restore_pitch [expr {floor(($zone::middle - 2.0 - $zone::datapath_start) / [llength $restore_north] / $track) * $track}]
set restore_start [expr {$zone::middle - 2.0 - [llength $restore_north] * $restore_pitch}]
set data_start [expr {$restore_start + ([llength $restore_north] - 128) * $restore_pitch}]
place_row $restore_north M5 north $restore_start $restore_pitch
place_row $restore_south M5 south [expr {$data_start - ([llength $restore_south] - 128) * $restore_pitch}] $restore_pitch

# north and south save groups: l2_sw data bit i over fb_wr data bit i, next to staging
set save_north [concat [port_names l2_sw_valid] [port_names l2_sw_ready] [port_names l2_sw_ctx*] \
  [port_names l2_sw_beat*] [port_names l2_sw_addr*] [port_names l2_sw_data*]]
set save_south [concat [port_names fb_wr_valid] [port_names fb_wr_ready] [port_names fb_wr_space*] \
  [port_names fb_wr_beat*] [port_names fb_wr_mask*] [port_names fb_wr_addr*] [port_names fb_wr_data*]]
set save_pitch [expr {floor(($zone::datapath_end - $zone::middle - 2.0) / [llength $save_south] / $track) * $track}]
set save_data_start [expr {$zone::middle + 2.0 + ([llength $save_south] - 128) * $save_pitch}]
place_row $save_north M5 north [expr {$save_data_start - ([llength $save_north] - 128) * $save_pitch}] $save_pitch
place_row $save_south M5 south [expr {$zone::middle + 2.0}] $save_pitch

# core clock in the middle of the north edge, between the two bus groups
place_row [port_names clk] M5 north $zone::middle 0

# requests west of the restore groups, over the node cache
set request_north [concat [port_names l2_rq_valid] [port_names l2_rq_ready] [port_names l2_rq_ctx*] \
  [port_names l2_rq_id*] [port_names l2_rq_addr*]]
set request_south [concat [port_names fb_rq_valid] [port_names fb_rq_ready] [port_names fb_rq_space*] \
  [port_names fb_rq_tag*] [port_names fb_rq_addr*]]
place_row $request_north M5 north [expr {$restore_start - 2.0 - [llength $request_north] * $restore_pitch}] $restore_pitch
place_row $request_south M5 south [expr {$restore_start - 2.0 - [llength $request_south] * $restore_pitch}] $restore_pitch

# west edge: one scan pair in each chain's band, AHB and the fabric clock and resets in the middle
set core_height [expr {$zone::core_top - $zone::core_bottom}]
set chains [llength [port_names scan_in*]]
for {set i 0} {$i < $chains} {incr i} {
  set band_foot [expr {$zone::core_bottom + ($i + 0.5) * $core_height / $chains}]
  place_row [list scan_in\[$i\] scan_out\[$i\]] M4 west $band_foot [expr {4 * $track}]
}
set west [concat [port_names scan_en] [port_names rst_n] [port_names hresetn] [port_names hclk] \
  [port_names ahb_hsel] [port_names ahb_hready] [port_names ahb_htrans*] [port_names ahb_hwrite] \
  [port_names ahb_hsize*] [port_names ahb_haddr*] [port_names ahb_hwdata*] [port_names ahb_hreadyout] \
  [port_names ahb_hresp] [port_names ahb_irq] [port_names ahb_hrdata*]]
set west_pitch [expr {4 * $track}]
set west_start [expr {$zone::core_bottom + $core_height / 2 - [llength $west] * $west_pitch / 2}]
place_row $west M4 west $west_start $west_pitch

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}
