`verilator_config
// Unused bits the interface ignores
// scan_in is wired only when the layout flow stitches the chains
lint_off -rule UNUSEDSIGNAL -file "rtl/aulla_ccs.v" -match "*'scan_in'*"
// Reserved descriptor bits and the APB byte offset
lint_off -rule UNUSEDSIGNAL -file "rtl/ccs_intake.v" -match "*'intake_desc'[127:98]*"
lint_off -rule UNUSEDSIGNAL -file "rtl/ccs_apb.v" -match "*'apb_addr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "rtl/ccs_config.v" -match "*'apb_wdata'[31:27]*"
// Chunk table words are shared by both send ports, and each uses its own fields
lint_off -rule UNUSEDSIGNAL -file "rtl/aulla_ccs.v" -match "*_tx_header'*"
// Step fields read from shared words where a stage needs only some of them
lint_off -rule UNUSEDSIGNAL -file "rtl/ccs_step_table.v" -match "*'word'[42]*"
lint_off -rule UNUSEDSIGNAL -file "rtl/ccs_ready_window.v" -match "*'lookup_fields'*"
lint_off -rule UNUSEDSIGNAL -file "rtl/ccs_ready_window.v" -match "*'admit_fields'*"
