# Extraction for timing

# bring the extracted parasitics into timing at once, without a SPEF round trip
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
