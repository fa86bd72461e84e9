# Hold buffer share of cell area

# Usage: openroad -exit -no_init checks/hold_share.tcl with HOLD_DEF, HOLD_LEFS
# and HOLD_LIMIT_PCT in the environment
set def_file $::env(HOLD_DEF)
set limit_pct $::env(HOLD_LIMIT_PCT)

foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $def_file

# Sum cell area, leaving out fill, decap and taps as sign-off does
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set name [$master getName]
  if {[regexp {__(fill|decap|tapvpwrvgnd|tap)_} $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match "hold*" [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

# Report and judge against the limit
if {$cell_area <= 0.0} {
  puts "hold_share: FAIL no standard cells found in $def_file"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_share: %d hold buffers, %.1f um2 of %.1f um2 cell area, %.2f%%" \
  $hold_count $hold_area $cell_area $share]
if {$hold_count == 0} {
  puts "hold_share: note no instance named hold*, so no hold repair was found"
}
if {$share >= $limit_pct} {
  puts [format "hold_share: FAIL %.2f%% is not under %.1f%%" $share $limit_pct]
  exit 1
}
puts [format "hold_share: PASS %.2f%% is under %.1f%%" $share $limit_pct]
