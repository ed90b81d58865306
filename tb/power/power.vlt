`verilator_config
tracing_off -file "*/sg13g2_sram/verilog/*core_behavioral*"
