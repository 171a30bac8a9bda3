# Parasitics of a routed DEF for the slow, typical and fast corners, as
# sign-off extracts them: the kit's rules with the technology LEF's via
# resistances, and the nominal capacitance scaled to the corner's maximum or
# minimum RC. Environment: DEF, OUT (path and stem of the SPEF files).
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)_typ.spef

# CORNER SCALING
# Only the unit of capacitance changes; a file whose unit line is not found
# stops the stage.
foreach {corner scale} [list slow $::env(EXTRACTION_SLOW_SCALE) fast $::env(EXTRACTION_FAST_SCALE)] {
  set input [open $::env(OUT)_typ.spef r]
  set output [open $::env(OUT)_$corner.spef w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)$} $line -> unit name]} {
      set line "*C_UNIT [expr {$unit * $scale}] $name"
      set scaled 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$scaled} {
    error "no *C_UNIT line in $::env(OUT)_typ.spef"
  }
  puts "parasitics for the $corner corner: capacitance times $scale in $::env(OUT)_$corner.spef"
}
