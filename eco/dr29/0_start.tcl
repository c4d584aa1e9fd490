# Start database of release 1.5

source eco/eco_common.tcl
open_eco_step start
file mkdir $pnr_dir/reports
file delete -force $pnr_dir/reports/eco_record.txt
eco_record "start database $eco_start"

# Clear the marks that release 1.4 left on the cells that it added
# The edit steps of release 1.4 take every marked cell for their own, so they would move the 1.4 cells and
# hook their registers up again.
set cleared 0
foreach inst [$block getInsts] {
  set marked 0
  foreach kind {Bool String} name {eco_added eco_clock} {
    set mark [odb::db${kind}Property_find $inst $name]
    if {$mark ne "NULL"} {
      odb::dbProperty_destroy $mark
      set marked 1
    }
  }
  incr cleared $marked
}
eco_record "cleared the marks of $cleared cells that release 1.4 added"
save_step 0_start
