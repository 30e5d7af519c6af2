[tasks]
flag_rule flag proof
flag_functional flag proof
flag_any_reset flag control
flag_two_stages flag control
loads loads_files proof
loads_raw_flag loads_files control

[options]
multiclock on
proof: mode prove
control: mode bmc
control: depth 12
loads: depth 2

[engines]
flag_rule: abc pdr
flag_functional: abc pdr
loads: smtbmc yices
control: smtbmc yices

[script]
flag_rule: read_verilog -formal unreset.v
flag_rule: read_slang --ignore-assertions -D RESET_RULE --top response_valid_flag ssp_pkg.sv cells.sv flag.sv ssp_reset_sync.sv ssp_data_buffer.sv ssp_buffer_queue.sv ssp_bank_arbiter.sv ssp_sram_256x64.sv ssp_clock_gate.sv
flag_functional: read_verilog -formal unreset.v
flag_functional: read_slang --ignore-assertions -D FUNCTIONAL_MODE --top response_valid_flag ssp_pkg.sv cells.sv flag.sv ssp_reset_sync.sv ssp_data_buffer.sv ssp_buffer_queue.sv ssp_bank_arbiter.sv ssp_sram_256x64.sv ssp_clock_gate.sv
flag_any_reset: read_verilog -formal unreset.v
flag_any_reset: read_slang --ignore-assertions --top response_valid_flag ssp_pkg.sv cells.sv flag.sv ssp_reset_sync.sv ssp_data_buffer.sv ssp_buffer_queue.sv ssp_bank_arbiter.sv ssp_sram_256x64.sv ssp_clock_gate.sv
flag_two_stages: read_verilog -formal -DTWO_STAGES unreset.v
flag_two_stages: read_slang --ignore-assertions -D RESET_RULE --top response_valid_flag ssp_pkg.sv cells.sv flag.sv ssp_reset_sync.sv ssp_data_buffer.sv ssp_buffer_queue.sv ssp_bank_arbiter.sv ssp_sram_256x64.sv ssp_clock_gate.sv
flag: hierarchy -top response_valid_flag
flag: cutpoint -blackbox
flag: prep -top response_valid_flag
loads_files: read_verilog -formal loads.v
loads: read_slang --ignore-assertions --top ssp_transport ssp_pkg.sv cells.sv loads.sv ssp_transport.sv ssp_frame_assembly.sv ssp_frame_build.sv ssp_tag_engine.sv ssp_page_allocator.sv ssp_resequencer.sv ssp_frame_response_table.sv ssp_tag_order.sv ssp_tag_wait_queue.sv ssp_sram_64x64.sv ssp_clock_gate.sv ssp_crc32.sv
loads_raw_flag: read_slang --ignore-assertions -D RAW_FLAG --top ssp_transport ssp_pkg.sv cells.sv loads.sv ssp_transport.sv ssp_frame_assembly.sv ssp_frame_build.sv ssp_tag_engine.sv ssp_page_allocator.sv ssp_resequencer.sv ssp_frame_response_table.sv ssp_tag_order.sv ssp_tag_wait_queue.sv ssp_sram_64x64.sv ssp_clock_gate.sv ssp_crc32.sv
loads_files: hierarchy -top ssp_transport
loads_files: cutpoint -blackbox
loads_files: prep -top ssp_transport

[files]
cells.sv
unreset.v
flag.sv
loads.v
loads.sv
../../../rtl/ssp_pkg.sv
../../../rtl/ssp_reset_sync.sv
../../../rtl/ssp_data_buffer.sv
../../../rtl/ssp_buffer_queue.sv
../../../rtl/ssp_bank_arbiter.sv
../../../rtl/ssp_sram_256x64.sv
../../../rtl/ssp_clock_gate.sv
../../../rtl/ssp_transport.sv
../../../rtl/ssp_frame_assembly.sv
../../../rtl/ssp_frame_build.sv
../../../rtl/ssp_tag_engine.sv
../../../rtl/ssp_page_allocator.sv
../../../rtl/ssp_resequencer.sv
../../../rtl/ssp_frame_response_table.sv
../../../rtl/ssp_tag_order.sv
../../../rtl/ssp_tag_wait_queue.sv
../../../rtl/ssp_sram_64x64.sv
../../../rtl/ssp_crc32.sv
