# ============================================================================
# dpl_pre.tcl
# Wire estimates, test-control trees and south port buffers
# ============================================================================

source $::env(FRM_ROOT)/flow/frm_top/hooks/common_wire_rc.tcl
set_top_wire_rc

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

# Every south port runs about 950 um down the south channel, where no
# cell may stand, and 166 wires lie side by side.  Routed, the wire loaded
# a buf_2 output buffer with 881 fF against its 600 fF limit (add_data[6],
# r10), which the placement estimate did not foresee, and a buf_1 input
# buffer drove u_part3/scan_in[1] with a 0.74 ns slew, so that the delay
# cell behind the pin missed setup by 0.062 ns in flat timing (r11).  The
# port buffers of the south pins are therefore buf_8 from the start.
set block  [ord::get_db_block]
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set south  [[$block getDieArea] yMin]
set sized  0
foreach bterm [$block getBTerms] {
  if {[[$bterm getBBox] yMin] != $south || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]
        && [$iterm isOutputSignal] == ([$bterm getIoType] eq "OUTPUT")} {
      $inst swapMaster $strong
      incr sized
    }
  }
}
puts "South port buffers made buf_8: $sized"
