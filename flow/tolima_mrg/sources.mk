# ============================================================================
# sources.mk : RTL modules of the top, partition excluded
# ============================================================================

TOP_MODULES = tolima_mrg mrg_input mrg_sample_table mrg_splitter mrg_dispatch \
              mrg_ring_node mrg_config_cdc mrg_output mrg_reset_sync mrg_sync \
              mrg_clock_gate mrg_sram_256x64
