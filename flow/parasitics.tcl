# ============================================================================
# parasitics.tcl -- hand-off parasitics of a final database by corner
# ============================================================================

set_thread_count $::env(THREADS)

read_db $::env(BUILD_DIR)/6_final.odb

# The kit has one set of extraction rules, with no corner of its own, so the
# file of every corner holds this one extraction.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach tag $::env(CORNER_TAGS) {
    write_spef $::env(SPEF_STEM)_$tag.spef
}
