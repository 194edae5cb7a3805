# The stream pins lie on the south edge, and their nets cross a row of slices on M7, about
# 195 um, to the first cells in the spine. At the least width and spacing, each such wire has
# about 2.4 kOhm and 50 fF, most of it to its neighbours, and an outside BUFx4 then reaches
# the first cell with more than the cells' 320 ps slew. A rule of double width and spacing
# on M5 to M7 roughly halves both.
create_ndr -name stream_wide \
  -width {M5 0.048 M6 0.064 M7 0.064} \
  -spacing {M5 0.048 M6 0.064 M7 0.064}

set count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^(s_lit_|m_enc_)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    continue
  }
  assign_ndr -ndr stream_wide -net [$net getName]
  incr count
}
puts "stream nets with the wide rule: $count"
if {$count == 0} {
  error "no stream net found for the wide rule"
}
