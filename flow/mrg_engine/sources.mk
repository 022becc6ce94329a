# ============================================================================
# sources.mk : RTL modules of the merge engine partition
# ============================================================================

ENGINE_MODULES = mrg_engine mrg_write_stage mrg_stream_buffer mrg_sram_256x64 \
                 mrg_window mrg_bitonic mrg_compare_swap mrg_match mrg_permute \
                 mrg_lane mrg_fp32_add mrg_compact mrg_clock_gate
