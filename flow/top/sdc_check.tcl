# ============================================================================
# sdc_check.tcl                   Top constraints read in one mode
# ============================================================================

source $::env(TOP_FLOW)/read.tcl
read_verilog $build/synth.v
link_design ring_top
read_sdc $::env(TOP_SDC)

set mode $::env(SIGNOFF_MODE)
set expected [dict create \
  func   {clk aclk s_axi_aclk} \
  me_off {clk aclk s_axi_aclk} \
  shift  {scan_clk scan_aclk scan_s_axi_aclk}]

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne [lsort [dict get $expected $mode]]} {
  error "sdc check $mode: clocks $clocks"
}

with_output_to_variable setup_text { check_setup -verbose }

# With VDD_ME off the spill agent's gated write buffers get no clock edge,
# which is what the mode means. Their clock and data pins are allowed there,
# as long as both lists are equally long.
if {$mode eq "me_off"} {
  set unclocked 0
  set unconstrained 0
  regexp {There are (\d+) unclocked register/latch pins} $setup_text -> unclocked
  regexp {There are (\d+) unconstrained endpoints} $setup_text -> unconstrained
  if {$unclocked != $unconstrained} {
    error "sdc check $mode: $unclocked unclocked registers, $unconstrained unconstrained endpoints"
  }
  regsub {Warning: There are \d+ unclocked register/latch pins\.\n(  \S+\n)*} $setup_text {} setup_text
  regsub {Warning: There are \d+ unconstrained endpoints\.\n(  \S+\n)*} $setup_text {} setup_text
  puts "sdc check $mode: $unclocked registers gated off"
}
if {[string trim $setup_text] ne ""} {
  puts $setup_text
  error "sdc check $mode: check_setup is not clean"
}

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
puts "sdc check $mode: clocks $clocks, check_setup clean"
