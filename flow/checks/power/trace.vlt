`verilator_config

// Only netlist cells and the SRAM models are dumped. The bench is cut by
// scope, because cutting its file would also cut every instance below it.
// The tiles simulated from RTL are cut by file.
tracing_off -scope "cloudbank_cs_tb" -levels 1
tracing_off -file "*tb/cloudbank_cs_tb_pkg.sv"
tracing_off -file "*flow/checks/power/trace.sv"
tracing_off -file "*rtl/*"
