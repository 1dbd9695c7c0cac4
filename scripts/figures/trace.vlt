`verilator_config
// Only the netlist's own nets are dumped. The bench holds real variables, which the power
// analysis cannot read, and the cells' internal wires are not nets of the netlist.
tracing_off -scope "pcu_power_top.*"
tracing_on -scope "pcu_power_top.bench.dut.*"
tracing_off -file "*/cells.v"
tracing_off -file "*/rtl/models/*"
