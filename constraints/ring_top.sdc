# ============================================================================
# ring_top.sdc                    RING top constraints, all modes
# ============================================================================

# Units are ps and fF. The mode comes from SIGNOFF_MODE: func, me_off or shift.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func me_off shift}} {
  error "ring_top.sdc: unknown mode $mode"
}

# Exactly one match, or stop
proc ring_top_one {kind pattern} {
  set found [get_$kind -quiet $pattern]
  if {[llength $found] != 1} {
    error "ring_top.sdc: $kind $pattern matches [llength $found] objects, not one"
  }
  return $found
}

# Register output behind a chain of buffers and inverters, with the value
# that gives the named pin the value asked for
proc ring_top_source {pin value} {
  set registers {}
  foreach output [all_registers -output_pins] {
    lappend registers [get_full_name $output]
  }
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "ring_top.sdc: [get_full_name $pin] has no single driver"
    }
    if {[get_full_name $driver] in $registers} {
      return [list $driver $value]
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {![regexp {^(BUF|INV|HB)} $ref]} {
      error "ring_top.sdc: [get_full_name $pin] is driven by $ref, not by a register"
    }
    if {[string match INV* $ref]} {
      set value [expr {1 - $value}]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  error "ring_top.sdc: no register found behind [get_full_name $pin]"
}

# ============================================================================
# Clocks
# ============================================================================

set aclk_gate [ring_top_one pins u_clk_div*u_aclk_gate*/GCLK]

if {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports clk]

  # In test mode the divider's gate passes every clock edge. The gate's test
  # enable is held at 1 by case analysis, and the timer then passes no edge
  # through the gate, so the AXI side gets its own undivided clock here.
  create_generated_clock -name scan_aclk -source [get_ports clk] -divide_by 1 \
    -combinational $aclk_gate
  create_generated_clock -name scan_s_axi_aclk -source $aclk_gate -divide_by 1 \
    [get_ports s_axi_aclk]
  set main_clock scan_clk
  set gate_clock scan_aclk
  set axi_clock  scan_s_axi_aclk
} else {
  create_clock -name clk -period 709 [get_ports clk]

  # The divider's clock gate passes every second rising edge of clk.
  create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} $aclk_gate

  # Forwarded AXI clock: the master runs on this port, so the AXI budgets
  # count from it.
  create_generated_clock -name s_axi_aclk -source $aclk_gate -divide_by 1 \
    [get_ports s_axi_aclk]
  set main_clock clk
  set gate_clock aclk
  set axi_clock  s_axi_aclk
}

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ============================================================================
# Mode
# ============================================================================

if {$mode eq "shift"} {
  # Scan shift: shift enable and test mode held on.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Mission modes: scan and test mode off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

if {$mode eq "me_off"} {
  # VDD_ME off: the sequencer's isolation and VDD_ME reset registers held on,
  # found behind tile 0's control-chain inputs.
  foreach bit {2 1} {
    lassign [ring_top_source [ring_top_one pins "u_tile_0/w_ctl_in\[$bit\]"] 1] pin value
    set_case_analysis $value $pin
  }
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $main_clock]

set engine_in  [get_ports -filter "direction == input"  eng*]
set engine_out [get_ports -filter "direction == output" eng*]
set tbus_in    [get_ports tbus_in_*]
set tbus_out   [get_ports tbus_out_*]
set axi_in     [get_ports -filter "direction == input"  s_axi_*]
set axi_out    {}
foreach port [get_ports -filter "direction == output" s_axi_*] {
  if {[get_name $port] ne "s_axi_aclk"} {
    lappend axi_out $port
  }
}
set misc_in    [get_ports {rst_n scan_en test_mode scan_in*}]
set misc_out   [get_ports {me_power_en scan_out*}]

if {$mode eq "shift"} {
  # Scan shift at 10 ns: every port gets a fifth of the period outside.
  set_input_delay  {*}$outside -max 2000 [concat $engine_in $tbus_in $misc_in]
  set_input_delay  {*}$outside -min 0    [concat $engine_in $tbus_in $misc_in]
  set_output_delay {*}$outside -max 2000 [concat $engine_out $tbus_out $misc_out]
  set_output_delay {*}$outside -min 0    [concat $engine_out $tbus_out $misc_out]
  set_input_delay  -clock $axi_clock -max 2000 $axi_in
  set_input_delay  -clock $axi_clock -min 0    $axi_in
  set_output_delay -clock $axi_clock -max 2000 $axi_out
  set_output_delay -clock $axi_clock -min 0    $axi_out
} else {
  # Engine ports
  set_input_delay  {*}$outside -max 284 $engine_in
  set_input_delay  {*}$outside -min 0   $engine_in
  set_output_delay {*}$outside -max 284 $engine_out
  set_output_delay {*}$outside -min 0   $engine_out

  # Through bus
  set_input_delay  {*}$outside -max 319 $tbus_in
  set_input_delay  {*}$outside -min 0   $tbus_in
  set_output_delay {*}$outside -max 319 $tbus_out
  set_output_delay {*}$outside -min 0   $tbus_out

  # AXI4-Lite, from the forwarded clock at its port
  set_input_delay  -clock $axi_clock -max 709 $axi_in
  set_input_delay  -clock $axi_clock -min 0   $axi_in
  set_output_delay -clock $axi_clock -max 709 $axi_out
  set_output_delay -clock $axi_clock -min 0   $axi_out

  # Reset, regulator and scan ports, half a period outside
  set_input_delay  {*}$outside -max 354 $misc_in
  set_input_delay  {*}$outside -min 0   $misc_in
  set_output_delay {*}$outside -max 354 $misc_out
  set_output_delay {*}$outside -min 0   $misc_out
}

# Forwarded clock, timed as data against the divided clock, so that its
# insertion delay stays within one aclk period
set_output_delay -clock $gate_clock -max 0 [get_ports s_axi_aclk]
set_output_delay -clock $gate_clock -min 0 [get_ports s_axi_aclk]

# ============================================================================
# Exceptions
# ============================================================================

# me_power_good comes from the board regulator with no clock and enters a
# two-stage synchronizer, so only its wire to the first stage is bounded.
# Its delay is set on the clock itself, not on a register's clock pin: the
# pin's latency would count in the launch, which -ignore_clock_latency
# does not take off.
set_input_delay -clock $main_clock 0 [get_ports me_power_good]
set_max_delay 709 -ignore_clock_latency -from [get_ports me_power_good]
set_false_path -hold -from [get_ports me_power_good]

if {$mode ne "shift"} {
  # Scan inputs reach only scan flops' SI pins and the tiles' scan inputs,
  # which scan_en, held at 0 in these modes, deselects. The scan-input check
  # of make signoff traces both in the routed netlists. Hold stays timed.
  set_false_path -setup -from [get_ports scan_in*]

  # The clk-domain sample of s_axi_aresetn loads only on clk edges that are
  # also aclk edges, so the input, launched by s_axi_aclk, has the whole aclk
  # period. While rst_n is asserted it loads on every edge, where a late
  # sample can only shift the divider's phase during that reset.
  set aresetn_sample [ring_top_one cells u_clk_div*aresetn_clk_q*]
  set_multicycle_path 2 -setup -from [get_ports s_axi_aresetn] -to $aresetn_sample
  set_multicycle_path 1 -hold  -from [get_ports s_axi_aresetn] -to $aresetn_sample

  # The AXI hold counter is loaded during the joint reset, while aclk stands,
  # and reaches zero 16 clk cycles after it, on a clk edge that is also an
  # aclk edge. Its effect on the AXI outputs therefore starts at an aclk edge,
  # one clk period before the edge that the timer assumes. The testbench's
  # check "AXI outputs move on s_axi_aclk edges only" fails every run in
  # which an AXI output changes between two aclk edges.
  set hold_counter [get_cells u_clk_div*hold_q*]
  set_multicycle_path 2 -setup -start -from $hold_counter -to $axi_out
  set_multicycle_path 1 -hold  -start -from $hold_counter -to $axi_out
}
