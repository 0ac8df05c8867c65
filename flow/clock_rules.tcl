# Spacing of the top's wide clock rules (three times the minimum width on M6
# and M7). The kit asks 72 nm beside a wire wider than 33 nm, and the top's
# sign-off found 36 spacing markers beside the wide clock wires at the rule's
# 64 nm, twice the minimum (top rebuilt on 2026-12-25). The global router
# stops with a wrapped edge usage when a rule asks 72 nm (GRT-0228 and
# GRT-0229, usage 65151 and 65440 against about 3,400, commit 114e3b0), so
# the global routes are made at 64 nm and the detailed router routes at
# 72 nm: clock_rule_spacing 64 before a global route, 72 before a detailed
# route. The wide nets are a few hundred um of M6 and M7 wire among free
# tracks, so the global route's count of their room changes little.
proc clock_rule_spacing {nm} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set spacing [expr {round($nm * $dbu / 1000.0)}]
  set changed 0
  foreach rule [$block getNonDefaultRules] {
    if {[$rule getName] ni {clock_tree clock_tap}} continue
    foreach layer {M6 M7} {
      set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer]]
      if {$layer_rule ne "NULL" && $layer_rule ne "" && [$layer_rule getWidth] > round(0.033 * $dbu)} {
        $layer_rule setSpacing $spacing
        incr changed
      }
    }
  }
  utl::info FLW 230 "wide clock rules at $nm nm spacing on $changed layer rules"
  return $changed
}
