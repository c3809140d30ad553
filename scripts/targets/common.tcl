proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  puts "FAIL $name is not set"
  exit 2
}

proc readable {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL cannot read $path"
    exit 2
  }
  return $path
}

# LIBRARIES
# The cells and SRAMs at one corner, from the files that sign-off reads: the cells' Liberty from the flow's
# platform folder (revision 0.1.3; the kit's libs.ref holds 0.1.4, whose pin capacitance ranges put hold up to
# 0.04 ns apart, runs/targets_liberty.rst), the SRAMs' from the kit. The SRAMs' fast views are characterized
# at -55 C.
proc read_corner_libraries {corner} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set views {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C _typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
  }
  if {![dict exists $views $corner]} {
    puts "FAIL no libraries for corner $corner"
    exit 2
  }
  lassign [dict get $views $corner] cells suffix
  read_liberty [readable $cell_dir/$cells.lib]
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty [readable $kit/sg13g2_sram/lib/$macro$suffix.lib]
  }
}

sta::set_thread_count [setting THREADS 3]
