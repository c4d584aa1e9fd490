# Common set-up of the layout steps

set design foraker_ela
set platform $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)
set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::env(MODE) $::MODE

proc log_step {text} {
  puts "pnr: [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Read the cell and macro views
proc read_views {} {
  set platform $::platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
}

# Read Liberty at the slow and fast corners
proc read_libraries {} {
  set lib $::platform/lib/NLDM
  source $::platform/liberty_suppressions.tcl
  # The fast and slow views differ in a few arcs of the same cells.
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners slow fast
  foreach corner {slow fast} code {SS FF} {
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $lib/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    # The macro has a typical view only, which stands in at both corners.
    read_liberty -corner $corner $lib/fakeram_256x128.lib
  }
}

# Set wire parasitics
proc set_parasitics {} {
  source $::platform/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops the power analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
  # Estimate clock wires as M5, where the tree is routed.
  set_wire_rc -clock -layer M5
}

# Read the constraints of the current mode
proc read_constraints {} {
  read_sdc $::env(PNR_SDC)
  set_parasitics
}

# Keep cells out of the repair set
proc set_cell_choice {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DHL* DLL* DFFASR* DFFHQx4* DFFLQx4*}
}

# Pad the cells with five or more signal pins
proc set_padding {} {
  set masters {}
  set text [open $::pnr_dir/padded_cells.txt]
  foreach name [split [read $text] "\n"] {
    if {$name ne "" && [[ord::get_db] findMaster $name] ne "NULL"} {
      lappend masters $name
    }
  }
  close $text
  set_placement_padding -masters $masters -left 1 -right 1
  log_step "padding one site each side of [llength $masters] masters"
}

# Read a saved step with all its settings
proc open_step {name} {
  read_db $::pnr_dir/$name.odb
  read_libraries
  read_constraints
  set_cell_choice
  set_padding
}

# Save a step as database and DEF
proc save_step {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
  log_step "saved $name"
}

# Write JSON for the Python scripts
proc json_string {value} {
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

proc json_object {args} {
  set fields {}
  foreach {key value} $args {
    lappend fields "[json_string $key]: $value"
  }
  return "{[join $fields {, }]}"
}

proc json_array {args} {
  return "\[[join $args {, }]\]"
}

proc write_json {path data} {
  set text [open $path w]
  puts $text $data
  close $text
}
