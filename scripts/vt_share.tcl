# =============================================================================
# vt_share.tcl : SLVT share of the standard cells
# =============================================================================

# Environment: CHECK_DB, the placed or later database.

set limit 32.0

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "RESULT vt_share - $limit FAIL"
  puts "vt_share: no readable database in CHECK_DB"
  exit 2
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# =============================================================================
# Count cells by flavor
# =============================================================================

# Macros are not standard cells. Taps, fill and decap carry no logic and
# would dilute the share, so they are left out (LEF classes CORE WELLTAP and
# CORE SPACER, which holds FILLER* and DECAP* on this kit).
set excluded [dict create]
set flavors  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock]} {
    dict incr excluded macro
    continue
  }
  if {$type in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr excluded [string tolower $type]
    continue
  }
  if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
    set flavor other
  }
  dict incr flavors $flavor
}

set cells 0
dict for {flavor count} $flavors {
  incr cells $count
}
if {$cells == 0} {
  puts "RESULT vt_share - $limit FAIL"
  puts "vt_share: no standard cells in [file tail $::env(CHECK_DB)]"
  exit 1
}

# =============================================================================
# Result
# =============================================================================

foreach flavor [lsort [dict keys $flavors]] {
  set count [dict get $flavors $flavor]
  puts [format "%-16s %7d %6.2f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
dict for {kind count} $excluded {
  puts [format "%-16s %7d excluded" $kind $count]
}

set slvt [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "RESULT vt_share %.2f %.1f %s" $share $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
