`verilator_config
// Waive the platform cell models, whose timing checks Verilator ignores
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
