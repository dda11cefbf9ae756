# ============================================================================
# dpl_pre.tcl
# Buffer trees for the test controls
# ============================================================================

# scan_en and test_mode are held by case analysis in every mode, so
# buffer_ports and repair_design pass over their nets.  Left alone, scan_en
# reached 6,123 pins from its south port through global route, where the
# antenna check spent over ten minutes on it (r09).  Their trees are built
# here with the case lifted for the moment, while the placement is still
# free.
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  puts [format "Test control %-9s drives %d pins from its port" $port [llength [$net getITerms]]]
}
