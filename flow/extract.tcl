set platform $::env(PLATFORM_DIR)

foreach lef $::env(TXLS_LEFS) {
  read_lef $lef
}
read_def $::env(TXLS_DEF)

# The technology LEF gives the cuts no resistance. The kit's RC settings give
# each via's resistance in kOhm, and the extractor takes the layer's in Ohm.
set tech [ord::get_db_tech]
set file [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
    [$tech findLayer $via] setResistance [expr {$resistance * 1000.0}]
    incr vias
  }
}
close $file
if {!$vias} {
  error "no via resistance in $platform/setRC.tcl"
}

# the kit has one set of rules, so one extraction serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TXLS_SPEF)
