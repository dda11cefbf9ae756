# ============================================================================
# frm_top.sdc
# Top-level constraints for func, mbist and shift
# ============================================================================

source /opt/signoff/sdc.tcl

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift}} {
  error "frm_top.sdc: unknown mode '$mode'"
}
set shift [expr {$mode eq "shift"}]

# ============================================================================
# core_clk
# ============================================================================

set core_period [expr {$shift ? 40.0 : 7.5188}]

create_clock -name core_clk -period $core_period [get_ports core_clk]

# ============================================================================
# axi_clk and its forwarded copy s_axi_aclk
# ============================================================================

# The AXI divider's clock gate is the one gate in the fan-in of s_axi_aclk;
# thirty levels cover the tree and port buffers between them
set axi_gate [get_cells -filter "ref_name == sg13g2_slgcp_1" \
  [get_fanin -flat -only_cells -levels 30 -to [get_ports s_axi_aclk]]]
if {[llength $axi_gate] != 1} {
  error "frm_top.sdc: expected one clock gate ahead of s_axi_aclk, found [llength $axi_gate]"
}
set axi_gate [get_full_name $axi_gate]

if {!$shift} {
  # The gate passes every second core_clk pulse, so axi_clk is high for
  # 3.76 ns of every 15.04 ns and rises with a core_clk edge.  The master is
  # named because OpenSTA does not finish searching for it from the gate.
  create_generated_clock -name axi_clk -source [get_pins $axi_gate/GCLK] \
    -master_clock core_clk -edges {1 2 5} [get_pins $axi_gate/GCLK]
}

# The AXI4-Lite master is clocked from this pin, so the s_axi_ ports are
# timed against the clock as it leaves the die.  The pin shares the gate's
# net, and the tree builder stops on a second clock there (CTS-0114), so the
# clock-tree stage reads these constraints without the forwarded clock until
# the tree is built.  Before the tree the ports are timed against axi_clk,
# which is the same edge with ideal clocks.
set tree_built   [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set tree_pending [expr {[info exists ::clock_tree_pending] && $::clock_tree_pending}]
set forwarded    [expr {$tree_built || !$tree_pending}]
if {$forwarded && !$shift} {
  create_generated_clock -name s_axi_aclk -source [get_pins $axi_gate/GCLK] \
    -master_clock axi_clk -divide_by 1 [get_ports s_axi_aclk]
} elseif {$forwarded} {
  # test_mode opens the gate in shift, so the pin forwards core_clk itself
  create_generated_clock -name s_axi_aclk -source [get_ports core_clk] \
    -master_clock core_clk -divide_by 1 [get_ports s_axi_aclk]
}

# ============================================================================
# thru_clk
# ============================================================================

# thru_clk is asynchronous to core_clk, and no path joins the two domains: the
# through bus is its only logic and chain 61 alone holds its registers.
set thru_period [expr {$shift ? 40.0 : 12.8601}]

create_clock -name thru_clk -period $thru_period [get_ports thru_clk]

# ============================================================================
# All clocks
# ============================================================================

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode settings
# ============================================================================

# scan_en and test_mode are held by the tester for the whole mode: 0 in func
# and mbist, 1 in shift, where test_mode opens every clock gate.
set_case_analysis $shift [get_ports {scan_en test_mode}]

# BIST select registers of the counter macros, found from their BIST_EN pins
set macros  [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist" *]
set selects {}
foreach macro $macros {
  foreach start [get_fanin -flat -startpoints_only -to [get_pins [get_full_name $macro]/A_BIST_EN]] {
    lappend selects [get_full_name [get_cells -of_objects $start]]
  }
}
set selects [lsort -unique $selects]

if {$mode eq "mbist"} {
  # The march runs with BIST_EN high on both counter macros, so the register
  # that drives it is held at 1 for the whole mode.
  set_case_analysis 1 [get_pins -of_objects [get_cells $selects] -filter "direction == output"]
}

# ============================================================================
# Ports
# ============================================================================

# Outside drivers and loads.  They stay out of the top's own timing views,
# because write_timing_model would count the driver into every arc.
if {![info exists ::env(FRM_TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.010 [all_outputs]
}

# Flat timing of the whole chip sets port_reference_pins to the pins that
# this file chose in a session of the top alone, because a mean that also
# counted the partitions' registers would move every port budget.
if {[info exists ::port_reference_pins]} {
  set core_outside [list -clock core_clk -reference_pin [get_pins [dict get $::port_reference_pins core_clk]]]
  set thru_outside [list -clock thru_clk -reference_pin [get_pins [dict get $::port_reference_pins thru_clk]]]
} else {
  set core_outside [at_mean_arrival core_clk]
  set thru_outside [at_mean_arrival thru_clk]
}

# In shift every port gets 40% of the 40 ns period against its own clock
#                                func and mbist    shift
set ingress_budget   [expr {$shift ? 16.0 :  3.4}]
set add_budget       [expr {$shift ? 16.0 :  3.0}]
set axi_budget       [expr {$shift ? 16.0 :  7.5}]
set thru_in_budget   [expr {$shift ? 16.0 :  6.4}]
set thru_out_budget  [expr {$shift ? 16.0 :  5.8}]
set test_budget      [expr {0.4 * $core_period}]

# Ingress, four lanes
set ingress [get_ports {ing_valid[*] ing_chan[*] ing_data[*]}]
set_input_delay  {*}$core_outside -max $ingress_budget $ingress
set_input_delay  {*}$core_outside -min 0.0             $ingress

# Add bus
set add_in  [get_ports {add_credit add_accept add_frame}]
set add_out [get_ports {add_valid add_chan[*] add_data[*] add_sof add_ready}]
set_input_delay  {*}$core_outside -max $add_budget $add_in
set_input_delay  {*}$core_outside -min 0.0         $add_in
set_output_delay {*}$core_outside -max $add_budget $add_out
set_output_delay {*}$core_outside -min 0.0         $add_out

# AXI4-Lite, against the s_axi_aclk pin at speed and the core_clk mean in shift
set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
                        s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*]
                        s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                        s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
if {$shift} {
  set axi_outside $core_outside
} elseif {$tree_built} {
  # A session that read shift first holds reference-pin delays on these
  # inputs, which OpenSTA can neither replace nor unset, so the pin delays
  # are added beside them.  A session of one mode sees no difference.
  set axi_outside {-clock s_axi_aclk -add_delay}
} else {
  set axi_outside {-clock axi_clk}
}
set_input_delay  {*}$axi_outside -max $axi_budget $axi_in
set_input_delay  {*}$axi_outside -min 0.0         $axi_in
set_output_delay {*}$axi_outside -max $axi_budget $axi_out
set_output_delay {*}$axi_outside -min 0.0         $axi_out

# Through bus
set thru_in  [get_ports thru_in_data[*]]
set thru_out [get_ports thru_out_data[*]]
set_input_delay  {*}$thru_outside -max $thru_in_budget  $thru_in
set_input_delay  {*}$thru_outside -min 0.0              $thru_in
set_output_delay {*}$thru_outside -max $thru_out_budget $thru_out
set_output_delay {*}$thru_outside -min 0.0              $thru_out

# Scan chains and test controls; chain 61 holds the thru_clk registers
set core_scan_in  [get_ports -filter "full_name != scan_in\[61\]"  {scan_in[*] scan_en test_mode}]
set core_scan_out [get_ports -filter "full_name != scan_out\[61\]" scan_out[*]]
set thru_scan_in  [get_ports scan_in[61]]
set thru_scan_out [get_ports scan_out[61]]
set_input_delay  {*}$core_outside -max $test_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0.0          $core_scan_in
set_output_delay {*}$core_outside -max $test_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0          $core_scan_out
set_input_delay  {*}$thru_outside -max $test_budget $thru_scan_in
set_input_delay  {*}$thru_outside -min 0.0          $thru_scan_in
set_output_delay {*}$thru_outside -max $test_budget $thru_scan_out
set_output_delay {*}$thru_outside -min 0.0          $thru_scan_out

# ============================================================================
# Asynchronous resets
# ============================================================================

# The raw reset pins reach only the first stages of their synchronizers at
# speed, and every register's reset pin in shift, where test_mode bypasses
# the synchronizers.  Both ends are asynchronous, so the path is bounded to one
# period of the fastest clock it reaches (half the period in shift) and has no
# hold check.
set reset_pins  [get_ports {core_rst_n s_axi_aresetn thru_rst_n}]
set reset_bound [expr {$shift ? 20.0 : 7.5188}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
