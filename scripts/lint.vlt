`verilator_config

// Kit views and the clock gate's simulation model are not the project's RTL
lint_off -file "*/RM_IHPSG13_*"
lint_off -file "*tb/cells/*"

// Scan chains are stitched in layout, so the RTL leaves scan_in unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/havel_trk.sv" -match "*'scan_in'*"

// No register is wider than 24 bits, so the top byte of a write is dropped
lint_off -rule UNUSEDSIGNAL -file "*rtl/trk_regs.sv" -match "*'host_wdata'[31:24]*"

// The lane's released reset level is also the data input of the core's lane-reset synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/trk_lane.sv" -match "*rst_lane_sync_n*"

// Assertions sample the core reset at the clock to stay quiet while it is low
lint_off -rule SYNCASYNCNET -file "*rtl/havel_trk.sv" -match "*rst_core_sync_n*"

// One top file serves both products, whose module names come from the design description
lint_off -rule DECLFILENAME -file "*rtl/havel_trk.sv" -match "*'havel_trk32'*"
