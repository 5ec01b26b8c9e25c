# CHAINS
# Each clock domain gets chains in proportion to its flops, at least one.
# No lockup latch is needed, since no chain leaves its domain.
set chain_count 16
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer BUFx2

# A chain must not end on the first stage of a synchronizer (sch_sync's
# meta register), where the crossing check would see scan_out as its reader.
set sync_first_stage {meta(\[\d+\])?_reg$}

# The hclk chain keeps scan_in[6] and scan_out[6], which the SDC times on hclk.
set scan_domain_ports {hclk 6}
