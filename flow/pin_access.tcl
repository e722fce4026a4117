# MACRO PIN ACCESS
# The macros' M4 pins stand 24 nm from the ends of their own M4 supply stripes. Where an M5
# track runs over a column of pins, the router dropped vias onto them and broke corner spacing
# to the stripes (1,400 markers on the staging macros whose pins lie under M5 tracks). While
# the detailed router runs, M5 is blocked over every pin column, so that pins are entered on M4
# from the channel. The blockages are taken out again before the database is saved, since a
# supply strap crosses some of them.
proc block_pin_columns {} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set margin [ord::microns_to_dbu 0.048]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins [odb::Rect]
    $pins mergeInit
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $pins merge [$iterm getBBox]
      }
    }
    lappend blockages [odb::dbObstruction_create $block $m5 [expr {[$pins xMin] - $margin}] [$pins yMin] \
      [expr {[$pins xMax] + $margin}] [$pins yMax]]
  }
  return $blockages
}

proc clear_pin_columns {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
