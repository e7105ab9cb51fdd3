proc fail {message} {
  puts "hold-share: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUT
set root [file dirname [file dirname [file normalize [info script]]]]
set limit_pct [setting HOLD_SHARE_LIMIT_PCT 8.0]
set def [setting HOLD_SHARE_DEF ""]
if {$def ne ""} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  foreach lef [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                 $kit/sg13g2_io/lef/sg13g2_io.lef {*}[glob -nocomplain $kit/sg13g2_sram/lef/*.lef]] {
    if {![file exists $lef]} {
      fail "$lef is missing"
    }
    read_lef $lef
  }
  if {![file exists $def]} {
    fail "$def is missing"
  }
  if {[catch {read_def $def} message]} {
    fail "$def cannot be read: $message"
  }
  set source $def
} else {
  set source [setting HOLD_SHARE_ODB $root/build/flow/results/ihp-sg13g2/brx_chip/base/6_final.odb]
  if {![file exists $source]} {
    fail "$source is missing"
  }
  if {[catch {read_db $source} message]} {
    fail "$source cannot be read: $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$source holds no design"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CELL AREAS
# repair_timing -hold names its buffers hold<N>. Delay cells under any other name were
# placed by hand or by an ECO for the same purpose, so they count as well.
set standard_area 0.0
set excluded_area 0.0
set named_area 0.0
set named_count 0
set delay_area 0.0
set delay_count 0
array set named_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {[$master isBlock] || [string match PAD* $type] || [string match *sg13g2_IOPad* $master_name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {fill|decap|tap} $master_name]} {
    set excluded_area [expr {$excluded_area + $area}]
    continue
  }
  set standard_area [expr {$standard_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set named_area [expr {$named_area + $area}]
    incr named_count
    incr named_masters($master_name)
  } elseif {[string match sg13g2_dlygate* $master_name]} {
    set delay_area [expr {$delay_area + $area}]
    incr delay_count
  }
}
if {$standard_area <= 0.0} {
  fail "$source has no standard cells"
}

# REPORT
set hold_area [expr {$named_area + $delay_area}]
set share_pct [expr {100.0 * $hold_area / $standard_area}]
set named "named hold*"
if {$named_count > 0} {
  set masters {}
  foreach name [lsort [array names named_masters]] {
    lappend masters "$name x$named_masters($name)"
  }
  append named " ([join $masters {, }])"
}
puts "hold-share: $source"
puts [format "  %-44s %8s %14s" "" cells "area (um2)"]
puts [format "  %-44s %8d %14.1f" $named $named_count $named_area]
puts [format "  %-44s %8d %14.1f" "delay cells sg13g2_dlygate* under other names" $delay_count $delay_area]
puts [format "  %-44s %8s %14.1f" "standard cells without fill, decap and tap" "" $standard_area]
puts [format "  %-44s %8s %14.1f" "fill, decap and tap (not counted)" "" $excluded_area]
puts [format "  hold-buffer share %.2f%% (limit under %.1f%%)" $share_pct $limit_pct]
if {$share_pct >= $limit_pct} {
  fail [format "hold buffers take %.2f%% of the standard-cell area, at or over %.1f%%" $share_pct $limit_pct]
}
puts "hold-share: PASS"
