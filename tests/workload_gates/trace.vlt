`verilator_config

// Tracing the bench's forked tasks stops version 5.046 with an internal
// error in V3Localize, so only the design is traced.
tracing_off -file "*rxdsp_tb.sv"
