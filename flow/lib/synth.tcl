yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The cells' Liberty that sign-off reads, as in flow/lib/kit.tcl
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

proc dont_use_args {} {
  set args {}
  foreach cell $::dont_use { lappend args -dont_use $cell }
  return $args
}

# Reads the RTL with the kit's cells, the macros and the hardened blocks as black boxes, and keeps every module
# as its own level.
proc read_design {top files macros parameters {blocks {}}} {
  read_liberty -lib $::cell_lib
  foreach macro $macros {
    read_liberty -lib $::kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
  set overrides {}
  dict for {name value} $parameters { lappend overrides -G $name=$value }
  foreach block $blocks { lappend overrides --blackboxed-module $block }
  read_slang --top $top --keep-hierarchy --ignore-assertions {*}$overrides {*}$files
  hierarchy -check -top $top
  setattr -mod -set keep_hierarchy 1 =* A:blackbox %d
}

# Maps to the kit's cells, with ABC timing each module against the period of the clock that runs it.
proc map_design {top targets default_ps} {
  synth -top $top -noabc -booth
  yosys rename -wire
  opt -purge
  dfflibmap -liberty $::cell_lib {*}[dont_use_args]
  opt

  foreach module [lsort [tee -q -s result.string select -list-mod A:keep_hierarchy]] {
    set unit [lindex [split $module $] 0]
    set delay $default_ps
    if {[dict exists $targets $unit]} { set delay [dict get $targets $unit] }
    # Units on clk_q map for area: they meet 24 ns with room to spare, and delay mapping costs a third more cells.
    set script abc_delay.script
    if {$delay >= 18000} { set script abc_area.script }
    abc -D $delay -liberty $::cell_lib -script $::env(FLOW_DIR)/lib/$script {*}[dont_use_args] $module
  }

  setundef -zero
  splitnets
  opt_clean -purge
  hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
  check -assert -mapped
}

# A hardened block is placed from its own netlist, so its instances carry no parameters.
proc strip_block_parameters {blocks} {
  foreach block $blocks {
    set names {}
    foreach line [split [tee -q -s result.string dump t:$block] \n] {
      if {[regexp {^\s*parameter \\(\S+)} $line -> name]} { lappend names $name }
    }
    foreach name [lsort -unique $names] { setparam -unset $name t:$block }
  }
}
