`verilator_config
// core_rst_n is the core's synchronous reset and, in the ring stage, the
// asynchronous input of the ring-domain copy of that reset
lint_off -rule SYNCASYNCNET -file "*rtl/ring_if.sv"
