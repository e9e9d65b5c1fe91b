# Outline: 1.5:1, with cells (scan flops counted) and macros at 53% of the core less the keep-out

source [file join [file dirname [info script]] scan.tcl]

set target_utilization 0.53
set aspect 1.5
set keepout_share [expr {1.0 / 15.0}]
set site_width 0.054
set sram_height 42.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master $dbu]}]
  } else {
    set cell_area [expr {$cell_area + [area_um2 $master $dbu]}]
  }
}

set scan_area 0.0
foreach inst [scan_candidates $block] {
  set master [$inst getMaster]
  set twin [$db findMaster [scan_twin [$master getName]]]
  set scan_area [expr {$scan_area + [area_um2 $twin $dbu] - [area_um2 $master $dbu]}]
}

# The north SRAM row sits flush with the top edge with its M4 pins on track, which needs its
# bottom on a multiple of 2.16 um; the width then restores the area
set macro_step 2.16
set core_area [expr {($cell_area + $scan_area + $macro_area) / $target_utilization / (1.0 - $keepout_share)}]
set height [expr {sqrt($core_area / $aspect)}]
set height [expr {$sram_height + round(($height - $sram_height) / $macro_step) * $macro_step}]
set width [expr {round($core_area / $height / $site_width) * $site_width}]

utl::info FLW 903 [format "Cells %.0f um2 (scan %.0f), macros %.0f um2: derived outline %.3f x %.3f um" \
  $cell_area $scan_area $macro_area $width $height]

# The fixed outline wins; a derived one that differs by more than a macro step means the
# cells have grown or shrunk since the freeze
if {[env_var_exists_and_non_empty DIE_AREA]} {
  lassign $::env(DIE_AREA) x0 y0 x1 y1
  if {abs(($x1 - $x0) - $width) > $macro_step || abs(($y1 - $y0) - $height) > $macro_step} {
    utl::warn FLW 904 [format "Fixed outline %.3f x %.3f um differs from the derived one" \
      [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
} else {
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
  set ::env(CORE_AREA) $::env(DIE_AREA)
}
