set scan_chains 16
set reset_sync_pattern {_reset_sync[./]}