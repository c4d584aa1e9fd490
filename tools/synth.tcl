# Synthesis of foraker_ela

# Take the output folder, CMP_PER_PORT, thread count, SDC file and RTL files
lassign $argv out_dir cmp_per_port threads sdc_file
set rtl_files [lrange $argv 4 end]
set top foraker_ela
puts "synth: $top with CMP_PER_PORT = $cmp_per_port, [llength $rtl_files] RTL files, $threads threads"

set_thread_count $threads

# Read the slow corner in LVT, SLVT and RVT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach part {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                  SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $part $vt]
    }
}

# Read the SRAM last, since the first library sets the units
read_liberty $lib_dir/fakeram_256x128.lib

# Keep registers to cells with a scan twin
# Layout swaps DFFHQNx1 and DFFLQNx1 for SDFHx1 and SDFLx1, so no other size or flavour of flip-flop may appear.
# DFFASRHQNx1 stays for the asynchronous stages of the reset synchronizers, which are not scanned. Registers
# are LVT, since the synthesis would else take the slower RVT cells for their lower leakage.
set_dont_use {
    DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQNx2_* DFFLQNx3_* DFFLQx4_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
    SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Read the RTL
read_rtl -top $top -parameter CMP_PER_PORT=$cmp_per_port $rtl_files

# Keep registers by name and value for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clear unknown register values under reset in four-state gate simulation
set_reset_gates -where_needed

# Constrain the functional mode
set MODE func
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -stages $out_dir/stages

# Report
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_wns -digits 1 > $out_dir/wns.txt
report_tns -digits 1 >> $out_dir/wns.txt
report_self_check > $out_dir/self_check.txt

# Write the netlist and the register record
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
