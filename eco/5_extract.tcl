# Extraction of the edited block

source eco/eco_common.tcl
open_eco_step 4_fill

# Extract once for each corner
# The kit gives one set of extraction rules, so both corners get the same wires.
foreach corner {slow fast} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $pnr_dir/5_extract_$corner.spef
  eco_record "extraction: wrote 5_extract_$corner.spef"
}
save_step 5_extract
