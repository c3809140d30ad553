# Parasitics of a routed level as sign-off extracts them: the kit's rules and via resistances, and one extraction
# scaled to each corner, capacitance 12% over nominal at slow and 12% under at fast.
proc extract_corners {name} {
  dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/$name.spef
  set file [open $::out/$name.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88 typ 1} {
    if {$corner ni [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]} continue
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} { error "no capacitance unit in $name.spef" }
    set file [open $::out/${name}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $::out/${name}_$corner.spef
  }
}
