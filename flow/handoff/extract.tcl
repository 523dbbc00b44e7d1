# ============================================================================
# extract.tcl                     Extraction of a routed level from its DEF
# ============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(HANDOFF_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set_thread_count $::env(HANDOFF_THREADS)

# The kit's rules hold one model, so one extraction serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $::env(HANDOFF_SPEF)
