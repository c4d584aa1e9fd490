# Hand-off timing views

set platform $::env(PLATFORM_DIR)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set design foraker_ela
set code [dict get {slow SS fast FF} $corner]

# Read the cell and macro views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Read Liberty of this corner alone
# With a second corner loaded, the fast model takes the slow clock-to-output and hides hold at the chip.
set lib $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $lib/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
read_liberty $lib/fakeram_256x128.lib

# Read the routed block and its parasitics at this corner
read_def $::env(VIEW_DEF)
source $platform/setRC.tcl
set spef $view_dir/${design}_$corner.spef
if {$step eq "timing"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "views: wrote $spef"
}
read_spef $spef

# Read the constraints behind the built tree
# The port loads that the constraints set are timed only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

if {$step eq "timing"} {
  # Write the timing model
  write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
  puts "views: wrote $view_dir/${design}_$corner.lib"
} else {
  # Write the netlist without fill and taps, and the constraints of this mode
  set mode $::env(MODE)
  if {$mode eq "func"} {
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $view_dir/$design.v
    puts "views: wrote $view_dir/$design.v"
  }
  write_sdc $view_dir/${design}_$mode.sdc
  puts "views: wrote $view_dir/${design}_$mode.sdc"
}
