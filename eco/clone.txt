u_data_buffer\.g_bank\[[0-9]+\]\.u_arbiter\.last_grant\[[0-9]+\]\$_.*
