# Via resistance for extraction

# Give every cut layer the platform's via resistance
# The technology LEF gives the cuts none, so extraction would take each via
# as a short while sign-off's extraction counts them. The platform's wire
# settings hold one value for each cut, in kilohms.
set rc_settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    set layer [[ord::get_db_tech] findLayer $cut]
    if {$layer eq "NULL"} {
      error "cut_resistance: the technology has no layer $cut"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_settings
