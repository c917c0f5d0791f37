# decap in the free rows, ahead of detailed routing so that the router sees their first-metal shapes
# filler_placement takes each gap's flavour from the cell on its left, so decap and fill of every
# flavour are offered; the fill is taken out again and so is every second decap, which leaves the
# timing ECO room for its buffers next to any cell
filler_placement -prefix DECAP_ [concat $decap_cells $fill_cells]
set decap_seen 0
set decap_kept 0
set decap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] && [string match DECAP_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  } elseif {[string match DECAP* [$master getName]]} {
    if {[incr decap_seen] % $decap_keep_every} {
      odb::dbInst_destroy $inst
    } else {
      incr decap_kept
      set decap_area [expr {$decap_area + [master_area $master]}]
    }
  }
}
puts [format "decap: %d cells, %.1f um2" $decap_kept $decap_area]
