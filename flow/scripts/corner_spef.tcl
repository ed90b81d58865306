# Sign-off times the slow corner at maximum RC and the fast corner at minimum
# RC, about 11% above and below the rules' nominal tables, so the flow's
# extraction is scaled the same way for each corner's SPEF.
set rc_corner_factor 0.11

proc write_corner_spefs {stem} {
  global rc_corner_factor
  set high [expr {1.0 + $rc_corner_factor}]
  set low [expr {(1.0 - $rc_corner_factor) / $high}]
  adjust_rc -res_factor $high -cc_factor $high -gndc_factor $high
  write_spef $stem.slow.spef
  adjust_rc -res_factor $low -cc_factor $low -gndc_factor $low
  write_spef $stem.fast.spef
}
