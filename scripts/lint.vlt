`verilator_config

// Kit views and the clock gate's simulation model are not the project's RTL
lint_off -file "*/RM_IHPSG13_*"
lint_off -file "*/tb/cells/*"
