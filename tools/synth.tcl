# ============================================================================
# synth.tcl                       Synthesis of one level, slow corner
# ============================================================================

set top     $env(SYNTH_TOP)
set out     $env(SYNTH_OUT)
set params  [expr {[info exists env(SYNTH_PARAMS)] ? $env(SYNTH_PARAMS) : ""}]
set keep    [expr {[info exists env(SYNTH_KEEP)] ? $env(SYNTH_KEEP) : ""}]
if {![info exists env(SIGNOFF_MODE)]} { set env(SIGNOFF_MODE) func }

# ----------------------------------------------------------------------------
# Libraries and views
# ----------------------------------------------------------------------------

# LVT is read first and gives the units
foreach lib $env(SYNTH_LIBS) { read_liberty $lib }
read_lef {*}$env(SYNTH_LEFS)
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Sources and settings
# ----------------------------------------------------------------------------

foreach word $params { read_rtl -parameter $word }
read_rtl -top $top {*}$env(SYNTH_FILES)

# Registers keep their names, values and polarity for the equivalence and
# sign-off checks that pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Kept modules give the floorplan its supply regions by instance name
if {[llength $keep]} { set_keep_hierarchy {*}$keep }

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, which is the
# ideal clock edge here, not the source of an estimated tree
set_clock_latency 0 [all_clocks]

# Kit cells behind the clock_gate and iso_clamp wrappers stay as placed,
# also where an enable is constant
set wrapped [get_cells -quiet -hierarchical -filter \
  "ref_name == ICGx2_ASAP7_75t_L || ref_name == AND2x2_ASAP7_75t_L"]
if {[llength $wrapped]} { set_dont_touch $wrapped }
puts "synth: [llength $wrapped] wrapper cells kept"

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

file mkdir $out/reports
synthesize -effort high -stages $out/stages

report_results              > $out/reports/synth_results.txt
report_cell_usage -flat     > $out/reports/synth_cells.txt
report_estimate             > $out/reports/synth_estimate.txt
report_design_area          > $out/reports/synth_area.txt
write_netlist -flat -paths -noattr $out/synth.v
