# UTILIZATION
# Standard cells (no taps or fill) and macros over the core, as the floorplan counts it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [$master isFiller]} continue
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "utilization: %.1f%% (%.0f um2 of %.0f um2, core %.2f x %.2f um)" \
  [expr {100 * $used / $core_area}] $used $core_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
