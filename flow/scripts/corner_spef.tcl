# Sign-off times the slow corner at maximum RC and the fast corner at minimum
# RC, which for these rules it takes as their capacitance times 1.12 and 0.88
# (its note in run 16), so the flow's extraction is scaled the same way for
# each corner's SPEF. Each adjust_rc scales the extracted values from the
# nominal ones, not from the last adjustment.
set rc_corner_factor 0.12

proc write_corner_spefs {stem} {
  global rc_corner_factor
  set high [expr {1.0 + $rc_corner_factor}]
  set low [expr {1.0 - $rc_corner_factor}]
  adjust_rc -res_factor 1.0 -cc_factor $high -gndc_factor $high
  write_spef $stem.slow.spef
  adjust_rc -res_factor 1.0 -cc_factor $low -gndc_factor $low
  write_spef $stem.fast.spef
}
