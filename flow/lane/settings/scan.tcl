# Lane scan swap settings

set scan_excluded_module reset_sync
